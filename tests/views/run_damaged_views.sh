#!/usr/bin/env bash
# View check on damaged views
set -uo pipefail

: "${PNR_RUN:?set PNR_RUN to the place-and-route command}"
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build/mangaba_dfe}
views=${VIEWS_DIR:-$build/views}
corner=${VIEW_CORNER:-slow}
work=$views/damaged
export DESIGN=${DESIGN:-mangaba_dfe} BUILD_DIR=$build VIEWS_DIR=$views FLOW_THREADS=${FLOW_THREADS:-4}
export VIEW_CORNER=$corner CHECK_STEP=top CHECK_DIR=$work
passed=0
failed=0

# Take the block's side of the comparison from the last view check
mkdir -p "$work"
for file in ports.tsv budgets_top_$corner.sdc block_$corner.tsv; do
    if [ ! -s "$views/check/$file" ]; then
        echo "  FAIL  no $views/check/$file, run the view check first"
        exit 1
    fi
    cp "$views/check/$file" "$work/"
done

# Run the top's check on one set of views
check() {
    local case=$1
    shift
    env "$@" $PNR_RUN flow/views_check.tcl > "$work/$case.log" 2>&1
}

# Count a case as passed when the check fails and prints the expected line
expect_failure() {
    local case=$1 expected=$2
    shift 2
    if check "$case" "$@"; then
        echo "  FAIL  $case: the check passed a damaged view"
        failed=$((failed + 1))
    elif grep -qF -- "$expected" "$work/$case.log"; then
        echo "  pass  $case: $(grep -F -- "$expected" "$work/$case.log" | head -n 1 | sed 's/^ *//')"
        passed=$((passed + 1))
    else
        echo "  FAIL  $case: the check failed without '$expected'"
        tail -n 5 "$work/$case.log" | sed 's/^/        /'
        failed=$((failed + 1))
    fi
}

# Check the good views
echo "view check on the good views at $corner"
if check good CHECK_LEF="$views/$DESIGN.lef"; then
    echo "  pass  good: $(grep -F "views-check: $corner PASS" "$work/good.log")"
    passed=$((passed + 1))
else
    echo "  FAIL  good: the check failed on the good views"
    grep -F "views-check" "$work/good.log" | tail -n 5 | sed 's/^/        /'
    failed=$((failed + 1))
fi

# Slow one clock-to-output arc
echo "view check on a model with out_soft[0] 0.1 ns slower"
lib=$views/${DESIGN}_$corner.lib
python3 tests/views/damage_view.py slow-arc "$lib" "$work/slow_arc.lib" "out_soft[0]" 0.1
expect_failure slow-arc "setup at out_soft[0]" CHECK_LIB="$work/slow_arc.lib"

# Remove one setup arc
echo "view check on a model without the setup arc of in_valid"
python3 tests/views/damage_view.py drop-arc "$lib" "$work/drop_arc.lib" in_valid setup_rising
expect_failure drop-arc "setup at in_valid" CHECK_LIB="$work/drop_arc.lib"

# Remove one pin from the abstract
echo "view check on an abstract without pin in_valid"
lef=$views/$DESIGN.lef
python3 tests/views/damage_view.py drop-pin "$lef" "$work/drop_pin.lef" in_valid
expect_failure drop-pin "pin in_valid shape 0" CHECK_LEF="$work/drop_pin.lef"

# Move one pin of the abstract by one pin pitch
echo "view check on an abstract with pin out_valid moved 1.92 um"
python3 tests/views/damage_view.py move-pin "$lef" "$work/move_pin.lef" out_valid 1.92
expect_failure move-pin "pin out_valid shape 0" CHECK_LEF="$work/move_pin.lef"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
