Release 1.2
===========

Release 1.2 holds three databases: the base revision and the final revision, both with the spare
cells, and the final revision's metal ECO, which adds the impulse guard on those spares. It was
made by one run of ``make signoff`` in a clean checkout of commit 44dd1e3, with an empty build
folder, ``SIGNOFF_RECORD=--record``, ``SIGNOFF_RELEASE=1`` and ``SIGNOFF_THREADS=12``. The run
built the base's grid, then the two revisions and the guard's synthesis side by side, then the
metal ECO from the routed final revision. It ran each of the three sign-off configurations whole
with ``--record``, then that database's project checks, and then the same configuration again
with ``--release`` into a folder of its own. It took 233 minutes, with trial builds running beside
it for part of that time.

The base's final DEF equals, byte for byte, that of the trial run r12 made from the same flow
before the release. The metal ECO picked the same spares, routed the same eight nets and gave the
same slacks as the trial ECO eco12, which ran on the final revision of an earlier release run of
the same flow, stopped when its ECO failed the fill stage's old timing gate on a hold miss of
-3 ps that the start layout already had.

::

    SIGNOFF PASS mangaba_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mangaba_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: release of signoff/mangaba_dfe.toml passed
    SIGNOFF PASS mangaba_dfe_final: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mangaba_dfe_final: 31 passed; not applicable: rebuilt, levels, faults
    signoff: release of signoff/mangaba_dfe_final.toml passed
    SIGNOFF PASS mangaba_dfe_final_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mangaba_dfe_final_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: release of signoff/mangaba_dfe_final_eco.toml passed
    signoff: 3 revisions passed

Each database's first line is the run that records, its second the release run, and the last
line is ``make signoff``'s own; it passed because ``signoff/pending`` lists the clock balance
miss, the only project check that failed. At a release the mutant bars are 85% of all modules
and 70% of control logic, and only the design's own testbench counts; all three reach 27 of 30
and 19 of 20. The ECO's release run, in the order sign-off printed it::

    PASS  frozen       13 of 13 items passed, 830 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  routing      6 of 6 items passed, 1525 s
    PASS  lvs          12 of 12 items passed, 1777 s
    PASS  drc          3 of 3 items passed, 1884 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s

(seven of its 31 passed groups). Its goals are the cycle count, the die area, the drift figure
with its 1% band and the impulse figure.

Figures
-------

Figures of release 1.1 are in brackets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
     - Metal ECO
   * - Cells at synthesis (sign-off's count)
     - 40,743 (40,743)
     - 44,987 (44,987)
     - 44,725 (the guard's synthesis, which the proof and sign-off read; the layout keeps the final revision's cells)
   * - Placed cells, spares included
     - 54,937
     - 58,191
     - 58,191 (no cell added, moved or resized)
   * - Worst setup slack, slow, 5% OCV (ns)
     - +0.689 (+1.363)
     - +1.390 (+1.288)
     - +1.390
   * - Worst hold slack (ns)
     - +0.076 (+0.086)
     - +0.057 (+0.069)
     - +0.057
   * - Sign-off clock skew, ``clk`` (ns)
     - 0.598 (0.839)
     - 0.707 (0.576)
     - 0.707
   * - Power on the workload, typical (mW)
     - 27.32 (27.44)
     - 24.86 (24.93)
     - 24.86
   * - Static drop, worst rail
     - 0.11% (0.15%)
     - 0.08% (0.07%)
     - 0.08%
   * - Wire length (m)
     - 4.90 (4.82)
     - 5.07 (5.06)
     - 5.07 (249.5 um more than the final revision)
   * - Slicer error ratio, tracking on over off
     - -
     - 0.2563 (0.2563)
     - 0.2563, within 1% of the final revision (goal 0.2537 to 0.2589)
   * - Impulse case, slicer error with the guard over without
     - -
     - -
     - 0.2833 (goal at most 0.5)
   * - Mutants, own testbench, all and control
     - 27 of 30, 19 of 20 (the same)
     - 27 of 30, 19 of 20 (the same)
     - 27 of 30, 19 of 20, on the guard's copy

What moved and why:

- The base's worst setup slack fell by 0.674 ns, to +0.689 ns, on the memory test port's read
  path from ``u_buffer.last_bank[0]`` to ``u_test.mbist_rdata[54]``. Its select net has 419 fF
  and a 1.1 ns slew, and placement put the path's gates on both sides of the tap banks, so that
  three of its nets cross them (466, 1,035 and 1,474 um routed, where the gates lie 56 to 732 um
  apart). The flow's own timing, on nominal extraction, gives that path more margin and ends at
  +0.814 ns on another path. The spares, the Metal5 closures and the ``scan_in`` buffers all
  changed the base's placement, and the share of each was not measured. The final revision's
  slack rose by 0.102 ns.
- The clock balance check fails on both revisions again, with macro clocks up to 0.475 ns later
  than their capture flops' clocks in the base and capture flops up to 0.545 ns later than their
  macro in the final revision, against 0.300 ns. The cause is the tap banks' shared capture gates and the
  macros' hang points (``runs/clock_gate_copies.rst``). Sign-off's own clock skew improved in the
  base and rose in the final revision; sign-off judges neither against a limit of the
  specification.
- The base's grid current density check passes in this release: the worst via stack carries
  99.4% of the DC limit, on the same VDD rail at y = 816.48 um as release 1.1's 134% miss, now
  with 2 clock buffers on its rows instead of 62. That margin is small, and any change of the
  clock tree near the tap banks' north capture strip can break it again.
- Placed cells and cell area grew by the 550 spare cells (4,808 um2) and the repair buffers of a
  changed placement.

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
     - failed, open: 5 of 13 macro pins, flop minus macro -0.475 to +0.270 ns, register spread
       0.623 ns
     - failed, open: 3 of 13, -0.079 to +0.545 ns, spread 0.746 ns
     - failed, open: as the final revision, whose clock tree it keeps
   * - Pin file against the reference
     - passed
     - passed
     - passed
   * - Grid current density
     - passed, worst 99.4% (Via1 to Via4, VDD, x = 1,435 um, y = 816.48 um)
     - passed, worst 72.1% (Via1 to Via4, VDD, x = 1,035 um, y = 393.12 um)
     - passed, worst 72.1%, as the final revision
   * - Spare cells
     - passed, 50 clusters, 550 cells
     - passed, 50 clusters, 550 cells
     - (the held-wire check holds every cell)
   * - Each check on its bad input
     - passed
     - (the base's scripts)
     - passed: the held-wire check on a moved wire, a moved cell and an unlisted net, the cone step on equal netlists and on spares that cannot build the change, the fill stage on a hold worse than the start and on an unreadable start report, and the proof on the netlist without the change
   * - Hand-off views written
     - passed
     - passed
     - passed
   * - Views read back against the block
     - passed, within 20.1 ps (``mbist_ren``, typical, hold)
     - passed, within 30.1 ps (``mbist_ren``, typical, hold)
     - passed, within 30.1 ps (``mbist_ren``, typical, hold), as the final revision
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
     - passed: 8 changed nets, every other statement of the DEF identical; the proof of the ECO's netlist against the guard's synthesis and of that against the guard's RTL; the changed register's D pin met at both corners before and after

The views check's figure is the difference between the model's and the block's port slack after
the driving cell's own difference is taken out, against 35 ps. Before that is taken out the
largest differences are 34.3 ps (base, ``mbist_wen``, slow, setup) and 35.1 ps (final,
``mbist_ren``, slow, setup).

Not done
--------

- The clock balance miss stays open on all three databases (``signoff/pending``). A fix that
  passes it in trial builds of both revisions broke the grid current check in the final
  revision, and is off (``runs/clock_gate_copies.rst``).
- The base's slack loss was traced to one path and its placement, but not to one of the three
  changes that moved the placement.
- The release did not run the kit's extra DRC rules or density, as sign-off does not for a
  block of over 10,000 cells.
