#!/usr/bin/env bash
# Range proofs of the part-select positions
set -uo pipefail

usage() {
    echo "usage: tests/proofs/prove_positions.sh --sources DIR --work DIR" >&2
    exit 5
}

source_root=""
work=""
while [ $# -gt 0 ]; do
    case $1 in
        --sources) source_root=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$source_root" ] && [ -n "$work" ] || usage
seconds=${PROOF_WALL:-600}
frames=${PROOF_FRAMES:-10000}
here=$(cd "$(dirname "$0")" && pwd)
properties=(bad_ahead bad_replay bad_level)

if [ ! -s "$source_root/design.json" ]; then
    echo "positions: FAILED, no design.json in $source_root"
    exit 1
fi
mkdir -p "$work"
work=$(realpath "$work")
source_root=$(realpath "$source_root")

# List the sources of the revision
if ! (cd "$source_root" && python3 -c 'import json, os; print(" ".join(os.path.realpath(f) for f in json.load(open("design.json"))["files"]))') \
        > "$work/files.txt"; then
    echo "positions: FAILED, no source list from $source_root/design.json"
    exit 1
fi
echo "positions: sources from $source_root"

# Write one AIGER file for each flag
# The x of a select past its word and every undriven net become free inputs before any
# optimization, because an optimizer may pick a value for an x and so hide a reachable state.
# Registers without an initial value keep a free one (-zinit adds an input for each).
{
    echo "read_slang --top proof_positions --single-unit --compat vcs --ignore-timing $here/clock_gate_cell.v $(cat "$work/files.txt") $here/proof_positions.v"
    echo "hierarchy -top proof_positions"
    echo "proc"
    echo "flatten"
    echo "setundef -undriven -anyseq"
    echo "setundef -anyseq"
    echo "opt_clean"
    echo "design -save positions"
    for property in "${properties[@]}"; do
        others=""
        for other in "${properties[@]}"; do
            [ "$other" != "$property" ] && others+=" w:$other"
        done
        echo "design -load positions"
        echo "delete -port$others"
        echo "opt_clean"
        echo "clk2fflogic"
        echo "techmap"
        echo "setundef -anyseq"
        echo "opt -fast"
        echo "aigmap"
        echo "opt_clean"
        echo "stat"
        echo "write_aiger -zinit -map $work/$property.map $work/$property.aig"
    done
} > "$work/positions.ys"

echo "positions: building the models"
if ! yosys -q -l "$work/positions.log" -s "$work/positions.ys" > /dev/null 2> "$work/positions.err"; then
    tail -3 "$work/positions.err" | sed 's/^/positions: /'
    echo "positions: FAILED, no model (see $work/positions.log)"
    exit 1
fi

# Prove that each flag never rises
# Only 'Property proved' passes. A counterexample, a time-out, a frame limit or any other end
# counts as a failure.
passed=0
failed=0
for property in "${properties[@]}"; do
    if ! grep -q "^output 0 0 $property\$" "$work/$property.map"; then
        echo "positions: $property FAILED, the model has no such output"
        failed=$((failed + 1))
        continue
    fi
    start=$(date +%s)
    timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/$property.aig; print_stats; pdr -F $frames -T $seconds" \
        > "$work/$property.pdr.log" 2>&1
    status=$?
    elapsed=$(( $(date +%s) - start ))
    latches=$(sed -n 's/.* lat = *\([0-9]*\).*/\1/p' "$work/$property.pdr.log")
    if [ $status -eq 0 ] && grep -q "^Property proved" "$work/$property.pdr.log"; then
        verdict="passed, proved"
    elif grep -q "was asserted in frame" "$work/$property.pdr.log"; then
        verdict="FAILED, counterexample: $(grep -o 'asserted in frame [0-9]*' "$work/$property.pdr.log")"
    elif [ $status -eq 124 ]; then
        verdict="FAILED, undecided, stopped after $((seconds + 60)) s"
    elif grep -q "UNDECIDED" "$work/$property.pdr.log"; then
        verdict="FAILED, undecided: $(grep -h "^Reached" "$work/$property.pdr.log" | tail -1)"
    else
        verdict="FAILED, the prover could not run (exit $status, see $work/$property.pdr.log)"
    fi
    echo "positions: $property (${latches:-no} latches) $verdict in $elapsed s"
    if [[ $verdict == passed* ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "positions: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -eq ${#properties[@]} ]
