Clock skew and grid current on the release 1.1 base
===================================================

The clean build of commit dd4e3b4 (the release 1.1 candidate, ``/var/cache/mangaba/rel11/main``)
passed the whole sign-off on its base layout, but two of the project's own checks failed on it::

    info  clock clk  registers  8229 pins  insertion min 2.729 mean 2.856 max 3.633 ns  spread 0.904 ns
    FAIL  u_banks.ram[3].u_ram.u_macro/B_CLK         macro 2.825 ns   32 capture flops  flop minus macro +0.640 to +0.809 ns  limit 0.300
    clock-skew: FAIL, 4 misses at the slow corner

    FAIL  Via1       worst 0.5347 mA/um2  limit 0.4  133.7% at VDD (1434.88, 816.48)
    grid-em: FAIL, 20 segments over their current density limit

Both come from one cause, a clock tree of another shape. The only flow change since release 1.0
is the buffer at each west and select input pin (Input nets at the pins, attempt 3). It does not
touch the clock, but the 17 buffers and their kept pin nets shift the repair and legalization of
global placement a little (legalizer displacement 141,348 um before, 142,580 um after, and the
gate of the tap banks' B capture flops 11.5 um away at detailed placement). On that slightly
different placement the tree builder made another choice of its own. In release 1.0 its trial
repair found nothing to gain by skew on purpose, and it built a balanced tree. In the candidate it
reported that the 500 um ``-distance_between_buffers`` could not be kept (cells up to 570 um
apart), and joined far cells in twos to fours in a deeper tree. The first reading, that this tree
spends skew on purpose, was wrong (section Trial of the tree builder's skew options): the builder
called both trees balanced.

The clock tree step was run again from both ``7_dpl.odb`` at 4 threads, and each gave its build's
tree exactly. On the candidate's database the tree kept its new shape when the two regions of the
pin buffers were removed, when the buffers and pin nets were no longer kept, and when the 17
buffers were taken out altogether. The choice therefore follows the shifted placement, not the
buffers themselves. Among the other builds kept under ``build/``, only ``west4`` (the trial of
the same change) and ``ovf_a4`` took the skewed tree, and the final revision with the change
(``west4_final`` and the candidate's own final build) stayed balanced.

Clock skew
----------

The 128 B capture flops of the tap banks hang on one clock gate (``u_banks.u_b_capture_gate``),
and they lie on both sides of the tap banks, in the strips in front of the macro pins at y = 495
and 797 um. The tree builder moved the gate to (1189, 472) um and drove the flops through 4 to 5
levels, against 7 in release 1.0. The top buffer of the branch (``clkbuf_0__00615_``, two loads)
drives 3,638 um of routed wire, 0.61 pF, and the next one (``clkbuf_2_0_0__00615_``, 1,249 um)
takes 0.863 ns. The clock path of the latest flop at the slow corner, on the clock-skew check's
own parasitics::

    11.665 ^ u_banks.u_b_capture_gate.u_cell/GCLK (sg13g2_slgcp_1)
    11.846 ^ clkbuf_0__00615_/X (sg13g2_buf_16)        fanout 2, 0.612 pF
    12.709 ^ clkbuf_2_0_0__00615_/X (sg13g2_buf_16)    fanout 4, 0.299 pF
    13.013 ^ clkbuf_3_3__f__00615_/X (sg13g2_buf_4)
    13.229 ^ clkbuf_leaf_9__00615_/X (sg13g2_buf_4)
    13.232 ^ u_banks.b_capture[119]$_DFF_P_/CLK

The macros are hung on ungated register leaves after the tree is built, so the four tap bank
macros stay at 2.83 to 2.95 ns while their B capture flops reach up to 3.63 ns. The same flops set
the register maximum of 3.633 ns and with it the spread of 0.904 ns.

Grid current
------------

The rows at y = 812.7 and 816.5 um share the VDD rail at y = 816.48 um. They are the first free
rows above the capture strips of ``u_banks.ram[2]`` and ``u_banks.ram[3]``, which end at
y = 812 um and take no other cells, so the legalizer puts there the tree cells that the builder
places near the tap banks. The skewed tree put much of its trunk and its fanout-one balancing
chains there. On the way to the ram[3] macro clock, for example, ``clkbuf_9_5_0_clk``,
``clkbuf_10_6_0_clk``, ``clkbuf_11_5_0_clk`` and ``clkbuf_12_3__f_clk`` are a chain of single
loads at x = 1,425 to 1,441 um on the row at y = 812.7 um, beside the worst via stack. The power per cell is sign-off's own (``ir/VDD.tcl``) and the via currents
are those of ``ir/VDD.current.csv``. Both files belong to sign-off's IR run of each build.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 candidate
   * - Tree built at the clock tree stage
     - balanced, no skew on purpose
     - skew on purpose, 240 of 250 ps kept back
   * - clk tree buffers, path depth
     - 1,917, 15 to 16
     - 1,940, 13 to 17
   * - Routed clock wire (um)
     - 297,898
     - 316,428
   * - B capture branch: levels, buffers, wire, longest net
     - 7, 45, 10,526 um, 703 um
     - 4 to 5, 39, 13,786 um, 3,638 um
   * - clk register insertion min, mean, max (ns)
     - 2.402, 2.545, 2.673
     - 2.729, 2.856, 3.633
   * - clk register spread (ns)
     - 0.271
     - 0.904
   * - B_CLK flop minus macro, worst (ns)
     - +0.047
     - +0.809 (ram[3])
   * - Sign-off clock skew (ns)
     - 0.383
     - 0.839
   * - Clock buffers on the rail at y = 816.48 um, x = 850 to 1,520 um
     - 22, 0.060 mW
     - 62, 0.510 mW
   * - All cells on that rail
     - 542, 0.090 mW
     - 465, 0.539 mW
   * - Via stack current at x = 935, 1,335, 1,435 um (uA)
     - 8.0, 14.6, 23.9
     - 72.6, 74.3, 77.2
   * - Same, share of the DC limit
     - 14%, 25%, 41%
     - 126%, 129%, 134%
   * - Worst VDD drop
     - 0.815 mV, filler at (982, 869) um
     - 1.805 mV, ``clkbuf_6_1_0_clk`` at (1406, 816) um
   * - Clock power, total power (mW)
     - 6.02, 26.68
     - 6.63, 27.44

The 1.0 shares of the limit at these three stacks are scaled from the candidate's figures by the
ratio of the currents. The clock tree's 0.61 mW is most of the 0.75 mW rise in power.

Fix
---

The tree builder's choice between a balanced tree and one with skew on purpose must be fixed in
``flow/cts.tcl`` rather than left to its trial repair, which flips on small changes of placement.
The clk tree should be built with a limit of zero on skew on purpose (the tree builder's option
for it, beside ``-max_skew``), the balanced kind of tree that release 1.0 and the other builds
got. The tree builder itself suggested a ``-max_skew`` of about 285 ps for its tree with skew on
purpose. That would keep skew on purpose, was not tried, and is not proposed here. The clock tree
stage should also fail when the builder reports that it spends skew on purpose or cannot keep
``-distance_between_buffers``, so that a flip stops the build at that stage rather than at the
final checks. Leaving out the input buffers instead would bring back the layout of release 1.0,
and with it the typical-corner miss of the views check at ``in_symbol[0]`` and
``mbist_select[0]``.

Not checked
-----------

Neither fix was built, and neither the clock-skew nor the grid-em check has been seen to pass on a
layout with the input buffers. The tree step was run again only up to the tree itself, without
the macro hanging, repair and later stages. The final revision of the candidate was not run
through either check. Sign-off passed the base with both figures. Its IR check judges only the
drop on VDD and VSS, and its clock skew is a figure with no item of its own, so neither the via
current nor the late B capture flops can fail it.

Trial of the tree builder's skew options
----------------------------------------

The clock tree stage was run again on the ``7_dpl.odb`` and ``1_synth.sdc`` of both bases at 4
threads, each in its own folder under ``build/cts_trial``, first with ``flow/cts.tcl`` as committed
and then with ``-may_skew 0`` and with ``-may_skew 0 -useful_skew 0`` added to its
``clock_tree_synthesis`` line in a scratch copy (runs ``rel11_flow``, ``rel11_may0``,
``rel11_useful0`` and the same for ``rel10``). The committed script gave each build's own
``8_cts.def`` byte for byte (the candidate was built at 8 threads). Both options left the tree, the
repair and the ``8_cts.def`` of each base byte for byte as they were.

The options change nothing because the candidate's tree has no skew on purpose. The builder called
both trees balanced. In release 1.0 its trial repair found nothing to gain by skew on purpose. In
the candidate it gave another reason: the 240 ps that it keeps back for a tree with skew on purpose
would take up the whole 250 ps of ``-max_skew``, and only a limit of about 285 ps would leave room
for one. The reading in the sections above, a tree built with skew on purpose, is therefore wrong.
With ``-useful_skew 0`` the builder said that it had nothing to spend, and it built the same tree.
What sets the candidate's tree apart are two other reports of the builder, which release 1.0 does
not give: it could not keep the 500 um buffer distance (cells up to 570 um apart), and it joined far
cells in twos to fours in a deep tree.

On the placed tree with estimated wires the two bases look alike. The clock balance check has no
mode for placed layouts, so its figures were taken by a scratch query on ``8_cts.odb`` that times
the slow corner with placement parasitics and follows the check's own rules. On the candidate's
``12_final.odb`` and SPEF the same query gives the check's figures exactly (2.729, 2.856 and 3.633
ns, +0.809 ns at ``ram[3]``) and counts the 62 rail buffers of the table above.

.. list-table:: Clock tree stage, slow corner, placement parasitics
   :header-rows: 1

   * - Figure
     - 1.1 candidate, committed
     - 1.1 candidate, ``-may_skew 0 -useful_skew 0``
     - 1.0, committed
     - 1.0, ``-may_skew 0 -useful_skew 0``
   * - ``8_cts.def`` against the build's own
     - identical
     - identical
     - identical
     - identical
   * - Builder's reason for a balanced tree
     - reserve takes up ``-max_skew``
     - no skew left to spend
     - nothing to gain
     - no skew left to spend
   * - Buffer distance kept, deep tree of far pairs
     - no, yes
     - no, yes
     - yes, no
     - yes, no
   * - clk tree buffers, path depth
     - 1,940, 13 to 17
     - 1,940, 13 to 17
     - 1,917, 15 to 16
     - 1,917, 15 to 16
   * - clk register insertion min, mean, max (ns)
     - 2.627, 2.711, 2.813
     - 2.627, 2.711, 2.813
     - 2.796, 2.886, 2.984
     - 2.796, 2.886, 2.984
   * - clk register spread (ns)
     - 0.186
     - 0.186
     - 0.188
     - 0.188
   * - B_CLK flop minus macro, four tap banks (ns)
     - -0.108 to +0.081
     - -0.108 to +0.081
     - -0.018 to +0.063
     - -0.018 to +0.063
   * - B capture branch: levels, buffers
     - 4 to 5, 39
     - 4 to 5, 39
     - 7, 45
     - 7, 45
   * - Longest branch net, half perimeter
     - 732 um (``clkbuf_0__00615_``)
     - 732 um
     - 516 um (``clkbuf_4_2_0__00615_``)
     - 516 um
   * - Clock buffers on the rail at y = 816.48 um, x = 850 to 1,520 um
     - 62 (43 in the row at 812.70, 19 at 816.48)
     - 62
     - 22 (12, 10)
     - 22
   * - Setup, hold slack after the stage (ns)
     - +1.379, +0.060
     - +1.379, +0.060
     - +1.398, +0.057
     - +1.398, +0.057
   * - Hold buffers, slew and capacitance misses
     - 1,325, 3
     - 1,325, 3
     - 1,098, 0
     - 1,098, 0

``-may_skew 0`` alone gave the same figures as the pair on both bases. The 0.81 ns of the B capture
flops does not show on the placed tree, where the candidate's spread (0.186 ns) equals that of
release 1.0. It comes from the routing of the branch's top net, which runs from ``clkbuf_0__00615_``
at (1195, 465) um across the tap banks to ``clkbuf_2_0_0__00615_`` at (1244, 813) um, 732 um by half
perimeter and 3,638 um as routed in the candidate. A clock balance check on estimated wires at the
clock tree stage would therefore pass the candidate. The builder's report that it could not keep the
buffer distance, and the rail count, do tell the two trees apart.

The stage was also run with ``cts_buffer_distance`` at 600 um (runs ``rel11_dist600`` and
``rel10_dist600``), just above the 570 um that the builder reported. On the candidate the builder
then kept the distance, built no deep tree of far pairs and found nothing to gain by skew on
purpose, as in release 1.0. The rail count fell to 33 but not to 22, and the branch's own gate was
moved onto the row at y = 812.70 um.

.. list-table:: Clock tree stage with a buffer distance of 600 um
   :header-rows: 1

   * - Figure
     - 1.1 candidate
     - 1.0
   * - clk tree buffers, path depth
     - 1,906, 12 to 14
     - 1,896, 15 to 16
   * - clk register insertion min, mean, max, spread (ns)
     - 2.118, 2.245, 2.346, 0.228
     - 2.391, 2.506, 2.648, 0.257
   * - B_CLK flop minus macro (ns)
     - -0.055 to +0.073
     - -0.134 to +0.137
   * - B capture branch: levels, buffers, longest net
     - 4, 34, 703 um
     - 7, 44, 596 um
   * - Clock buffers on the rail, x = 850 to 1,520 um
     - 33
     - 18
   * - Setup, hold slack after the stage (ns)
     - +1.391, +0.060
     - +1.403, +0.060

Proposal
--------

``-may_skew 0`` (or ``-may_skew 0 -useful_skew 0``) should not be added to the
``clock_tree_synthesis`` line of ``flow/cts.tcl``, because it does not change the tree on either
base. The fix proposed in the section above is withdrawn. No skew option is proposed in its place.
The buffer distance is the better candidate. ``cts_buffer_distance`` of 600 um in
``flow/settings.tcl`` is the setting to build next, through routing, the clock-skew and grid-em
checks and sign-off's slack check, before any flow change. The stage guard proposed above should
fail on the builder's report that it cannot keep the buffer distance rather than on skew on purpose.
That report is the tool's own message, so such a guard belongs with the tool's hooks.

Not checked in this trial: no tree was routed, so neither the clock-skew nor the grid-em check was
run on a new tree, and the 600 um setting may still leave a branch net routed round the tap banks
(four of its branch nets cross them, against three in release 1.0). The final revision was not run.

Routed trial of a 600 um buffer distance
----------------------------------------

The release 1.1 base was built again from its clock tree stage to GDS with ``cts_buffer_distance``
at 600 um, at 8 threads (run ``ctsdist600``). The stages up to detailed placement are those of the
candidate's build, and the setting was changed in an export of the committed flow, so
``flow/settings.tcl`` still gives 500 um. The clock tree stage gave the ``8_cts.def`` of the stage
trial ``rel11_dist600`` byte for byte, and global routing ended normally. Detailed routing did not
finish. The run was stopped after 72 minutes in that stage, so there is no routed layout of the
new tree, and none of the checks that need one was run.

Detailed routing stalled on one signal net over the tap banks, as in the trials of the record
Spare cells on both revisions (section Cause). The first route took 1,392 s, against 224 to 355 s
in the candidate's builds, and left 27 shorts on Metal5 and 309 nets with antenna faults. After
the antenna repair the second route held 26 to 28 markers on Metal5 for 49 minutes, up to its ninth
iteration, when it was stopped. At the end every marker was on one net::

    violation type: Same Net
        srcs: net:net6837 net:net15739
        bbox = (1049.0850, 548.8400) - (1049.2850, 549.0400) on Layer Metal5

``net6837`` runs from the repair buffer ``rebuffer6837`` at (1144.3, 820.3) um in the north channel
to ``_40166_`` at (1177.4, 453.6) um in the south one. It is not a clock net. The global router
led it round the east end of the tap banks (guides at x = 2,052 um, 3,096 um in all). The detailed
router took the open Metal5 column beside the slit instead, and the markers lie between x = 1,042.9
and 1,058.6 um and y = 547 and 751 um. The net was made by repair after the new tree, and the
candidate routed with no marker. At 8 threads the result repeats exactly, so the same build will
reach the same markers.

Up to global routing the tree is what the stage trial showed. The figures below come from the
scratch query of the section above on each build's ``9_grt.odb`` (slow corner, placement
parasitics) and from the global routing log. The branch guide length adds the long side of every
guide box, so it counts a gcell once for each layer.

.. list-table:: Global routing, release 1.1 base and 600 um
   :header-rows: 1

   * - Figure
     - Release 1.1 base
     - 600 um (``ctsdist600``)
   * - clk register insertion min, mean, max (ns)
     - 2.662, 2.730, 2.845
     - 2.121, 2.265, 2.367
   * - clk register spread (ns)
     - 0.183
     - 0.245
   * - B_CLK flop minus macro, four tap banks (ns)
     - -0.108 to +0.109
     - -0.056 to +0.067
   * - B capture gate, branch levels, buffers
     - (1189.4, 472.5) um, 4 to 5, 39
     - (1107.4, 812.7) um, 4, 34
   * - Branch nets across the tap banks
     - 5
     - 4
   * - Longest branch guide, all branch guides (um)
     - 4,270 (``clkbuf_0__00615_``), 23,666
     - 2,016 (``clkbuf_2_1_0__00615_``), 18,432
   * - Clock buffers on the rail at y = 816.48 um, x = 850 to 1,520 um
     - 62 (43 in the row at 812.70, 19 at 816.48)
     - 33 (19, 14)
   * - Setup, hold slack at global routing (ns)
     - +0.863, -0.080
     - +0.992, -0.007
   * - Slew, capacitance and fanout misses at global routing
     - 4
     - 0
   * - Global routing overflow (tracks)
     - 22,938
     - 21,629

The routed figures of the base are those of the release 1.1 build, its clock-skew and grid-em
checks and its sign-off run.

.. list-table:: Routed, release 1.1 base and 600 um
   :header-rows: 1

   * - Figure
     - Release 1.1 base
     - 600 um (``ctsdist600``)
   * - clk register spread, clock-skew check (ns)
     - 0.904
     - not run, no routed layout
   * - B_CLK flop minus macro, worst (ns)
     - +0.809 (``ram[3]``)
     - not run
   * - Sign-off clock skew (ns)
     - 0.839
     - not run
   * - Clock buffers on the rail at y = 816.48 um, x = 850 to 1,520 um
     - 62
     - 33 at global routing
   * - Worst via stack current, share of the DC limit
     - 133.7% (Via1 at 1434.88, 816.48 um)
     - not run
   * - Worst VDD drop
     - 1.805 mV (0.150%)
     - not run
   * - Setup, hold slack, sign-off (ns)
     - +1.363, +0.086
     - not run
   * - Electrical (slew, capacitance, fanout)
     - pass, no pin over
     - not run
   * - Views check
     - pass at slow, typ and fast
     - not run
   * - Router markers
     - 0
     - 27 after the first route, 26 when stopped
   * - Global routing overflow (tracks)
     - 22,938
     - 21,629

The 600 um setting is therefore neither shown to mend the clock-skew and grid-em misses nor ruled
out. Its tree at global routing is shallower, with a shorter top net on the B capture branch and
about half the clock buffers on the rail, but the 0.81 ns of the candidate did not show before
routing either. The setting can be judged only on a layout that routes, so it must be built again
with the open Metal5 column over the tap banks closed, for example by the Metal5 obstructions in
line with the straps from the record Spare cells on both revisions (section Fix). Those are not in
the flow, and they were built only together with the spares, so such a build tries two flow
changes at once.

Not checked in this trial: the clock-skew and grid-em checks, sign-off's ir, slack, electrical and
clocks groups, the views and the views check, and the final revision. It is also not known whether
the rest of the routing stage, the routes after repair and the mending of the markers that remain,
would have cleared the markers. The stage has no time limit (``route_time_limit`` 0), and its
second route had spent about 5 minutes an iteration without progress.
