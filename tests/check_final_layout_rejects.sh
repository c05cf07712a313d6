#!/usr/bin/env bash
# Final layout check on bad layouts
set -euo pipefail

: "${BASE_DEF:?set BASE_DEF to the base's grid database as DEF}"
: "${FINAL_DEF:?set FINAL_DEF to the final revision's grid database as DEF}"
: "${CELLS_DEF:?set CELLS_DEF to the final revision's DEF at placement start}"
: "${LEFS:?set LEFS to the technology, cell and macro LEFs}"
: "${UTILIZATION_MAX:?set UTILIZATION_MAX to the final revision's utilization ceiling}"
: "${WORK:?set WORK to a folder for the bad layouts}"
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$WORK"
for file in "$BASE_DEF" "$FINAL_DEF" "$CELLS_DEF"; do
    test -s "$file" || { echo "check_final_layout_rejects: FAIL, no layout at $file"; exit 1; }
done

# Run the check on one final layout and one cell count, and keep its report
run_check() {
    local layout=$1 cells=$2 report=$3
    set +e
    # shellcheck disable=SC2086
    python3 "$root/scripts/check_final_layout.py" --base "$BASE_DEF" --final "$layout" --cells "$cells" \
        --lef $LEFS --utilization-max "$UTILIZATION_MAX" > "$report" 2>&1
    local status=$?
    set -e
    return $status
}

# Expect one named check to fail on a bad input, and nothing else
expect_reject() {
    local case=$1 check=$2 layout=$3 cells=$4
    echo "case $case: $check must fail"
    cmp -s "$layout" "$FINAL_DEF" && cmp -s "$cells" "$CELLS_DEF" && {
        echo "check_final_layout_rejects: FAIL, $case is no change"
        exit 1
    }
    if run_check "$layout" "$cells" "$WORK/$case.log"; then
        echo "check_final_layout_rejects: FAIL, the check passed $case"
        exit 1
    fi
    local failed
    failed=$(grep -c "^  FAIL" "$WORK/$case.log" || true)
    if ! grep -q "^  FAIL  $check " "$WORK/$case.log" || [ "$failed" -ne 1 ]; then
        echo "check_final_layout_rejects: FAIL, $case failed for another reason"
        grep -E "FAIL" "$WORK/$case.log" || tail -5 "$WORK/$case.log"
        exit 1
    fi
    grep "^  FAIL  $check " "$WORK/$case.log"
}

echo "checking the good layout $FINAL_DEF"
if ! run_check "$FINAL_DEF" "$CELLS_DEF" "$WORK/good.log"; then
    echo "check_final_layout_rejects: FAIL, the good layout fails"
    grep FAIL "$WORK/good.log" || tail -5 "$WORK/good.log"
    exit 1
fi
grep -c "^  pass" "$WORK/good.log" | sed 's/^/passed checks: /'

# Move the known-symbol table one site east
awk '/RM_IHPSG13_1P_512x64_c2_bm_bist \+ FIXED/ { match($0, /FIXED \( [0-9]+/); x = substr($0, RSTART + 8, RLENGTH - 8); sub(/FIXED \( [0-9]+/, "FIXED ( " x + 480) } { print }' \
    "$FINAL_DEF" > "$WORK/moved_macro.def"
expect_reject moved_macro macros "$WORK/moved_macro.def" "$CELLS_DEF"

# Move the pin in_valid one pin pitch north
awk '/^ *- in_valid / { pin = 1 } pin && /\+ (FIXED|PLACED) \(/ { match($0, /\( [0-9]+ [0-9]+ \)/); split(substr($0, RSTART + 2, RLENGTH - 4), xy, " "); sub(/\( [0-9]+ [0-9]+ \)/, "( " xy[1] " " xy[2] + 1920 " )"); pin = 0 } { print }' \
    "$FINAL_DEF" > "$WORK/moved_pin.def"
expect_reject moved_pin pins "$WORK/moved_pin.def" "$CELLS_DEF"

# Drop one grid strap
awk '/^SPECIALNETS/ { grid = 1 } grid && /^ *NEW / && !done { done = 1; next } { print }' "$FINAL_DEF" > "$WORK/cut_grid.def"
expect_reject cut_grid grid "$WORK/cut_grid.def" "$CELLS_DEF"

# Grow the netlist by a copy of every fifth cell
awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 }
     inside && /^ *- / && !/FIXED/ && ++count % 5 == 0 { print; sub(/- /, "- grown_") }
     { print }' "$CELLS_DEF" > "$WORK/grown_cells.def"
expect_reject grown_cells utilization "$FINAL_DEF" "$WORK/grown_cells.def"

# Give a layout that is not there
echo "case missing_layout: the check must fail"
if run_check "$WORK/no_such.def" "$CELLS_DEF" "$WORK/missing_layout.log"; then
    echo "check_final_layout_rejects: FAIL, the check passed a missing layout"
    exit 1
fi
tail -1 "$WORK/missing_layout.log"

echo "check_final_layout_rejects: PASS"
