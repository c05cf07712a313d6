Synthesis of the final revision
===============================

The patched RTL of the final revision (``eco/rtl.patch`` of commit 2ab9e29, applied after the
model and case patches) was synthesized with the project's synthesis script and the base's
settings: slow corner (1.08 V, 125 C), the ``func`` constraints at 10 ns, registers kept as written,
instantiated clock gates kept, ``FB_TAPS`` 72 and four threads. The frozen RTL was synthesized
again in the same way beside it and gave the base's figures exactly (40,752 cells, -1.902 ns), so
the two columns below come from one script and one tool version. Slacks are the synthesis timer's,
with ideal clocks and no placement. An extra report of every endpoint was written after the
script's own reports, for the comparison by endpoint group.

The same RTL passes the checks of the final revision that need no layout. Sign-off's ``lock``,
``design`` and ``bench`` groups on the final configuration ran ten of the eleven base runs
bit-exact with ``TRACK_STEP`` at 0. ``test=table`` fails (see below). The thirteen runs of the
tracking testbench, built in Verilator with the options that sign-off uses, all passed bit-exact
against the patched cases, with ``tracking_mse_ratio`` 0.2563 and 9.000 cycles per symbol.
Verilator's lint with all warnings on gave no finding in the RTL.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base (frozen RTL)
     - Final revision
     - Change
   * - Cells, macros included
     - 40,752
     - 44,911
     - +4,159 (+10.2%)
   * - Registers
     - 8,319
     - 8,611
     - +292
   * - Clock gates
     - 167
     - 169
     - +2
   * - Standard-cell area (um2)
     - 721,836
     - 771,802
     - +49,966 (+6.9%)
   * - Worst slack (ns)
     - -1.902
     - -2.016
     -
   * - Total negative slack (ns)
     - -265.5
     - -2,054.2
     -
   * - Endpoints with negative slack
     - 326
     - 2,169
     -

The requirement estimates about 8% more logic for the drop, 33,500 instances against 31,000.
Scaled from the base's measured 40,752 cells that is about 44,040 cells. The plan expects 1,800 to
3,300 more cells at 12 lanes, 42,550 to 44,050 in all. The final netlist has 44,911 cells, 870
above the scaled estimate and 860 above the plan's upper end, while its standard-cell area grows by
6.9%, inside the 8%. Many of the added cells are small (adder bits, multiplexers and inverters), so
the cell count grows faster than the area. Utilization at placement start was not measured here.
Scaled from the base's 49.4% by the area alone it is about 53%, an estimate below the about 54% that
the outline leaves for the final netlist.

The added registers are exactly those of the design: 20 per lane for the registered nudge (240),
22 in the tracking unit (error flag, two error entries of 7 bits and the apply register), two more
entries of the sample line (20) and of the decision history (6), and the live copy of
``TRACK_STEP`` (4). The two added clock gates are those of the error line and the apply register.
Each lane was also synthesized alone with the same settings, which gives an estimate of the cost
per unit.

================  ===========  ===========  ===========
Unit              Base cells   Final cells  Change
================  ===========  ===========  ===========
feedforward lane  1,295        1,626        +331
feedback lane     864          1,167        +303
tracking unit     none         144          +144
================  ===========  ===========  ===========

At 4 feedforward and 8 feedback lanes this is about 3,900 cells, and the plan's 170 to 270 per lane
is exceeded by about 60 per lane. Two choices cost cells that the plan did not count. Each lane
registers its nudge (20 flops) so that the shift stays out of the write cycle (see below). The
shifter covers every value of the 4-bit field, not only the legal 6 to 10, so that the legal range
is set by the register check alone. Sizing the shifter to 6 to 10 saved 17 to 18 cells per lane in
the unit synthesis, about 210 in all.

Timing
------

The first trial (44,994 cells) shaped each nudge in the write cycle itself: the apply register's
shift, the regressor's shift and rounding, the adder with three operands and ``sat18`` all lay
between the tap in use and the tap's flop. The tap writes became the slowest paths of the design,
-2.228 ns on a feedforward tap and -1.986 ns on a feedback tap, where the base's write port had
+1.471 and +0.785 ns. The shift was then moved to the cycle of the tap's read, while the apply
register already holds the slot's entry, and its result is registered per lane beside the tap
(``nudge_operand``, ``nudge_carry`` and ``nudge_write``). The write cycle keeps only the step mask,
the adder with the nudge as third operand and carry, ``sat18`` and the load select. The worst
slacks through the new logic, by endpoint group, are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Endpoint group
     - Worst start
     - Base (ns)
     - Final (ns)
   * - live taps, feedback lanes
     - ``u_interp.update_half``
     - +0.785
     - -1.661
   * - live taps, feedforward lanes
     - ``u_interp.update_half``
     - +1.471
     - -1.611
   * - nudge register, feedback lanes
     - ``u_equalizer.flags_late``
     - none
     - -0.379
   * - nudge register, feedforward lanes
     - ``u_framer.slot_start``
     - none
     - -0.016
   * - error line
     - ``u_slicer.decision``
     - none
     - +2.224
   * - ``TRACK_STEP`` register
     - ``u_registers.held_addr``
     - none
     - +5.318
   * - apply register clock gate (``slot_accept``)
     - ``u_registers.start``
     - none
     - +5.563
   * - apply register
     - ``u_equalizer.slot_cycle``
     - none
     - +5.679

The worst live-tap path runs 1.8 ns from ``update_half`` through its fan-out to the step mask, then
6.6 ns through the adder, which synthesis built as a ripple carry, and 2.1 ns through the overflow
select and the fan-out of the written value to the lane's nine tap flops. The worst nudge-register
path of the feedback lanes spends 6.3 ns in the fan-out of ``decision_pending`` to the decision and
regressor selects of every feedback lane, which synthesis leaves as a chain of unbuffered
inverters for layout to buffer.

Runs of the same write-cycle logic in different variants gave live-tap slacks from -0.79 to
-1.72 ns, so differences below about 0.9 ns between two runs are not significant. The base's worst
synthesis path (-1.902 ns, a trainer lane) reached +1.375 ns at sign-off, and the base's live-tap
writes had +2.04 ns at sign-off (run full5), where synthesis showed +0.785 ns. Synthesis' own
estimate of the layout meets 10 ns for the final netlist, with its latest paths in the trainer. No
report therefore shows a path of the new logic that cannot meet 10 ns, but the live-tap writes lose
about 2.4 ns of synthesis slack against the base, and 1,768 of the 2,592 live-tap bits are negative
in synthesis, all in the east part where the lanes sit.

Not run
-------

No placement, routing or sign-off timing of the final netlist was made, so its slacks after layout,
the east part's density and the final utilization are open. The equivalence proof, gate-level
simulation, coverage and mutants of the final revision were not run here.

``test=table`` of the base testbench writes ``TRACK_STEP`` values of 5 and 10 and then runs the
``seg6`` case. In the final revision 5 is refused with ``pslverr`` as the register's range check
requires, which fails the run. With every step made legal in a trial build, the same run still
failed, with 721 mismatches in ``seg6``, because ``TRACK_STEP`` 10 is taken into use at the run's
start and tracks. The final revision's own range check and start rule make this run fail on any
correct RTL of the final revision, so the miss lies in running that testbench unchanged.
