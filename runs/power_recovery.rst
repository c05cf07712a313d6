Power recovery
==============

The final revision's workload power (``test=track_workload``) falls from 25.22 mW in release 1.5
to 21.48 mW, 14.8% less, against the specification's goal of at most 22.70 mW. Almost all of
it comes from clock gates on registers that hold (``eco/power.patch``, run record Clock gating of
the final revision's lanes and trainer control). The layout's own recovery gave little. The base
keeps its frozen RTL and reads 27.03 mW, 0.25% over release 1.5's 26.96 mW.

The figures below are from sign-off runs of the working tree at commit 6c321b6 with the power
patch of commit 4682f8f, each revision laid out at 8 threads from an empty layout folder:
``make final-signoff`` (every sign-off check and every project check of the final revision) and
trial b3's partial sign-off of the base (slack, electrical, clocks and power).

Attempts
--------

Three attempts were made, in the order of the breakdown's items (run record Power breakdown of
release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 26 22 14 38

   * - Attempt
     - Run
     - Power (mW)
     - Cost and verdict
   * - Give setup slack over 1.0 ns back for power on global routes (``repair_timing
       -recover_power``), item 4's repair buffers and upsized cells
     - b1, both revisions
     - final 25.21, base 27.03
     - about 0.1 mW less in repair buffers, spent again in the clock tree; kept, since it costs
       no margin that sign-off reads (the worst paths stay above +1.0 ns)
   * - Build the clock tree from ``buf_4`` and ``buf_8`` only, with ``buf_16`` at the root alone
       (item 10)
     - tcts, base
     - 26.88 (b3: 27.03)
     - clock network 0.27 mW less and combinational 0.14 mW more, for 165 more clock buffers
       and the flow's worst setup slack down from +0.943 to +0.534 ns; rejected
   * - Clock gates on the lanes' read, product and sum stages and on the trainer control
       (items 1 to 3, ``eco/power.patch``)
     - b3 and ``make final-signoff``, final
     - 21.48
     - 29 clock gates and 3 enable flops for 1,348 gated flops; setup +1.296 to +1.000 ns;
       kept

Final revision
--------------

Release 1.5's figures are from its record and from the power breakdown of its sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Recovered
   * - Power on the workload, typical corner (mW)
     - 25.22
     - 21.48
   * - Clock network, sequential, combinational, macro (mW)
     - 6.825, 13.193, 3.648, 1.550
     - 6.250, 10.153, 3.533, 1.547
   * - Internal, switching, leakage (mW)
     - 18.301, 6.897, 0.018
     - 15.212, 6.253, 0.018
   * - Feedback lanes ``fb[*]``, feedforward lanes ``ff[*]`` (mW)
     - 5.273, 3.811
     - 4.089, 2.973
   * - Trainer control (mW)
     - 1.207
     - 0.281
   * - Clock tree buffers, repair buffers (mW)
     - 6.487, 1.144
     - 5.814, 1.079
   * - Interpolator, trainer pass, registers, test port (mW)
     - 0.933, 0.458, 0.383, 0.399
     - 0.930, 0.458, 0.382, 0.392
   * - Worst setup slack, sign-off (ns)
     - +1.296
     - +1.000
   * - Worst hold slack, sign-off (ns)
     - +0.071
     - +0.090
   * - Sign-off clock skew, ``clk`` (ns)
     - 0.665
     - 0.291
   * - Clock balance, flop minus macro (ns, limit 0.300)
     - -0.273 to +0.097, 0 of 13 missed
     - -0.185 to +0.096, 0 of 13 missed
   * - Worst grid via, share of the DC limit
     - 77.1%
     - 67.9%, VSS (1,385.08, 487.62)
   * - Static drop, worst rail
     - 0.09%
     - 0.08%
   * - Overflow at global route, share of the die and worst gcell
     - 9.8%, 134%
     - 8.4%, 127%
   * - DRC with the full deck
     - not run
     - no marker, 47.4 minutes
   * - Placed cells, spares included
     - 58,406
     - 58,259
   * - Wire length (m)
     - 5.09
     - 4.87

.. image:: layout_power_final.png
   :width: 600

The recovered final revision's layout (``make picture`` on its build). The floorplan and macro
places are the base's, as the frozen check requires.

The final revision's sign-off ended:

::

    PASS  drc          3 of 3 items passed, 2847 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  record       15 of 19 items passed, 0 s
            fail power_mw: 21.483, recorded as 25.216 (within 0.504)
            fail setup_slack_ns: 1.0002, recorded as 1.2963 (within 0.2)
    SIGNOFF FAIL mangaba_dfe_final (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every other check of ``make final-signoff`` passed, and so did the project checks (scan
simulation, four-state reset, clock balance, pin file, grid current, spares, views and their
check, the routed layout against the base's). The sign-off verdict was FAIL on the record check
alone, which compares the figures with those recorded at release 1.5 (power, setup slack, wire
length and excepted endpoints moved by more than their tolerance). The release run records them
anew. The goal check passed with ``power_mw`` 21.483 (at most 22.7).

Metal ECO
---------

``make final-metal-eco`` remade the impulse guard's metal-only change on the recovered final
revision, and ``make final-eco-signoff`` signed it off with every check: 21.483 mW, within 1% of
the final revision's goal (goal at most 22.92 mW), setup +1.000 ns and hold +0.090 ns, the
frozen layers held (13 of 13), the full DRC deck with no marker in 55.2 minutes, and the ECO's
proof against the guard's synthesis passed register by register. The verdict was FAIL on the
record check alone, as for the final revision.

One project check failed. The bad input 'unchanged netlist' of ``make metal-eco-rejects`` asks
the equivalence checker to prove the final revision's routed netlist against the guard's
synthesis and to name the changed register (``u_equalizer.u_tracking.entry_newer[6]``) among the
points that differ. On this build the checker ended undecided, with the copied capture gates
unpaired, and named ``u_framer.fill_count`` and ``u_trainer.u_control.pass_number`` bits instead.
In release 1.5 it named the changed register. The cause was found later: with the copies unpaired
the checker's list of points that differ changes from run to run on the same inputs. Whether the
power patch makes a wrong list more likely was not tried (run record Proof of the netlist without
the metal ECO's change).

What is left
------------

The breakdown of the recovered revision, included below, puts the largest items that the
function still does not need in the free-running flops of the interpolator (0.91 mW), the repair
buffers (0.91 mW), the trainer pass (0.58 mW), the registers (0.53 mW) and the test port
(0.51 mW), and in logic of the lanes that toggles while the registers it feeds hold (0.57 and
0.51 mW). None was tried, since the goal was met.

Base
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Recovered
   * - Power on the workload (``test=workload``), typical corner (mW)
     - 26.96
     - 27.03
   * - Clock network, sequential, combinational, macro (mW)
     - 6.290, 13.802, 4.497, 2.374
     - 6.442, 13.809, 4.405, 2.374
   * - Internal, switching, leakage (mW)
     - 19.365, 7.580, 0.017
     - 19.456, 7.556, 0.017
   * - Clock tree buffers, repair buffers (mW)
     - 5.997, 1.445
     - 6.149, 1.342
   * - Worst setup slack, sign-off (ns)
     - +0.754
     - +1.094
   * - Worst hold slack, sign-off (ns)
     - +0.076
     - +0.089
   * - Sign-off clock skew, ``clk`` (ns)
     - 0.591
     - 0.393
   * - Overflow at global route, share of the die and worst gcell
     - 8.5%, 132%
     - 8.8%, 128%
   * - Wire length at global route (m)
     - not recorded
     - 5.84

``make signoff-revision`` on the base, rebuilt at 8 threads with the same figures as b3, passed
every sign-off check but the record check, with the full DRC deck in 51.4 minutes, a static drop
of 0.11% and the worst grid via at 89.5% of the DC limit. One project check failed: the clock
balance misses on 3 of 13 macro clock pins, ``u_banks.ram[3]`` A_CLK and B_CLK at -0.418 and
-0.410 ns (flop minus macro) and ``u_buffer.bank[1]`` A_CLK at -0.305 ns, against 0.300 ns. Release
1.5's base passed it (-0.134 to +0.075 ns). The cause, a shadow buffer that drives long wires and
that the clock tree stage's placement estimates read too fast, and its fix by trims after routing
are in the run record Macro clock trims on the routed layout.

The base gained 0.34 ns of setup margin from the flow's scaled repairs (run record Flow timing
brought to sign-off's slow corner) and pays 0.07 mW for it, within the 1% that the base may rise.

Recovered final revision
------------------------

.. include:: power_recovery_final.inc
