#!/usr/bin/env bash
# Proofs that eco/power.patch changes no output of the units it gates
# Each unit of the final revision, as patched with eco/power.patch, is proved sequentially equal to
# the same unit built from eco/series without that patch, by tests/proofs/prove_pdr.sh (Yosys and ABC,
# the clock gates modelled by clock_gate_cell.v). The wrappers tie scan_en to 0, as the flow's
# equivalence proof holds it. The trainer control is proved as it stands. The equalizer's lanes are
# proved one of each kind and parameter, in wrappers that drive them as dfe_equalizer does and form
# the enables as it forms them (proof_gates_lanes_golden.v and proof_gates_lanes_patched.v); the
# whole equalizer gave no answer with either prover and runs only when named. Each kind also runs on
# a bad input, with one term of one gate enable dropped, where the proof must find the difference.
#
# usage: tests/proofs/run_gate_proofs.sh [--patched DIR] [NAME...]
#   --patched DIR  the patched copy to prove (default build/final/src, made by make final-src);
#                  any other copy, a bad one for instance, is proved against the same golden
#   NAME...        the entries to run; with none, every entry but the whole equalizer's
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${PROOF_WORK:-build/final/proofs/gates}
patched=build/final/src
if [ "${1:-}" = "--patched" ]; then
    patched=$2
    shift 2
fi
mkdir -p "$work"
work=$(realpath "$work")
if [ ! -s "$patched/design.json" ]; then
    echo "gate-proofs: FAILED, no design.json in $patched (run make final-src)"
    exit 1
fi
patched=$(realpath "$patched")

# Build the golden copy: the frozen sources with every patch of eco/series but power.patch
if ! grep -qx "power.patch" eco/series; then
    echo "gate-proofs: FAILED, eco/series does not list power.patch"
    exit 1
fi
golden=$work/golden
rm -rf "$golden"
mkdir -p "$golden/tests"
cp -r rtl tb model design.json "$golden/"
cp -r tests/cases "$golden/tests/"
while read -r patch_file; do
    [ "$patch_file" = "power.patch" ] && continue
    if ! patch -s -p1 --batch --forward --no-backup-if-mismatch -d "$golden" < "eco/$patch_file"; then
        echo "gate-proofs: FAILED, eco/$patch_file does not apply to the golden copy"
        exit 1
    fi
done < eco/series
if cmp -s "$golden/rtl/dfe_equalizer.v" "$patched/rtl/dfe_equalizer.v"; then
    echo "gate-proofs: FAILED, $patched has no power.patch in it (its equalizer is the golden one)"
    exit 1
fi

# List the sources of a copy
list_files() {
    (cd "$1" && python3 -c 'import json, os; print("\n".join(os.path.realpath(f) for f in json.load(open("design.json"))["files"]))')
}
list_files "$golden" > "$work/golden.f"

# Make a bad copy of the patched sources and the patched lane wrapper: one term dropped from one gate enable
bad_copy() {
    local name=$1 file=$2 from=$3 to=$4 top=$5 copy=$work/bad/$1
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$patched/rtl" "$patched/design.json" "$copy/"
    cp tests/proofs/proof_gates_lanes_patched.v "$copy/"
    python3 - "$copy/$file" "$from" "$to" "$top" <<'PYTHON' || return 1
import sys
path, old, new, top = sys.argv[1:]
text = open(path).read()
# In the lane wrappers, change the named top's module alone
start = text.find(f"module {top} (")
if start < 0:
    start, end = 0, len(text)
else:
    end = text.index("endmodule", start)
part = text[start:end]
if part.count(old) != 1:
    sys.exit(f"gate-proofs: '{old}' is not found once in {path}")
open(path, "w").write(text[:start] + part.replace(old, new) + text[end:])
PYTHON
    echo "$copy"
}

# Name, expected verdict, prover, time limit in seconds, top, bad input (file@text@replacement, in the
# copy) or -. A top proof_gates_*_lane* takes the lane wrappers, another top the wrapper of its own
# name. The feedforward lanes, the later feedback lanes and the whole equalizer take the equivalence
# checker, from a reset: the open-source prover gave no answer on them within 600 to 1000 s.
proofs=(
    "control             equal   pdr      900  proof_gates_control    -"
    "fb-lane-first       equal   pdr      900  proof_gates_fb_lane1   -"
    "fb-lane             equal   checker  900  proof_gates_fb_lane0   -"
    "ff-lane-unit8       equal   checker  900  proof_gates_ff_lane8   -"
    "ff-lane-unit2       equal   checker  900  proof_gates_ff_lane2   -"
    "control-no-replay   differ  pdr      900  proof_gates_control    rtl/dfe_trainer_control.v@ | replay_read | (table_read@ | (table_read"
    "fb-lane-no-apply    differ  pdr      900  proof_gates_fb_lane1   proof_gates_lanes_patched.v@wire lanes_front = (|read_select) | lanes_read | lanes_apply;@wire lanes_front = (|read_select) | lanes_read;"
    "ff-lane-no-product  differ  checker  900  proof_gates_ff_lane8   proof_gates_lanes_patched.v@wire lanes_back = lanes_read | lanes_product;@wire lanes_back = lanes_read;"
    "equalizer           equal   checker  900  proof_gates_equalizer  -"
)
# The whole equalizer runs only when named: neither prover answered on it within 900 s
by_name_only=" equalizer "
if [ $# -gt 0 ]; then
    wanted=" $* "
else
    wanted=""
fi

passed=0
failed=0
for entry in "${proofs[@]}"; do
    read -r name expected prover limit top bad <<< "$entry"
    if [ -n "$wanted" ]; then
        [[ $wanted == *" $name "* ]] || continue
    elif [[ $by_name_only == *" $name "* ]]; then
        continue
    fi
    echo "gate-proofs: $name, unit $top, $prover, expected $expected"
    source_root=$patched
    if [ "$bad" != "-" ]; then
        IFS='@' read -r bad_file bad_from bad_to <<< "$bad"
        if ! source_root=$(bad_copy "$name" "$bad_file" "$bad_from" "$bad_to" "$top"); then
            echo "gate-proofs: $name FAILED, no bad copy"
            failed=$((failed + 1))
            continue
        fi
        echo "gate-proofs: $name drops a term of $bad_file: '$bad_from' becomes '$bad_to'"
    fi
    list_files "$source_root" > "$work/$name.f"
    arguments=(--top "$top" --work "$work/$name" --golden "$work/golden.f" --mutant "$work/$name.f")
    if [[ $top == proof_gates_*_lane* ]]; then
        cp "$work/golden.f" "$work/$name.golden.f"
        realpath tests/proofs/proof_gates_lanes_golden.v >> "$work/$name.golden.f"
        if [ -s "$source_root/proof_gates_lanes_patched.v" ]; then
            realpath "$source_root/proof_gates_lanes_patched.v" >> "$work/$name.f"
        else
            realpath tests/proofs/proof_gates_lanes_patched.v >> "$work/$name.f"
        fi
        arguments=(--top "$top" --work "$work/$name" --golden "$work/$name.golden.f" --mutant "$work/$name.f")
    else
        arguments+=(--extra "tests/proofs/$top.v")
    fi

    # Stop a prover that overruns its own limit, and count that as no answer
    start=$(date +%s)
    if [ "$prover" = checker ]; then
        PROOF_WALL=$limit timeout $((limit + 300)) tools/prove_mutant.sh "${arguments[@]}" --clock clk --reset rst_n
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
        equal:1)  verdict="FAILED, the patched unit differs" ;;
        differ:0) verdict="FAILED, proved equal although an enable term is missing" ;;
        *)        verdict="FAILED, the proof could not run (exit $status)" ;;
    esac
    echo "gate-proofs: $name $verdict in $seconds s"
    if [[ $verdict == passed* ]]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

echo "gate-proofs: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
