#!/bin/bash
# The comparison must pass the released abstract against itself and fail three bad copies of it.
set -u
cd "$(dirname "$0")/../.."
LEF=views/lef/ipoh_txf.lef
OUT=build/compare_lef/selftest
mkdir -p "$OUT"
status=0

expect() {
    local want=$1 name=$2 file=$3
    python3 tests/compare_lef/compare_lef.py "$LEF" "$file" > "$OUT/$name.log" 2>&1
    local got=$?
    if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -eq 1 ]; }; then
        echo "$name: $want as expected ($(tail -n 1 "$OUT/$name.log"))"
    else
        echo "$name: expected $want, exit $got"
        tail -n 5 "$OUT/$name.log"
        status=1
    fi
}

expect pass same "$LEF"
sed '0,/RECT  2523.8 27.62 2524.8 27.82/s//RECT  2523.8 28.04 2524.8 28.24/' "$LEF" > "$OUT/moved_pin.lef"
expect fail moved_pin "$OUT/moved_pin.lef"
sed 's/^  SIZE 2524.8 BY 1939.14 ;/  SIZE 2524.8 BY 1943.1 ;/' "$LEF" > "$OUT/size.lef"
expect fail size "$OUT/size.lef"
sed '/^    LAYER TopMetal1 ;$/,+1d' "$LEF" > "$OUT/obstruction.lef"
expect fail obstruction "$OUT/obstruction.lef"

[ $status -eq 0 ] && echo "COMPARE LEF SELFTEST PASS" || echo "COMPARE LEF SELFTEST FAIL"
exit $status
