Mutant survivors
================

``signoff run signoff/mangaba_dfe.toml --only mutants`` draws 30 mutants over all modules and 20
more in control logic. The first bench caught 26 and 17 of them. Two directed cases were then
added to the run ``test=lost`` (``tests/cases/directed/``, written by its own generator from the
model's code and table limits), and the rerun caught 27 of 30 and 19 of 20. The bars are 26 and
14. Full runs full1 and full2 (``signoff_first.rst``) drew the same survivors.

The four survivors were then taken up one by one. Two of them (22 and 105) are proved to change
no pin, by a sequential equivalence of the mutated unit with the frozen one from a reset (section
Proofs below). The proof of 16 gave no answer, so it survives on reasoning alone. Mutant 15
changes a cycle that the interface leaves free, so no test at the pins can catch it. Looking for
such a test gave the run ``test=bist_entry``, which catches none of them but shows that BIST can
open later than the interface allows (section First BIST access after entry).

The figures come from runs on the bench before ``test=bist_entry`` was added (see below), which
leaves its eleven listed runs as they were:

::

    signoff run signoff/mangaba_dfe.toml --only mutants --out build/mutants_1/signoff -j 4
    signoff run signoff/mangaba_dfe.toml --only lock,design,bench,coverage --out build/mutants_1/bench -j 4

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
     - Proved equivalent or set aside by the command
     - Survivors
   * - all modules
     - 27 of 30 (90%)
     - 26
     - 18 set aside (a RAM's idle pins)
     - 15, 16, 22
   * - control logic
     - 19 of 20 (95%)
     - 14
     - 102 proved equivalent
     - 105

The mutants group passed in 494 s. The bench group passed all eleven runs in 24.2 s of
simulation, at 9.0 cycles per symbol, and coverage reached 97.8% of lines and 97.4% of branches.
After ``test=bist_entry`` was added the same groups were run again (``build/mutants_2/bench2``,
with the run list unchanged): eleven runs passed, 23.3 s, with the same coverage.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Outcome
   * - 107
     - the slicer's decision register is not cleared at the datapath start
     - Caught by ``early_load``: a bracket loads at output 0, so outputs 1 to 3 weigh the decision
       before the start (expected soft -89, got -97). The bench first checks that the case before
       it ended on a decision other than code 0, so the check cannot pass by chance.
   * - 108
     - the trainer's record of a sequence's first symbol is reloaded every cycle
     - Caught by ``group_in_run``: the next group starts during a run, and ``out_training`` is lost
       for outputs 2,688 to 2,815.
   * - 15
     - ``u_buffer.functional_pending`` stuck at 0
     - Survives, and stays in ``signoff/pending``. See below.
   * - 16
     - ``u_trainer.u_pass.burst_row[2]`` stuck at 1 while no row is issued
     - Survives, not proved. Both provers ran out of time on the trainer without an answer
       (section Proofs). The held row reaches only pipeline registers whose valid bits are low,
       and the tap banks take the trainer's addresses and data only with its requests, so no pin
       should see it, but that rests on reasoning. Listed in ``signoff/pending``.
   * - 22
     - the second flop of the APB request synchronizer has no reset
     - Proved unobservable: the register block with the mutant is equivalent to the frozen one
       from a reset of both domains.
   * - 105
     - the framer's group count has no reset
     - Proved unobservable: the framer and the register block together, with the group count
       shown in the slots where its one reader takes it, are equivalent to the frozen pair.

Mutant 15
---------

The group buffer's busy flag is the OR of a request, a bank enable and ``functional_pending``,
which covers the cycle in which a functional read's word is captured. With the flag stuck at 0 the
busy flag falls one cycle early after a functional read. The test port still waits for three idle
cycles of the registered flag before it raises BIST_EN, so BIST_EN rises four clock edges after
the last functional macro access instead of five. The macros' rule of no access in the cycle
before and after a change of BIST_EN holds either way, and the functional read is captured long
before the first BIST read can reach the capture registers.

At the pins the mutant moves only the first cycle in which a BIST access is taken, one cycle
earlier, and only when a functional read was in flight as ``mbist_en`` rose. The interface leaves
that cycle free: the first access must come no earlier than 16 cycles after ``mbist_en`` rises,
and an access before BIST is enabled is ignored. A test that drives its first access in the
cycle the interface allows sees the same result with and without the mutant. The collision would
become observable only if the interface fixed, from the pins, the exact cycle in which BIST is
enabled after a functional access in flight, which it cannot do without naming the internal
schedule. The R10 assertion in the test port is built from the same busy flags, so it does not see
the mutant either, and the bench may not reach inside the design to watch the macro enables.

First BIST access after entry
-----------------------------

While looking for a test of mutant 15, a directed run ``test=bist_entry`` was added to the bench.
It starts ``short_preecho``, stops the symbols after the fill at one of the nine cycles of a slot
(1 to 9 cycles after the last symbol is taken), raises ``mbist_en`` there, and drives the first
BIST access in cycle 16 after it, the first cycle that the interface allows. That access reads
the last buffer word whose six samples came a whole slot before entry, and checks the samples
(bits 59:0). A write and a read of another word follow. The run fails on the frozen design:

.. list-table::
   :header-rows: 1

   * - Entry, cycles after the last symbol
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - First cycle whose access is taken
     - 20
     - 19
     - 18
     - 17
     - 16
     - 15
     - 14
     - 13
     - 12

The first cycles were read from a local build of the bench with the test port's mode printed (a
copy that is not committed, since the bench may not reach inside the design), and they agree
with the failures of the run. The tap banks are in use as ``mbist_en`` rises, and in entry 1 they
stay busy for about 15 cycles while their reads and write-backs drain. The test port then counts
its idle cycles and settles, so in entries 1 to 4 BIST opens up to 4 cycles later than the
interface's 16. The first failing line is::

    BENCH FAIL  160695.0 ns: mbist_rdata 0x0000000000000000, expected 0x0e8420f3c5f0845d on bits 0x0fffffffffffffff

In entries 5 to 9 every access is taken and the word holds the six samples, so the check of the
functional write works. The run prints 20 failures, all in entries 1 to 4. The run ``test=bist``
enters BIST just after an output, late in a slot, and drives its first access in cycle 18, which
is why it never saw this.

With the RTL frozen, the interface's bound was then made to follow the design. The worst case
was derived from the test port and the busy flags (section Memory test port of the
specification): a tap bank pass that starts in the last slot accepted before ``run`` falls keeps
the banks busy to cycle 16, so the first access is taken in cycle 22 at the latest. The
interface now states cycle 22, ``test=bist_entry`` drives its first access there for every entry
cycle and checks that an access in cycle 5 is ignored, and the run is in the design description's
run list (twelve runs). The design review lists the finding as F1. Mutant 15 only moves the
opening earlier, so this run does not catch it either.

Proofs
------

Each proof builds the mutant from the frozen RTL by script (``tests/proofs/mutate.py``, into
``build/proofs/src/``) and compares the smallest unit whose outputs the rest of the core takes as
they are, with every clock and reset of the unit. Where the unit has an output that its reader
takes only under a qualifier, a small wrapper in ``tests/proofs/`` shows that output only under
the qualifier, with a comment that names the reader. Every proof starts from a reset (the
equivalence checker) or from all registers at 0 (the open-source prover), and the resets stay
free inputs afterwards, so a reset in mid-traffic is covered too. Each proof has a
companion mutant that a pin does see, and its proof must end with a difference. A proof that gives
no answer counts as failed.

::

    tests/proofs/run_proofs.sh            # all six, or name some: run_proofs.sh 22 22-short

.. list-table::
   :header-rows: 1

   * - Mutant
     - Unit
     - Prover
     - Expected
     - Result
     - Time (s)
   * - 22
     - ``dfe_registers``
     - equivalence checker
     - equal
     - proved equal
     - 2
   * - 22-short, request through one flop
     - ``dfe_registers``
     - equivalence checker
     - difference
     - difference found
     - 2
   * - 105
     - ``proof_framer`` (framer and register block)
     - open-source
     - equal
     - proved equal
     - 13
   * - 105-kept, count not cleared by the start
     - ``proof_framer``
     - open-source
     - difference
     - difference found
     - 7
   * - 16
     - ``proof_trainer`` (trainer)
     - open-source
     - equal
     - no answer, failed
     - 1,895
   * - 16-issued, the bit stuck while rows are issued
     - ``proof_trainer``
     - open-source
     - difference
     - difference found
     - 52

The whole run ended with ``proofs: 5 passed, 1 failed``. A second run of the five short proofs,
after a change that only moved the prover's warnings into the proof folder, passed all five.

The register block (mutant 22) is proved by the equivalence checker (``tools/prove_mutant.sh``,
whose verdict line is among the tools' log excerpts). Both designs start from a reset of both
domains held for two clock edges, as the reset synchronizers hold it, the registers may be
matched freely, and every x of the reference has to match the mutant whatever value it takes.
Glitches on clocks and resets are not judged. The reset pins stay inputs after the start: on a
toy pair, one flop with an asynchronous and one with a synchronous reset, the same job found a
difference, which it could not if the reset were held released.

On the framer pair (mutant 105) the equivalence checker ran for 268 s and ended without an
answer, having matched no registers, because the mutant's count differs from the frozen one
until the next start, which register matching cannot follow. That proof therefore runs with the
open-source prover (``tests/proofs/prove_pdr.sh``): both units are read with their
clock gates modeled as latches, joined in one miter, every clock and asynchronous reset is turned
into logic of one global step, and ABC's ``dprove`` is asked to prove that the miter output never
rises. Every register starts at 0 in both copies and the resets are free inputs, so the count
can be left at any value it reaches by a reset in mid-traffic. ABC proved it with an inductive
invariant from property-directed reachability (``Networks are equivalent``).

The trainer (mutant 16) has no proof. The equivalence checker used up its share of the budget
after 1,126 s with no registers matched, and ABC's ``dprove`` on the miter (7,925 flops after the
clocks are turned into logic) passed its bounded check of 14 frames and then ran out of the
1,800 s limit before any answer. A first attempt of 900 s with interpolation gave none either. A bounded check is no proof, so the row stays open. The held row
reaches the row and regressor registers of both trainer halves in cycles whose valid bits are
low, so a proof needs an invariant that ties each of them to its valid bit. A proof on a smaller
unit (the pass sequencer and the row pipelines of the halves, without the lanes) was not tried.

Note on the limits of these proofs: each covers its unit for all inputs at its ports, which is
more than the rest of the core can drive, so a pass holds at the pins. The wrappers' qualifiers
rest on one line each of the reader, named in the wrapper's comment, and that line is not part of
the proof. The open-source proof starts registers without reset at 0 in both copies, so it does
not cover two copies that power up with different values in such registers.

Final revision, mutants 23 and 108
----------------------------------

The final revision's own bench (``build/bench11/signoff/mut_after``, section Mutants of
``final_bench_mutants.rst``) leaves four survivors. Mutants 15 and 16 are the base's, in units
that the patches leave as they are. Mutant 23 (``u_registers.u_req_sync.stable`` never reset) and
108 (``u_framer.group_count`` never reset) make the changes of the base's 22 and 105, but the
patches touch both units. The framer gains the ``slot_accept`` output, which the tracking block
reads, and the register block refuses an illegal ``TRACK_STEP`` write and holds the written value
in the APB domain until the core is stopped. The proofs were therefore run again on the patched
copy, with the same mutant scripts, provers and time limits:

::

    make final-src FINAL_BUILD=build/bench11
    SOURCE_ROOT=build/bench11/src PROOF_WORK=build/proofs_final tests/proofs/run_proofs.sh

``SOURCE_ROOT`` points the script at a copy with its own design description, and both the
reference and the mutant are built from it. Without it the script proves on the frozen RTL as
before. A fresh ``make final-src`` from the same series into ``build/proofs_final`` gave RTL and a
design description identical to those of ``build/bench11/src``. The framer pair takes its own
wrapper (``tests/proofs/proof_framer_final.v``), which adds ``slot_accept`` as an output without a
qualifier and shows the group count only in a slot, as before. The trainer's line that reads the
count is not patched.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Base change
     - Unit
     - Prover
     - Expected
     - Result
     - Time (s)
   * - 23
     - 22
     - ``dfe_registers``
     - equivalence checker
     - equal
     - proved equal
     - 1
   * - 23-short, request through one flop
     - 22-short
     - ``dfe_registers``
     - equivalence checker
     - difference
     - difference found
     - 2
   * - 108
     - 105
     - ``proof_framer_final``
     - open-source
     - equal
     - proved equal
     - 13
   * - 108-kept, count not cleared by the start
     - 105-kept
     - ``proof_framer_final``
     - open-source
     - difference
     - difference found
     - 8

The run ended with ``proofs: 4 passed, 0 failed``, and a first run with the entries named gave the
same verdicts in 1, 1, 12 and 7 s. The equivalence checker proved 23 from a reset of both domains
with the registers matched freely, as for 22. On 108 ABC proved the miter of 2,351 flops with an
invariant of 103 clauses (``Networks are equivalent``, 7.3 s of the 900 s limit), and on 108-kept
it found the difference in frame 34 of the miter's global steps. Mutants 23 and 108 therefore
change no output of their units as the rest of the core reads them, within the limits of the
section Proofs. The mutants check of sign-off does not take these proofs, so it still lists both
as survivors.

Each prover is now also stopped 300 s after its own limit, and a prover stopped that way counts
as no answer, so as failed. A direct run of ``tests/proofs/prove_pdr.sh`` on 108 with its limit
cut to 1 s gave ``UNDECIDED`` and exit 2, which the script counts as no answer. Naming 23 or 108
without ``SOURCE_ROOT`` fails both entries, because they need the patched sources. After the
change the four short proofs on the frozen RTL passed again (22 and 22-short in 2 s each, 105 in
13 s, 105-kept in 7 s, ``build/proofs_final/frozen``). The trainer pair (16 and 16-issued) was
not run again on either revision.

Note that on an undecided answer ABC writes the unsolved miter (``sm01.aig``) into the folder it
was started from, which is the top of the repository, and ``prove_pdr.sh`` leaves it there.

Header after a sequence lost to a late header
---------------------------------------------

A one-line fault of the trainer control passed every test: in ``rtl/dfe_trainer_control.v``,
line 191, ``next_effect_wait = 2'd2;`` replaced by an empty statement. The line sits in the branch
that loses a sequence whose first symbol came before its header took effect. Without it the wait
for the next header counts down to 0 and never reaches 1, so the next header never takes effect
and the trainer stays in fetching until the next group start. The specification (section Burst
trainer, subsection Run control) asks for the next header two slots after the loss. No case
reached the branch: the coverage of the bench before the change listed line 188 of the file
(``else if (first_passed)``) as a branch never taken.

The directed case ``lost_after_run`` (``tests/cases/directed/gen_directed.py``) reaches it. It is
``group_in_run`` with the first group two segments shorter (46), so the run of that group's last
sequence, at segment 42, ends after the second group's first sequence has begun. That sequence's
header takes effect 56 slots after its first symbol, the sequence is lost, and the header of the
group's sequence at segment 18 must take effect two slots later for that sequence to be trained.
The model gives 4 trained and 1 lost. A scratch run of the model with its loss branch changed to
set no next header, as the fault does, gave 3 trained, and 128 outputs differed in
``out_training``. The case plays
last in the base run ``test=lost`` and, in the final revision's bench, in ``test=base_cases``
before ``track_off``.

The second group starts six segments after the first group's last sequence, closer than the table
limits allow across a group boundary (section Known-symbol table). For such a table the
specification leaves the estimates and their timing open, but the bench compares every output
with the model all the same, so this case checks more than the specification promises for its
second group. The first group is within the limits. The other directed cases regenerate byte for
byte.

Runs, on the working tree with the case:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - Result
   * - ``make bench``
     - passed, 16 of 16 items; coverage 98.4% of lines (1,280 of 1,301) and 97.7% of branches
       (564 of 577), against 98.0% (1,275) and 97.6% (563) from the same command on a checkout
       of a8b407f; line 188 of the trainer control is no longer listed
   * - ``make mutants``
     - passed, 27 of 30 and 18 of 20, the same survivors as release 1.7 (15, 16 and 22; 105 and
       110). The fault above is not among the draw's mutants
   * - ``make final-bench``, ``make guard-bench``
     - passed, 16 of 16 items each
   * - base testbench, ``+test=lost``, on a copy of the RTL with the fault
     - failed: ``lost_after_run`` with 128 output mismatches and ``SEQ_COUNT`` reading
       0x00010003 against 0x00010004, 129 failures in all; every earlier case of the run passed.
       The same run on an unchanged copy passed
   * - final revision's testbench, ``+test=base_cases``, on a copy of the patched RTL with the
       fault
     - failed: ``lost_after_run`` with 128 output mismatches, 129 failures; the same run on an
       unchanged copy passed, 13 cases played

The two runs on copies with the fault were made by hand with the simulator, on the RTL of the
design description, the testbench and the kit's cell and memory models, and are not part of
``make test``.
