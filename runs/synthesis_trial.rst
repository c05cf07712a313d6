Trial synthesis and the choice of FB_TAPS
=========================================

The whole block was synthesized at the slow corner (1.08 V, 125 C) with the 10 ns ``clk``
constraints, registers kept as written and the instantiated clock gates kept, at three feedback
tap counts. The figures below come from a rerun of the frozen RTL (commit 0b295ef) with the
committed scripts, one build folder per tap count::

    make synth BUILD=build/trialNN FB_TAPS=NN SYNTH_THREADS=4

Each log shows the tap count that reached the netlist (``synth: FB_TAPS NN``). Cell counts include
the nine macros and the synthesis buffers. The slack is the synthesis timer's, with ideal clocks
and no placement.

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
     - 43,696
     - 9,208
     - 191
     - 787,242
     - -1.95
   * - 104
     - 44,916
     - 9,461
     - 199
     - 808,244
     - -1.72

The requirement is about 31,000 instances at RTL freeze, with ``FB_TAPS`` set within 72 to 104
after trial synthesis to come nearest to it. Every count is well above the estimate, and 72 comes
nearest, so ``FB_TAPS`` is 72. Nothing was padded or cut to reach a size. The planned ceiling of
62,000 cells in the specification's limits is not at risk at any of the three counts.

Correction of the 96-tap row
----------------------------

The first version of this record gave 40,769 cells, 8,390 registers, 183 clock gates,
725,735 um2 and -1.93 ns at 96 taps, and concluded that synthesis had spent the area of the
smaller count on faster adders. The rerun reproduces the 72 and 104 rows exactly but not that one.

.. list-table::
   :header-rows: 1

   * - 96 taps
     - Cells
     - Registers
     - Clock gates
     - Standard-cell area (um2)
     - Worst slack (ns)
   * - first record
     - 40,769
     - 8,390
     - 183
     - 725,735
     - -1.93
   * - rerun
     - 43,696
     - 9,208
     - 191
     - 787,242
     - -1.95

The old row did not come from a 96-tap netlist. When it was written, ``tools/synth.tcl`` could not
take a tap count from make yet (that came with commit 49e27a2, after the freeze), so each count
needed an edited top, and a stale netlist is the likely source. Its differences to 72 (71
registers and 16 clock gates) fit no whole number of taps, since every tap adds 18 flops and its
own gate. The conclusion about faster adders rested on that row and is withdrawn: 24 more taps
cost 2,944 cells and 65,406 um2 (9.1%). Note also that the folder ``build/fb104`` of the floorplan
trials now holds a netlist of the default count (its last synthesis log has no ``FB_TAPS`` line),
as the floorplan fit record says.

Growth with the tap count
-------------------------

The registers and gates that the added taps bring were counted by instance name in the flat
netlists, where synthesis keeps every register under its RTL name. They account for the whole
difference.

.. list-table::
   :header-rows: 1

   * - Part
     - Rule
     - 96 over 72
     - 104 over 72
   * - Live feedback taps (equalizer)
     - 18 flops per tap
     - 432
     - 576
   * - Equalizer decision line
     - 3 flops per tap
     - 72
     - 96
   * - Feedback lanes
     - ``ceil(FB_TAPS / 9)`` lanes (8, 11, 12) of 61 flops
     - 183
     - 244
   * - Adder tree pipeline
     - wider tree from 9 feedback lanes on
     - 22
     - 22
   * - Trainer level line, high half
     - see below
     - 180
     - 204
   * - Registers in total
     -
     - 889
     - 1,142
   * - Clock gates
     - one per live tap
     - 24
     - 32

The trainer's high half serves feedback taps 1 to 36 in rows 0 to 8 and taps from 73 up in rows
9 to 17, so at 72 taps it reads only entries 1 to 38 of its level line (tap plus the delay of 2)
and synthesis drops the 36 unread entries at the end. From 73 taps on the line runs to
``FB_TAPS + 2`` entries: 38 entries (114 flops) at 72, 98 (294) at 96 and 106 (318) at 104.

Size of each unit
-----------------

The flat netlist names registers and clock gates by unit but not the combinational cells, so the
split below comes from a second synthesis of the same RTL with the cells grouped by module
(``tools/synth_units.tcl``, counted by ``tools/unit_counts.py``). That run optimizes across the
module borders as the flat one does, but its cells are grouped by module, and it does not find
the crossing exceptions of the constraints, which name flat register paths. Its totals come out
0.9% (72), 1.1% (96) and 0.2% (104) above the flat run in cells, with the same registers and
clock gates. The flat figures above stand, and the split gives the share of each unit. Cells here are standard cells without the macros, and "top" holds the buffers between
units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 72
     - Cells at 96
     - Cells at 104
     - Registers at 72
     - Clock gates at 72
     - Area at 72 (um2)
   * - ``u_trainer``
     - 17,504
     - 17,802
     - 17,707
     - 2,028
     - 26
     - 247,567
   * - ``u_equalizer``
     - 14,889
     - 17,604
     - 18,539
     - 3,438
     - 109
     - 282,840
   * - ``u_interp``
     - 3,213
     - 3,200
     - 3,196
     - 1,115
     - 9
     - 75,580
   * - ``u_framer``
     - 1,218
     - 1,222
     - 1,210
     - 370
     - 9
     - 26,092
   * - ``u_banks``
     - 932
     - 923
     - 924
     - 404
     - 3
     - 24,478
   * - ``u_registers``
     - 850
     - 847
     - 840
     - 247
     - 3
     - 17,512
   * - ``u_test``
     - 708
     - 690
     - 688
     - 228
     - 1
     - 15,907
   * - ``u_buffer``
     - 471
     - 467
     - 473
     - 342
     - 5
     - 17,942
   * - ``u_table``
     - 190
     - 187
     - 186
     - 143
     - 2
     - 7,428
   * - reset synchronizers
     - 4
     - 4
     - 4
     - 4
     - 0
     - 196
   * - top
     - 1,127
     - 1,220
     - 1,241
     - 0
     - 0
     - 9,513
   * - total
     - 41,106
     - 44,166
     - 45,008
     - 8,319
     - 167
     - 725,054

Only the equalizer and the trainer change with the tap count. The estimate was low mainly because
of the trainer. It has eight lanes with two 14 x 10 multipliers each (a pass needs 36 products per
lane in 18 cycles, so one shared multiplier does not fit), and it is about 17,500 cells at every
count. The equalizer is about 14,900 cells at 72 taps, 17,600 at 96 and 18,500 at 104.

The worst synthesis paths are in the trainer lanes: at 72 from ``u_registers.train_step`` to a
lane's ``update_step``, at 96 and 104 from ``filter_regressor`` to a lane's single-cycle 14 x 10
``product``. The timing at placement decides whether they need another pipeline stage (see the
placement records).

Not run here: placement of these netlists. The floorplan fit at 72 and 104 has its own record.
