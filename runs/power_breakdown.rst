Power breakdown of release 1.5
==============================

Where the power of release 1.5 goes, by unit, class and clock branch, and which of it the
function does not need. ``scripts/power_breakdown.py`` read the sign-off run folders that
``make signoff`` wrote for release 1.5 (``release_1_5.rst``): ``build/signoff/mangaba_dfe_final_release``
for the final revision and ``build/signoff/mangaba_dfe_release`` for the base. From each it took
``report.json``, ``power/instances.tsv`` (OpenSTA's power per leaf instance at the typical corner
``typ_1p20V_25C`` with the extracted parasitics, mode func), ``power/clocks.log`` (the groups that
the power check sums), the Liberty files named in ``power/power.tcl``, ``activity/activity.tcl``
and ``layout/final.v``. The final revision's workload is ``test=track_workload`` (3.195 ms, 319,480
cycles of clk at 100 MHz); the base's power check ran ``test=workload`` (5.832 ms), so the two
revisions' figures are not on the same stimulus. Nothing was run again; the run folders are not
committed.

The script stops with a message and exit status 1 on a missing file, a line that it cannot parse,
or totals more than 0.5% from ``report.json``'s ``power_mw``. Checked on a copy of the final's run
folder in ``build/`` (links, one file changed): with ``instances.tsv`` cut at 5,000,000 bytes it
stopped at ``instances.tsv:81193: cannot parse ... 5 fields, not 6``; cut at 100,000 lines it
stopped at ``adds up to 9.5714 mW, report.json says power_mw 25.2165 mW``; with ``clocks.log``
removed it stopped at ``clocks.log is missing``.

Classes
-------

The class sums match ``report.json`` to 0.0001 mW in both revisions (final: clock network 6.825,
sequential 13.193, combinational 3.648, macro 1.550 mW; base: 6.290, 13.802, 4.497, 2.374 mW). The
power check's classes are: clock network, every instance that an output pin with a clock leaves
(the tree's 2,017 buffers and the 175 clock gates in the final); sequential, OpenSTA's
``all_registers`` (8,623 flops); macro, the 9 SRAM macros; combinational, everything else,
repair buffers, spare and fill cells included. Each class holds its cells' internal, switching and
leakage power. The clock network's switching power (3.609 mW in the final) is the charge of the
clock nets, flop clock pins included, since OpenSTA books a net's switching power on its driver.

Unnamed synthesized cells (``_N_``, 32,930 in the final) and ``remap*`` cells are given to the unit
whose registers, macros or ports their outputs reach, through logic and repair buffers; 893 cells
(0.068 mW) reach several units and stay a row of their own.

What the function does not need
-------------------------------

Ranked estimates for the final revision, from the last table of the included file (the items
overlap, and the clock-pin ones are upper bounds, since an ideal gate that opens only when Q
changes stands for the enable):

1. Clock pins of the 656 free-running flops of the feedback lanes ``fb[*]`` (Q changes on 15.5% of
   cycles, against one symbol per 9 cycles): 3.01 mW, flop clock pins and their leaf buffers.
2. The same in the feedforward lanes ``ff[*]``, 464 flops, Q changes on 17.2%: 2.09 mW.
3. Trainer control, 292 free-running flops, Q changes on 0.64% of cycles: 1.58 mW.
4. Repair buffers ``rebuffer*`` (7,835 buffers and inverter pairs): 0.93 mW; with ``hold*``,
   ``load_slew*``, ``fanout*``, ``max_cap*`` and the port buffers all repair buffers draw 1.14 mW.
   Timing needs them, the function does not.
5. Interpolator, 166 free-running flops, Q changes on 3.7%: 0.87 mW.
6. Trainer pass, 103 free-running flops: 0.55 mW.
7. Test port, 90 free-running flops whose Q changes on 0.12% of cycles: 0.49 mW.
8. Registers, 109 free-running flops: 0.49 mW.
9. DFE adder tree, 92 free-running flops: 0.44 mW.
10. The 239 ``buf_8`` of the clock tree one size down: 0.36 mW (internal power only); the 230
    ``buf_16`` one size down: 0.34 mW. Neither is checked for slew or skew.

Then come the 55 ungated ``buf_1``/``buf_2`` shadow and trim buffers of the macro clock branches
(0.26 mW as reported), logic toggling while the gated registers it feeds hold (trainer half low
0.24, ``fb[*]`` 0.22, ``ff[*]`` 0.16 mW, upper bounds) and the 550 spare cells (under 0.001 mW,
leakage only). A flop's clock pin draws about 4.28 uW at 100 MHz (the median of 637 free-running
flops whose D, Q and scan pins stay still). Free-running flops on the clk tree take 2.53 mW of leaf
buffers, the root and trunk 2.87 mW, and the buffers behind the 175 gates 0.72 mW with the gates
0.34 mW.

In the base the order is close: ``fb[*]`` 1.99, trainer control 1.60, ``ff[*]`` 1.53,
``rebuffer*`` 1.19, interpolator 0.88 mW.

Final revision
--------------

.. include:: power_breakdown_final.inc

Base
----

.. include:: power_breakdown_base.inc
