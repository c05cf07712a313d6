Release 1.7
===========

Release 1.7 holds the three databases with the repair of the tap interpolator's three faults
(run record Interpolator repair): the base revision, the final revision with its channels held
to 45% in global placement and its spare cells put over logic where no free site lies within
20 um, and the metal ECO made on that final revision.

It was made by one run of ``make signoff`` in a clean checkout of commit fbc2ead, with an empty
build folder, ``SIGNOFF_RECORD=--record``, ``SIGNOFF_RELEASE=1`` and ``SIGNOFF_THREADS=12``, at 8
layout threads, with a copy of the locked limits beside the checkout. It took 160 minutes and
ended in "signoff: 3 revisions passed":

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

Each revision's first SIGNOFF line is the run that records, its second the release run. The lock
check ran and passed in both of the base's runs. Every project check of each revision passed;
none was counted as open.

The figures that the recording runs wrote into ``runs/signoff.csv`` are committed as written.
``.ci/run`` from a clean clone of the commit that records this release, with an empty home
folder: 9 passed, 0 failed, 360 s.
The final revision's final DEF from this checkout is identical to the one built in the working
folder at the same commit.

Figures
-------

Release 1.6's figures are in brackets. Power is on each revision's workload at the typical
corner, the rest at the slow corner unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
     - Metal ECO
   * - Sign-off verdicts, recorded and release
     - PASS and PASS
     - PASS and PASS
     - PASS and PASS
   * - Project checks
     - every one passed
     - every one passed
     - every one passed: held wires, both proofs, slack, bad inputs (with its one listed miss), clock balance, pin file, grid, views
   * - Power (mW)
     - 27.21 (27.02)
     - 21.28 (21.49), goal at most 22.70
     - 21.28 (21.49), goal at most 22.92
   * - Clock network, sequential, combinational, macro (mW)
     - 6.287, 13.954, 4.593, 2.372
     - 6.093, 10.183, 3.455, 1.547
     - 6.093, 10.183, 3.455, 1.547
   * - Internal, switching, leakage (mW)
     - 19.470, 7.719, 0.018
     - 15.204, 6.056, 0.018
     - 15.204, 6.056, 0.018
   * - Worst setup slack, 5% OCV (ns)
     - +1.360 (+1.132)
     - +1.099 (+1.093)
     - +1.099 (+1.093)
   * - Worst hold slack (ns)
     - +0.073 (+0.089)
     - +0.086 (+0.092)
     - +0.086 (+0.092)
   * - Flow setup slack at the final stage (ns)
     - +1.329, 0.031 under sign-off's
     - +0.995, 0.104 under sign-off's
     - +0.995, as the final revision
   * - Sign-off clock skew, ``clk`` (ns)
     - 0.344 (0.394)
     - 0.317 (0.292)
     - 0.317 (0.292)
   * - Register insertion spread, project check (ns)
     - 0.333 (0.404)
     - 0.357 (0.303)
     - as the final revision
   * - Clock balance, flop minus macro (ns, limit 0.300)
     - -0.083 to +0.095, 0 of 13 missed
     - -0.124 to +0.016, 0 of 13 missed
     - as the final revision
   * - Worst grid via, share of the DC limit
     - 67.5%, VSS (1,685.08, 858.06) (90.5%)
     - 91.0%, VDD (1,435.08, 808.92) (68.1%)
     - as the final revision
   * - Static drop, worst rail
     - 0.08% (0.11%)
     - 0.10% (0.08%)
     - 0.10% (0.08%)
   * - Spare cells, widest spread from a cluster's centre (limit 50 um)
     - 33.7 um
     - 42.0 um, 18 of 550 cells put over logic
     - not among the ECO's checks
   * - Hand-off timing models, largest port difference
     - 14.4 ps
     - 14.5 ps without the drive difference, as the check compares; 35.5 ps with it, at
       ``mbist_wen``
     - not among the ECO's checks
   * - DRC with the extra rules, markers and time of the recording run
     - 0, 28.7 minutes
     - 0, 35.8 minutes
     - 0, 29.6 minutes
   * - Synthesis cells, placed cells (spares included)
     - 40,910, 55,468 (53,928)
     - 44,750, 58,490 (58,281)
     - 44,847 (the guard's synthesis), 58,490
   * - Wire length (m)
     - 4.84 (4.77)
     - 5.00 (4.87)
     - 5.00 (4.87)
   * - Overflow at global route, tracks after its last pass
     - 25,151
     - 13,923
     - the final revision's
   * - Slicer error ratio, tracking on over off
     - -
     - 0.2563 (0.2563), goal at most 0.8
     - 0.2563, guard ratio 0.2833 (0.2563 and 0.2833), goal at most 0.5
   * - Mutants, own testbench, all and control
     - 90% and 90% (90% and 95%)
     - 90% and 95%
     - 93% and 95% (90% and 95%)

The base's figures equal those of its recorded run of commit 91fce16. The final revision's grid
via at y = 808.92 um carries 91.0% of the DC limit, against 71.1% in the layout of commit ad3d7e8
and 90.5% in the base of release 1.6, on the same rail. The flow's setup slack on the final
revision is still 0.104 ns under sign-off's, over the 0.1 ns agreement asked for, and in the safe
direction.

.. image:: layout_repair_final.png
   :width: 600

The final revision's layout in release 1.7 (``flow/picture.tcl`` on its ``12_final.def``).

Open items
----------

The clock balance check passes on this final revision because its tree needed no routed trim of
the macro clocks. The trim itself is unchanged: a move can leave a port about as far early as it
was late, and the last round of repair and routing is not trimmed again (run record Interpolator
repair, section Final revision: spare cells).

These stay listed in ``signoff/pending``: the channel overflow at global routing, mutant 110 of
the control draw, mutant 16 and the BIST drain assertion (mutant 15), and the old form of the
metal ECO's timing gate case, which runs as a listed miss. The power patch's review leaves P2 to
P4 open (design review).
