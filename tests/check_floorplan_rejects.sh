#!/usr/bin/env bash
# Floorplan check on bad layouts
set -euo pipefail

: "${PNR:?set PNR to the place-and-route command}"
: "${BUILD_DIR:?set BUILD_DIR to the layout build folder}"
export DESIGN=${DESIGN:-mangaba_dfe} FLOW_THREADS=${FLOW_THREADS:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
good=${CHECK_DEF:-$BUILD_DIR/7_dpl.def}
work=$BUILD_DIR/check_floorplan_rejects
mkdir -p "$work"
test -s "$good" || { echo "check_floorplan_rejects: FAIL, no layout at $good"; exit 1; }

# Run the check on one layout and keep its report
run_check() {
    local layout=$1 report=$2
    set +e
    CHECK_DEF=$layout $PNR "$root/scripts/check_floorplan.tcl" > "$report" 2>&1
    local status=$?
    set -e
    return $status
}

# Expect one named check to pass on the good layout and fail on a bad one
expect_reject() {
    local case=$1 check=$2 layout=$3
    echo "case $case: $check must fail"
    if grep -q "^  pass  $check" "$work/good.log" && ! grep -q "^  FAIL  $check" "$work/good.log"; then
        :
    else
        echo "check_floorplan_rejects: FAIL, $check does not pass on the good layout"
        exit 1
    fi
    if run_check "$layout" "$work/$case.log"; then
        echo "check_floorplan_rejects: FAIL, the check passed $case"
        exit 1
    fi
    if ! grep -q "^  FAIL  $check" "$work/$case.log"; then
        echo "check_floorplan_rejects: FAIL, $case failed for another reason"
        grep -E "FAIL" "$work/$case.log" || tail -5 "$work/$case.log"
        exit 1
    fi
    grep "^  FAIL  $check" "$work/$case.log"
}

echo "checking the good layout $good"
run_check "$good" "$work/good.log" || true
grep -E "^  (pass|FAIL)" "$work/good.log" | grep -c pass | sed 's/^/passed checks: /'

# Turn the table by 180 degrees, so that its pins face east
sed -E '/RM_IHPSG13_1P_512x64_c2_bm_bist \+ (FIXED|PLACED)/s/\) E ;/) W ;/' "$good" > "$work/turned_table.def"
cmp -s "$good" "$work/turned_table.def" && { echo "check_floorplan_rejects: FAIL, no table to turn"; exit 1; }
expect_reject turned_table "orientation u_table" "$work/turned_table.def"

# Cut one scan chain by taking a scan input off its net
awk 'BEGIN { done = 0 } /^ *- / && !done && / SCD \)/ { sub(/ \( [^()]* SCD \)/, ""); done = 1 } { print }' "$good" > "$work/cut_chain.def"
cmp -s "$good" "$work/cut_chain.def" && { echo "check_floorplan_rejects: FAIL, no scan input to cut"; exit 1; }
expect_reject cut_chain scan_chains "$work/cut_chain.def"

echo "check_floorplan_rejects: PASS"
