#!/usr/bin/env bash
# Sequential equivalence of a mutant unit with the open-source prover
set -euo pipefail

usage() {
    echo "usage: tests/proofs/prove_pdr.sh --top NAME --work DIR --golden FILES.f --mutant FILES.f [--extra FILE...]" >&2
    exit 5
}

top=""
work=""
golden_list=""
mutant_list=""
extras=()
while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --golden) golden_list=$2; shift 2 ;;
        --mutant) mutant_list=$2; shift 2 ;;
        --extra) extras+=("$(realpath "$2")"); shift 2 ;;
        --clock|--reset) shift 2 ;;
        *) usage ;;
    esac
done
[ -n "$top" ] && [ -n "$work" ] && [ -s "$golden_list" ] && [ -s "$mutant_list" ] || usage
seconds=${PROOF_WALL:-900}
here=$(cd "$(dirname "$0")" && pwd)

mkdir -p "$work"
work=$(realpath "$work")
golden_files=$(tr '\n' ' ' < "$golden_list")
mutant_files=$(tr '\n' ' ' < "$mutant_list")
extra_files="${extras[*]:-}"

# Build one miter of both units with every clock and reset turned into logic of one global step.
# Every register starts at 0 in both copies, and the resets stay free inputs, so a reset can come
# at any step after any history, which covers a mutant register left at any reachable value.
cat > "$work/miter.ys" <<YOSYS
read_slang --top $top --single-unit --compat vcs --ignore-timing --ignore-assertions $here/clock_gate_cell.v $golden_files $extra_files
hierarchy -top $top
proc
flatten
rename $top golden
design -stash golden
read_slang --top $top --single-unit --compat vcs --ignore-timing --ignore-assertions $here/clock_gate_cell.v $mutant_files $extra_files
hierarchy -top $top
proc
flatten
rename $top mutant
design -stash mutant
design -copy-from golden -as golden golden
design -copy-from mutant -as mutant mutant
miter -equiv -flatten -ignore_gold_x golden mutant miter
hierarchy -top miter
memory -nomap
memory_map
opt_clean
clk2fflogic
setundef -zero -init
techmap
opt -fast
aigmap
opt_clean
setundef -zero
write_aiger -zinit -map $work/miter.map $work/miter.aig
stat
YOSYS
echo "prove_pdr: miter of $top"
yosys -q -q -l "$work/miter.log" -s "$work/miter.ys" > /dev/null 2> "$work/miter.err" \
    || { tail -3 "$work/miter.err" | sed 's/^/prove_pdr: /'; echo "prove_pdr: FAIL, no miter (see $work/miter.log)"; exit 5; }
grep -E "Number of cells|\\\$_DFF|\\\$_FF_" "$work/miter.log" | tail -3 | sed 's/^/prove_pdr: /'

# Prove that the miter's output never rises, by induction after signal correspondence and then
# property-directed reachability. Interpolation is left out, because on the trainer the stages before
# reachability used up the whole time limit. A bounded run alone is no proof.
echo "prove_pdr: dprove for up to $seconds s"
set +e
timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/miter.aig; strash; zero; dprove -j -T $seconds" > "$work/dprove.log" 2>&1
status=$?
set -e
tail -3 "$work/dprove.log" | sed 's/^/prove_pdr: /'
if grep -qi "^Networks are not equivalent" "$work/dprove.log"; then
    echo "prove_pdr: verdict: NOT-EQUIVALENT"
    exit 1
elif grep -q "^Networks are equivalent" "$work/dprove.log"; then
    echo "prove_pdr: verdict: EQUIVALENT"
    exit 0
elif [ $status -eq 124 ] || grep -qi "undecided" "$work/dprove.log"; then
    echo "prove_pdr: verdict: UNDECIDED"
    exit 2
fi
echo "prove_pdr: verdict: not read from $work/dprove.log"
exit 5
