Impulse guard
=============

The guard value ``G`` of the final revision's metal ECO was chosen from the reference model alone.
The study is ``model/impulse_guard.py`` (``make -C model impulse-guard``) in the patched copy that
``make guard-src`` writes, which applies the series and then ``eco/guard/``. It runs the drift
case, the new impulse case and five inputs without impulses (six rows, the in-service input at
two steps) at every guard from 4 to 8 and without a guard, as in the final revision of releases
1.0 and 1.1. It took 5 minutes. No RTL or testbench took part.

Impulse case
------------

``track_impulse`` is the input of ``track_drift_on`` (same symbols, noise, spacing and table)
with bursts of impulse noise added, at step 6. A burst every 300 to 900 symbols moves 1 to 4
samples by 200 to 500 either way, before the clip to 10 bits. The bursts are drawn from a seed of
their own, so the rest of the input stays that of the drift case. There are 11 bursts with 25
samples in the case's 7,424 symbols.

The mean squared slicer error over all outputs does not measure the taps here. An output whose
feedforward sum holds an impulse sample has an error of up to 399 whatever the taps are, and the
199 such outputs outweigh the other 4,153. The figure is therefore taken over the outputs outside
the feedforward reach of a burst, which ``impulse.hex`` marks. A burst still reaches some of these
through wrong decisions in the feedback taps, and they count in both terms of the ratio. Without
the guard, tracking did worse on them than tracking off did (50.92 against 56.71), because a
single impulse moved a tap by up to 2,044.

Figures
-------

The drift figure is ``tracking_mse_ratio``, ``track_drift_on`` against ``track_drift_off``. The
impulse figure is the mean squared slicer error of ``track_impulse`` over the 4,153 outputs
outside the bursts' feedforward reach, and its ratio to the figure without the guard is
``impulse_guard_ratio``. The last two columns give the same mean over all 4,352 outputs and its
ratio to that without the guard, from the second run of the study (see Second run below).

.. list-table::
   :header-rows: 1
   :widths: 8 13 13 13 13 13 14 13

   * - ``G``
     - ``tracking_mse_ratio``
     - Impulse case, error
     - ``impulse_guard_ratio``
     - Impulse case, decision errors
     - Impulse case, errors at the guard
     - Impulse case, error over every output
     - Ratio over every output
   * - none
     - 0.2563
     - 50.918
     - 1.0000
     - 775
     - 0
     - 234.147
     - 1.0000
   * - 4
     - 0.2567
     - 14.499
     - 0.2848
     - 29
     - 15
     - 208.573
     - 0.8908
   * - 5
     - 0.2563
     - 14.471
     - 0.2842
     - 29
     - 13
     - 208.428
     - 0.8902
   * - 6
     - 0.2563
     - 14.425
     - 0.2833
     - 29
     - 12
     - 208.430
     - 0.8902
   * - 7
     - 0.2563
     - 14.425
     - 0.2833
     - 29
     - 12
     - 208.430
     - 0.8902
   * - 8
     - 0.2563
     - 26.111
     - 0.5128
     - 77
     - 5
     - 216.195
     - 0.9233

With tracking off the impulse case gives 56.707 outside the bursts' feedforward reach, 249.949 over
every output and 432 decision errors. On the inputs without
impulses each cell below is the mean squared slicer error over that without the guard, with the
errors at the guard in parentheses. The still input is ``track_drift_on`` without its drifting
echo, and the in-service input is the first two groups of ``in_service``.

.. list-table::
   :header-rows: 1
   :widths: 28 8 16 16 16 16

   * - Input, step
     - ``G`` 4
     - 5
     - 6
     - 7
     - 8
   * - still input, 6
     - 0.6305 (1)
     - 1.0000 (0)
     - 1.0000 (0)
     - 1.0000 (0)
     - 1.0000 (0)
   * - ``short_preecho``, 6
     - 1.0422 (31)
     - 0.9998 (3)
     - 1.0000 (0)
     - 1.0000 (0)
     - 1.0000 (0)
   * - ``track_halves``, 8
     - 1.0024 (79)
     - 1.0013 (1)
     - 1.0000 (0)
     - 1.0000 (0)
     - 1.0000 (0)
   * - ``track_workload``, 8
     - 1.0283 (107)
     - 1.0093 (10)
     - 1.0000 (0)
     - 1.0000 (0)
     - 1.0000 (0)
   * - in service, 7
     - 1.0738 (1,016)
     - 1.0351 (74)
     - 0.9975 (1)
     - 1.0000 (0)
     - 1.0000 (0)
   * - in service, 8
     - 1.1471 (2,702)
     - 1.0274 (184)
     - 1.0054 (2)
     - 1.0000 (0)
     - 1.0000 (0)

Choice
------

The rule is that ``G`` is the smallest guard at which every input without impulses stays within
1% of its mean squared slicer error without the guard. A smaller guard drops more of an impulse's
errors, and the 1% keeps the tracking of a clean channel as it was. The tables give the figures
for ``G`` of 4 to 8. At 5 the in-service input rose by 3.5% at step 7 and by 2.7% at step 8, so 5
fails the rule. At 6 every input stays within 1% (worst +0.54%, in service at step 8, and -0.25%
at step 7), so ``G`` is 6. The drift case is unchanged at 6, because none of its errors reaches
32. Guards of 6 and 7 give the same impulse figure on this case, and at 8 it rises to 0.513.

The ECO's bench run holds ``impulse_guard_ratio`` to 0.5, well above the model's 0.2833 and below
the 0.513 of a guard at 8. The model's own check (``make -C model test``) holds the same bound and
the drift figure within 1%.

Cases
-----

Regenerated through the guard's model, every case's expected output stays the same except
``track_saturate``, and ``track_impulse`` is new. The hot input of ``track_saturate`` (seed 41)
saturates most of its 1,152 soft outputs (954 errors have ``m`` of 8 in the final revision), and
under the guard 1,107 of its errors reach it. Its taps then clamp only at the bottom (7 writes on
``b_28``, ``f_9``, ``f_11``, ``f_21`` and ``f_22``) where the final revision clamped ``f_18`` at
the top and five taps at the bottom in 297 writes, so the model check that this case clamps at
both ends failed on the guard's first copy.

The ECO's copy therefore takes seed 16 of the same input. Seeds 1 to 119 were run under the guard,
and most of them clamp at both ends, because the trainer at ``TRAIN_STEP`` 4 leaves estimates at
both 14-bit limits and the few nudges that stay below the guard push some of those taps on. Seed
16 clamps feedforward and feedback taps at both ends in 21 writes, with 1,112 of 1,152 errors at
the guard:

.. code-block:: text

   1152 outputs in 0.4 s, trained 2, lost 0, sync_error 0, spacing_error 0
   tracking step 6: 1150 nudges, 1112 errors at the guard, 0.033 of tap nudges move a tap, largest 252, ...
   21 saturated writes: b_20 low, b_21 low, b_53 high, f_2 high, f_3 high, f_7 high, f_8 low, f_13 low, f_14 high, f_21 low

Two directed cases test the guard's boundary, ``track_guard6`` and ``track_guard10``, with the
same symbols at steps 6 and 10. They have an empty table, so the taps move only by nudges, and
every sample lies on a level except those of 50 target outputs. The generator moves each target's
sample until the model gives its error exactly (11 passes at step 6 and 5 at step 10). The targets
are 399, -400, +-64, +-65 and +-63 alone among ordinary symbols, then the scenes 40, -20, 64, 20,
-40 and -63, -64, 63 with their output slots 9, 15, 16 and 40 cycles apart, then the single
errors again. Of the 1,216 outputs, exactly the 20 targets at 64 or more reach the guard.

The model check runs each case under nine wrong forms of the guard and finds the output changed
by every one, at both steps:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Wrong guard
     - Outputs changed, step 6
     - First, step 6
     - Outputs changed, step 10
     - First, step 10
   * - no guard
     - 1,159
     - 27
     - 795
     - 27
   * - ``G`` of 5
     - 862
     - 213
     - 428
     - 225
   * - ``G`` of 7
     - 986
     - 89
     - 394
     - 160
   * - ``|e|`` above 64
     - 995
     - 89
     - 357
     - 163
   * - negative error less one
     - 951
     - 120
     - 283
     - 133
   * - older entry in a dropped entry's place
     - 768
     - 277
     - 159
     - 299
   * - newer entry in a dropped entry's place
     - 773
     - 277
     - 178
     - 280
   * - nudge after a dropped symbol cancelled
     - 752
     - 278
     - 211
     - 280
   * - nudge before a dropped symbol cancelled
     - 777
     - 276
     - 237
     - 280

At step 6 the first changed output is the third after the first target that the wrong form
treats differently (the 399 at output 24, +63 at 210, +64 at 86, -64 at 117 and the first
scene's 64 at 274, all with slots 9 cycles apart). At step 10 the nudges are 16 times smaller and
the change shows up to 77 outputs later.

RTL and synthesis
-----------------

The RTL patch adds the guard to ``dfe_tracking``. The rounded exponent ``m`` is ``exponent``
(4 bits, from the highest set bit of ``error_magnitude``), and the nudge enable of an entry is
``entry_enable``, bit 6 of the entry that the error line takes one cycle after each decision. The
new term is ``below_guard = exponent < TRACK_GUARD``, ANDed into ``entry_enable``. It passes
through ``entry_newer[6]``, ``entry_older[6]`` and ``apply_enable`` to each lane's
``nudge_write``, whose logic is unchanged. Since ``error_magnitude`` never reaches 512, the term
is the NOR of ``error_magnitude`` bits 8 to 6.

``make guard-bench`` ran lock, design and bench of the final configuration on
``build/guard/src``. All eleven runs of the tracking testbench passed bit-exact against the
regenerated cases, with ``tracking_mse_ratio`` 0.2563 and 9.000 cycles per symbol. The same
bench build, run by hand, passed ``test=base_cases`` with ``+symbols=160044`` (every base case
with ``TRACK_STEP`` at 0, ``in_service`` whole with 140,076 outputs, 0 mismatches), and failed
``test=track_saturate`` from output 15 on when given the series' cases, so the runs see the
guard. Coverage on the same copy passed (95.7% of lines, 95.4% of branches), but the top clamp of
``sat18`` in ``dfe_lane_taps`` is now never reached. Mutants were not run.

``make guard-synth`` against ``build/final/1_synth.v`` (the series, synthesized again in
``build/guard_nog`` byte for byte the same):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Final revision
     - With the guard
     - Change
   * - Cells, macros included
     - 44,996
     - 44,734
     - -262
   * - Registers
     - 8,623
     - 8,623
     - 0
   * - Clock gates
     - 169
     - 169
     - 0
   * - Worst slack at synthesis (ns)
     - -2.058
     - -2.201
     - -0.143

Synthesis rebuilds the whole netlist, so the count moves in every unit (the trainer by -216 in
the synthesis by unit) and says nothing of the guard's own size. ``dfe_tracking`` synthesized
alone goes from 147 to 145 cells. An equivalence run of the two netlists with registers paired by
name compared all 29,159 points and found exactly one that differs, the data input of
``u_equalizer.u_tracking.entry_newer[6]``. That register's next-state function is the metal ECO's
cone.

Weaknesses
----------

* The guard looks at the error only. An impulse sample that sits in the regressors of symbols
  whose own error is small still nudges the taps of those symbols. The largest nudge in
  ``track_impulse`` fell from 2,044 to 237, not to the 29 of the drift case.
* A burst during a training sequence corrupts the estimate, which the guard cannot help. The case
  leaves bursts wherever they fall.
* The study's figures are from the model. The bench has no ``test=track_impulse`` or
  ``test=track_guard`` run yet, so ``impulse_guard_ratio`` has not been measured on the RTL, no
  goal of the sign-off configuration holds it, and the RTL has not played ``track_guard6``,
  ``track_guard10`` or the new ``track_saturate``. Coverage, which found the top clamp of
  ``sat18`` unreached with seed 41, has not been run again.
* A few hot and weak channels tried before the seed search, meant to put a trained estimate at a
  14-bit limit with every error below 64, left the trainer unconverged at ``TRAIN_STEP`` 4 to 10
  and clamped nothing. The new ``track_saturate`` reaches both ends only because its trainer
  diverges to the limits, as the old one did.
* The ECO's runs add 10,624 symbols to the bench. The eleven runs on the guard's first copy took
  27.5 s of simulation against the budget of 40 s, and the added runs have not been timed.

Second run
----------

After a review of the guard's specification, the study was run again with the mean over every
output of the impulse case added to its printout (``impulse_guard.py``), which gave the last two
columns of the first table and the same figures as before in every other cell. In the copy that
``make guard-src`` wrote into ``build/guard2/src``, ``make -C model test`` then passed all 74
checks in 64 s, with the saturation check and the 20 checks of the two boundary cases among them:

.. code-block:: text

   saturation case clamps taps at the top and the bottom        pass
   track_guard6: 50 outputs carry their target errors           pass
   track_guard10: negative errors less one changes 283 outputs, first 133 pass
   case track_drift_on matches its expected file                pass
   MODEL CHECK PASS

A full regeneration in that copy changed, against the series' cases, only ``track_saturate``
(``input.hex``, ``table.hex`` and ``expected.hex``), the index and the case README, and added
``track_impulse``, ``track_guard6`` and ``track_guard10``. Every other case file, those of
``track_drift_off`` and ``track_drift_on`` included, stayed byte for byte the same.
