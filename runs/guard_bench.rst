Impulse guard testbench runs
============================

The metal ECO's impulse guard drops the nudge of every symbol whose slicer error is 64 or more in
magnitude. Its testbench runs come from the specification (Verification plan, the ECO's cases)
and the case files of the patched copy, and were written without the guard's RTL patch. They
stand in ``eco/guard/tb.patch``, applied after ``rtl.patch``, and change the tracking testbench
and the run list of the design description in the copy that ``make guard-src`` writes.

Runs added and merged
---------------------

The final revision's bench already has twelve runs, the most a bench may have, so the three new
cases go into existing runs as further sequences. Both domains are reset before each sequence,
as in ``test=base_directed``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Run
     - Sequences, in order
     - Checks added
   * - ``test=track_drift``
     - ``track_drift`` (``track_drift_off``, ``track_drift_on``), then ``track_impulse``
     - ``track_impulse`` bit-exact, ``FIGURE impulse_guard_ratio I`` with a fail above 0.5, the
       burst mask of ``impulse.hex`` against ``clean_outputs``, the clean squared error sum
       against ``error_squares_clean_guarded``, and the step and guard of ``figures.txt``
   * - ``test=track_guard``
     - ``track_guard`` (``track_guard6`` at step 6, ``track_guard10`` at step 10), then
       ``track_saturate``
     - both guard cases bit-exact, exactly 20 outputs with ``|e|`` of 64 or more, 399 and -400
       once, 64 and -64 seven times and 65 and -65 twice each, 63 and -63 at least seven times
       and 40, -40, 20 and -20 at least four times each, no bracket, and output slots 15, 16 and
       40 cycles apart. ``track_saturate`` is played as before and prints how many of its outputs
       reach the guard

``test=track_saturate`` leaves the run list, and ``test=track_guard`` takes its place. The
``track_drift`` sequence is unchanged and prints ``tracking_mse_ratio`` 0.2563 first, so
sign-off still takes that figure from it. Every other run and check is as in ``eco/tb.patch``.
A run named after one sequence (``+test=track_impulse``) still plays that sequence alone.

One change reaches every run. The first five mismatches of a case are printed and the rest only
counted, but they used to fill the budget of 20 printed failures, so the checks after a
mismatching case (the ratio, the count at the guard) failed without a line. Only printed failures
now count against that budget.

Bench time
----------

``make guard-bench GUARD_BUILD=build/guardtb`` passed lock, design and bench, with all twelve runs
passing. Its last run, at a load of 10 to 13, gave::

    PASS  bench        16 of 16 items passed, 182 s
            note: the runs took 43 s in all; over 40 s makes gatesim and mutants slow
    figures: bench_cycles_per_symbol=9 bench_tracking_mse_off=56.413 bench_tracking_mse_on=14.457
      bench_tracking_mse_ratio=0.2563 bench_impulse_guard_ratio=0.2833

The impulse run prints::

    tb: mean squared slicer error 14.4248 over the clean outputs, the model gives 14.4248 with the
      guard, 50.9184 without it and 56.7072 with tracking off
    tb: 12 outputs at or beyond the guard, mean squared slicer error 208.4304 over every output
    FIGURE impulse_guard_ratio 0.2833

The error over every output is 0.8902 of the 234.1466 that the same run gives on the RTL without
the guard (below), as the model gives. It is printed only, because the specification sets no
bound on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``build/guardtb_before``)
     - After (``build/guardtb``)
   * - Simulated clock cycles, all runs
     - 2,822,716
     - 2,926,224 (+103,508)
   * - ``rtl_simulation_s``, load 9 to 13
     - 44.9
     - 43.5
   * - ``rtl_simulation_s``, load 4 to 9
     - -
     - 27.8, 35.1, 33.9
   * - ``test=track_drift``, cycles
     - 144,870
     - 217,336
   * - ``test=track_saturate`` / ``test=track_guard``, cycles
     - 26,438
     - 57,480

Before is the guard's copy without this patch (``build/guardtb_before``), run just before the
last run of the patched bench. The seconds are the processor time that the bench check adds up,
and they follow the load of the machine more than the bench: the patched bench gave 27.8 s,
35.1 s and 33.9 s in three earlier runs at loads of 4 to 9, and 43.5 s under load, 3.5 s over the
40 s, where the bench without the new sequences took 44.9 s. The cycle count does not move with
load, and the new sequences add 3.7% to it, about 1.2 s at the rate of these runs. No run was
shortened, and the two merges add no run.

Coverage and mutants
--------------------

Both ran with their own folders on the copy::

    signoff run signoff/mangaba_dfe_final.toml -D build=build/guardtb --only coverage \
        --out build/guardtb/signoff/cov -j 4
    signoff run signoff/mangaba_dfe_final.toml -D build=build/guardtb --only mutants \
        --out build/guardtb/signoff/mut -j 4

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
     - Folder
   * - Lines
     - 90%
     - 98.4% (1,333 of 1,354)
     - ``cov``
   * - Branches
     - 90%
     - 98.7% (598 of 606)
     - ``cov``
   * - ``sat18`` clamps in ``dfe_lane_taps``
     - both reached
     - both reached (no line of ``dfe_lane_taps`` in ``uncovered.txt``)
     - ``cov``
   * - Mutants, all modules
     - 26 of 30 (85% at a release)
     - 27 of 30 (90%)
     - ``mut``
   * - Mutants, control logic
     - 14 of 20 (70% at a release)
     - 19 of 20 (95%)
     - ``mut``

The clamps are the two arms of the saturation in ``dfe_lane_taps`` (``sum[19] ? 18'h20000 :
18'h1ffff``), and both are reached now that ``track_saturate`` takes the seed whose nudges clamp at
both ends. The eight branches left are those of the final revision's record, in the register
block and the trainer control.

The mutant run drew the same mutants as the final revision's own bench (``build/bench11``), only
with the lines of ``dfe_tracking.v`` moved by the guard's patch, set aside 18 by rule, and the same
four survive: 15 (``u_buffer.functional_pending`` stuck at 0), 16
(``u_trainer.u_pass.burst_row[2]`` stuck at 1), 23 (``u_req_sync.stable`` never reset) and 108
(``u_framer.group_count`` never reset). They lie in the group buffer, the trainer, the APB
synchronizer and the framer, which the guard does not touch, and the records Mutants and Final
revision testbench on its own give what is known of each. No better test for them was written
here. The first catch of 34 mutants is in ``test=track_halves``, 8 in ``test=base_directed`` and
the rest in ``track_workload``, ``track_pending`` and ``track_slots``, so the new sequences are
not the first to catch any of them.

Bad inputs
----------

Every new check was seen to fail. None of these inputs is in ``eco/``. The RTL without the guard
is the series' ``dfe_tracking.v`` (``make final-src FINAL_BUILD=build/guardtb_noguard/series``) in
a copy of the guard's sources, and the wrong guard is ``TRACK_GUARD`` set to 7 in another copy.
Each ran the whole bench through ``signoff run ... --only bench`` with ``-D
build=build/guardtb_noguard`` and ``build/guardtb_guard7``. The case-file inputs ran the bench
binary of ``build/guardtb/signoff/bench`` on edited copies of ``track_impulse`` in
``build/guardtb/bad``, with ``+cases=`` naming the copy.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bad input
     - Failures
   * - RTL without the guard
     - ``track_drift`` and ``track_guard`` fail, all other runs pass. ``track_impulse``: 3,064
       mismatches, ``impulse_guard_ratio`` 1.0000 (``the guard gives 1.0000 times the squared
       error of the model without it, the limit is 0.50``) and the clean sum 211,464 against
       59,906. ``track_guard6``: 1,159 mismatches, 2 outputs at the guard (``expected 20``), and
       eleven of the twelve error counts wrong (399 comes at output 24, before any output can
       differ). ``track_guard10`` gives 3 at the guard, and ``track_saturate`` 540 mismatches
   * - ``TRACK_GUARD`` 7
     - Only ``track_guard`` fails: ``track_guard6`` 986 mismatches, 5 outputs at the guard and ten
       error counts wrong, ``track_guard10`` 394 mismatches and 13 at the guard, and
       ``track_saturate`` 142 mismatches. ``track_impulse`` passes bit-exact at 0.2833, because
       none of its errors lies between 64 and 127
   * - ``impulse.hex`` shifted by one output
     - every output matches and the ratio reads 0.2834, but the clean sum is 59,939 against
       59,906
   * - ``impulse.hex`` one line short
     - ``gives no 0 or 1 for 1 of its 4352 outputs``, 4,152 clean outputs against 4,153, and the
       clean sum
   * - ``figures.txt`` with guard 7, ``mse_clean_unguarded`` removed and an extra line
     - ``unread line``, ``guard 7, the run needs ... 6``, ``has no mse_clean_unguarded`` and ``no
       ratio to form``
   * - ``mse_clean_unguarded`` set to 20.0
     - ``impulse_guard_ratio`` 0.7212, over the limit
   * - ``+test=track_guard +case=track_slots9``
     - TRACK_STEP 8 against 6, a bracket and ``SEQ_COUNT`` 2, no slots 15, 16 or 40 cycles apart,
       0 outputs at the guard and the error counts
   * - ``+test=track_impulse +case=track_drift_on``
     - no ``track_guard`` or ``clean_outputs`` in ``figures.txt``, no ``impulse.hex``, no ratio

Open
----

* The mutant draw has no mutant in the guard's own term, so the catches above rest on the two
  RTL bad inputs and not on the mutant bars. A guard of 5, and the other wrong guards that the
  model checks, were not run on the RTL.
* The bench's older length checks of a case (``params.hex`` missing, ``input.hex`` or
  ``expected.hex`` shorter than ``params.hex`` says) preset an entry to ``x`` and test
  ``$isunknown``. Verilator holds two states, so in the bench check they can't fire. The new mask
  check uses a value outside the mask instead. The older checks are unchanged.
* ``bench_impulse_guard_ratio`` has no goal in a sign-off configuration. The final revision's
  configuration can't hold it, because the final revision's bench prints no such figure, so the
  bound rests on the run's own fail above 0.5.
* The gate-level check was not run with the new sequences.
