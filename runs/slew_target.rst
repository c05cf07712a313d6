Slew and delay targets of the routed repairs
============================================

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

Delay target on the read select
-------------------------------

Trial t18 left every slew limit as it was and gave only the paths from the two read select
registers (``u_buffer.last_bank[0]`` and ``[1]``) a delay target of 8.0 ns, 2 ns under the
period, by ``set_max_delay -from`` in global routing's repairs and in the repair on the extracted
routes, which read the constraints afresh, so the target reaches neither the final report nor
sign-off. It starts from t15's base clock tree database at 4 threads. Global route's setup repair
found 19 endpoints up to 1.064 ns short of the target and met it with 171 resized cells and 44
buffers. Trial t19 ran the same flow for the final revision and the metal ECO from an empty build
folder at 8 threads.

.. list-table::
   :header-rows: 1

   * - Slow corner unless named
     - Before (t15, release 1.5 build)
     - t18 and t19
   * - Base setup and hold at sign-off
     - +0.754, +0.076 ns
     - +1.354, +0.075 ns (t18: electrical, slack and clocks passed)
   * - Base worst path at sign-off
     - ``last_bank[0]`` to ``u_interp.slot_sample[7]``
     - ``u_test.mbist_rdata[12]`` to its port, then the buffer bank reads (+1.411 ns)
   * - Base cells without fill
     - 53,650
     - 53,751
   * - Final revision setup and hold at the final stage (flow)
     - +1.281, +0.061 ns
     - +0.427, +0.060 ns (t19)
   * - Final revision detailed routing
     - clean
     - clean after 11 iterations (t19)
   * - Metal ECO
     - built on cluster ``e29`` after ``e33`` shorted
     - stopped at the splice (t19)

The base comes back to release 1.1's margin (+1.363 ns), and no read select path is among its
ten worst. The final revision loses 0.85 ns instead. Its worst path at the final stage runs from
``u_framer.slot_start`` to ``u_interp.update_values[3]`` and ends on a net of 237 fF at a slew of
1.16 ns, which the changed repairs and placement left unbuffered. The metal ECO routed on cluster
``e33`` at its first attempt, and its splice then failed as it must on the changed layout::

    metal-eco-def: FAIL, _04912_: its start wiring above Metal3 has a cut at (2329875, 841680) off its new Metal3 wiring

The ECO's new Metal3 wiring of ``_04912_`` no longer passes under one of the two Via3 cuts of
that net's held Metal4 wire. The ECO moved to another cluster only where patching or routing
failed, not where the splice did, so it stopped there. After the release the splice joins the
cluster retry. t19's ECO, made again with it, left ``e33`` out after the failed splice, spliced
on ``e29``, and passed the held-wire check and both proofs. Run t20 made the metal ECO again with
the same change on a copy of the release 1.5 build: it took ``e29`` after ``e33`` failed to
route, as the release did, and its spliced DEF, final DEF and netlist are identical to the
release's, and its GDS differs only in the library and cell dates.

Result
------

The flow keeps neither target. The base's margin on the read select is limited by the select's
placement across the die and by the flow's timing of long nets, and each target that reaches it
moves a margin of the same size to another long net or revision. The flow times the slow corner
on nominal capacitance, so its reports read 0.3 to 0.5 ns more setup margin on long nets than
sign-off. A fix aimed at the select that leaves the rest of the repair alone, such as a copy of
the select register on each side of the tap banks, was not tried.
