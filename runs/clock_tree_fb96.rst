Clock tree, hold and final views on the 96-tap netlist
======================================================

This run takes the routed flow to GDS for the first time and reworks the clock tree
and hold repair. It starts from the placed database of the 96-tap netlist (``7_dpl``,
43.8k cells) and runs the clock tree, global and detailed routing, fill and final
stages. The sign-off groups slack, electrical and clocks were run on the final DEF
and GDS of the earlier flow (the baseline) and of this one.

Cause
-----

The tree builder put the SRAM clock pins on a branch of their own, which the
clock check of the project measured 0.04 to 0.25 ns ahead of their read capture
flops on placement estimates. Hold repair then padded the read data.

The tree used 2,577 buffers for 9,214 sinks, 2,044 of them leaf buffers with 4.5
sinks each. The registers behind the 136 tap clock gates come in groups of 18 that
span about 194 by 140 um, so a leaf cluster of 100 um split each group over five to
seven leaves.

Sign-off also found 32 slew and 28 capacitance misses on the final wires (the
flow had repaired limits only at placement), and 5 input ports with no buffer,
whose buffers timing repair had taken out.

Fix
---

* The macro clock pins are taken off the clock net before the tree is built. Each
  macro is then hung on a copy of the nearest ungated leaf buffer, on the same
  parent net, so it is clocked like a register leaf. A gated leaf is never used,
  because it would gate the macro.
* Leaf clusters span up to 150 um. At 200 um the tree had 1,915 buffers, but its
  long leaf wires read 0.8 ns later on global routes than on placement estimates,
  and hold repair added 2,722 buffers there.
* Hold is repaired to 0.06 ns, with a hold uncertainty on the SRAM clock pins that
  leaves 0.1 ns at their inputs. scan_en is left free in the flow (setup from it
  dropped), so that the shift paths are repaired for hold too.
* Slew, capacitance and fanout are repaired on global routes, before and after
  timing repair, with 20% margins. Input ports whose net meets other logic get a
  buffer back after timing repair.
* Antennas are repaired with diodes after global routing, and checked after
  detailed routing (0 left).
* The final stage writes the grid's generated vias as rectangles, because
  sign-off reads a technology LEF whose generate rules bear other names and
  stopped on them (``ODB-0421``). The flow has since read the same LEFs as
  sign-off, and the rewrite stays as a guard.

Results
-------

===============================  ==============  ==============
Item                             Baseline        This run
===============================  ==============  ==============
Tree buffers (clk)               2,577           2,187
Leaf buffers                     2,044           1,689
Hold buffers, tree stage         1,649           983
Hold buffers, global route       882             488
SRAM clock minus capture flops   +0.04..+0.25    -0.06..+0.11
(slow, placement estimates, ns)
Router violations                0               0
Antenna faults (check_antennas)  0               0
Setup slack, sign-off (ns)       1.217           1.334
Hold slack, sign-off (ns)        0.066           0.047
Clock slew at typical (ps)       69              81
Port register skew, slow (ns)    0.157           0.232
Sign-off slack                   pass (39/39)    pass (39/39)
Sign-off clocks                  pass (16/16)    pass (16/16)
Sign-off electrical              fail (8/19)     fail (16/19)
===============================  ==============  ==============

Report lines of this run (``signoff run ... --only slack,electrical,clocks``)::

    FAIL  electrical   16 of 19 items passed, 318 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer5912/Y 304.3 fF (at most 300)
        fail port_buffers: 5 ports meet logic with no buffer or pad between: out_decision[0], out_decision[1], out_group_start, out_seg_sync, out_training
    PASS  slack        39 of 39 items passed, 320 s
    PASS  clocks       16 of 16 items passed, 561 s

What failed or was not checked
------------------------------

The remaining capacitance miss was left by timing repair after the limit repair.
The global route stage now repairs the limits again after timing repair, and the
output ports flagged here get a buffer that drives the port alone. Both changes
were made after this run and are judged on the 72-tap run. Hold on the flow's
own extraction was 0.010 ns, against 0.047 ns at sign-off. DRC, LVS and the
stricter antenna deck were not run on this GDS.
