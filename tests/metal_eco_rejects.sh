#!/usr/bin/env bash
# Metal ECO checks on bad inputs
set -uo pipefail

: "${ECO_BUILD:?set ECO_BUILD to the metal ECO build folder}"
: "${START_BUILD:?set START_BUILD to the build that the ECO started from}"
: "${PATCHED_NETLIST:?set PATCHED_NETLIST to the synthesized patched RTL}"
: "${LIBERTY:?set LIBERTY to the Liberty files}"
root=$(cd "$(dirname "$0")/.." && pwd)
work=$ECO_BUILD/checks/rejects
mkdir -p "$work"
for file in "$START_BUILD/12_final.def" "$START_BUILD/12_final.v" "$ECO_BUILD/12_final.def" "$ECO_BUILD/11_metal_eco.nets" \
        "$PATCHED_NETLIST"; do
    test -s "$file" || { echo "metal_eco_rejects: FAIL, missing $file"; exit 1; }
done
failures=0
misses=0

# Judge one finished case, which must have failed and named its fault
# A case listed as a miss is printed as one and counted apart, with its reason, and signoff/pending
# lists it; it is the form that a case had before its input was made bad on its own.
judge() {
    local title=$1 pattern=$2 log=$3 status=$4 listed=${5:-}
    if [ "$status" -ne 0 ] && grep -qF -- "$pattern" "$log"; then
        echo "  pass  $title: $(grep -m1 -F -- "$pattern" "$log" | sed 's/^ *//')"
    elif [ -n "$listed" ]; then
        echo "  miss  $title: status $status, no '$pattern' in the output; listed miss: $listed"
        misses=$((misses + 1))
    else
        echo "  FAIL  $title: status $status, no '$pattern' in the output"
        sed 's/^/        /' "$log" | tail -n 5
        failures=$((failures + 1))
    fi
}

# Run one check that must fail and name its fault
expect_fail() {
    local title=$1 pattern=$2
    shift 2
    "$@" > "$work/last.log" 2>&1
    judge "$title" "$pattern" "$work/last.log" $?
}

# Check the held-wire check on the real pair first, which must pass
echo "metal_eco_rejects: the held-wire check on the ECO's own layout"
if python3 "$root/scripts/metal_eco_def.py" held --start "$START_BUILD/12_final.def" --final "$ECO_BUILD/12_final.def" \
        --nets "$ECO_BUILD/11_metal_eco.nets" > "$work/clean.log" 2>&1; then
    echo "  pass  the ECO's layout holds every other net"
else
    echo "  FAIL  the held-wire check fails on the ECO's own layout"
    failures=$((failures + 1))
fi

# Move one point of a held net's wiring by one grid step
echo "metal_eco_rejects: a held net with one moved wire"
python3 - "$ECO_BUILD/12_final.def" "$ECO_BUILD/11_metal_eco.nets" "$work/moved_wire.def" <<'PYTHON'
import re, sys
source, nets, target = sys.argv[1:]
changed = {line.strip() for line in open(nets) if line.strip()}
lines = open(source).read().split("\n")
inside = False
net = None
for index, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
    elif inside and line.startswith("    - "):
        net = line.split()[1].replace("\\", "")
    elif inside and net not in changed and re.search(r"ROUTED Metal2 \( (\d+) ", line):
        lines[index] = re.sub(r"ROUTED Metal2 \( (\d+) ", lambda m: f"ROUTED Metal2 ( {int(m.group(1)) + 10} ", line, count=1)
        print(f"moved a Metal2 wire of {net}")
        break
open(target, "w").write("\n".join(lines))
PYTHON
expect_fail "moved wire" "differs" python3 "$root/scripts/metal_eco_def.py" held --start "$START_BUILD/12_final.def" \
    --final "$work/moved_wire.def" --nets "$ECO_BUILD/11_metal_eco.nets"

# Shift one cell by a site
echo "metal_eco_rejects: a moved cell"
python3 - "$ECO_BUILD/12_final.def" "$work/moved_cell.def" <<'PYTHON'
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
text, count = re.subn(r"(\n    - \S+ sg13g2_nand2_1 \+ PLACED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1)
if count != 1:
    sys.exit("no placed nand2 found")
open(target, "w").write(text)
PYTHON
expect_fail "moved cell" "FAIL  COMPONENTS" python3 "$root/scripts/metal_eco_def.py" held --start "$START_BUILD/12_final.def" \
    --final "$work/moved_cell.def" --nets "$ECO_BUILD/11_metal_eco.nets"

# Leave a changed net out of the list, so that its new wiring counts as a difference
echo "metal_eco_rejects: a changed net missing from the list"
tail -n +2 "$ECO_BUILD/11_metal_eco.nets" > "$work/short.nets"
expect_fail "unlisted net" "FAIL" python3 "$root/scripts/metal_eco_def.py" held --start "$START_BUILD/12_final.def" \
    --final "$ECO_BUILD/12_final.def" --nets "$work/short.nets"

# Ask the cone search for a change where the two netlists are the same
echo "metal_eco_rejects: the cone search on two equal netlists"
expect_fail "no change" "0 registers with a changed next state" python3 "$root/scripts/metal_eco_cone.py" \
    --routed "$START_BUILD/12_final.v" --patched "$START_BUILD/12_final.v" --liberty $LIBERTY \
    --spare-plan "$root/flow/spares.tcl" --out "$work/no_change.plan"

# Offer the cone search no spare kind that can build the function
echo "metal_eco_rejects: the cone search with only buffers and exclusive-or gates"
printf 'set spare_kinds {\n    xor2 sg13g2_xor2_1 1 high\n    buf sg13g2_buf_2 1 low\n}\n' > "$work/spares_xor.tcl"
expect_fail "no mapping" "no circuit" python3 "$root/scripts/metal_eco_cone.py" \
    --routed "$START_BUILD/12_final.v" --patched "$PATCHED_NETLIST" --liberty $LIBERTY \
    --spare-plan "$work/spares_xor.tcl" --out "$work/xor.plan"

# Time the changed layout against a start whose fast corner met hold with room
# The fill step fails where the change adds a miss or makes one worse than the start's. The case
# makes its own miss: its copy of the constraints raises the hold uncertainty of clk from 0.05 to
# 0.35 ns, 0.3 ns more than the layout's worst hold slack of +0.027 ns at the fast corner in
# release 1.3. On a layout whose hold slack exceeds 0.25 ns it fails as a test.
# Its form of release 1.3 and before, which read the layout's own constraints and leaned on a hold
# miss of the layout (3 ps at the fast corner in release 1.2), runs after it as a listed miss: on a
# layout without a hold miss its input is not bad.
fill_case() {
    env BUILD_DIR="$case_dir" DESIGN="${DESIGN:-mangaba_dfe}" FLOW_THREADS="${FLOW_THREADS:-4}" \
        $PNR_RUN "$root/flow/metal_eco_fill.tcl" > "$work/last.log" 2>&1
}
if [ -n "${PNR_RUN:-}" ]; then
    case_dir=$work/fill_timing
    rm -rf "$case_dir"
    mkdir -p "$case_dir/reports"
    for file in 11_metal_eco_spliced.def 1_synth.sdc; do
        test -s "$ECO_BUILD/$file" || { echo "  FAIL  missing $ECO_BUILD/$file"; failures=$((failures + 1)); }
    done
    ln -sf "$(realpath "$ECO_BUILD/11_metal_eco_spliced.def")" "$case_dir/11_metal_eco_spliced.def"
    printf 'slow setup 9.000 hold 0.050\nfast setup 9.000 hold 0.050\n' > "$case_dir/reports/11_metal_eco.before.rpt"

    echo "metal_eco_rejects: the timing gate against a start that met hold by 50 ps, 0.3 ns more hold uncertainty"
    { cat "$ECO_BUILD/1_synth.sdc"; echo; echo "set_clock_uncertainty -hold 0.35 [get_clocks clk]"; } > "$case_dir/1_synth.sdc"
    fill_case
    judge "hold worse than the start" "timing missed after the change" "$work/last.log" $?

    echo "metal_eco_rejects: the timing gate against a start that met hold by 50 ps, the layout's own constraints"
    ln -sf "$(realpath "$ECO_BUILD/1_synth.sdc")" "$case_dir/1_synth.sdc"
    fill_case
    judge "hold worse than the start, own constraints" "timing missed after the change" "$work/last.log" $? \
        "form of release 1.3, whose input is bad only on a layout with a hold miss of its own"

    echo "metal_eco_rejects: the timing gate with an unreadable start report"
    printf 'slow setup 9.000 hold 0.050\nfast setup nine hold 0.050\n' > "$case_dir/reports/11_metal_eco.before.rpt"
    fill_case
    judge "unreadable start timing" "unread line" "$work/last.log" $?
else
    echo "  FAIL  PNR_RUN is not set, so the timing gate was not run"
    failures=$((failures + 1))
fi

# Prove the start layout's netlist, which lacks the change, against the patched synthesis
# The proof must fail and name the changed register's data first among the points that differ.
# The form of release 1.3 and before asks for the verdict "designs differ" on the same run. It was
# a listed miss while the layout proof read the copied capture gates as cells, because the checker
# then left the copies unpaired and gave no verdict. With the gates read as enables it passes again.
if [ -n "${EQUIV_RUN:-}" ]; then
    echo "metal_eco_rejects: the proof on the netlist without the change"
    changed=$(awk '$1 == "register" { print $2; exit }' "$ECO_BUILD/11_metal_eco.plan" 2>/dev/null)
    if [ -z "$changed" ]; then
        echo "  FAIL  unchanged netlist: no changed register in $ECO_BUILD/11_metal_eco.plan"
        failures=$((failures + 1))
    else
        env $EQUIV_RUN "$START_BUILD/12_final.v" "$work/equiv_unchanged" > "$work/equiv_unchanged.log" 2>&1
        status=$?
        judge "unchanged netlist" "equiv: points that differ: $changed:data" "$work/equiv_unchanged.log" $status
        judge "unchanged netlist, verdict" "designs differ" "$work/equiv_unchanged.log" $status
    fi
else
    echo "  FAIL  EQUIV_RUN is not set, so the proof on the unchanged netlist was not run"
    failures=$((failures + 1))
fi

if [ $failures -eq 0 ]; then
    echo "metal_eco_rejects: PASS, $misses listed misses"
else
    echo "metal_eco_rejects: FAIL, $failures failed, $misses listed misses"
fi
exit $failures
