Trial synthesis and the choice of FB_TAPS
=========================================

The whole block was synthesized at the slow corner (1.08 V, 125 C) with the 10 ns ``clk``
constraints, registers kept as written and the instantiated clock gates kept, at three feedback
tap counts. The RTL was the first complete version on ``main`` (all units bit-exact against the
model in the short case). Cell counts include the nine macros and the synthesis buffers, and the
slack is the synthesis timer's, with ideal clocks and no placement.

.. list-table::
   :header-rows: 1

   * - ``FB_TAPS``
     - Cells
     - Registers
     - Clock gates
     - Standard-cell area (um2)
     - Worst slack (ns)
   * - 72
     - 40,752
     - 8,319
     - 167
     - 721,836
     - -1.90
   * - 96
     - 40,769
     - 8,390
     - 183
     - 725,735
     - -1.93
   * - 104
     - 44,916
     - 9,461
     - 199
     - 808,244
     - -1.72

The requirement is about 31,000 instances at RTL freeze, with ``FB_TAPS`` set within 72 to 104
after trial synthesis to come nearest to it. Every count is well above the estimate, and 72 comes
nearest, so ``FB_TAPS`` is 72 from this run on. Nothing was padded or cut to reach a size.

The estimate was low mainly because of the trainer. It has eight lanes with two 14 x 10
multipliers each (a pass needs 36 products per lane in 18 cycles, so one shared multiplier does
not fit), and it is about 15,000 cells alone. The equalizer is about 15,000 cells at 72 taps and
17,800 at 96. The planned ceiling of 62,000 cells in the specification's limits is not at risk.

Between 72 and 96 the synthesis tool spent the saved area on faster adders, so the totals are
almost equal. The register and clock-gate counts show the real difference: 24 live taps of 18
bits, their gates and 24 decision history entries.

The worst synthesis paths are the trainer lanes' single-cycle 14 x 10 products and the update
step (``update_error`` to ``update_step``), and the equalizer's feedforward lane sum. The timing
at placement decides whether they need another pipeline stage (see the placement records).

Not run here: placement at 72 and 104 for the channel density checks of the design review.
