#!/bin/bash
# The comparison must pass the released abstract against itself and against a copy with other
# obstructions, and fail copies with a moved pin, a changed pin layer and another size.
set -u
cd "$(dirname "$0")/../.."
LEF=${1:-views/release_2_0/lef/ipoh_txf.lef}
OUT=${OUT:-build/compare_lef/selftest}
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

# BAD COPIES
first_rect=$(grep -m 1 '^        RECT ' "$LEF")
read -r _ x0 y0 x1 y1 _ <<< "$first_rect"
moved=$(awk -v x0="$x0" -v y0="$y0" -v x1="$x1" -v y1="$y1" 'BEGIN { printf "        RECT  %s %g %s %g ;", x0, y0 + 0.42, x1, y1 + 0.42 }')
grep -qF "$first_rect" "$LEF" || { echo "no pin rectangle found in $LEF"; exit 1; }
awk -v old="$first_rect" -v new="$moved" '!done && $0 == old { print new; done = 1; next } { print }' "$LEF" \
    > "$OUT/moved_pin.lef"
awk '!done && /^      LAYER Metal[0-9] ;$/ { sub(/Metal[0-9]/, "Metal9"); done = 1 } { print }' "$LEF" > "$OUT/pin_layer.lef"
sed 's/^\(  SIZE [0-9.]*\) BY \([0-9.]*\) ;/\1 BY 1803.78 ;/' "$LEF" > "$OUT/size.lef"
awk '/^  OBS/ { obs = 1 } obs && /^     RECT / && !done { print "     RECT  0 0 10 10 ;"; done = 1 } { print }' "$LEF" \
    > "$OUT/obstruction.lef"

expect pass same "$LEF"
expect pass obstruction "$OUT/obstruction.lef"
expect fail moved_pin "$OUT/moved_pin.lef"
expect fail pin_layer "$OUT/pin_layer.lef"
expect fail size "$OUT/size.lef"

[ $status -eq 0 ] && echo "COMPARE LEF SELFTEST PASS" || echo "COMPARE LEF SELFTEST FAIL"
exit $status
