import argparse
import os
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from txf_model import MASK384, ROWS, SLICES, TOH_WORDS, Model, Settings, Template, describe, splitmix64

TEMPLATE_SEED = 0x5450_0000_0000_0000
SPE_SEED = 0x5350_0000_0000_0000
CONTROL = 0x7                               # tx_enable, scramble_enable, page_mode
AIS_CONTROL = 0x47                          # the same with ais_line
MASK = 0x0


def workload_template():
    template = Template()
    for page in range(2):
        for row in range(ROWS):
            for word in range(TOH_WORDS):
                for slice_index in range(SLICES):
                    value = splitmix64(TEMPLATE_SEED + page * 65536 + row * 1024 + word * 8 + slice_index)
                    template.write(page, row, word, slice_index, value)
    return template


def workload_spe(corrupt=False):
    count = 0
    while True:
        base = SPE_SEED + 6 * count
        word = 0
        for j in range(SLICES):
            word = (word << 64) | splitmix64(base + j)
        if corrupt and count == 0:
            word ^= 1
        yield word & MASK384
        count += 1


# The bench's +ais=FIRST:COUNT sends line AIS in frames FIRST to FIRST + COUNT - 1.
def ais_frames(plusargs):
    frames = set()
    for text in plusargs:
        if text.startswith("+ais="):
            first, _, count = text[len("+ais="):].partition(":")
            frames = set(range(int(first), int(first) + int(count)))
    return frames


def workload_frames(count, corrupt=False, plusargs=()):
    model = Model(workload_template())
    spe = workload_spe(corrupt)
    settings = Settings.from_registers(CONTROL, MASK)
    ais_settings = Settings.from_registers(AIS_CONTROL, MASK)
    ais = ais_frames(plusargs)
    for number in range(count):
        yield model.run_frame(ais_settings if number in ais else settings, spe)


def parse_range(text):
    first, _, last = text.partition(":")
    return int(first), int(last or first)


def main():
    parser = argparse.ArgumentParser(
        description="Sustained workload of Ipoh-TXF on the reference model. Prints 'DIGEST <n> <16 hex>' "
                    "for each frame, as the testbench does in its +test=workload run.",
        epilog="Examples: python3 model/workload.py; python3 model/workload.py --frames 4; "
               "python3 model/workload.py --dump 1 --words 5760:5775 (frame 1, row 5 words 0 to 15; "
               "index = row index * 1440 + word); python3 model/workload.py --frames 4 --plusargs +ais=1:2 "
               "(line AIS in frames 1 and 2).")
    parser.add_argument("--frames", type=int, default=3, help="frames to run (default 3)")
    parser.add_argument("--dump", type=int, metavar="FRAME", help="print line words of this frame")
    parser.add_argument("--words", default="0:47", metavar="FIRST:LAST",
                        help="word indices within the frame for --dump (default 0:47)")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip bit 0 of the first SPE word, to show that a compare fails")
    parser.add_argument("--plusargs", nargs="*", default=[], metavar="PLUSARG",
                        help="the bench's workload plusargs, of which +ais=FIRST:COUNT is read")
    arguments = parser.parse_args()

    frames = arguments.frames
    if arguments.dump is not None:
        frames = max(frames, arguments.dump + 1)

    start = time.time()
    for frame in workload_frames(frames, arguments.corrupt, arguments.plusargs):
        print("DIGEST %d %016x" % (frame.number, frame.digest()))
        if frame.number == arguments.dump:
            first, last = parse_range(arguments.words)
            print("\n".join(describe(frame, first, last)))
    print("model time %.2f s for %d frames" % (time.time() - start, frames), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
