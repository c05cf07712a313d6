#!/usr/bin/env bash
# Proofs that the mutant survivors change no pin
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${PROOF_WORK:-build/proofs}
mkdir -p "$work/src"

# List the frozen sources
python3 -c 'import json, os; print("\n".join(os.path.realpath(f) for f in json.load(open("design.json"))["files"]))' \
    > "$work/src/frozen.f"

# Name, expected verdict, prover, time limit in seconds, unit, clocks and resets, extra sources.
# The second entry of each pair is a change that a pin does see, so its proof must find the difference.
# The group count and the trainer take the open-source prover, because the equivalence checker found
# no relation between their registers and gave no answer.
proofs=(
    "22        equal   checker  900   dfe_registers  clk,pclk  rst_n,prst_n  -"
    "22-short  differ  checker  900   dfe_registers  clk,pclk  rst_n,prst_n  -"
    "105       equal   pdr      900   proof_framer   clk,pclk  rst_n,prst_n  tests/proofs/proof_framer.v"
    "105-kept  differ  pdr      900   proof_framer   clk,pclk  rst_n,prst_n  tests/proofs/proof_framer.v"
    "16        equal   pdr      1800  proof_trainer  clk       rst_n         tests/proofs/proof_trainer.v"
    "16-issued differ  pdr      1800  proof_trainer  clk       rst_n         tests/proofs/proof_trainer.v"
)
if [ $# -gt 0 ]; then
    wanted=" $* "
else
    wanted=""
fi

passed=0
failed=0
for entry in "${proofs[@]}"; do
    read -r name expected prover limit top clock_list reset_list extra <<< "$entry"
    if [ -n "$wanted" ] && [[ $wanted != *" $name "* ]]; then
        continue
    fi
    echo "proofs: mutant $name, unit $top, $prover, expected $expected"

    # Copy and mutate the frozen RTL
    if ! python3 tests/proofs/mutate.py "$name" --out "$work/src/$name"; then
        echo "proofs: $name FAILED, no mutant copy"
        failed=$((failed + 1))
        continue
    fi

    arguments=(--top "$top" --work "$work/$name" --golden "$work/src/frozen.f" --mutant "$work/src/$name/files.f")
    for clock in ${clock_list//,/ }; do arguments+=(--clock "$clock"); done
    for reset in ${reset_list//,/ }; do arguments+=(--reset "$reset"); done
    [ "$extra" != "-" ] && arguments+=(--extra "$extra")

    start=$(date +%s)
    if [ "$prover" = checker ]; then
        PROOF_WALL=$limit tools/prove_mutant.sh "${arguments[@]}"
    else
        PROOF_WALL=$limit tests/proofs/prove_pdr.sh "${arguments[@]}"
    fi
    status=$?
    seconds=$(( $(date +%s) - start ))

    # Only exit 0 proves equal and only exit 1 shows a difference; no answer is a failure either way
    case "$expected:$status" in
        equal:0)  verdict="passed, proved equal" ;;
        differ:1) verdict="passed, difference found" ;;
        *:2)      verdict="FAILED, no answer within the budget" ;;
        equal:1)  verdict="FAILED, the mutant differs" ;;
        differ:0) verdict="FAILED, proved equal although a pin sees it" ;;
        *)        verdict="FAILED, the proof could not run (exit $status)" ;;
    esac
    echo "proofs: $name $verdict in $seconds s"
    if [[ $verdict == passed* ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "proofs: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
