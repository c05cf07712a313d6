Live-tap write enable of the final revision
===========================================

The final revision writes every live tap through one adder per lane, with the step of the
interpolator masked by the lane's own-half write enable. In the tracking RTL that enable was formed
in the write cycle itself as ``update_valid & (update_half == H)`` from the interpolator's two
flops, so the compare and its fan-out to all twelve lanes lay in front of the three-operand adder.
The patch ``eco/timing.patch``, applied last in the series, gives each lane its own register for
that enable. It changes no output.

Cause
-----

The worst path of the first global route of the final revision (build ``final_dev5``) runs from
``u_interp.update_half`` to tap 5 of feedback lane 2. Timed again with the flow's corners and
constraints (global route repeated in memory, propagated clocks, slow corner), it reads:

.. code-block:: text

   0.394    3.117 v u_interp.update_half$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
   0.215    3.401 _38909_/X (sg13g2_and2_2)
   0.316    4.572 fanout18011/X (sg13g2_buf_1)
   0.283    4.855 _42839_/Y (sg13g2_nand2_1)
   ...
           11.684   data arrival time
            0.027   slack (MET)

The half compare and its buffer tree take 1.46 ns before the first gate of the adder. The adder,
``sat18``, the load select and the fan-out of the written value to the lane's nine taps take the
other 6.8 ns. The stage's own report gave +0.192 ns for the same path, on the global route that
the stage kept. In synthesis the same start leads both groups of tap writes (-1.611 ns
feedforward, -1.661 ns feedback).

The interpolator sets ``update_valid`` and ``update_half`` at the edge that ends cycle 0 of an
update slot, from ``update_now``, and holds them through cycle 9. Tap 0 of every lane is written at
the end of cycle 1, so a register loaded from the two flops' outputs would be a cycle late for
tap 0. The enable is therefore taken from the next state of those two flops. The step values
cannot move the same way without changing the interpolator's bank schedule. Rows 3 to 8 reach
the interpolator from the tap banks in cycle ``t`` and are registered in ``update_values`` at the
edge that ends that cycle, so the step operand already comes straight from a flop.

Change
------

The interpolator keeps ``update_valid`` and ``update_half`` as internal registers and drives their
next state on two unregistered outputs, ``update_valid_next`` and ``update_half_next``. Each lane
of the equalizer registers ``update_valid_next & (update_half_next == H)`` in its own flop
(``own_write``, twelve in all) and uses it as ``write_enable``. The flop holds exactly the value
that the old expression had in every cycle, including after reset and start, so tap writes,
loads, nudges and clock gate enables are unchanged. The decision loop, the nudge register and the
saturation are not touched. The path from ``update_now`` to the twelve flops has a full cycle and
is not among the 4,000 worst endpoints of synthesis.

The saturation was left as it is. Its overflow test depends on the top bits of the sum, and no
split of it that keeps the written values exact would remove more than one or two gates.

Results
-------

Synthesis used the project's script with the base's settings (slow corner, ``func`` constraints,
four threads), once on the series without the patch and once with it. The slacks are those of the
synthesis timer, with ideal clocks and no placement.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoint group
     - Before (ns)
     - After (ns)
     - Worst start after
   * - live taps, feedforward lanes
     - -1.611
     - -1.451
     - ``u_equalizer.ff[1].own_write``
   * - live taps, feedback lanes
     - -1.661
     - -1.145
     - ``u_equalizer.fb[6].own_write``
   * - live-tap bits with negative slack
     - 1,768
     - 1,526
     -
   * - total negative slack of the design
     - -2,054.2
     - -1,357.1
     -
   * - nudge register, feedforward lanes
     - -0.016
     - +0.193
     -
   * - nudge register, feedback lanes
     - -0.379
     - +1.242
     -
   * - worst slack of the design (trainer)
     - -2.016
     - -2.058
     -
   * - cells
     - 44,911
     - 44,996
     -

The tap writes gain 0.16 ns (feedforward) and 0.52 ns (feedback). The worst tap path now starts
at ``own_write`` and spends about 9 ns in the adder, which synthesis built as a ripple carry
because its own layout estimate meets 10 ns for the whole netlist. The nudge registers and the
trainer moved by amounts below the run-to-run spread of about 0.9 ns that the final synthesis
record gives, so they are not attributed to this patch.

The final bench (``lock``, ``design`` and ``bench`` groups of the final configuration) ran on a
fresh copy of the series with the patch, and once more on the same copy with the RTL of the
series without it. Every run log of the two benches is the same line for line, apart from run
times and folder names.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Without the patch
     - With the patch
   * - ``lock``
     - 1 of 1 passed
     - 1 of 1 passed
   * - ``design``
     - 14 of 14 passed
     - 14 of 14 passed
   * - ``bench``
     - 14 of 15 passed
     - 14 of 15 passed
   * - tracking testbench, 13 runs
     - not run
     - 13 of 13 passed
   * - ``tracking_mse_ratio`` (drift case)
     - 0.2563 (final synthesis record)
     - 0.2563

``test=table`` fails in both, at its write of 5 to ``TRACK_STEP``:

.. code-block:: text

   BENCH FAIL    4900.0 ns: write 0x00000005 to 0x014 ended with pslverr

This is the failure that the final synthesis record explains, and it stays listed. The tracking
testbench runs only in coverage and mutants at sign-off, so its thirteen runs were built here in
Verilator with the options of the bench build and checked against the patched cases. They cover
nudges alone in the other half (``track_halves``), saturation and every step setting, which are
the writes that the moved enable selects.

Not run
-------

The patched netlist was not placed or routed, so the slack of the tap writes after layout is not
measured. The global-route figures above are those of the netlist without the patch. Hold (-0.05
ns in the first global route) is not addressed here. The equivalence proof, gate-level simulation,
coverage and mutants were not run on the patched RTL.

The specification's port tables of ``dfe_interpolator`` and ``dfe_equalizer`` still list
``update_valid`` and ``update_half`` for both revisions. In the final revision they must name
``update_valid_next`` and ``update_half_next`` as unregistered next-state outputs.
