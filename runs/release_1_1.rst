Release 1.1
===========

Release 1.1 holds both revisions. It was made by one run of ``make signoff`` in a clean checkout
of commit dd4e3b4, with an empty build folder, ``SIGNOFF_RECORD=--record``,
``SIGNOFF_RELEASE=1`` and ``SIGNOFF_THREADS=12``. The run rebuilt the base and the final revision
from synthesis to GDS, ran each sign-off configuration whole with ``--record``, ran the project
checks of each revision, and then ran each configuration again with ``--release`` into a folder
of its own, comparing its figures with the ``runs/signoff.csv`` that the first run wrote. It took
178 minutes.

The rebuilt final DEFs equal, byte for byte, those of the trial runs west4 and west4_final
(Input nets at the pins), and the netlists those of release 1.0.

::

    SIGNOFF PASS mangaba_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mangaba_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: release of signoff/mangaba_dfe.toml passed
    SIGNOFF PASS mangaba_dfe_final: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mangaba_dfe_final: 31 passed; not applicable: rebuilt, levels, faults
    signoff: release of signoff/mangaba_dfe_final.toml passed
    signoff: 2 revisions FAILED

The second and fifth lines are the release runs, and the last line is ``make signoff``'s own. At
a release the mutant bars are 85% of all modules and 70% of control logic, and only the design's
own testbench counts. Both revisions reach 27 of 30 and 19 of 20.

``make signoff`` itself ended in failure, because the project's clock balance check failed on
both revisions and the grid current density check on the base, and ``signoff/pending`` at that
commit did not list them. They are listed now, with their cause (Clock skew and grid current on
the release 1.1 base).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Cells at synthesis (sign-off's count)
     - 40,743
     - 44,987
   * - Worst setup slack, slow, 5% OCV (ns)
     - +1.363 (release 1.0: +1.375)
     - +1.288 (+0.838)
   * - Worst hold slack (ns)
     - +0.086 (+0.080)
     - +0.069 (+0.072)
   * - Sign-off clock skew, ``clk`` (ns)
     - 0.839 (0.383)
     - 0.576 (0.524)
   * - Power on the workload, typical (mW)
     - 27.44 (26.68)
     - 24.93 (24.69)
   * - Static drop, worst rail
     - 0.15% (0.07%)
     - 0.07% (0.07%)
   * - Wire length (m)
     - 4.82 (4.75)
     - 5.06 (5.08)
   * - Slicer error ratio, tracking on over off
     - -
     - 0.2563
   * - Mutants, own testbench, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (release 1.0: 21 of 30, 18 of 20)

Project checks, in the order that ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - Final
   * - Scan shift through every chain
     - passed
     - passed
   * - Four-state reset
     - passed
     - passed
   * - Clock insertion and macro balance, routed, slow corner
     - failed: B capture flops +0.809 ns after their macros (limit 0.300), spread 0.904 ns
     - failed: +0.345 ns at ``u_banks.ram[2]``, spread 0.594 ns
   * - Pin file against the reference
     - passed
     - passed
   * - Grid current density
     - failed: vias at 134% of the DC limit on the VDD rail at y = 816.48 um
     - passed, worst 68%
   * - Each check on its bad input
     - passed
     - (the base's scripts)
   * - Hand-off views written
     - passed
     - passed
   * - Views read back against the block
     - passed, within 29 ps (``scan_in[2]``, typical)
     - passed, within 32 ps (``mbist_ren``, typical)
   * - Views check on damaged views
     - passed
     - (the base's scripts)
   * - Final layout against the base's outline, pins and grid
     - -
     - passed

The views check now passes at ``in_symbol[0]`` (-6.7, -6.0 and -5.3 ps at slow, typical and
fast) and ``mbist_select[0]`` (-6.5, -5.9 and -5.2 ps) in the base, against 49 and 36 ps at the
typical corner in release 1.0. Those figures come from run west4, whose final DEF this release
repeats.

The clock balance check reads the routed layout since this release (Clock balance on the routed
layout). On release 1.0's layouts it passed both revisions (+0.047 and +0.159 ns). The buffers at
the input pins shifted the base's placement a little, and on it the tree builder could not keep
its buffer distance and built a deep tree. That tree's B capture branch is routed across the tap
banks and puts 62 clock buffers on one VDD rail, which gives both of the base's misses. Turning
skew on purpose off changed nothing. A larger buffer distance was tried through the clock tree
stage and then through routing (Clock skew and grid current on the release 1.1 base). It kept
the distance and left 33 clock buffers on that rail, but detailed routing stalled on a repair net
that the router took across the open Metal5 column beside the tap banks' slit, the failure of
the spare cell trials, so no fix has been routed yet.

The kit's extra DRC rules were not run (``[decks] extra_rules = false``, as for a release of over
10,000 cells).
