#!/usr/bin/env bash
# Spare cell check on a good and a damaged layout
set -uo pipefail

: "${PNR:?set PNR to the place-and-route command}"
: "${BUILD_DIR:?set BUILD_DIR to the layout build folder}"
export DESIGN=${DESIGN:-mangaba_dfe} FLOW_THREADS=${FLOW_THREADS:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
good_db=${CHECK_DB:-$BUILD_DIR/12_final.odb}
record=${CHECK_SPARES:-$BUILD_DIR/7_dpl.spares}
work=${WORK:-$BUILD_DIR/checks/spare_rejects}
mkdir -p "$work"
failures=0

# Expect the good layout to pass
echo "spare_check_rejects: checking the good layout $good_db"
CHECK_DB=$good_db CHECK_SPARES=$record $PNR "$root/scripts/spare_cells.tcl" > "$work/good.log" 2>&1
if [ $? -eq 0 ] && grep -q "^spare-cells: PASS" "$work/good.log"; then
    echo "  pass  the good layout passes"
else
    echo "  FAIL  the good layout fails, see $work/good.log"
    failures=$((failures + 1))
fi

# Damage a copy and expect the check to stop on every fault
echo "spare_check_rejects: checking a copy with six kinds of damage"
GOOD_DB=$good_db BAD_DB=$work/damaged.odb CHECK_SPARES=$record $PNR "$root/tests/spare_check_rejects.tcl" \
    > "$work/damage.log" 2>&1
if [ ! -s "$work/damaged.odb" ]; then
    echo "  FAIL  no damaged copy, see $work/damage.log"
    exit 1
fi
CHECK_DB=$work/damaged.odb CHECK_SPARES=$record $PNR "$root/scripts/spare_cells.tcl" > "$work/damaged.log" 2>&1
status=$?
if [ $status -ne 1 ]; then
    echo "  FAIL  the check ended with status $status, not 1"
    failures=$((failures + 1))
fi
for fault in "_nand2_1 missing" "_inv_1 is sg13g2_inv_2, planned sg13g2_inv_1" "_xor2_1/X is connected to spare_reject_net" \
        "reaches spare_reject_buffer/A" "_mux2_1/S is on spare_reject_buffered" "_nor2_1 is not marked dont_touch" \
        "_buf_1 is PLACED, not fixed" "_buf_1 lies"; do
    if grep -q -- "FAIL .*$fault" "$work/damaged.log"; then
        echo "  pass  stopped on: $(grep -m1 -- "FAIL .*$fault" "$work/damaged.log" | sed 's/^ *FAIL *//')"
    else
        echo "  FAIL  no fault '$fault' in $work/damaged.log"
        failures=$((failures + 1))
    fi
done

# Expect a missing record to fail
echo "spare_check_rejects: checking without the placement record"
CHECK_DB=$good_db CHECK_SPARES=$work/no_such.spares $PNR "$root/scripts/spare_cells.tcl" > "$work/no_record.log" 2>&1
if [ $? -ne 0 ] && grep -q "spare-cells: FAIL, missing input" "$work/no_record.log"; then
    echo "  pass  stopped on the missing record"
else
    echo "  FAIL  the check ran without its record"
    failures=$((failures + 1))
fi

[ $failures -eq 0 ] && echo "spare_check_rejects: PASS" || echo "spare_check_rejects: FAIL"
exit $failures
