#!/bin/bash
# The digest must stay the same when only the dates differ, and change with one coordinate byte.
set -u
cd "$(dirname "$0")/../.."
GDS=$1
OUT=${OUT:-build/gds_digest/selftest}
mkdir -p "$OUT"
status=0

digest() {
    python3 tests/gds_digest/gds_digest.py "$1" | cut -d ' ' -f 1
}

# BAD COPIES
python3 - "$GDS" "$OUT" <<'PYTHON'
import sys
source, out = sys.argv[1], sys.argv[2]
data = bytearray(open(source, "rb").read())
dated = bytearray(data)
dated[16] ^= 0x01
open(f"{out}/dated.gds", "wb").write(dated)
offset = 0
while True:
    length = int.from_bytes(data[offset:offset + 2], "big")
    kind = int.from_bytes(data[offset + 2:offset + 4], "big")
    if kind == 0x1003:
        data[offset + 7] ^= 0x01
        break
    offset += length
open(f"{out}/moved.gds", "wb").write(data)
PYTHON

reference=$(digest "$GDS")
dated=$(digest "$OUT/dated.gds")
moved=$(digest "$OUT/moved.gds")
if [ "$dated" = "$reference" ]; then
    echo "dated: same digest as expected"
else
    echo "dated: digest changed with the date alone"
    status=1
fi
if [ "$moved" != "$reference" ]; then
    echo "moved: digest changed as expected"
else
    echo "moved: digest kept after a coordinate changed"
    status=1
fi
python3 tests/gds_digest/gds_digest.py "$OUT/moved.gds" --expect "$reference" > "$OUT/moved.log"
if [ $? -eq 1 ]; then
    echo "moved: --expect failed as expected"
else
    echo "moved: --expect did not fail"
    status=1
fi
rm -f "$OUT/dated.gds" "$OUT/moved.gds"

[ $status -eq 0 ] && echo "GDS DIGEST SELFTEST PASS" || echo "GDS DIGEST SELFTEST FAIL"
exit $status
