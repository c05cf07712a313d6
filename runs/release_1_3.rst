Release 1.3
===========

Release 1.3 holds the same three databases as release 1.2: the base revision and the final
revision, both with the spare cells, and the final revision's metal ECO. Against release 1.2 it
copies the tap banks' capture gates, clocks each macro port by a trimmed shadow of its capture
flops' branch, holds the clock cells in the capture strips, and counts the limits of the nets that
the modes hold constant (``runs/clock_strips.rst``); it rebuilds the base's grid by content before
the final revision (``runs/grid_rebuild.rst``).

It was made by one run of ``make signoff`` in a clean checkout of commit 1a64be6, with an empty
build folder, ``SIGNOFF_RECORD=--record``, ``SIGNOFF_RELEASE=1`` and ``SIGNOFF_THREADS=12``, at 8
layout threads. The run built the base's grid, then the two revisions and the guard's synthesis
side by side, then the metal ECO from the routed final revision. It ran each sign-off
configuration whole with ``--record``, then that database's project checks, and then the same
configuration with ``--release`` into a folder of its own. It took 202 minutes; a local CI
run and trial t14 ran beside it for part of that time.

Both revisions' final DEFs equal, byte for byte, those of trial t13 (``runs/clock_strips.rst``),
made from the same flow before the release.

The checkout had no copy of the locked limits beside it when the run started, so sign-off's lock
check found nothing to compare in the base's two runs and said "not applicable". The copy was
put beside the checkout during the base's release run, and from then on the lock check ran and
passed: in both runs of the final revision and of the ECO, and in a run of the base's
configuration ``--only lock`` (2 of 2 items passed). The base's own two runs were not repeated
with it.

::

    SIGNOFF PASS mangaba_dfe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mangaba_dfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    signoff: release of signoff/mangaba_dfe.toml passed
    SIGNOFF PASS mangaba_dfe_final: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mangaba_dfe_final: 31 passed; not applicable: rebuilt, levels, faults
    signoff: release of signoff/mangaba_dfe_final.toml passed
    signoff: final-signoff FAILED
    SIGNOFF PASS mangaba_dfe_final_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mangaba_dfe_final_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: release of signoff/mangaba_dfe_final_eco.toml passed
    signoff: final-eco-signoff FAILED
    signoff: 3 revisions FAILED

Each database's first line is the run that records, its second the release run, and the last
line is ``make signoff``'s own. All six sign-off runs passed. ``make signoff`` failed, because the
final revision failed its views check and the ECO its views check and its bad-input check, none of
which ``signoff/pending`` listed when the run started; every other project check passed. At a
release the mutant bars are 85% of all modules and 70% of control logic, and only the design's
own testbench counts; all three reach 27 of 30 and 19 of 20.

Figures
-------

Figures of release 1.2 are in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Metal ECO
   * - Placed cells, spares included
     - 54,969 (54,937)
     - 58,392 (58,191)
     - 58,392 (no cell added, moved or resized)
   * - Worst setup slack, slow, 5% OCV (ns)
     - +1.324 (+0.689)
     - +1.428 (+1.390)
     - +1.428
   * - Worst hold slack (ns)
     - +0.075 (+0.076)
     - +0.044 (+0.057)
     - +0.044
   * - Sign-off clock skew, ``clk`` (ns)
     - 0.405 (0.598)
     - 0.388 (0.707)
     - 0.388
   * - Register insertion spread, project check (ns)
     - 0.416 (0.623)
     - 0.415 (0.746)
     - 0.415
   * - Clock balance, flop minus macro (ns, limit 0.300)
     - -0.172 to +0.085, 0 of 13 missed (5)
     - -0.141 to +0.107, 0 of 13 missed (3)
     - as the final revision
   * - Worst grid via, share of the DC limit
     - 77.9%, VSS (1,384, 805.14) (99.4%)
     - 85.9%, VDD (435, 808.92) (72.1%)
     - 85.9%, as the final revision
   * - Worst via on the rail at y = 816.48 um
     - 35.6%, 268th of 4,404 (99.4%, 1st)
     - 40.1%, 135th (65.1%, 3rd)
     - as the final revision
   * - Power on the workload, typical (mW)
     - 27.06 (27.32)
     - 25.02 (24.86)
     - 25.02 (0.2 uW more than the final revision)
   * - Static drop, worst rail
     - 0.11% (0.11%)
     - 0.09% (0.08%)
     - 0.09%
   * - Wire length (m)
     - 4.76 (4.90)
     - 5.03 (5.07)
     - 5.03 (250.4 um more than the final revision, 22 vias more)
   * - Overflow at global route
     - 8.2%, worst 132% (8.6%, 136%)
     - 9.7%, worst 135% (9.2%, 138%)
     - (the final revision's)
   * - Slicer error ratio, tracking on over off
     - -
     - 0.2563 (0.2563)
     - 0.2563, within 1% of the final revision
   * - Impulse case, slicer error with the guard over without
     - -
     - -
     - 0.2833 (goal at most 0.5)
   * - Mutants, own testbench, all and control
     - 90% and 95% (the same)
     - 90% and 95% (the same)
     - 90% and 95%, on the guard's copy

The grid figures are the project's check on each run's sign-off currents, with the rail's rank
from ``scripts/grid_em.py --rail-y``, read on the layouts of trial t13, which equal the release's.

The base's setup margin came back to +1.324 ns (release 1.1: +1.363). Its worst path is now a
buffer bank's read, from ``u_buffer.bank[1]``'s macro to its capture flop ``word[9]``. The test
port's read path from ``u_buffer.last_bank[0]`` to ``u_test.mbist_rdata[54]``, release 1.2's
worst, timed by one script (one corner loaded, the constraints, each layout's sign-off SPEF) on
both releases' bases:

==================================================== ================= =================
Stage of the path                                    Release 1.2       Release 1.3
==================================================== ================= =================
``last_bank[0]`` clock to Q, load and slew           1.094 ns, 421 fF,  1.193 ns, 386 fF,
                                                     1.102 ns           1.230 ns
``_41045_`` (``a22oi``)                              1.190 ns, 114 fF   0.367 ns, 28 fF
``_41046_`` (``inv``)                                1.842 ns, inv_1,   1.005 ns, inv_2,
                                                     242 fF             395 fF
``rebuffer7114`` and ``_41087_``                     0.603 and 1.246 ns 0.843 and 1.281 ns
Data path from the clock pin (ns)                    8.19               7.00
Slack (ns)                                           +0.539             +1.850
==================================================== ================= =================

The path gained 1.2 ns in its data path, where timing repair sized and placed two of its long
nets' drivers differently, and the rest from the clock. Its select net still carries about 0.4 pF
and its gates still lie on both sides of the tap banks; nothing in this release aimed at it, and
which change of release 1.2 had moved it was not traced.

Project checks
--------------

In the order that ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
     - Metal ECO
   * - Scan shift through every chain
     - passed
     - passed
     - not run: it reads stage netlists that the ECO does not make; the held-wire check holds
       every scan net
   * - Four-state reset
     - passed
     - passed
     - not run, for the same reason; the proof holds the logic
   * - Clock insertion and macro balance, routed, slow corner
     - passed: 13 of 13 macro pins, flop minus macro -0.172 to +0.085 ns, register spread 0.416 ns
     - passed: 13 of 13, -0.141 to +0.107 ns, spread 0.415 ns
     - passed, as the final revision, whose clock tree it keeps
   * - Pin file against the reference
     - passed
     - passed
     - passed
   * - Grid current density
     - passed, worst 77.9% (Via1 to Via4, VSS, x = 1,384 um, y = 805.14 um)
     - passed, worst 85.9% (Via1 to Via4, VDD, x = 435 um, y = 808.92 um)
     - passed, worst 85.9%, as the final revision
   * - Spare cells
     - passed, 50 clusters, 550 cells
     - passed, 50 clusters, 550 cells
     - (the held-wire check holds every cell)
   * - Each check on its bad input
     - passed
     - (the base's scripts)
     - failed, 2 of 9 cases (below)
   * - Hand-off views written
     - passed
     - passed
     - passed
   * - Views read back against the block
     - passed, within 21.6 ps (``mbist_wen``, typical, hold)
     - failed: 35.9 ps at ``mbist_ren``, typical, hold, against 35 ps
     - failed, as the final revision
   * - Views check on damaged views
     - passed
     - (the base's scripts)
     - (the base's scripts)
   * - Final layout against the base's outline, pins and grid
     - -
     - passed
     - (sign-off's frozen check against the final revision)
   * - Held wires, proof and slack of the changed register
     - -
     - -
     - passed: 8 changed nets, 3 of them new, every other statement of the DEF identical; the
       proof of the ECO's netlist against the guard's synthesis and of that against the guard's
       RTL; the changed register ``entry_newer[6]``'s D pin at 4.702 ns setup (slow) and 0.399 ns
       hold (fast), against 5.230 and 0.273 ns before

The metal ECO used the same spares as in release 1.2 (cluster e33, 62.1 um from the logic: one
``sg13g2_inv_1``, one ``nand2_1`` and one ``nor2_1``), rerouted the same 8 nets in Metal1 to
Metal3, Via1 and Via2, and left every worst slack as it was.

Views check. ``mbist_ren`` had no buffer beside its pin, unlike the test port's select inputs,
and its net from the pin came to 178 fF in the final revision (161 fF in release 1.2, where the
same port gave 30.1 ps). The model lumps that net into the pin, so the driving cell sees it as one
load, and the check's figure, the slack difference after the driving cell's own difference is
taken out, reached 35.9 ps at the typical corner on hold. The base passed within 21.6 ps. After
the release the flow buffers ``mbist_ren`` beside its pin (commit 5674464). Trial t14, release
1.3's flow with that buffer at 4 layout threads, built both revisions to GDS with their views:
the pin's capacitance in the final revision's typical model fell to 6.9 fF, the views check passed
on both revisions (within 15.7 ps in the base and 11.5 ps in the final revision), the clock
balance check passed on both, and the flow's worst setup and hold were +1.458 and +0.063 ns (base)
and +1.317 and +0.061 ns (final revision). No release has been built with it.

Bad inputs of the metal ECO. Two of its nine cases failed:

- The fill stage's timing gate is given a start report that met hold by 50 ps, and should fail
  the change. Since commit 44dd1e3 the gate fails only a slack that is negative and worse than the
  start's. In release 1.2 the ECO's fast hold was -0.003 ns, so the case failed as asked; in this
  release it is +0.027 ns, so the gate passes, as it is written to, and the case no longer holds a
  bad input. The case stays as it is, failing; a case that makes the hold negative by its own
  constraints would test the gate on any layout and was not written.
- The proof of the final revision's netlist, which lacks the change, against the guard's
  synthesis should end with "designs differ". It ended with no answer (exit 2): the checker named
  the changed register ``entry_newer[6]`` as the suspect, but with the copied capture gates
  unpaired it calls the difference unproven. The proof still does not pass, but the case asks for
  the difference and did not get it.

Not done
--------

- The final revision and the metal ECO are not signed off in the specification's sense: their
  views check failed by 0.9 ps, and the ECO's bad-input check failed on two cases. Both stay open
  in ``signoff/pending``. The fix for the views is committed and shown in trial t14 only.
- The base's two sign-off runs compared no lock (see above); a separate lock run passed.
- The grid's worst via moved into the north tap banks' capture strips, and is higher than release
  1.2's in the final revision (85.9% against 72.1%). Spreading the clock cells over the strip's
  rows was not tried (``runs/clock_strips.rst``).
- The test port path's select net and gate places were not changed; the base's margin came back
  without a change aimed at it.
- Channel overflow and mutants 15 and 16 stay open as before.
- The release did not run the kit's extra DRC rules or density, as sign-off does not for a block
  of over 10,000 cells.
