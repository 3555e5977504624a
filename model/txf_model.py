import sys

MASK64 = (1 << 64) - 1
MASK384 = (1 << 384) - 1

ROWS = 9
ROW_WORDS = 1440
TOH_WORDS = 48
FRAME_WORDS = ROWS * ROW_WORDS
SPE_WORDS = ROWS * (ROW_WORDS - TOH_WORDS)
LANES = 48
SLICES = 6

A1 = 0xF6
A2 = 0x28
PAGE_WORDS = 512
B2_ADDRESS = 432
SCRAMBLE_START = TOH_WORDS
B1_POSITION = 1 * ROW_WORDS
B2_POSITION = 4 * ROW_WORDS
KEYSTREAM_PERIOD = 127


def splitmix64(x):
    z = (x + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def lane_byte(word, lane):
    return (word >> (376 - 8 * lane)) & 0xFF


def replicate(byte):
    return int.from_bytes(bytes([byte]) * LANES, "big")


def fold_bytes(word):
    value = 0
    for byte in word.to_bytes(LANES, "big"):
        value ^= byte
    return value


def word_from_chunks(chunks):
    word = 0
    for chunk in chunks:
        word = (word << 64) | (chunk & MASK64)
    return word


def chunks_of(word):
    return [(word >> (320 - 64 * j)) & MASK64 for j in range(SLICES)]


def position(index):
    return index // ROW_WORDS, index % ROW_WORDS


# SCRAMBLER

def keystream_bits(count):
    bits = [1] * 7
    while len(bits) < count:
        bits.append(bits[-6] ^ bits[-7])
    return bits[:count]


def keystream_bytes(count):
    bits = keystream_bits(8 * count)
    return bytes(int("".join(map(str, bits[8 * j:8 * j + 8])), 2) for j in range(count))


def keystream_words():
    # The sequence repeats every 127 bits and 384 = 3 mod 127, so only 127 distinct words occur
    bits = keystream_bits(KEYSTREAM_PERIOD + 384)
    text = "".join(map(str, bits))
    by_offset = [int(text[offset:offset + 384], 2) for offset in range(KEYSTREAM_PERIOD)]
    frame = [0] * FRAME_WORDS
    for index in range(SCRAMBLE_START, FRAME_WORDS):
        frame[index] = by_offset[((index - SCRAMBLE_START) * 384) % KEYSTREAM_PERIOD]
    return frame


KEYSTREAM = keystream_words()


# SETTINGS AND TEMPLATE

class Settings:
    FIELDS = ("tx_enable", "scramble_enable", "page_mode", "page_select", "b1_source", "b2_source",
              "a1a2_mask", "b1_mask", "b2_mask", "ais_line")

    def __init__(self, tx_enable=1, scramble_enable=1, page_mode=0, page_select=0, b1_source=0, b2_source=0,
                 a1a2_mask=0, b1_mask=0, b2_mask=0, ais_line=0):
        self.tx_enable = tx_enable
        self.scramble_enable = scramble_enable
        self.page_mode = page_mode
        self.page_select = page_select
        self.b1_source = b1_source
        self.b2_source = b2_source
        self.a1a2_mask = a1a2_mask
        self.b1_mask = b1_mask
        self.b2_mask = b2_mask
        self.ais_line = ais_line

    @classmethod
    def from_registers(cls, control, mask):
        return cls(tx_enable=control & 1, scramble_enable=(control >> 1) & 1, page_mode=(control >> 2) & 1,
                   page_select=(control >> 3) & 1, b1_source=(control >> 4) & 1, b2_source=(control >> 5) & 1,
                   a1a2_mask=mask & 0xFF, b1_mask=(mask >> 8) & 0xFF, b2_mask=(mask >> 16) & 0xFF,
                   ais_line=(control >> 6) & 1)

    def __repr__(self):
        return "Settings(" + ", ".join("%s=%d" % (name, getattr(self, name)) for name in self.FIELDS) + ")"


class Template:
    def __init__(self):
        self.slices = {}

    @staticmethod
    def address(page, row, word):
        return page * PAGE_WORDS + row * TOH_WORDS + word

    def write(self, page, row, word, slice_index, value):
        if not (0 <= page <= 1 and 0 <= row < ROWS and 0 <= word < TOH_WORDS and 0 <= slice_index < SLICES):
            raise ValueError("template write out of range: page %d row %d word %d slice %d"
                             % (page, row, word, slice_index))
        self.slices[(self.address(page, row, word), slice_index)] = value & MASK64

    def write_address(self, address, slice_index, value):
        page, offset = divmod(address, PAGE_WORDS)
        row, word = divmod(offset, TOH_WORDS)
        self.write(page, row, word, slice_index, value)

    def write_word(self, page, row, word, value):
        for slice_index, chunk in enumerate(chunks_of(value)):
            self.write(page, row, word, slice_index, chunk)

    def fill(self, value=0):
        for page in range(2):
            for row in range(ROWS):
                for word in range(TOH_WORDS):
                    self.write_word(page, row, word, value)

    def read(self, page, row, word):
        address = self.address(page, row, word)
        chunks = []
        for slice_index in range(SLICES):
            key = (address, slice_index)
            if key not in self.slices:
                raise KeyError("template address %d slice %d read but never written" % (address, slice_index))
            chunks.append(self.slices[key])
        return word_from_chunks(chunks)


# FRAME

class Frame:
    def __init__(self, number, settings, page, words, unscrambled, b1, b2_groups, underruns):
        self.number = number
        self.settings = settings
        self.page = page
        self.words = words                  # line_data, as sent
        self.unscrambled = unscrambled      # inserter output, before the keystream
        self.b1 = b1                        # B1 over this frame, sent in the next one
        self.b2_groups = b2_groups          # B2 groups over this frame, sent in the next one
        self.underruns = underruns
        self.line_fp = [1] + [0] * (FRAME_WORDS - 1)

    def digest(self):
        return frame_digest(self.words)


def frame_digest(words):
    value = 0
    for word in words:
        for shift in (320, 256, 192, 128, 64, 0):
            value = splitmix64(value ^ ((word >> shift) & MASK64))
    return value


class Model:
    def __init__(self, template):
        self.template = template
        self.running = False
        self.page = 0
        self.page_mode = 0
        self.b1 = 0
        self.b2_groups = [0] * 16
        self.frames_sent = 0

    def run_frame(self, settings, spe_words):
        if not settings.tx_enable:
            self.running = False
            return None

        # start sequence
        if not self.running:
            self.b1 = 0
            self.b2_groups = [0] * 16

        # page of this frame
        if settings.page_mode and self.running and self.page_mode:
            page = 1 - self.page
        else:
            page = settings.page_select
        self.running = True
        self.page = page
        self.page_mode = settings.page_mode

        a1_word = replicate(A1 ^ settings.a1a2_mask)
        a2_word = replicate(A2 ^ settings.a1a2_mask)
        b2_mask_word = replicate(settings.b2_mask)
        all_ones = MASK384
        template = self.template

        words = [0] * FRAME_WORDS
        underruns = 0
        spe = iter(spe_words)
        for row in range(ROWS):
            base = row * ROW_WORDS

            # transport overhead
            for word in range(TOH_WORDS):
                index = base + word
                if settings.ais_line and row >= 3:
                    value = all_ones
                elif row == 0 and word < 16:
                    value = a1_word
                elif row == 0 and word < 32:
                    value = a2_word
                elif row == 4 and word < 16:
                    if settings.b2_source:
                        value = template.read(page, row, word) ^ b2_mask_word
                    else:
                        value = self.b2_groups[word] ^ b2_mask_word
                elif row == 1 and word == 0:
                    value = template.read(page, row, word)
                    if settings.b1_source:
                        b1 = lane_byte(value, 0) ^ settings.b1_mask
                    else:
                        b1 = self.b1 ^ settings.b1_mask
                    value = (value & ((1 << 376) - 1)) | (b1 << 376)
                else:
                    value = template.read(page, row, word)
                words[index] = value

            # payload
            for index in range(base + TOH_WORDS, base + ROW_WORDS):
                value = next(spe)
                if value is None:
                    underruns += 1
                    value = all_ones
                if settings.ais_line:
                    value = all_ones
                words[index] = value & MASK384

        # B2 before scrambling
        groups = [0] * 16
        covered = [range(row * ROW_WORDS + TOH_WORDS, (row + 1) * ROW_WORDS) for row in range(3)]
        covered.append(range(3 * ROW_WORDS, FRAME_WORDS))
        for span in covered:
            for index in span:
                groups[index & 15] ^= words[index]

        # scrambler
        if settings.scramble_enable:
            line = [value ^ key for value, key in zip(words, KEYSTREAM)]
        else:
            line = list(words)

        # B1 after scrambling
        total = 0
        for value in line:
            total ^= value
        b1 = fold_bytes(total)

        frame = Frame(self.frames_sent, settings, page, line, words, b1, groups, underruns)
        self.b1 = b1
        self.b2_groups = groups
        self.frames_sent += 1
        return frame


def describe(frame, first, last):
    lines = []
    for index in range(first, last + 1):
        row, word = position(index)
        value = frame.words[index]
        lines.append("frame %d index %5d row %d word %4d fp %d %096x" % (
            frame.number, index, row + 1, word, frame.line_fp[index], value))
    return lines


def first_difference(words, other):
    for index, (mine, theirs) in enumerate(zip(words, other)):
        if mine != theirs:
            for lane in range(LANES):
                if lane_byte(mine, lane) != lane_byte(theirs, lane):
                    return index, lane
    return None


USAGE = """Frame-level reference model of Ipoh-TXF, used as a module.

  template = Template(); template.write(page, row, word, slice, value)   row index 0..8
  template.write_address(page * 512 + row * 48 + word, slice, value)
  model = Model(template)
  frame = model.run_frame(Settings.from_registers(control, mask), spe_words)

spe_words yields one item per accepted SPE slot (a 384-bit int, or None for an
underrun). run_frame returns None when tx_enable is low at the frame start, and
the next enabled frame runs the start sequence (B1 and B2 from zero). A Frame
holds words (line_data), line_fp, page, b1 and b2_groups.

With ais_line set (CONTROL bit 6) a frame sends line AIS: rows 4 to 9 of the
transport overhead and every SPE slot are all ones before scrambling, and the
SPE words are still taken from spe_words.

Run alone, this prints the first keystream bytes. model/workload.py runs the
sustained workload and prints its digests."""


def main(arguments):
    if arguments:
        print(USAGE)
        return 0 if arguments[0] in ("-h", "--help") else 2
    print("keystream " + " ".join("%02X" % byte for byte in keystream_bytes(8)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
