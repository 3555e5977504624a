#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# SOURCES
# Each side is a gate-level netlist (.v) or a design description (designs/*.json) whose RTL files are
# simulated. By default they are the final IHP netlist of release 2.0 and the sky130 reference netlist.
IHP=${1:-build/orfs/results/ihp-sg13g2/ipoh_txf_2_1/base/6_final.v}
SKY130=${2:-build/orfs/results/sky130hd/ipoh_txf_sky130/base/1_2_yosys.v}
MINIMUM_FRAMES=3
PLUSARGS=""
OUT=${OUT:-build/compare_kits}

# With AIS=1 the host sets line AIS for frames 1 and 2 and clears it. Frame 3 carries B1 and B2 computed
# over an AIS frame, and frame 4 those of a frame without it.
AIS=${AIS:-0}
if [ "$AIS" = 1 ]; then
    MINIMUM_FRAMES=5
    AIS_FRAMES="1 2"
    PLUSARGS="+ais=1"
fi
FRAMES=${FRAMES:-$MINIMUM_FRAMES}
mkdir -p "$OUT"

fail() {
    echo "$1"
    echo "COMPARE FAIL"
    exit 1
}

sources() {
    case "$1" in
        *.json) python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$1" ;;
        *) echo "$1" ;;
    esac
}

# KIT MODELS
# Flip-flop outputs get a small delay, so that a register behind a clock gate still takes the old value of a
# register on the ungated clock in the netlists' zero-delay cells. The IHP cell models are given it in a copy
# under build/, and the sky130 ones through their UNIT_DELAY macro.
IHP_CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
IHP_SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SKY130_CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SKY130_SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
sed -E 's/^(\s*ihp_dff\w*) \(/\1 #0.1 (/' "$IHP_CELLS/sg13g2_stdcell.v" > "$OUT/sg13g2_stdcell_delayed.v"

# Icarus cannot bind the OpenRAM model's memory in its access reports, which come before the declaration,
# so a copy declares it first and reports nothing.
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem /d' -e 's/^\( *parameter VERBOSE = \)1/\10/' \
    -e 's/^\( *reg  csb0_reg;\)/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n\1/' \
    "$SKY130_SRAM/sky130_sram_2kbyte_1rw1r_32x512_8.v" > "$OUT/sky130_sram_2kbyte_1rw1r_32x512_8.v"

IHP_MODELS="$OUT/sg13g2_stdcell_delayed.v $IHP_CELLS/sg13g2_udp.v
    $IHP_SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v $IHP_SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
SKY130_MODELS="$SKY130_CELLS/primitives.v $SKY130_CELLS/sky130_fd_sc_hd.v $OUT/sky130_sram_2kbyte_1rw1r_32x512_8.v"

# SIMULATIONS
# The two kits run side by side, and only the lines that compare_tb prints are kept.
simulate() {
    local kit=$1 source=$2 models=$3
    local files
    files=$(sources "$source")
    rm -f "$OUT/$kit.log"
    for file in $files; do
        test -f "$file" || { echo "$kit: missing $file"; return; }
    done
    echo "$kit: $source"
    iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s compare_tb -o "$OUT/$kit.vvp" \
        tests/compare_kits/compare_tb.sv $files $models > "$OUT/$kit.compile.log" 2>&1 \
        || { echo "$kit: iverilog failed, see $OUT/$kit.compile.log"; return; }
    vvp -n "$OUT/$kit.vvp" +frames=$FRAMES $PLUSARGS | grep -E "^(LINE|DIGEST|COMPARE_TB) " > "$OUT/$kit.log"
}

simulate ihp "$IHP" "$IHP_MODELS" &
simulate sky130 "$SKY130" "$SKY130_MODELS" &
wait

# COMPARISON
# Every line word of every frame must be known and equal, over at least three frames.
for kit in ihp sky130; do
    test -s "$OUT/$kit.log" || fail "$kit: no simulation output"
    grep "^COMPARE_TB " "$OUT/$kit.log" | sed "s/^/$kit: /"
    grep "^DIGEST " "$OUT/$kit.log" | sed "s/^/$kit: /"
    if grep -q "^LINE .*[xXzZ]" "$OUT/$kit.log"; then
        fail "$kit: unknown line bits, first at $(grep -m 1 "^LINE .*[xXzZ]" "$OUT/$kit.log" | cut -d ' ' -f 2-4)"
    fi
done

frames=$(grep -c "^DIGEST " "$OUT/ihp.log")
words=$(grep -c "^LINE " "$OUT/ihp.log")
first=$(diff <(grep "^LINE " "$OUT/ihp.log") <(grep "^LINE " "$OUT/sky130.log") | grep -m 1 "^[<>]")
if [ -n "$first" ]; then
    fail "line words differ, first in frame $(echo "$first" | cut -d " " -f 3) word $(echo "$first" | cut -d " " -f 4)"
fi
cmp -s <(grep "^DIGEST " "$OUT/ihp.log") <(grep "^DIGEST " "$OUT/sky130.log") || fail "frame digests differ"
[ "$frames" -ge $MINIMUM_FRAMES ] || fail "only $frames frames compared, at least $MINIMUM_FRAMES needed"

# Equal lines alone would also pass two netlists that both ignore ais_line.
if [ "$AIS" = 1 ]; then
    seen=$(sed -n 's/^COMPARE_TB frame \([0-9]*\): \([0-9]*\) of \2 AIS words .*/\1/p' "$OUT/ihp.log" | xargs)
    [ "$seen" = "$AIS_FRAMES" ] || fail "line AIS in frames '$seen', expected in $AIS_FRAMES"
    echo "line AIS in frames $seen"
fi
echo "$words line words in $frames frames are equal"
echo "COMPARE PASS"
