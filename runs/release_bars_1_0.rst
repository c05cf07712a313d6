Release bars on release 1.0
===========================

The release bars were run on the build of release 1.0 (the clean checkout of commit f1abf5f that
``make signoff`` had built and signed off, ``runs/release_1_0.rst``), one configuration after the
other, each whole and at ``-j 12``::

    signoff run signoff/mangaba_dfe.toml --release -j 12 --out build/signoff/release_base
    signoff run signoff/mangaba_dfe_final.toml --release -j 12 --out build/signoff/release_final

The base passed in 30 minutes. The final revision failed in 37 minutes on one check, the mutant
share of all modules, because a release counts only the design's own bench and the final
revision's own bench is the tracking testbench. Every other check, the record included, passed.

::

    SIGNOFF PASS mangaba_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 1709 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL mangaba_dfe_final (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

At a release the bar for all modules is 85% and that for control logic 70%.

.. list-table::
   :header-rows: 1

   * - Mutants, own bench only
     - Base (release_base)
     - Final (release_final)
   * - All modules
     - 27 of 30 (90%)
     - 21 of 30 (70%)
   * - Control logic
     - 19 of 20 (95%)
     - 18 of 20 (90%)
   * - Survivors, all modules
     - 15, 16, 22
     - 5, 7, 8, 14, 15, 16, 23, 24 and one more
   * - Survivors, control logic
     - 105
     - 107, 108

The final revision's survivors 5, 7, 8, 14 and 24 sit in the register, reset, test port and tap
bank logic, which only the base's directed runs reach, so the final revision's bench must take
in those runs (Final revision bench and mutants).

The kit's extra DRC rules were not run in either release run (``[decks] extra_rules = false``,
as for a release of over 10,000 cells).
