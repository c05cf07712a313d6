#!/usr/bin/env bash
# Project checks on bad inputs
set -uo pipefail

: "${PNR_RUN:?set PNR_RUN to the place-and-route command}"
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BUILD:-build/mangaba_dfe}
work=${CHECKS_WORK:-build/checks/bad_inputs}
scan_netlist=${SCAN_NETLIST:-$build/7_dpl.v}
scan_chains=${SCAN_CHAINS:-$build/6_stitch.chains}
xprop_netlist=${XPROP_NETLIST:-$build/1_synth.v}
clock_db=${CLOCK_DB:-$build/12_final.odb}
clock_sdc=${CLOCK_SDC:-$build/1_synth.sdc}
clock_spef=${CLOCK_SPEF:-$build/checks/clock_skew/mangaba_dfe_slow.spef}
pin_def=${PIN_DEF:-$build/7_dpl.def}
tech_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
export DESIGN=${DESIGN:-mangaba_dfe} BUILD_DIR=$build FLOW_THREADS=${FLOW_THREADS:-2}
mkdir -p "$work"
passed=0
failed=0

# Count a case as passed when the check exits non-zero and prints every expected line
expect_failure() {
    local case=$1 status=$2
    shift 2
    local log=$work/$case.log
    if [ "$status" -eq 0 ]; then
        echo "  FAIL  $case: the check passed its bad input"
        failed=$((failed + 1))
        return
    fi
    for expected in "$@"; do
        if ! grep -qF -- "$expected" "$log"; then
            echo "  FAIL  $case: the check failed without '$expected'"
            tail -n 5 "$log" | sed 's/^/        /'
            failed=$((failed + 1))
            return
        fi
    done
    echo "  pass  $case: $(grep -F -- "$1" "$log" | head -n 1 | sed 's/^ *//')"
    passed=$((passed + 1))
}

# Count a case as failed when its good input is missing
need() {
    local case=$1
    shift
    for file in "$@"; do
        if [ ! -s "$file" ]; then
            echo "  FAIL  $case: no good input $file to corrupt"
            failed=$((failed + 1))
            return 1
        fi
    done
}

# Cut one scan chain
echo "scan-sim on a netlist with one scan input cut"
if need scan-sim "$scan_netlist" "$scan_chains"; then
    python3 tests/checks/make_bad_input.py cut-scan-input "$scan_netlist" "$work/scan_cut.v" > "$work/scan-sim.log" 2>&1
    python3 scripts/scan_sim.py --netlist "$work/scan_cut.v" --chains "$scan_chains" --work "$work/scan_sim" >> "$work/scan-sim.log" 2>&1
    expect_failure scan-sim $? "scan-sim: FAIL, 1 of 8 chains do not shift their pattern"
fi

# Cut the reset of one output flop
echo "xprop on a netlist with the reset of the out_training flop cut"
if need xprop "$xprop_netlist"; then
    python3 tests/checks/make_bad_input.py cut-output-reset "$xprop_netlist" "$work/reset_cut.v" out_training > "$work/xprop.log" 2>&1
    python3 scripts/xprop.py --netlist "$work/reset_cut.v" --work "$work/xprop" >> "$work/xprop.log" 2>&1
    expect_failure xprop $? "FAIL  out_training" "xprop: FAIL, 1 control outputs unknown after reset"
fi

# Put a high resistance in front of one macro clock pin of the routed layout
# The resistor goes to the first macro pin that passes on the good parasitics, so that its miss can
# only come from the resistor, which with the pin's 3.8 fF puts its clock about 0.6 ns late.
echo "clock-skew on routed parasitics with one macro clock pin behind 200 kOhm"
if need clock-skew "$clock_db" "$clock_sdc" "$clock_spef"; then
    run_clock_skew() {
        CHECK_DB=$clock_db CHECK_SDC=$clock_sdc CHECK_SPEF=$1 CHECK_CORNER=slow $PNR_RUN scripts/clock_skew.tcl
    }
    run_clock_skew "$clock_spef" > "$work/clock-skew-good.log" 2>&1
    balanced=$(grep -oE '^  pass  [^ ]+/A_CLK' "$work/clock-skew-good.log" | head -n 1 | awk '{print $2}')
    if [ -z "$balanced" ]; then
        echo "  FAIL  clock-skew: no macro clock pin passes on $clock_spef, so a resistor cannot be shown"
        tail -n 3 "$work/clock-skew-good.log" | sed 's/^/        /'
        failed=$((failed + 1))
    else
        python3 tests/checks/make_bad_input.py resist-pin "$clock_spef" "$work/clock_resistor.spef" "$balanced" 200000 \
            > "$work/clock-skew.log" 2>&1
        run_clock_skew "$work/clock_resistor.spef" >> "$work/clock-skew.log" 2>&1
        expect_failure clock-skew $? "FAIL  $balanced" "clock-skew: FAIL"
    fi

    # Give the capacitance in the scaled unit that the sign-off command writes
    echo "clock-skew on parasitics with the capacitance unit 1.12 PF"
    python3 tests/checks/make_bad_input.py spef-unit "$clock_spef" "$work/clock_unit.spef" "1.12 PF" > "$work/clock-skew-unit.log" 2>&1
    run_clock_skew "$work/clock_unit.spef" >> "$work/clock-skew-unit.log" 2>&1
    expect_failure clock-skew-unit $? "clock-skew: FAIL" "*C_UNIT 1.12 PF, which is not a SPEF unit"

    # Drop the second half of the nets
    echo "clock-skew on parasitics with half the nets dropped"
    python3 tests/checks/make_bad_input.py drop-spef-nets "$clock_spef" "$work/clock_half.spef" > "$work/clock-skew-half.log" 2>&1
    run_clock_skew "$work/clock_half.spef" >> "$work/clock-skew-half.log" 2>&1
    expect_failure clock-skew-half $? "clock-skew: FAIL" "drivers with loads lack parasitics"
fi

# Put one grid segment over its limit
echo "grid-em on a current file with one Metal1 segment over its limit"
python3 scripts/grid_em.py --ir-dir tests/cases/grid_em --shapes tests/cases/grid_em/shapes.txt --tech-lef "$tech_lef" \
    > "$work/grid-em.log" 2>&1
expect_failure grid-em $? "over  Metal1" "grid-em: FAIL, 1 segments over their current density limit"

# Move one pin along its edge
echo "pin-file on a layout with out_valid moved by 1.92 um"
if need pin-file "$pin_def"; then
    python3 scripts/pin_file.py --def "$pin_def" --out "$work/reference.pins" > "$work/pin-file.log" 2>&1
    python3 tests/checks/make_bad_input.py move-pin "$pin_def" "$work/moved_pin.def" out_valid 1920 >> "$work/pin-file.log" 2>&1
    python3 scripts/pin_file.py --def "$work/moved_pin.def" --out "$work/moved.pins" --reference "$work/reference.pins" \
        >> "$work/pin-file.log" 2>&1
    expect_failure pin-file $? "differs  out_valid shape 0: y_um" "pin-file: FAIL, 1 pin shapes differ"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
