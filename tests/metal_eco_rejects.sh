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

# Run one check that must fail and name its fault
expect_fail() {
    local title=$1 pattern=$2
    shift 2
    "$@" > "$work/last.log" 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q -- "$pattern" "$work/last.log"; then
        echo "  pass  $title: $(grep -m1 -- "$pattern" "$work/last.log" | sed 's/^ *//')"
    else
        echo "  FAIL  $title: status $status, no '$pattern' in the output"
        sed 's/^/        /' "$work/last.log" | tail -n 5
        failures=$((failures + 1))
    fi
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
# The fill step fails where the change adds a miss or makes one worse than the start's. The first
# case needs a miss in the changed layout, as the release 1.2 layout has at the fast corner (3 ps
# on a shift path that the start layout has as well); on a layout without one it fails as a test.
if [ -n "${PNR_RUN:-}" ]; then
    echo "metal_eco_rejects: the timing gate against a start that met hold by 50 ps"
    case_dir=$work/fill_timing
    rm -rf "$case_dir"
    mkdir -p "$case_dir/reports"
    for file in 11_metal_eco_spliced.def 1_synth.sdc; do
        test -s "$ECO_BUILD/$file" || { echo "  FAIL  missing $ECO_BUILD/$file"; failures=$((failures + 1)); }
        ln -sf "$(realpath "$ECO_BUILD/$file")" "$case_dir/$file"
    done
    printf 'slow setup 9.000 hold 0.050\nfast setup 9.000 hold 0.050\n' > "$case_dir/reports/11_metal_eco.before.rpt"
    expect_fail "hold worse than the start" "timing missed after the change" \
        env BUILD_DIR="$case_dir" DESIGN="${DESIGN:-mangaba_dfe}" FLOW_THREADS="${FLOW_THREADS:-4}" \
        $PNR_RUN "$root/flow/metal_eco_fill.tcl"
    echo "metal_eco_rejects: the timing gate with an unreadable start report"
    printf 'slow setup 9.000 hold 0.050\nfast setup nine hold 0.050\n' > "$case_dir/reports/11_metal_eco.before.rpt"
    expect_fail "unreadable start timing" "unread line" \
        env BUILD_DIR="$case_dir" DESIGN="${DESIGN:-mangaba_dfe}" FLOW_THREADS="${FLOW_THREADS:-4}" \
        $PNR_RUN "$root/flow/metal_eco_fill.tcl"
else
    echo "  FAIL  PNR_RUN is not set, so the timing gate was not run"
    failures=$((failures + 1))
fi

# Prove the start layout's netlist, which lacks the change, against the patched synthesis
if [ -n "${EQUIV_RUN:-}" ]; then
    echo "metal_eco_rejects: the proof on the netlist without the change"
    expect_fail "unchanged netlist" "designs differ" env $EQUIV_RUN "$START_BUILD/12_final.v" "$work/equiv_unchanged"
else
    echo "  FAIL  EQUIV_RUN is not set, so the proof on the unchanged netlist was not run"
    failures=$((failures + 1))
fi

[ $failures -eq 0 ] && echo "metal_eco_rejects: PASS" || echo "metal_eco_rejects: FAIL, $failures"
exit $failures
