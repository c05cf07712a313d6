Release 1.6
===========

Release 1.6 holds the same three databases as release 1.5, with the final revision's clock gates
on its lanes and trainer control (``eco/power.patch``), the flow's slow corner timed on wires
scaled as sign-off scales them, the macro clocks trimmed again after routing, and the kit's extra
DRC rules on in every sign-off configuration (run records Power recovery, Flow timing brought to
sign-off's slow corner, Macro clock trims on the routed layout and Full DRC deck).

It was made by one run of ``make signoff`` in a clean checkout of commit a4e1e0f, with an empty
build folder, ``SIGNOFF_RECORD=--record``, ``SIGNOFF_RELEASE=1`` and ``SIGNOFF_THREADS=12``, at 8
layout threads, with a copy of the locked limits beside the checkout. It took 265 minutes and
ended in "3 revisions passed":

::

    SIGNOFF PASS mangaba_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mangaba_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: release of signoff/mangaba_dfe.toml passed
    SIGNOFF PASS mangaba_dfe_final: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mangaba_dfe_final: 31 passed; not applicable: rebuilt, levels, faults
    signoff: release of signoff/mangaba_dfe_final.toml passed
    SIGNOFF PASS mangaba_dfe_final_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: metal-eco-rejects OPEN, listed in signoff/pending
    SIGNOFF PASS mangaba_dfe_final_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: release of signoff/mangaba_dfe_final_eco.toml passed
    signoff: 3 revisions passed

Each revision's first SIGNOFF line is the run that records, its second the release run. The lock
check ran and passed in both of the base's runs.

The figures that the recording runs wrote into ``runs/signoff.csv`` are committed as written.

Figures
-------

Release 1.5's figures are in brackets. Power is on each revision's workload at the typical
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
     - every one passed but the bad-input check, open (see below)
   * - Power (mW)
     - 27.02 (26.96)
     - 21.49 (25.22)
     - 21.49 (25.22)
   * - Clock network, sequential, combinational, macro (mW)
     - 6.441, 13.809, 4.400, 2.374 (6.290, 13.802, 4.497, 2.374)
     - 6.250, 10.153, 3.535, 1.547 (6.825, 13.193, 3.648, 1.550)
     - 6.250, 10.153, 3.535, 1.547
   * - Internal, switching, leakage (mW)
     - 19.454, 7.553, 0.017 (19.365, 7.580, 0.017)
     - 15.209, 6.259, 0.018 (18.301, 6.897, 0.018)
     - 15.209, 6.259, 0.018
   * - Worst setup slack, 5% OCV (ns)
     - +1.132 (+0.754)
     - +1.093 (+1.296)
     - +1.093 (+1.296)
   * - Worst hold slack (ns)
     - +0.089 (+0.076)
     - +0.092 (+0.071)
     - +0.092 (+0.071)
   * - Sign-off clock skew, ``clk`` (ns)
     - 0.394 (0.591)
     - 0.292 (0.665)
     - 0.292 (0.665)
   * - Register insertion spread, project check (ns)
     - 0.404 (0.607)
     - 0.303 (0.687)
     - 0.303 (0.687)
   * - Clock balance, flop minus macro (ns, limit 0.300)
     - -0.127 to +0.149, 0 of 13 missed (-0.134 to +0.075)
     - -0.250 to +0.129, 0 of 13 missed (-0.273 to +0.097)
     - as the final revision
   * - Worst grid via, share of the DC limit
     - 90.5%, VDD (1,534.08, 808.92) (90.0%)
     - 68.1%, VSS (1,385.08, 487.62) (77.1%)
     - 68.1%, as the final revision (77.1%)
   * - Static drop, worst rail
     - 0.11% (0.10%)
     - 0.08% (0.09%)
     - 0.08% (0.09%)
   * - DRC with the extra rules, markers and time of the recording run
     - 0, 50.0 minutes (main rules only)
     - 0, 57.6 minutes (main rules only)
     - 0, 57.0 minutes
   * - Placed cells, spares included
     - 53,928 (53,641)
     - 58,281 (58,406)
     - 58,281 (58,406)
   * - Wire length (m)
     - 4.77 (4.75)
     - 4.87 (5.09)
     - 4.87 (5.09)
   * - Overflow at global route, share of the die and worst gcell
     - 8.8%, 128% (8.5%, 132%)
     - 8.4%, 127% (9.8%, 134%)
     - the final revision's
   * - Slicer error ratio, tracking on over off
     - -
     - 0.2563 (0.2563)
     - 0.2563, guard ratio 0.2833 (0.2563 and 0.2833)
   * - Mutants, own testbench, all and control
     - 90% and 95%
     - 90% and 95%
     - 90% and 95%

The power goals hold: the final revision draws 21.49 mW against at most 22.70 mW, 14.8% under
release 1.5, and the base 0.2% over release 1.5, within the 1% that it may rise. The overflow
figures are those of the same flow's global routes before this release (run record Power
recovery), since every stage up to global routing is unchanged.

.. image:: layout_release_1_6.png
   :width: 600

The final revision's layout in release 1.6 (``flow/picture.tcl`` on its ``12_final.def``).

Open items
----------

The metal ECO's bad-input check (``make metal-eco-rejects``) was open in this release. Its case
"unchanged netlist" ended with no verdict (exit 2) and did not name the changed register, as on
the trial builds, and the row ``metal-eco-rejects`` that commit a4e1e0f lists in
``signoff/pending`` turned it into OPEN. The cause was found while the release ran: with the
copied capture gates unpaired, the checker's list of points that differ changes from run to run
on the same inputs. Commits 0f0fb32 and e372e68 read the clock gates as enables in the layout
proof and drop the row. On a copy of this release's build the case then failed as asked in 10 of
10 proofs, and ``make metal-eco-rejects`` passed with its one listed miss (run record Proof of
the netlist without the metal ECO's change), but the release was not run again with them. The
metal ECO is therefore not signed off in the specification's sense by this release, although
both of its sign-off runs ended in SIGNOFF PASS.

The flow's worst setup slack on ``12_final`` is +1.002 ns in the base and +0.954 ns in the final
revision, against sign-off's +1.132 and +1.093 ns. Both differ by more than the 0.1 ns asked
for, and in the safe direction (run record Flow timing brought to sign-off's slow corner).

These stay listed in ``signoff/pending``: the channel overflow at global routing, mutant 16 and
the BIST drain assertion (mutant 15), and the old form of the metal ECO's timing gate case, which
runs as a listed miss. The power patch's review leaves P2 to P4 open (design review).
