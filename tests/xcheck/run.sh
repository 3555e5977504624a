#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# SOURCES
# The IHP file list of the design description, with its rtl/ folder replaced by the one given, if any.
DESIGN=designs/ipoh_txf_2_1.json
RTL=${1:-rtl}
OUT=${OUT:-build/xcheck/out_$(basename "$RTL")}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$OUT"

FILES=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$DESIGN" \
    | sed "s#\brtl/#$RTL/#g")
[ -n "$FILES" ] || { echo "no RTL files in $DESIGN"; echo "XCHECK FAIL"; exit 1; }
for file in $FILES; do
    test -f "$file" || { echo "missing $file"; echo "XCHECK FAIL"; exit 1; }
done
echo "xcheck of $RTL with the kit models of the IHP SRAM and the clock gate cell"

# COMPILE
# Icarus ignores the cells' edge-sensitive ifnone paths, and its sorry on constant selects in always_comb
# only widens the sensitivity list, so both messages are filtered.
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$OUT/xcheck.vvp" \
    tests/xcheck/xcheck_tb.sv $FILES \
    "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
    > "$OUT/compile.log" 2>&1
status=$?
grep -v -e "constant selects in always_\* processes" -e "ifnone with an edge-sensitive path" "$OUT/compile.log"
if [ $status -ne 0 ]; then
    echo "iverilog failed, see $OUT/compile.log"
    echo "XCHECK FAIL"
    exit 1
fi

# RUN
timeout 300 vvp -n "$OUT/xcheck.vvp" > "$OUT/run.log" 2>&1
status=$?
grep "^XCHECK" "$OUT/run.log"
if [ $status -ne 0 ] || ! grep -q "^XCHECK PASS$" "$OUT/run.log"; then
    grep -q "^XCHECK FAIL$" "$OUT/run.log" || echo "XCHECK FAIL"
    exit 1
fi
