import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from txf_model import (FRAME_WORDS, LANES, ROW_WORDS, Model, Settings, Template, frame_digest, keystream_bytes,
                       lane_byte, splitmix64)

results = []


def check(name, got, expected):
    passed = got == expected
    results.append(passed)
    if passed:
        print("PASS %s" % name)
    else:
        print("FAIL %s: got %r, expected %r" % (name, got, expected))


def zero_spe():
    while True:
        yield 0


def spe_with(slot, lane, value):
    count = 0
    while True:
        yield (value << (376 - 8 * lane)) if count == slot else 0
        count += 1


def run(settings_list, template=None, spe=None):
    if template is None:
        template = Template()
        template.fill(0)
    model = Model(template)
    spe = spe if spe is not None else zero_spe()
    return [model.run_frame(settings, spe) for settings in settings_list]


def index(row, word):
    return (row - 1) * ROW_WORDS + word


def lanes(word):
    return [lane_byte(word, lane) for lane in range(LANES)]


# Independent bit-serial keystream, byte by byte
def serial_keystream(count):
    state = [1] * 7
    bits = list(state)
    while len(bits) < 8 * count:
        bits.append(bits[-6] ^ bits[-7])
    out = []
    for j in range(count):
        byte = 0
        for bit in bits[8 * j:8 * j + 8]:
            byte = (byte << 1) | bit
        out.append(byte)
    return out


PLAIN = dict(scramble_enable=0)

# SPLITMIX AND KEYSTREAM
check("splitmix64(0)", splitmix64(0), 0xE220A8397B1DCDAF)
check("keystream first bytes", list(keystream_bytes(8)), [0xFE, 0x04, 0x18, 0x51, 0xE4, 0x59, 0xD4, 0xFA])
check("keystream period 127 bytes", serial_keystream(254)[127:], serial_keystream(127))

# A1 A2 J0 WITH SCRAMBLING ON
template = Template()
template.fill(0)
template.write_word(0, 0, 32, int.from_bytes(bytes(range(1, 49)), "big"))
frame = run([Settings()], template)[0]
check("A1 row 1 words 0..15", {byte for w in range(16) for byte in lanes(frame.words[index(1, w)])}, {0xF6})
check("A2 row 1 words 16..31", {byte for w in range(16, 32) for byte in lanes(frame.words[index(1, w)])}, {0x28})
check("J0 row 1 word 32 unscrambled", lanes(frame.words[index(1, 32)]), list(range(1, 49)))
check("row 1 word 48 lanes 0..7 = keystream", lanes(frame.words[index(1, 48)])[:8],
      [0xFE, 0x04, 0x18, 0x51, 0xE4, 0x59, 0xD4, 0xFA])
check("line_fp only at row 1 word 0", (frame.line_fp[0], sum(frame.line_fp)), (1, 1))

masked = run([Settings(a1a2_mask=0x0F)])[0]
check("A1 XOR mask 0x0F", lane_byte(masked.words[index(1, 7)], 13), 0xF9)
check("A2 XOR mask 0x0F", lane_byte(masked.words[index(1, 20)], 40), 0x27)

# KEYSTREAM RUNS THROUGH LATER TOH
# Row 2 word 0 lane 1 is byte (1440 - 48) * 48 + 1 of the keystream
check("row 2 word 0 lane 1 scrambled", lane_byte(frame.words[index(2, 0)], 1),
      serial_keystream(127)[((1440 - 48) * 48 + 1) % 127])
check("last lane of frame scrambled", lane_byte(frame.words[FRAME_WORDS - 1], 47),
      serial_keystream(127)[((FRAME_WORDS - 1 - 48) * 48 + 47) % 127])

# B1
frames = run([Settings(**PLAIN), Settings(**PLAIN)])
check("B1 all zero, scrambling off = XOR of 768 A1 and 768 A2 bytes", lane_byte(frames[1].words[index(2, 0)], 0),
      0x00)
check("first frame after enable B1 = 0", lane_byte(frames[0].words[index(2, 0)], 0), 0x00)

template = Template()
template.fill(0)
template.write(0, 2, 5, 0, 0x5A << 8)
frames = run([Settings(**PLAIN), Settings(**PLAIN)], template)
check("B1 sees row 3 TOH byte 0x5A", lane_byte(frames[1].words[index(2, 0)], 0), 0x5A)
check("B2 excludes rows 1..3 TOH", lanes(frames[1].words[index(5, 5)]), [0] * 48)

# Over whole periods the keystream XORs to zero, so B1 is the XOR of the 16 bytes left over
# (12912 words x 48 lanes = 4880 x 127 + 16 bytes)
frames = run([Settings(), Settings()])
expected = 0
for byte in serial_keystream(16):
    expected ^= byte
check("B1 all zero, scrambling on = XOR of keystream bytes 0..15", lane_byte(frames[1].unscrambled[index(2, 0)], 0),
      expected)
check("B1 byte sent scrambled", lane_byte(frames[1].words[index(2, 0)], 0),
      expected ^ serial_keystream(127)[((1440 - 48) * 48) % 127])

# B1 AND B2 FROM ONE SPE BYTE
frames = run([Settings(**PLAIN), Settings(**PLAIN)], spe=spe_with(0, 3, 0x5A))
check("B1 from SPE byte 0x5A", lane_byte(frames[1].words[index(2, 0)], 0), 0x5A)
check("B2 group 0 lane 3 from row 1 word 48", lane_byte(frames[1].words[index(5, 0)], 3), 0x5A)
check("B2 other lanes zero", sum(lanes(frames[1].words[index(5, 0)])), 0x5A)

# SPE slot 1393 is row 2 word 49, so group 1
frames = run([Settings(**PLAIN), Settings(**PLAIN)], spe=spe_with(1393, 47, 0x81))
check("B2 group 1 lane 47 from row 2 word 49", lane_byte(frames[1].words[index(5, 1)], 47), 0x81)

# B2 covers its own bytes, so a B2 mask alone gives m, 0, m
frames = run([Settings(b2_mask=0x3C, **PLAIN)] * 3)
check("B2 mask frames 0,1,2", [lane_byte(frame.words[index(5, 9)], 20) for frame in frames], [0x3C, 0x00, 0x3C])
check("B2 first frame after enable = mask, every byte",
      {byte for w in range(16) for byte in lanes(frames[0].words[index(5, w)])}, {0x3C})
check("B1 mask first frame", lane_byte(run([Settings(b1_mask=0xA5, **PLAIN)])[0].words[index(2, 0)], 0), 0xA5)

# A1 A2 mask stays out of B2 and out of B1
frames = run([Settings(a1a2_mask=0x01, **PLAIN)] * 2)
check("A1/A2 mask not in B2", lanes(frames[1].words[index(5, 0)]), [0] * 48)
check("A1/A2 mask cancels in B1 (1536 bytes)", lane_byte(frames[1].words[index(2, 0)], 0), 0x00)

# UNDERRUN
def underrun_first():
    yield None
    while True:
        yield 0


frame = run([Settings(**PLAIN)], spe=underrun_first())[0]
check("underrun slot all ones", frame.words[index(1, 48)], (1 << 384) - 1)
check("underrun count", frame.underruns, 1)
check("slot after underrun keeps its word", frame.words[index(1, 49)], 0)

# TEMPLATE SOURCES
template = Template()
template.fill(0)
template.write(1, 1, 0, 0, 0x77 << 56)
template.write(1, 4, 2, 5, 0x1234)
frame = run([Settings(page_select=1, b1_source=1, b2_source=1, b1_mask=0x0F, b2_mask=0x10, **PLAIN)], template)[0]
check("B1 template source XOR mask", lane_byte(frame.words[index(2, 0)], 0), 0x78)
check("B2 template source XOR mask", lanes(frame.words[index(5, 2)])[46:], [0x12 ^ 0x10, 0x34 ^ 0x10])

# PAGES
template = Template()
template.fill(0)
template.write_word(1, 0, 40, (1 << 384) - 1)
alternate = run([Settings(page_mode=1, **PLAIN)] * 3, template)
check("page_mode 1 alternates from page_select 0", [frame.page for frame in alternate], [0, 1, 0])
check("page 1 J0 word", [lane_byte(frame.words[index(1, 40)], 0) for frame in alternate], [0, 0xFF, 0])
fixed = run([Settings(page_select=1, **PLAIN)] * 2)
check("page_mode 0 keeps page_select", [frame.page for frame in fixed], [1, 1])
switched = run([Settings(**PLAIN), Settings(page_mode=1, page_select=1, **PLAIN),
                Settings(page_mode=1, page_select=1, **PLAIN)])
check("page_mode set later starts at page_select", [frame.page for frame in switched], [0, 1, 0])

# STOP AND RESTART
frames = run([Settings(b2_mask=0x3C, **PLAIN), Settings(tx_enable=0), Settings(b2_mask=0x3C, **PLAIN)])
check("idle frame", frames[1], None)
check("restart clears B2 (mask only)", lane_byte(frames[2].words[index(5, 0)], 0), 0x3C)

spe = spe_with(0, 0, 0x42)
frames = run([Settings(**PLAIN), Settings(tx_enable=0), Settings(**PLAIN)], spe=spe)
check("restart clears B1", lane_byte(frames[2].words[index(2, 0)], 0), 0x00)

# SETTINGS FROM REGISTERS
settings = Settings.from_registers(0x3F, 0x00C3B2A1)
check("CONTROL fields", [settings.tx_enable, settings.scramble_enable, settings.page_mode, settings.page_select,
                         settings.b1_source, settings.b2_source], [1] * 6)
check("MASK fields", [settings.a1a2_mask, settings.b1_mask, settings.b2_mask], [0xA1, 0xB2, 0xC3])

# BYTE-LEVEL CROSS-CHECK
# A plain lane-by-lane rebuild of three frames with masks, both pages and scrambling, against the model
def byte_template(page, row, word, lane):
    return splitmix64((page << 16) | (row << 8) | word) >> (8 * (lane % 8)) & 0xFF


def byte_spe(slot, lane):
    return splitmix64(0x10000 + slot * 64 + lane) & 0xFF


template = Template()
for page in range(2):
    for row in range(9):
        for word in range(48):
            template.write_word(page, row, word,
                                int.from_bytes(bytes(byte_template(page, row, word, k) for k in range(48)), "big"))


def word_spe():
    slot = 0
    while True:
        yield int.from_bytes(bytes(byte_spe(slot, k) for k in range(48)), "big")
        slot += 1


settings = Settings(page_mode=1, a1a2_mask=0x11, b1_mask=0x22, b2_mask=0x44)
model_frames = run([settings] * 3, template, word_spe())
stream = serial_keystream(127)
b1 = 0
b2 = [[0] * 48 for _ in range(16)]
slot = 0
for number in range(3):
    page = number % 2
    sent_frame = []
    next_b1 = 0
    next_b2 = [[0] * 48 for _ in range(16)]
    for position in range(FRAME_WORDS):
        row, word = divmod(position, ROW_WORDS)
        spe_word = word >= 48
        plain = []
        for lane in range(48):
            if spe_word:
                byte = byte_spe(slot, lane)
            elif row == 0 and word < 16:
                byte = 0xF6 ^ 0x11
            elif row == 0 and word < 32:
                byte = 0x28 ^ 0x11
            elif row == 1 and word == 0 and lane == 0:
                byte = b1 ^ 0x22
            elif row == 4 and word < 16:
                byte = b2[word][lane] ^ 0x44
            else:
                byte = byte_template(page, row, word, lane)
            plain.append(byte)
        if spe_word:
            slot += 1
        if row >= 3 or spe_word:
            for lane in range(48):
                next_b2[word % 16][lane] ^= plain[lane]
        sent = [byte ^ stream[((position - 48) * 48 + lane) % 127] if position >= 48 else byte
                for lane, byte in enumerate(plain)]
        for byte in sent:
            next_b1 ^= byte
        sent_frame.append(int.from_bytes(bytes(sent), "big"))
    b1 = next_b1
    b2 = next_b2
    check("byte-level rebuild frame %d" % number, sent_frame == model_frames[number].words, True)

# LINE AIS
ALL_ONES = (1 << 384) - 1


def replicate(byte):
    return int.from_bytes(bytes([byte]) * 48, "big")


def fold(word):
    value = 0
    for byte in word.to_bytes(48, "big"):
        value ^= byte
    return value


def plain_spe(slot):
    word = 0
    for j in range(6):
        word = (word << 64) | splitmix64(0x20000 + 6 * slot + j)
    return word


def spe_words():
    slot = 0
    while True:
        yield plain_spe(slot)
        slot += 1


# Word-level rebuild of frames with page_mode, masks and scrambling, line AIS in the frames listed in ais.
# Every forced word moves by early words, so that early=1 is a framer that forces one word too soon.
def ais_rebuild(ais, early=0):
    stream = serial_keystream(127)
    keys = [int.from_bytes(bytes(stream[(offset + k) % 127] for k in range(48)), "big") for offset in range(127)]
    toh = {(page, row, word): int.from_bytes(bytes(byte_template(page, row, word, k) for k in range(48)), "big")
           for page in range(2) for row in range(9) for word in range(48)}
    frames = []
    b1 = 0
    b2 = [0] * 16
    slot = 0
    for number in range(len(ais)):
        page = number % 2
        sent = []
        total = 0
        groups = [0] * 16
        for position in range(FRAME_WORDS):
            row, word = divmod(position, ROW_WORDS)
            if word >= 48:
                plain = plain_spe(slot)
                slot += 1
            elif row == 0 and word < 16:
                plain = replicate(0xF6 ^ 0x11)
            elif row == 0 and word < 32:
                plain = replicate(0x28 ^ 0x11)
            elif row == 4 and word < 16:
                plain = b2[word] ^ replicate(0x44)
            elif row == 1 and word == 0:
                plain = (toh[(page, row, word)] & ((1 << 376) - 1)) | ((fold(b1) ^ 0x22) << 376)
            else:
                plain = toh[(page, row, word)]
            forcing = (number * FRAME_WORDS + position + early) // FRAME_WORDS
            if forcing < len(ais) and ais[forcing] and (row >= 3 or word >= 48):
                plain = ALL_ONES
            if row >= 3 or word >= 48:
                groups[word % 16] ^= plain
            line = plain ^ keys[((position - 48) * 48) % 127] if position >= 48 else plain
            total ^= line
            sent.append(line)
        frames.append(sent)
        b1 = total
        b2 = groups
    return frames


check("CONTROL bit 6 is ais_line", (Settings.from_registers(0x40, 0).ais_line,
                                    Settings.from_registers(0x3F, 0).ais_line), (1, 0))

template = Template()
template.fill(0)
template.write_word(0, 1, 7, replicate(0x5C))
template.write_word(0, 3, 7, replicate(0x3A))
frames = run([Settings(**PLAIN), Settings(ais_line=1, a1a2_mask=0x01, b1_mask=0x80, b2_mask=0x3C, **PLAIN),
              Settings(b1_mask=0x80, b2_mask=0x3C, **PLAIN)], template, spe_with(0, 3, 0x5A))
frame = frames[1]
forced = [index for index in range(FRAME_WORDS) if frame.unscrambled[index] == ALL_ONES]
check("AIS forces rows 4..9 TOH and every SPE word, nothing else", forced,
      [index for index in range(FRAME_WORDS) if index % ROW_WORDS >= 48 or index >= 3 * ROW_WORDS])
check("AIS keeps A1 with its mask", lane_byte(frame.words[index(1, 3)], 9), 0xF7)
check("AIS keeps row 2 template", lane_byte(frame.words[index(2, 7)], 30), 0x5C)
check("AIS forces row 4 template", lane_byte(frame.words[index(4, 7)], 30), 0xFF)
check("AIS B1 from frame 0 XOR mask", lane_byte(frame.words[index(2, 0)], 0), 0x5A ^ 0x80)
check("AIS B2 bytes 0xFF whatever the mask", {byte for w in range(16) for byte in lanes(frame.words[index(5, w)])},
      {0xFF})
after = frames[2]
check("B2 after AIS = 0xFF XOR mask, every byte",
      {byte for w in range(16) for byte in lanes(after.words[index(5, w)])}, {0xFF ^ 0x3C})
total = 0
for word in frame.words:
    total ^= word
check("B1 after AIS = fold of the AIS frame as sent XOR mask", lane_byte(after.words[index(2, 0)], 0),
      fold(total) ^ 0x80)
check("frame after AIS sent as usual", (after.unscrambled[index(9, 1439)], after.unscrambled[index(4, 7)]),
      (0, replicate(0x3A)))

# SPE words are taken and dropped in an AIS frame, so frame 1 starts at slot 12528
frames = run([Settings(ais_line=1, **PLAIN), Settings(**PLAIN)], spe=spe_with(12528, 5, 0xC3))
check("AIS frame drops its SPE words", lane_byte(frames[1].words[index(1, 48)], 5), 0xC3)

def underrun_in_ais():
    yield 0
    yield None
    while True:
        yield 0

frame = run([Settings(ais_line=1, **PLAIN)], spe=underrun_in_ais())[0]
check("underrun in an AIS frame counted", frame.underruns, 1)

frames = run([Settings(ais_line=1, **PLAIN), Settings(tx_enable=0), Settings(b2_mask=0x3C, **PLAIN)])
check("restart after AIS clears B2 (mask only)", lane_byte(frames[2].words[index(5, 0)], 0), 0x3C)

frames = run([Settings(ais_line=1, scramble_enable=0), Settings(ais_line=1)])
check("AIS with scrambling off sends 0xFF", frames[0].words[index(7, 900)], ALL_ONES)
check("AIS with scrambling on sends the keystream", lane_byte(frames[1].words[index(1, 48)], 0), 0xFF ^ 0xFE)

template = Template()
template.fill(0)
template.write_word(1, 0, 40, ALL_ONES)
template.write_word(1, 6, 40, ALL_ONES)
frames = run([Settings(page_mode=1, ais_line=1, **PLAIN)] * 2 + [Settings(page_mode=1, **PLAIN)] * 2, template)
check("pages alternate through AIS", [frame.page for frame in frames], [0, 1, 0, 1])
check("AIS page 1 row 1 sent, row 7 forced", [lane_byte(frame.words[index(1, 40)], 0) for frame in frames],
      [0, 0xFF, 0, 0xFF])
check("row 7 of page 1 only outside AIS", [lane_byte(frames[n].words[index(7, 40)], 0) for n in (0, 2, 3)],
      [0xFF, 0, 0xFF])

# Four frames, line AIS in frames 1 and 2, against the rebuild, then a framer that forces one word too
# early. Its frames must differ in digest where the model check compares them.
template = Template()
for page in range(2):
    for row in range(9):
        for word in range(48):
            template.write_word(page, row, word,
                                int.from_bytes(bytes(byte_template(page, row, word, k) for k in range(48)), "big"))
pattern = [0, 1, 1, 0]
settings = [Settings(page_mode=1, a1a2_mask=0x11, b1_mask=0x22, b2_mask=0x44, ais_line=ais) for ais in pattern]
model_frames = run(settings, template, spe_words())
rebuilt = ais_rebuild(pattern)
for number in range(len(pattern)):
    check("AIS rebuild frame %d" % number, rebuilt[number] == model_frames[number].words, True)
early = ais_rebuild(pattern, early=1)
differ = [number for number in range(len(pattern))
          if frame_digest(early[number]) != model_frames[number].digest()]
check("AIS one word early caught in the frames before and at the end of AIS", 0 in differ and 2 in differ, True)
print("    one word early: digests differ in frames %s" % differ)

failed = results.count(False)
print("%d passed, %d failed" % (len(results) - failed, failed))
sys.exit(1 if failed else 0)
