Slew target of the routed repairs
=================================

In trial t15 the base's sign-off setup margin fell to +0.754 ns, where the flow's own timer read
+1.251 ns. The worst path is the group buffer's read select, from ``u_buffer.last_bank[0]`` to
``u_interp.slot_sample[7]``, the select whose net release 1.2's record found at 419 fF. Its first
stages at sign-off's slow corner:

====================================  ==========  ==========  ==========
Stage                                 Load (fF)   Slew (ns)   Delay (ns)
====================================  ==========  ==========  ==========
``last_bank[0]`` (``sdfrbpq_2``)      406         1.251       0.994
``_36012_`` (``inv_2``)               20          0.283       0.929
``_40722_`` (``a22oi_1``)             102         1.366       1.112
``rebuffer6868`` (``buf_2``)          354         1.114       1.109
``_40723_`` (``nand2_2``)             156         0.959       1.544
====================================  ==========  ==========  ==========

Four of its nets slew over 0.9 ns, and no repair touches them. Each is under the cells' own
limit (about 2.5 ns), and the path meets the flow's zero setup margin. The flow's timer reads
0.5 ns less on the path than sign-off, because it times the slow corner on the extraction rules'
nominal capacitance, which sign-off scales by 1.12 at that corner. The views and the clock check
scale it as sign-off does, and the flow's repairs and reports do not. Counted by one script on
t15's base with sign-off's slow parasitics, 1,145 nets slew over 1.0 ns and 213 over 1.5 ns.

Trial
-----

The trial gave global routing's repairs and the repair on the extracted routes a slew limit of
1.0 ns, a tenth of the clock period, on every pin whose cell allows more. Trials t16 and t16b
start from t15's base clock tree database at 4 threads. In t16 the two later rounds that repair
the limits on extracted wires kept that target too, and their repairs, which come after the
last hold repair, broke hold at a buffer bank's test data input (``u_buffer.bank[3]``,
``A_BIST_DIN[37]``) by 0.026 ns at the flow's fast corner. In t16b those rounds go back to the
cells' own limits. Trial t17 rebuilt both revisions with t16b's flow from an empty build folder
at 8 threads, as a release does.

.. list-table::
   :header-rows: 1

   * - Base, slow corner unless named
     - t15 (before)
     - t16
     - t16b and t17
   * - Buffers of global routing's first limit repair
     - 228 in 218 nets
     - 1,088 in 1,047 nets
     - 1,088 in 1,047 nets
   * - Setup and hold at global route (flow)
     - +1.459, -0.067 ns
     - +1.394, -0.003 ns
     - +1.394, -0.003 ns
   * - Setup and hold at the final stage (flow)
     - +1.251, +0.065 ns
     - +1.245, -0.026 ns
     - +1.245, +0.061 ns
   * - Setup and hold at sign-off
     - +0.754, +0.076 ns
     - +1.124, +0.024 ns
     - +1.129, +0.076 ns
   * - Sign-off groups run
     - electrical, slack, clocks
     - slack
     - electrical and slack (t16b), electrical, slack and clocks (t17), all passed
   * - Cells without fill
     - 53,650
     - not counted
     - 54,999

The base gains 0.375 ns. Its worst path still starts at the read select (``last_bank[1]`` to
``u_test.mbist_rdata[45]``, +1.124 ns), now through a row of slew buffers across the die, and
the next two paths start there too. The select's gates lie on both sides of the tap banks, so
its data path of 7.8 ns is mostly wire and buffers.

The final revision did not route. Its first limit repair at global route inserted 1,209 buffers
(241 in the first build of release 1.5), global route's setup fell from +1.105 to +0.780 ns, and
detailed routing still had 18,442 violations, most of them shorts, after its fourth repair
iteration (11 minutes), where that build's had 226 after its first and 83 after its second. The
run was stopped 14 minutes into detailed routing, and the metal ECO was not built.

Result
------

The flow keeps no slew target. The base's margin on the read select is limited by the select's
placement across the die, not by its buffering alone, and a target that buffers every slow net
costs the final revision its routing. A fix aimed at the select alone, such as a copy of the
select register on each side of the tap banks or the read multiplexer placed as one group, was
not tried. The flow's slow-corner timing on nominal capacitance stays as it is, so its reports
read 0.3 to 0.5 ns more setup margin than sign-off on long nets.
