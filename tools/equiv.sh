#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

if [ $# -ne 2 ]; then
    echo "usage: tools/equiv.sh NETLIST WORK_DIR" >&2
    exit 2
fi
netlist=$1
design_json=${DESIGN_JSON:-design.json}
top=${DESIGN:-mangaba_dfe}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL:-1800}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Run in the real folder with the inputs one level below, as eqcheck refuses links and its own folder
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# List the libraries, SRAM macros last
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
    libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# Read the RTL file list
mapfile -t rtl_files < <(python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
echo "equiv: ${#rtl_files[@]} RTL files, netlist $netlist"

# Write the reference without the scan outputs, which the RTL ties low
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl_files[@]}"
echo "equiv: reference written"

# Copy the netlist with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/net.v" "$top" <<'PYTHON'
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
text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit(f"equiv: found {count} declarations of scan_out in {source}")
open(target, "w").write(text)
PYTHON

# Let an x of the RTL take any value where the reference holds one
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "equiv: the RTL leaves values open, so its x may take any value:"
    grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings" | sed 's/^/    /'
fi

# Write the job
hints=""
if [ -n "${EQUIV_HINTS:-}" ]; then
    cp -r "$EQUIV_HINTS" "$work/in/stages"
    hints="hints: ['in/stages']"
fi
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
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

# Prove, passing only on exit 0
cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
case $status in
    0) echo "equiv: PASS, $netlist equals the RTL" ;;
    1) echo "equiv: FAIL, $netlist differs from the RTL (see $work/report.json)" ;;
    2) echo "equiv: FAIL, no answer within the budget" ;;
    *) echo "equiv: FAIL, eqcheck could not run (exit $status)" ;;
esac
exit $status
