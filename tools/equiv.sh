#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: tools/equiv.sh BUILD_DIR NETLIST WORK_DIR" >&2
    exit 2
fi
synth_netlist=$1/1_synth.v
reference=$1/1_synth_ref.v
netlist=$2
top=${DESIGN:-mangaba_dfe}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL:-1800}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Run in the real folder with the inputs one level below, as eqcheck refuses links and its own folder
mkdir -p "$3"
work=$(realpath "$3")
rm -rf "$work/rtl" "$work/layout"
mkdir -p "$work/rtl/in" "$work/layout/in"

# List the libraries, SRAM macros last
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_list=$(printf "'%s', " "${libs[@]}")
lib_list="[${lib_list%, }]"

# Copy a netlist with scan_out turned into an inner wire, since the RTL ties it low
strip_scan_out() {
    python3 - "$1" "$2" "$top" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not head:
    sys.exit(f"equiv: no module {top} in {source}")
ports = [p.strip() for p in head.group(1).split(",")]
kept = [p for p in ports if p.strip("\\ ") != "scan_out"]
if len(kept) != len(ports) - 1:
    sys.exit(f"equiv: scan_out is not a port of {top} in {source}")
text = text[:head.start(1)] + ", ".join(kept) + text[head.end(1):]
declaration = r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;"
wired = re.search(r"\bwire(\s+\[\d+:\d+\])?\s+scan_out\s*;", text)
text, count = re.subn(declaration, "" if wired else r"wire\1 scan_out;", text)
if count != 1:
    sys.exit(f"equiv: found {count} output declarations of scan_out in {source}")
open(target, "w").write(text)
PYTHON
}

# Read eqcheck's reason for an undecided proof from its report
reason() {
    python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("why") or "no reason given")' "$1" 2>/dev/null \
        || echo "no readable report"
}

# Run one job, passing only on exit 0
prove() {
    local folder=$1 title=$2 status
    set +e
    (cd "$folder" && eqcheck --config job.yaml)
    status=$?
    set -e
    case $status in
        0) echo "equiv: PASS, $title" ;;
        1) echo "equiv: FAIL, $title: the designs differ (see $folder/report.json)" ;;
        2) echo "equiv: FAIL, $title: undecided, $(reason "$folder/report.json") (see $folder/report.json)" ;;
        *) echo "equiv: FAIL, $title: eqcheck could not run (exit $status)" ;;
    esac
    # Name the compare points that eqcheck found to differ, also where it could not decide
    if [ $status -ne 0 ] && [ -s "$folder/eqcheck.log" ]; then
        sed -n 's/.*diagnosis: points that differ[^:]*: /equiv: points that differ: /p' "$folder/eqcheck.log"
    fi
    return $status
}

# Take the reference that synthesis wrote from the sources it read, without the scan outputs
for file in "$synth_netlist" "$reference" "$reference.boxes" "$1/1_synth_ref.findings"; do
    if [ ! -s "$file" ]; then
        echo "equiv: FAIL, missing $file"
        exit 5
    fi
done
echo "equiv: reference $reference, synthesized $synth_netlist, placed $netlist"
strip_scan_out "$reference" "$work/rtl/in/ref.v"
cp "$reference.boxes" "$work/rtl/in/ref.v.boxes"
cp "$1/1_synth_ref.findings" "$work/rtl/in/ref.findings"
strip_scan_out "$synth_netlist" "$work/rtl/in/net.v"

# Let an x of the RTL take any value where the reference holds one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/rtl/in/ref.findings"; then
    golden_x=dont_care
    echo "equiv: the RTL leaves values open, so its x may take any value:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/rtl/in/ref.findings" | sed 's/^/    /'
fi

# Guide the first proof by the stages of synthesis
hints=""
if [ -n "${EQUIV_HINTS:-}" ]; then
    cp -r "$EQUIV_HINTS" "$work/rtl/in/stages"
    hints="hints: ['in/stages']"
fi

# Prove the synthesized netlist against the RTL
cat > "$work/rtl/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $lib_list
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
$hints
JOB
prove "$work/rtl" "$synth_netlist equals the RTL"

# Prove the placed netlist against the synthesized one, register by register. The placed
# netlist alone gives the checker no relation to the RTL's registers, so the two proofs are chained.
# The clock tree stage copies the tap banks' capture gates, one for each macro's capture flops.
# The clock gates are read as their flops' enables (clock_gates: as_enables, named on the pass
# line), so a copy needs no partner. Read as cells, a copy pairs only in a proof that passes, and
# a netlist that differs then ends undecided, with registers that differ in name paired in its list.
if [ "$(realpath "$netlist")" = "$(realpath "$synth_netlist")" ]; then
    exit 0
fi
strip_scan_out "$synth_netlist" "$work/layout/in/golden.v"
strip_scan_out "$netlist" "$work/layout/in/net.v"
cat > "$work/layout/job.yaml" <<JOB
input_paths:
  - ['in/golden.v']
  - ['in/net.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $lib_list
registers: paired
clock_gates: as_enables
clock: [clk, pclk]
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB
prove "$work/layout" "$netlist equals $synth_netlist"
