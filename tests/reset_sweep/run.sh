#!/bin/bash
# Gate-level tx_rst_n sweep of a routed database with its slow-corner delays.
set -u
cd "$(dirname "$0")/../.."

# SOURCES
RESULTS=${1:-build/orfs/results/ihp-sg13g2/ipoh_txf_2_1/base}
OUT=${OUT:-build/reset_sweep/ipoh_txf_2_1}
PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/ihp-sg13g2}
DATABASE=$RESULTS/6_final.odb
SDC=$RESULTS/6_final.sdc
SPEF=$RESULTS/6_final.spef
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$OUT"
rm -f "$OUT"/write_sdf.log "$OUT"/fold_sdf.log "$OUT"/compile.log "$OUT"/job[0-3].log "$OUT"/job[0-3].err \
    "$OUT"/slow.spef "$OUT"/slow.sdf "$OUT"/folded.sdf "$OUT"/netlist.v "$OUT"/names.txt "$OUT"/reset_sweep.vvp
start=$(date +%s)

fail() {
    echo "$1"
    echo "RESET SWEEP FAIL $RESULTS"
    exit 1
}

for file in "$DATABASE" "$SDC" "$SPEF" "$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
    "$CELLS/sg13g2_stdcell.v"; do
    test -f "$file" || fail "missing $file"
done
echo "reset sweep of $DATABASE"

# NETLIST AND DELAYS
SWEEP_DATABASE=$DATABASE SWEEP_SDC=$SDC SWEEP_SPEF=$SPEF SWEEP_SLOW_SPEF=$OUT/slow.spef SWEEP_FLOW=flow \
SWEEP_PLATFORM=$PLATFORM_DIR SWEEP_NETLIST=$OUT/netlist.v SWEEP_SDF=$OUT/slow.sdf SWEEP_NAMES=$OUT/names.txt \
    nice openroad -no_init -no_splash -exit -threads 4 tests/reset_sweep/write_sdf.tcl > "$OUT/write_sdf.log" 2>&1 \
    || fail "openroad failed, see $OUT/write_sdf.log"
grep -q "^\[ERROR" "$OUT/write_sdf.log" && fail "openroad reported an error, see $OUT/write_sdf.log"
test -s "$OUT/netlist.v" && test -s "$OUT/slow.sdf" || fail "no netlist or SDF written, see $OUT/write_sdf.log"

# Every driver but the spare cells' and the clock tree's dummy loads, whose outputs are open, has its wires.
grep -E "^(\[WARNING|Found)" "$OUT/write_sdf.log"
grep -q "^Found 0 partially unannotated drivers\.$" "$OUT/write_sdf.log" \
    || fail "drivers with part of their wires missing from the SPEF, see $OUT/write_sdf.log"
unannotated=$(grep -E "^ \S+/\S+$" "$OUT/write_sdf.log" | grep -v -E "^ (spare_|clkload)" | head -n 5)
[ -z "$unannotated" ] || fail "drivers without wires in the SPEF: $(echo $unannotated)"
python3 tests/reset_sweep/fold_sdf.py "$OUT/slow.sdf" "$OUT/folded.sdf" > "$OUT/fold_sdf.log" 2>&1 \
    || fail "fold_sdf.py failed, see $OUT/fold_sdf.log"
cat "$OUT/fold_sdf.log"

# COMPILE
# Icarus has no timing checks and says so for every cell, and ignores the cells' edge-sensitive ifnone
# paths, so both messages are filtered.
iverilog -g2012 -gspecify -s reset_sweep_tb -o "$OUT/reset_sweep.vvp" tests/reset_sweep/reset_sweep_tb.sv \
    "$OUT/netlist.v" "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" \
    "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$OUT/compile.log" 2>&1
status=$?
grep -v -e "Timing checks are not supported" -e "ifnone with an edge-sensitive path" "$OUT/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed, see $OUT/compile.log"

# SIMULATIONS
# The host write sweep asserts tx_rst_n every STEP_PS from 0 to 9.6 ns after a tx_clk edge (the period is
# 9.645 ns) and takes jobs 0 to 2. The line cases reset the block in the start sequence and in a row's
# insertion reads at LINE_PHASES phases each, shared by jobs 0 to 2, and in the B2 copy at a frame end at
# COPY_PHASES phases, shared by all four jobs, since each of these costs a whole frame.
STEP_PS=${STEP_PS:-100}
LINE_PHASES=${LINE_PHASES:-12}
COPY_PHASES=${COPY_PHASES:-4}
HOST_PHASES=$(( (9645 - 1) / STEP_PS + 1 ))

share() {
    local total=$1 job=$2 jobs=$3
    echo $(( job * total / jobs )) $(( (job + 1) * total / jobs - job * total / jobs ))
}

JOBS=()
EXPECTED=()
for job in 0 1 2 3; do
    read -r host_first host_count <<< "$(share "$HOST_PHASES" "$job" 3)"
    read -r line_first line_count <<< "$(share "$LINE_PHASES" "$job" 3)"
    read -r copy_first copy_count <<< "$(share "$COPY_PHASES" "$job" 4)"
    if [ "$job" -eq 3 ]; then
        host_count=0
        line_count=0
    fi
    JOBS+=("+host_first=$host_first +host_count=$host_count +line_first=$line_first +line_count=$line_count\
 +line_total=$LINE_PHASES +copy_first=$copy_first +copy_count=$copy_count +copy_total=$COPY_PHASES")
    EXPECTED+=($(( host_count + 2 * line_count + copy_count )))
done

pids=()
for job in 0 1 2 3; do
    nice timeout 3000 vvp -n "$OUT/reset_sweep.vvp" +sdf="$OUT/folded.sdf" +step_ps=$STEP_PS +seed=$((job + 1)) \
        ${JOBS[$job]} > "$OUT/job$job.log" 2> "$OUT/job$job.err" &
    pids+=($!)
done
statuses=()
for job in 0 1 2 3; do
    wait "${pids[$job]}"
    statuses+=($?)
done

# VERDICT
# Every job must end with its own pass line after all its resets. The kit's spare cells have their inputs
# tied, so Icarus drops their paths and cannot annotate them, and that message alone is accepted from the
# annotation. Icarus also says at each macro read that it gives the whole bus the delay of bit 0, which the
# folded SDF gives every bit anyway. Any other line from the simulator fails the job.
status=0
resets=0
wrong=0
for job in 0 1 2 3; do
    log=$OUT/job$job.log
    spares=$(cat "$log" "$OUT/job$job.err" \
        | sed -n 's/^SDF ERROR: .*Unable to match ModPath .* in reset_sweep_tb\.dut\.\(cell_[0-9]*\)$/\1/p' \
        | sort -u | join -a 1 - <(sort "$OUT/names.txt") | awk '$2 !~ /^spare_/' | wc -l)
    other=$(cat "$log" "$OUT/job$job.err" | grep -v -E "^(SWEEP|RESET|PINS|WRONG|ERROR) " \
        | grep -v -e "^SDF ERROR: .*Unable to match ModPath .* in reset_sweep_tb\.dut\.cell_[0-9]*$" \
        -e "^sorry: multi-bit module path delays are currently not fully supported\.$" \
        -e "^     : using the LSB delay for all bits\.$" -e "reset_sweep_tb\.sv:[0-9]*: \$finish called at" | wc -l)
    count=$(grep -c "^RESET " "$log")
    words=$(sed -n 's/^SWEEP \([0-9]*\) wrong words.*/\1/p' "$log" | tail -n 1)
    resets=$((resets + count))
    wrong=$((wrong + ${words:-0}))
    grep -E "^(RESET|ERROR)" "$log" | grep -v "^RESET .* 0 wrong words$" | sed "s/^/job $job: /"
    grep "^WRONG " "$log" | head -n 5 | sed "s/^/job $job: /"
    verdict=$(grep "^SWEEP [0-9]" "$log" | tail -n 1)
    echo "job $job: ${JOBS[$job]}: $count of ${EXPECTED[$job]} resets, ${verdict:-no summary}"
    if [ "${statuses[$job]}" -ne 0 ]; then
        echo "job $job: vvp stopped with status ${statuses[$job]}, see $log"
        status=1
    fi
    if [ "$spares" -ne 0 ] || [ "$other" -ne 0 ]; then
        echo "job $job: $spares cells other than spares without their delays and $other other simulator lines, see $log"
        status=1
    fi
    [ "$count" -eq "${EXPECTED[$job]}" ] || status=1
    [ "$(grep -E "^SWEEP (PASS|FAIL)$" "$log" | tail -n 1)" = "SWEEP PASS" ] || status=1
done
echo "$(($(date +%s) - start)) s, logs in $OUT"
[ $status -eq 0 ] || fail "$resets resets, $wrong wrong words"
echo "RESET SWEEP PASS $RESULTS: $resets resets, every template word as expected"
