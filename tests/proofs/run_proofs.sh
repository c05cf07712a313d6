#!/usr/bin/env bash
# Proofs that the mutant survivors change no pin
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${PROOF_WORK:-build/proofs}
mkdir -p "$work/src"
work_path=$(realpath "$work")

# Take the sources from the repository, or from a patched copy with its own design.json
source_root=$(realpath "${SOURCE_ROOT:-$root}")
if [ "$source_root" = "$root" ]; then
    sources=frozen
else
    sources=patched
fi
if [ ! -s "$source_root/design.json" ]; then
    echo "proofs: FAILED, no design.json in $source_root"
    exit 1
fi
echo "proofs: $sources sources from $source_root"

# List the reference sources
(cd "$source_root" && python3 -c 'import json, os; print("\n".join(os.path.realpath(f) for f in json.load(open("design.json"))["files"]))') \
    > "$work/src/$sources.f"

# Name, sources, change, expected verdict, prover, time limit in seconds, unit, clocks and resets,
# extra sources. The second entry of each pair is a change that a pin does see, so its proof must
# find the difference. The group count and the trainer take the open-source prover, because the
# equivalence checker found no relation between their registers and gave no answer.
# The final revision's mutant draw numbers the same changes 23 and 108. Its entries run on the
# patched copy, and its framer takes a wrapper of its own for the added slot_accept output.
proofs=(
    "22        frozen   22        equal   checker  900   dfe_registers       clk,pclk  rst_n,prst_n  -"
    "22-short  frozen   22-short  differ  checker  900   dfe_registers       clk,pclk  rst_n,prst_n  -"
    "105       frozen   105       equal   pdr      900   proof_framer        clk,pclk  rst_n,prst_n  tests/proofs/proof_framer.v"
    "105-kept  frozen   105-kept  differ  pdr      900   proof_framer        clk,pclk  rst_n,prst_n  tests/proofs/proof_framer.v"
    "16        frozen   16        equal   pdr      1800  proof_trainer       clk       rst_n         tests/proofs/proof_trainer.v"
    "16-issued frozen   16-issued differ  pdr      1800  proof_trainer       clk       rst_n         tests/proofs/proof_trainer.v"
    "23        patched  22        equal   checker  900   dfe_registers       clk,pclk  rst_n,prst_n  -"
    "23-short  patched  22-short  differ  checker  900   dfe_registers       clk,pclk  rst_n,prst_n  -"
    "108       patched  105       equal   pdr      900   proof_framer_final  clk,pclk  rst_n,prst_n  tests/proofs/proof_framer_final.v"
    "108-kept  patched  105-kept  differ  pdr      900   proof_framer_final  clk,pclk  rst_n,prst_n  tests/proofs/proof_framer_final.v"
)

# Run the named entries, or else every entry for these sources
if [ $# -gt 0 ]; then
    wanted=" $* "
else
    wanted=""
fi

passed=0
failed=0
for entry in "${proofs[@]}"; do
    read -r name entry_sources change expected prover limit top clock_list reset_list extra <<< "$entry"
    if [ -n "$wanted" ]; then
        [[ $wanted == *" $name "* ]] || continue
    elif [ "$entry_sources" != "$sources" ]; then
        continue
    fi
    echo "proofs: mutant $name, change $change, unit $top, $prover, expected $expected"
    if [ "$entry_sources" != "$sources" ]; then
        echo "proofs: $name FAILED, it needs $entry_sources sources, not $source_root"
        failed=$((failed + 1))
        continue
    fi

    # Copy and mutate the reference RTL
    if ! (cd "$source_root" && python3 "$root/tests/proofs/mutate.py" "$change" --out "$work_path/src/$name"); then
        echo "proofs: $name FAILED, no mutant copy"
        failed=$((failed + 1))
        continue
    fi

    arguments=(--top "$top" --work "$work/$name" --golden "$work/src/$sources.f" --mutant "$work/src/$name/files.f")
    for clock in ${clock_list//,/ }; do arguments+=(--clock "$clock"); done
    for reset in ${reset_list//,/ }; do arguments+=(--reset "$reset"); done
    [ "$extra" != "-" ] && arguments+=(--extra "$extra")

    # Stop a prover that overruns its own limit, and count that as no answer
    start=$(date +%s)
    if [ "$prover" = checker ]; then
        PROOF_WALL=$limit timeout $((limit + 300)) tools/prove_mutant.sh "${arguments[@]}"
    else
        PROOF_WALL=$limit timeout $((limit + 300)) tests/proofs/prove_pdr.sh "${arguments[@]}"
    fi
    status=$?
    [ $status -eq 124 ] && status=2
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
