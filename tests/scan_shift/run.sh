#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

# SOURCES
# The first argument is a database (.odb), whose netlist is written here, or a netlist (.v). The second is
# the chain report that the stitch wrote in the same run.
SOURCE=${1:-build/orfs/results/ihp-sg13g2/ipoh_txf/base/6_final.odb}
REPORT=${2:-build/orfs/reports/ihp-sg13g2/ipoh_txf/base/scan_chains.rpt}
NAME=$(basename "${SOURCE%.*}")
OUT=${OUT:-build/scan_shift/$NAME}
CHAINS=16
mkdir -p "$OUT"
start=$(date +%s)

fail() {
    echo "$1"
    echo "SCAN SHIFT FAIL"
    exit 1
}

test -f "$SOURCE" || fail "missing $SOURCE"
test -f "$REPORT" || fail "missing chain report $REPORT"
echo "scan shift of $SOURCE against $REPORT"

# NETLIST
case "$SOURCE" in
    *.odb)
        NETLIST=$OUT/$NAME.v
        rm -f "$NETLIST"
        SCAN_DATABASE=$SOURCE SCAN_NETLIST=$NETLIST \
            openroad -no_init -no_splash -exit -threads 1 tests/scan_shift/write_netlist.tcl > "$OUT/write_netlist.log" 2>&1 \
            || fail "openroad failed, see $OUT/write_netlist.log"
        grep -q "^\[ERROR" "$OUT/write_netlist.log" && fail "openroad reported an error, see $OUT/write_netlist.log"
        test -s "$NETLIST" || fail "openroad wrote no netlist, see $OUT/write_netlist.log"
        ;;
    *.v)
        NETLIST=$SOURCE
        ;;
    *)
        fail "$SOURCE is neither a database (.odb) nor a netlist (.v)"
        ;;
esac

# CHAIN REPORT
# The netlist holds as many scan flops and lockup latches as the report lists, one chain per scan_in port, and
# no flop without scan. A chain through a lockup latch is shifted like any other, since the latch adds no cycle.
# Spare flops (spare_*) hold no function and join no chain until a change uses them, so those that the report
# does not list are counted apart.
lengths=$(sed -nE 's/^chain ([0-9]+): scan_in\[[0-9]+\] to scan_out\[[0-9]+\], ([0-9]+) flops.*/\1 \2/p' "$REPORT")
reported_chains=$(echo "$lengths" | grep -c .)
[ "$reported_chains" -eq $CHAINS ] || fail "the report lists $reported_chains chains, $CHAINS expected"
reported_flops=$(echo "$lengths" | awk '{ sum += $2 } END { print sum }')
reported_lockups=$(grep -c "^  lockup " "$REPORT")
chained_spares=$(grep -cE "^  tx_clk +\S+ +\S+ +spare_" "$REPORT")
netlist_flops=$(( $(grep -E "^ *sg13g2_sdf\w+ " "$NETLIST" | grep -cvE "^ *sg13g2_sdf\w+ spare_") + chained_spares ))
netlist_spares=$(( $(grep -cE "^ *sg13g2_sdf\w+ spare_" "$NETLIST") - chained_spares ))
netlist_lockups=$(grep -cE "^ *sg13g2_dllrq_1 " "$NETLIST")
netlist_plain=$(grep -cE "^ *sg13g2_df\w+ " "$NETLIST")
echo "report: $reported_flops flops, $reported_lockups lockup latches; netlist: $netlist_flops scan flops,\
 $netlist_lockups lockup latches, $netlist_plain flops without scan, $netlist_spares spare flops on no chain"
[ "$netlist_flops" -eq "$reported_flops" ] || fail "the netlist holds $netlist_flops scan flops, the report $reported_flops"
[ "$netlist_lockups" -eq "$reported_lockups" ] || fail "the netlist holds $netlist_lockups lockup latches, the report $reported_lockups"
[ "$netlist_plain" -eq 0 ] || fail "the netlist holds $netlist_plain flops without scan"
grep "^chain .*lockup" "$REPORT" | sed "s/^/report: /"
plusargs=$(echo "$lengths" | awk '{ printf "+length%d=%d ", $1, $2 }')

# KIT MODELS
# Flip-flop outputs get 100 ps, so that a flop behind a clock gate or a clock tree still takes the old
# value of its neighbour in the zero-delay cells. The SRAMs are on no chain and run as the kit's model.
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODELS=$OUT/sg13g2_stdcell_delayed.v
sed -E 's/^(\s*ihp_dff\w*) \(/\1 #0.1 (/' "$CELLS/sg13g2_stdcell.v" > "$MODELS"
grep -q "ihp_dff\w* #0.1 (" "$MODELS" || fail "no flop delay inserted into $MODELS"

# SIMULATION
# Icarus ignores the cells' edge-sensitive ifnone paths, so that message is filtered.
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$OUT/scan_shift.vvp" \
    tests/scan_shift/scan_shift_tb.sv "$NETLIST" "$MODELS" "$CELLS/sg13g2_udp.v" \
    "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$OUT/compile.log" 2>&1
status=$?
grep -v -e "ifnone with an edge-sensitive path" "$OUT/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed, see $OUT/compile.log"

timeout 1800 vvp -n "$OUT/scan_shift.vvp" $plusargs > "$OUT/run.log" 2>&1
status=$?
grep "^chain " "$OUT/run.log"
verdict=$(grep "^SCAN SHIFT " "$OUT/run.log" | tail -n 1)
echo "$(($(date +%s) - start)) s, logs in $OUT"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $OUT/run.log"
[ "$(grep -c "^chain .*, PASS$" "$OUT/run.log")" -eq $CHAINS ] || fail "${verdict:-no verdict from the testbench}"
[ "${verdict:0:15}" = "SCAN SHIFT PASS" ] || fail "no pass line from the testbench"
echo "$verdict"
