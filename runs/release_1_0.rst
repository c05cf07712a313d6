Release 1.0
===========

Release 1.0 holds both revisions. It was made by one run of ``make signoff`` in a clean checkout
of commit f1abf5f, with an empty build folder and ``SIGNOFF_RECORD=--record``
``SIGNOFF_THREADS=12``. The run rebuilt the base and the final revision from synthesis to GDS,
ran each sign-off configuration whole, wrote ``runs/signoff.csv`` for both, and ran the project
checks of each revision. It took 85 minutes. The later commits change documents, records, the
pending list and the opt-in ECO stage, and none of them changes what the default flows build.

The rebuilt netlists and final DEFs of both revisions equal, byte for byte, those of the working
builds that runs full4 and final1 signed off.

::

    SIGNOFF PASS mangaba_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mangaba_dfe_final: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: base and final revisions passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final
   * - Cells at synthesis (sign-off's count)
     - 40,743
     - 44,987
   * - Worst setup slack, slow, 5% OCV (ns)
     - +1.375
     - +0.838
   * - Worst hold slack (ns)
     - +0.080
     - +0.072
   * - Power on the workload, typical (mW)
     - 26.68
     - 24.69
   * - Wire length (m)
     - 4.75
     - 5.08
   * - Slicer error ratio, tracking on over off
     - -
     - 0.2563
   * - Cycles per symbol
     - 9
     - 9
   * - Die (um2)
     - 3,381,665
     - 3,381,665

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
   * - Clock insertion and macro balance
     - passed
     - passed
   * - Pin file against the reference
     - passed
     - passed
   * - Grid current density
     - passed
     - passed
   * - Each check on its bad input
     - passed
     - (the base's scripts)
   * - Hand-off views written
     - passed
     - passed
   * - Views read back against the block
     - open: typical corner, hold at long input nets
     - open: typical corner, hold at ``mbist_select[0]``
   * - Views damaged on purpose
     - passed
     - not run
   * - Final layout against the base's
     - -
     - passed

What is open stands in ``signoff/pending``: the channel overflow at global route, the
typical-corner view miss, and the surviving mutants 15 and 16. Sign-off ran the kit's main DRC
rules without the extra ones and without density. At a release the final revision's own bench
alone would count for mutants, and it catches 70% of the draw (the base testbench runs as an
extra bench).
