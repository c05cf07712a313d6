Release 1.5
===========

Release 1.5 holds the same three databases as release 1.4, built with the mends that trial t15
showed: the capture gate copies' scan enable net left to repair, the metal ECO's cluster retry,
its held wiring above Metal3, and the base's grid brought up to date with the base's own
variables (``runs/release_1_4.rst``). Each of the three ended in SIGNOFF PASS, recorded and at
the release bars, and every project check of each passed, so all three are signed off in the
specification's sense.

It was made by one run of ``make signoff`` in a clean checkout of commit c82f675, with an empty
build folder, ``SIGNOFF_RECORD=--record``, ``SIGNOFF_RELEASE=1`` and ``SIGNOFF_THREADS=12``, at 8
layout threads, with a copy of the locked limits beside the checkout. It took 157 minutes
and ended in "3 revisions passed":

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
check ran and passed in both of the base's runs.

A first run of the same commit in another clean checkout was stopped 67 minutes in, by a command
meant for a trial that also matched that run's make. By then its base had ended in SIGNOFF PASS
(29 passed, recorded) with every project check, and its final revision and metal ECO were built.
Its results were not used, and the run above started again from an empty build folder.

The figures that the recording runs wrote into ``runs/signoff.csv`` are committed as written.

Figures
-------

Release 1.4's figures are in brackets. All are at the slow corner unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
     - Metal ECO
   * - Sign-off verdicts, recorded and release
     - PASS and PASS
     - PASS and PASS (FAIL and FAIL, electrical)
     - PASS and PASS (not built)
   * - Project checks
     - every one passed
     - every one passed
     - every one passed, the bad-input check with its 2 listed misses (not built)
   * - Placed cells, spares included
     - 53,641 (53,676)
     - 58,406 (58,400)
     - 58,406 (not built)
   * - Worst setup slack, 5% OCV (ns)
     - +0.754 (+1.268)
     - +1.296 (+1.296)
     - +1.296 (not built)
   * - Worst hold slack (ns)
     - +0.076 (+0.080)
     - +0.071 (+0.073)
     - +0.071
   * - Sign-off clock skew, ``clk`` (ns)
     - 0.591 (0.526)
     - 0.665 (0.666)
     - 0.665
   * - Register insertion spread, project check (ns)
     - 0.607 (0.543)
     - 0.687 (0.687)
     - 0.687
   * - Clock balance, flop minus macro (ns, limit 0.300)
     - -0.134 to +0.075, 0 of 13 missed
     - -0.273 to +0.097, 0 of 13 missed
     - -0.273 to +0.097, 0 of 13 missed
   * - Worst grid via, share of the DC limit
     - 90.0%, VDD (1,333, 468.72) (84.9%)
     - 77.1%, VDD (1,236, 408.24) (77.1%)
     - 77.1%, as the final revision
   * - Worst via on the rail at y = 816.48 um
     - 26.0%, 728th of 4,404 (26.0%, 725th)
     - 31.4%, 343rd (31.4%, 343rd)
     - 31.4%, 343rd
   * - Clock cells on that rail's two rows
     - 27 (27)
     - 24 (24)
     - 24
   * - Views check, largest difference without the drive
     - 15.3 ps, slow setup, ``mbist_rdata[3]``
     - 11.5 ps, slow setup, ``prdata[1]``
     - 11.5 ps, as the final revision
   * - Power on the workload, typical (mW)
     - 26.96 (26.87)
     - 25.22 (25.21)
     - 25.22
   * - Static drop, worst rail
     - 0.10% (0.09%)
     - 0.09% (0.09%)
     - 0.09%
   * - Wire length (m)
     - 4.75 (4.76)
     - 5.09 (5.09)
     - 5.09
   * - Overflow at global route, share of the die and worst gcell
     - 8.5%, 132% (8.5%, 132%)
     - 9.8%, 134% (9.8%, 134%)
     - the final revision's
   * - Slicer error ratio, tracking on over off
     - -
     - 0.2563 (0.2563)
     - 0.2563, guard ratio 0.2833
   * - Mutants, own testbench, all and control
     - 90% and 95%
     - 90% and 95%
     - 90% and 95%

The grid figures are the project's check on each run's sign-off currents, with the rail's rank
from ``scripts/grid_em.py --rail-y 816.48`` and the clock cells from
``scripts/rail_clock_cells.tcl``, read on this build's layouts.

The three databases' final DEF and netlist are identical to those of trial t15, which rebuilt
release 1.4's build from the clock tree stage on. The base's layout therefore differs from
release 1.4's from the clock tree stage on, where the scan enable net of the capture gate copies
is now left to repair. Its worst grid via is in the south tap banks' capture
strips, at 90.0% of the DC limit, 5.1 points above release 1.4's at the same via, and the rail at
y = 816.48 um stays among the rest of the grid.

The base's setup margin
-----------------------

The base's worst path is the group buffer's read select, from ``u_buffer.last_bank[0]`` to
``u_interp.slot_sample[7]``, at +0.754 ns, where the flow reads +1.251 ns. Release 1.1 had
+1.363 ns and release 1.4 +1.268 ns. Four of the path's nets slew 0.96 to 1.37 ns, under the
cells' limits, so no repair touches them, and the flow times the slow corner on nominal
capacitance where sign-off scales it by 1.12. Trials t16 to t19 (``runs/slew_target.rst``) gave
the routed repairs a slew target of 1.0 ns on every net, which brought the base to +1.129 ns and
left the final revision unroutable, and then a delay target on the select's paths alone, which
brought the base to +1.354 ns and cost the final revision 0.85 ns on another long net. The flow
keeps neither, so the released base stays at +0.754 ns. The select's gates lie on both sides of
the tap banks, and a copy of the select register on each side was not tried.

After the build
---------------

Commit 5b03915 lets the metal ECO move to the next spare cluster also where the splice of its
wiring fails (design review N3). Run t20 made the metal ECO again with it on a copy of this
build: it took the same cluster, and its spliced DEF, final DEF and netlist are identical to this
release's, and its GDS differs only in the library and cell dates. No other input of a stage has
changed since commit c82f675.

Not done
--------

- The base's margin on the read select stays at +0.754 ns (above).
- The channel overflow, mutants 15 and 16 and the kit's extra DRC rules stay open as before
  (``signoff/pending``).
