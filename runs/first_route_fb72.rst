First routed and filled layout of the 72-tap netlist
====================================================

This is the first run of the whole flow, from synthesis to the merged GDS, on the
72-tap netlist (``make BUILD=build/layout2/mk gds``, 53,607 cells after routing,
fill excluded). Sign-off was run on its final DEF and GDS with
``signoff run ... --only slack,electrical,clocks -j 4``. Three runs decided the
flow, each judged by that command.

Cause
-----

The first run (flow at the commit that hangs the SRAM clocks on the register
tree) failed hold into one tap bank and the port skew of the core clock::

    fail hold/func/fast_1p32V_m40C: -0.16622 ns (at least 0), u_banks.b_data[122]$_DFF_P_/Q to u_banks.ram[3].u_ram.u_macro/B_DIN[26]; 2 of 18612 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk: 0.5011 ns (at most 0.5), u_test.mbist_rdata[16]$_DFFE_PP0P_/CLK at 2.986, mean 2.485; 2 of 254 port registers over

Both came from the same branch of the tree. The tree builder left top nets of 1 to
2.5 mm with five or six loads and no buffer (``clknet_leaf_5_clk`` 1,932 um,
``clknet_7_3_0_clk`` 2,119 um). On placement estimates the mbist_rdata[16] flop
was clocked 0.05 ns after the mean, and 0.47 ns after it once extracted. Global
routes foretold the latest register at 0.46 ns past the mean, but hold repair there
still left the SRAM input 0.17 ns short after detailed routing.

The second run added a repair of hold, setup and limits on extracted wires after
detailed routing. Hold then passed, but sign-off's slow corner found two nets over
their capacitance limit that the flow's own extraction put under it::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer3128/X 324.4 fF (at most 300), load_slew12581/X 311.2 fF (at most 300)

Fix
---

* The tree gets a buffer at least every 500 um (``cts_buffer_distance``). The
  spread of register clock arrivals on global routes fell from 0.46 to 0.25 ns
  past the mean, for 53 more tree buffers and about 0.3 ns more latency.
* After the routed repair, slew and capacitance are repaired again on extracted
  wires with 20% margins, and the changed nets are routed (5 slew and 4
  capacitance pins, 20 buffers, 10 s of routing).
* Unchanged from the 96-tap run: SRAM clock pins hung on copies of ungated leaf
  buffers, hold margin 0.06 ns with 0.1 ns at the SRAM inputs, port buffers
  restored, antennas repaired after global routing.

Results
-------

=================================  ===============  ===============  ===============
Item                               Run 1            Run 2            Run 3
=================================  ===============  ===============  ===============
Routed repair on extracted wires   no               yes              yes
Tree buffer every 500 um           no               no               yes
Tree buffers (clk, pclk)           1,893 + 25       1,893 + 25       1,946 + 25
Setup slack, sign-off (ns)         1.281            1.281            1.284
Hold slack, sign-off (ns)          -0.166           0.074            0.073
Port register skew, slow (ns)      0.501            0.491            0.331
Clock skew figure (ns)             0.616            0.598            0.435
Clock latency figure (ns)          2.485            2.413            2.682
Clock slew at typical (ps)         71               71               71
Sign-off slack                     fail (33/39)     pass (39/39)     pass (39/39)
Sign-off clocks                    fail (15/16)     pass (16/16)     pass (16/16)
Sign-off electrical                pass (19/19)     fail (17/19)     pass (19/19)
=================================  ===============  ===============  ===============

Run 3 in the flow's own reports: 0 router violations, 0 antenna faults from
check_antennas, 0 slew, capacitance and fanout misses, worst setup slack 1.289 ns
(slow) and worst hold slack 0.061 ns on extracted wires. It has 1,980 clock cells
(9 of them the SRAM clock buffers), 2,100 hold buffers, 45 port buffers and 53
antenna diodes. Antenna repair put 37 diodes in on global routes and left 2 nets
that the router's own cure and one more round (16 diodes) cleared. The project's clock check passes at the slow and fast corners on
placement estimates, with each SRAM clock pin within -0.12 to +0.14 ns of its read
capture flops. The read data of 35 of the 576 SRAM outputs passes a setup or
capacitance repair buffer and none a hold buffer. The picture of the layout is
``12_final.png`` in the run folder.

What failed or was not checked
------------------------------

Hold at sign-off is 0.073 ns, and the flow's extraction reads about 0.04 ns less
than sign-off. The tree builder's long nets remain the main source of skew, and
they depend on where the placer leaves the tap registers: the 104 tap clock
gates each drive 18 registers spread over about 194 by 140 um. The router's
markers are mended with finish_route when detailed routing leaves some, as one
earlier run of this netlist did (28 Metal5 spacing markers around one 350 um
net). No run has left markers since, so that step is untried. DRC, LVS, the
stricter antenna deck, power and IR drop were not run on this GDS.
