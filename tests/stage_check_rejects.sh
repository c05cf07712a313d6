#!/usr/bin/env bash
# Stage checks on a bad placement
set -uo pipefail

: "${PNR:?set PNR to the place-and-route command}"
: "${BUILD_DIR:?set BUILD_DIR to the layout build folder}"
export DESIGN=${DESIGN:-mangaba_dfe} FLOW_THREADS=${FLOW_THREADS:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
log=$BUILD_DIR/stage_check_rejects.log
test -s "$BUILD_DIR/5_gpl.odb" || { echo "stage_check_rejects: FAIL, no placement in $BUILD_DIR"; exit 1; }

# Run the stage checks on a placement with an unconnected pad and two overlapping macros
echo "stage_check_rejects: running the stage checks on a bad placement"
$PNR "$root/tests/stage_check_rejects.tcl" > "$log" 2>&1
status=$?

# Expect the stage to stop with both faults named
failures=0
if [ $status -ne 1 ]; then
    echo "  FAIL  the stage ended with status $status, not 1"
    failures=$((failures + 1))
fi
for fault in "unconnected supply pins" "overlaps"; do
    if grep -q "^  .*$fault" "$log"; then
        echo "  pass  stopped on: $(grep -m1 "^  .*$fault" "$log" | sed 's/^ *//')"
    else
        echo "  FAIL  no fault '$fault' in $log"
        failures=$((failures + 1))
    fi
done
[ $failures -eq 0 ] && echo "stage_check_rejects: PASS" || echo "stage_check_rejects: FAIL"
exit $failures
