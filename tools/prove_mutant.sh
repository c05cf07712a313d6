#!/usr/bin/env bash
# Sequential equivalence of a mutant unit with its reference unit
set -euo pipefail

usage() {
    echo "usage: tools/prove_mutant.sh --top NAME --work DIR --golden FILES.f --mutant FILES.f" \
         "--clock NAME... --reset NAME... [--extra FILE...]" >&2
    exit 5
}

top=""
work=""
golden_list=""
mutant_list=""
clocks=()
resets=()
extras=()
while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --golden) golden_list=$2; shift 2 ;;
        --mutant) mutant_list=$2; shift 2 ;;
        --clock) clocks+=("$2"); shift 2 ;;
        --reset) resets+=("$2"); shift 2 ;;
        --extra) extras+=("$(realpath "$2")"); shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$top" ] && [ -n "$work" ] && [ -s "$golden_list" ] && [ -s "$mutant_list" ] || usage
[ ${#clocks[@]} -gt 0 ] && [ ${#resets[@]} -gt 0 ] || usage

threads=${PROOF_THREADS:-4}
wall=${PROOF_WALL:-900}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
library=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
tech_lef=$kit/sg13g2_stdcell/lef/sg13g2_tech.lef

# Run in the real folder with the inputs one level below, as eqcheck refuses links and its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
mapfile -t golden_files < "$golden_list"
mapfile -t mutant_files < "$mutant_list"

# Write the reference unit, frozen or patched
echo "prove: reference of $top from ${#golden_files[@]} files"
gatesyn ref --top "$top" --lib "$library" --findings "$work/in/golden.findings" -o "$work/in/golden.v" \
    "${golden_files[@]}" "${extras[@]}" > "$work/ref.log" 2>&1 || { echo "prove: FAIL, reference not written (see $work/ref.log)"; exit 5; }

# Synthesize the mutant unit, keeping each register's polarity
echo "prove: synthesis of the mutant $top"
gatesyn --top "$top" --lib "$library" --lef "$tech_lef" --threads "$threads" --same-polarity \
    -o "$work/in/mutant.v" "${mutant_files[@]}" "${extras[@]}" > "$work/synth.log" 2>&1 \
    || { echo "prove: FAIL, mutant not synthesized (see $work/synth.log)"; exit 5; }
grep -E "FLOW-040" "$work/synth.log" | sed 's/^/prove: /' || true

# Compare both from a reset of every domain, held for two edges as the reset synchronizers hold it,
# with the registers free. An x of the reference must match the mutant whatever value it takes.
list() { local IFS=,; echo "[$*]"; }
reset_map=$(printf '%s: 0, ' "${resets[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant.v', 'in/golden.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$library']
coarse_cells: true
golden_x: free
mode: reset
reset_cycles: 2
reset: {${reset_map%, }}
clock: $(list "${clocks[@]}")
control_rule: off
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
JOB
echo "prove: eqcheck --config $work/job.yaml"
set +e
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
set -e
grep -E "Verdict:" "$work/run.log" | sed 's/^.*Verdict: /prove: verdict: /' || echo "prove: no verdict in $work/run.log"
exit $status
