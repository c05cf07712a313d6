Impulse guard
=============

The guard value ``G`` of the final revision's metal ECO was chosen from the reference model alone.
The study is ``model/impulse_guard.py`` (``make -C model impulse-guard``) in the patched copy that
``make guard-src`` writes, which applies the series and then ``eco/guard/``. It runs the drift
case, the new impulse case and six inputs without impulses at every guard from 4 to 8 and without
a guard (the final revision of release 1.1). It took 5 minutes. No RTL or testbench took part.

Impulse case
------------

``track_impulse`` is the input of ``track_drift_on`` (same symbols, noise, spacing and table)
with bursts of impulse noise added, at step 6. A burst every 300 to 900 symbols moves 1 to 4
samples by 200 to 500 either way, before the clip to 10 bits. The bursts are drawn from a seed of
their own, so the rest of the input stays that of the drift case. There are 11 bursts with 25
samples in the case's 7,424 symbols.

The mean squared slicer error over all outputs does not measure the taps here. An output whose
feedforward sum holds an impulse sample has an error of up to 399 whatever the taps are, and the
199 such outputs outweigh the other 4,153. The figure is therefore taken over the outputs that no
burst reaches, which ``impulse.hex`` marks. Without the guard, tracking did worse on them than
tracking off did (50.92 against 56.71), because a single impulse moved a tap by up to 2,044.

Figures
-------

The drift figure is ``tracking_mse_ratio``, ``track_drift_on`` against ``track_drift_off``. The
impulse figure is the mean squared slicer error of ``track_impulse`` over the 4,153 outputs out
of the bursts' reach, and its ratio to the figure without the guard is ``impulse_guard_ratio``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - ``G``
     - ``tracking_mse_ratio``
     - Impulse case, error
     - ``impulse_guard_ratio``
     - Impulse case, decision errors
     - Impulse case, errors at the guard
   * - none
     - 0.2563
     - 50.918
     - 1.0000
     - 775
     - 0
   * - 4
     - 0.2567
     - 14.499
     - 0.2848
     - 29
     - 15
   * - 5
     - 0.2563
     - 14.471
     - 0.2842
     - 29
     - 13
   * - 6
     - 0.2563
     - 14.425
     - 0.2833
     - 29
     - 12
   * - 7
     - 0.2563
     - 14.425
     - 0.2833
     - 29
     - 12
   * - 8
     - 0.2563
     - 26.111
     - 0.5128
     - 77
     - 5

With tracking off the impulse case gives 56.707 and 432 decision errors. On the inputs without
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

``G`` is 6. It is the smallest guard at which every input without impulses stays within 1% of its
figure without the guard (worst 0.54%, in service at step 8), while at 5 the in-service input
rose by 2.7 to 3.5%. The drift case is unchanged at 6, because none of its errors reaches 32.
Guards of 6 and 7 give the same impulse figure on this case, and the smaller one drops more of an
impulse's errors. At 8 the figure rises to 0.513.

The ECO's bench run holds ``impulse_guard_ratio`` to 0.5, well above the model's 0.2833 and below
the 0.513 of a guard at 8. The model's own check (``make -C model test``) holds the same bound and
the drift figure within 1%.

Cases
-----

Regenerated through the guard's model, every case's expected output stays the same except
``track_saturate``, and ``track_impulse`` is new. The hot input of ``track_saturate`` saturates
most of its 1,152 soft outputs (954 errors have ``m`` of 8 in the final revision), and under the
guard 1,107 of its errors reach it. Its taps still clamp, but only at the bottom (7 writes on ``b_28``, ``f_9``, ``f_11``, ``f_21`` and
``f_22``) where the final revision clamped ``f_18`` at the top and five taps at the bottom in 297
writes. The model check that this case clamps at both ends fails on the guard's copy and is left
in as a miss.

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
* No case drives the top clamp of ``sat18`` under the guard, and coverage lists that branch as
  unreached. A case that clamps at the top with errors below 64 is still to be found. A few hot
  and weak channels tried for it left the trainer unconverged and clamped nothing.
* The study's figures are from the model. The RTL matched the model on every case, but the bench
  has no ``test=track_impulse`` run yet, so ``impulse_guard_ratio`` has not been measured on the
  RTL, and no goal holds it.
