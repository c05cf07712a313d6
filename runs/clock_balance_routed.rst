Clock balance on the routed layout
==================================

Every SRAM macro's clock pin must arrive within 3% of the clock period (0.300 ns at 100 MHz) of
the flops that capture its read data. ``make clock-skew`` holds each of the 13 macro clock pins
of a revision to that bound, and reports the clock insertion delay of registers and macros for
each clock.

Until commit 123942c the check read the clock-tree database ``8_cts.odb`` with wires estimated
from placement, so it judged the tree before routing, hold repair and fill. It now reads the
routed ``12_final.odb`` with parasitics extracted at the slow corner (1.08 V, 125 C), which is
the layout and the corner that the block is handed off with.

Parasitics
----------

The make rule extracts the final layout with the hand-off views' own step (``VIEW_STEP=extract``
of ``flow/views.tcl`` at the slow corner) into ``$(BUILD)/checks/clock_skew/``. That is the open
flow platform's extraction rules with every capacitance scaled by 1.12, in standard units
(``*C_UNIT 1 PF``, ``*R_UNIT 1 OHM``). For both builds the extracted file equals, byte for byte,
the slow SPEF of the hand-off views in ``build/mangaba_dfe/views/`` and ``build/final/views/``.
Extraction takes about 20 s.

The views' file is not read itself, for two reasons. The check then needs no views first, so the
order of the project checks in ``make signoff`` stays as it was. It also cannot time a layout
against the parasitics of an earlier one. The base's views were in fact written before its
``12_final.odb`` was last rebuilt, and only the comparison above showed that they still match.

Sign-off's corner SPEF files are not used. They carry ``*C_UNIT 1.12 PF``, which the SPEF
standard does not allow, and the check refuses any unit but 1, 10 or 100 of NS or PS, PF or FF,
and OHM or KOHM.

The check fails before timing when the database, the SDC or the SPEF is missing or empty, when
the SPEF is older than the database, names another design or lacks a unit, and when the database
has no routed net. After reading the SPEF it fails when the parasitic annotation report lacks a
section or holds a line that it can't parse, and when any driver with loads has no parasitics.
Drivers without a load have no wire and are left out (one in the base, seven in the final
revision).

Figures
-------

Both columns of a revision come from the same build: the clock-tree database and the final
database of ``build/mangaba_dfe`` and ``build/final``. "Before" is the check of commit 4a3836c on
``8_cts.odb``, "after" the check of commit 123942c on ``12_final.odb`` with the slow SPEF. Both
time the slow corner with the build's ``1_synth.sdc``. The commands were those that
``make clock-skew`` gives, with the SPEF and logs written to a scratch folder so that the two
builds stayed untouched.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Base before
     - Base after
     - Final before
     - Final after
   * - ``clk`` register insertion, mean
     - 2.545
     - 3.143
     - 2.311
     - 2.861
   * - ``clk`` register insertion, spread
     - 0.271
     - 0.388
     - 0.214
     - 0.544
   * - ``clk`` macro insertion, min to max
     - 2.423 to 2.563
     - 3.119 to 3.288
     - 2.207 to 2.392
     - 2.721 to 3.043
   * - ``pclk`` register insertion, mean and spread
     - 0.840, 0.031
     - 0.907, 0.015
     - 0.817, 0.030
     - 0.869, 0.020
   * - Worst capture flop minus macro
     - +0.119
     - -0.139
     - -0.144
     - +0.159
   * - Macro pin of the worst figure
     - ``u_buffer.bank[1]`` ``A_CLK``
     - ``u_buffer.bank[0]`` ``A_CLK``
     - ``u_banks.ram[0]`` ``A_CLK``
     - ``u_banks.ram[3]`` ``B_CLK``
   * - Macro clock pins within 0.300
     - 13 of 13
     - 13 of 13
     - 13 of 13
     - 13 of 13

Routing, hold repair and the slow extraction put the clock about 0.6 ns later in both
revisions, and widen the register spread, most in the final revision (0.214 to 0.544 ns). Every
macro still stays within 0.159 ns of its capture flops, about half the bound. The base's routed
register spread of 0.388 ns lies within 5 ps of the clock skew that sign-off gave in run full4
(0.383 ns), whose DEF equals that of the build read here.

Lines of the final revision's report::

    clock-skew: build/final/12_final.odb, routed, 58997 nets with wires
    clock-skew: build/final/1_synth.sdc
    clock-skew: build/clockcheck/final/mangaba_dfe_slow.spef, 1 PF and 1 OHM, at the slow corner
    clock-skew: every driver with loads annotated, 7 drivers without load left out
      info  clock clk  registers  8533 pins  insertion min 2.740 mean 2.861 max 3.284 ns  spread 0.544 ns
      pass  u_banks.ram[3].u_ram.u_macro/B_CLK         macro 2.931 ns   32 capture flops  flop minus macro -0.029 to +0.159 ns  limit 0.300
    clock-skew: PASS at the slow corner, 13 macro clock pins balanced within 3.0% of their period

Bad inputs
----------

``make checks`` runs the check on three bad inputs made from the routed database and its good
SPEF (``tests/checks/run_bad_inputs.sh``). The first puts 200 kOhm in front of the first macro
clock pin that passes on the good SPEF. The second gives the capacitance in sign-off's unit of
1.12 PF, and the third drops the second half of the nets. Each must fail with its own message.
The runner's output on the base, run by hand with a scratch work folder::

    clock-skew on routed parasitics with one macro clock pin behind 200 kOhm
      pass  clock-skew: FAIL  u_banks.ram[0].u_ram.u_macro/A_CLK         macro 3.895 ns   32 capture flops  flop minus macro -0.720 to -0.672 ns  limit 0.300
    clock-skew on parasitics with the capacitance unit 1.12 PF
      pass  clock-skew-unit: clock-skew: FAIL, build/clockcheck/bad_inputs/clock_unit.spef gives *C_UNIT 1.12 PF, which is not a SPEF unit
    clock-skew on parasitics with half the nets dropped
      pass  clock-skew-half: clock-skew: FAIL, 27110 drivers with loads lack parasitics, first unannotated clk
    7 passed, 0 failed

The resistor moved that macro's clock from 3.274 to 3.895 ns.

Not checked
-----------

- The earlier bad input, a macro clock pin moved behind four buffers in the clock-tree database,
  is gone with the script that made it, because the check now refuses a database without
  routes. No bad input damages the routed database itself, since a detour there would need its
  new nets routed and extracted. The resistor stands for it in the parasitics.
- Only the slow corner is judged, as before. The script takes ``CHECK_CORNER=fast`` with a fast
  SPEF, but make extracts and runs the slow corner alone.
- The age test compares file times, so a copy that sets a SPEF's time back defeats it.
- ``make clock-skew`` and ``make checks`` were not run through make on the two builds, to leave
  their logs and check folders as they were. Their commands were run by hand, as described above.
