Spare cells on both revisions
=============================

The later metal-only ECO on the final revision needs spare gates near the logic that it changes,
above all the tracking logic in the east part. ``flow/spares.tcl`` places 50 clusters of nine
gates and two ties after global placement (the plan is in the specification, section Floorplan,
subsection Spare cells). It was run in four trials from the start of detailed placement, each from
a copy of the committed flow with one line in ``flow/detail_place.tcl`` that sources it, at 8
threads. The base's stages up to scan stitching, and the final's, are byte for byte those of
``build/mangaba_dfe`` and ``build/final``, so every difference below comes from the spares.

The spares hold once they are fixed. In every database of trials B and D that was checked (B's
base from ``7_dpl`` to ``12_final``, D's two revisions from ``7_dpl`` to ``9_grt``), the check
``scripts/spare_cells.tcl`` found every recorded spare of its own master, fixed, dont_touch, with
its inputs on its own tie net and its output unconnected, and no tie net with a foreign pin.
Sign-off's structure, equiv and rtl checks passed on the trial that reached GDS with no
``[[allow]]`` entry. No trial gave two clean revisions, though: four of the five detailed routes
that ran to an end or a stall left markers, all on Metal5 over the tap banks. The committed
``flow/spares.tcl`` is trial D's.

The markers came from a column over the tap banks that the grid's Metal5 straps leave open beside
the slit, where the detailed router ran nets between the channels against Metal5's direction
(section Cause). With that column closed and a second round of limit repair after routing (section
Fix), both revisions routed with the spares to GDS with no router marker and passed seven sign-off
groups. The base's views check then failed at ``scan_in[2]`` by 1.8 ps, though (section Builds
with the spares). With a buffer at each ``scan_in`` pin as well, the flow places the spares in both
revisions from release 1.2 on (section In the flow).

Trials
------

================ ====================================================== ===================
Trial            Spare placement                                        Folders
================ ====================================================== ===================
A                52 clusters, left to the legalizer (PLACED)            ``build/spares1``
B                52 clusters, legalized at once and then fixed (FIRM)   ``build/spares1``,
                                                                        ``build/spares1_final``
C                52 clusters on free sites only, fixed                  ``build/spares1``
D                50 clusters on free sites only, fixed, 50 um clear     ``build/spares1``,
                 of the line through the tap banks' slit                ``build/spares1_final``
================ ====================================================== ===================

Trial A was stopped at detailed routing, because the legalizer of the clock tree stage had moved
39 spares, one by 38 um (``spare_n01_mux2_1``). Fixing them after one legalization (B) kept every
spare in place to ``12_final``, and the base routed clean and passed sign-off. B's final revision
then stalled in detailed routing at 222 markers after nine iterations (203 shorts and 13 spacing
markers on Metal5, between x = 1,000 and 1,100 um over the tap banks) and was stopped. The
legalization in B had moved 14.8 um at most of the placed cells before repair, so C and D put each
spare on free sites only and moved no placed cell (checked on the final's ``6_stitch``: 0 cells
moved). C's base stuck at 20 spacing markers on Metal5 for 64 iterations, all on one net from a
repair buffer in the north channel (``rebuffer6847`` at 1,071.8, 812.7 um) to a gate in the south
channel, crossing the tap banks at x = 1,052 um, beside the slit between ``ram[0]`` and ``ram[1]``.
The middle channel clusters of B and C stood on the line of that slit, so D keeps 50 um clear of
it. D's base still ended its detailed routing with one short on Metal5 over the tap banks::

    violation type: Short
        srcs: net:net2568 net:net15779
        bbox = (1107.1850, 532.4600) - (1107.3850, 532.6600) on Layer Metal5
    10_drt: 1 router violations, 1 antenna faults
    10_drt failed: 1 router violations

Both nets join the two channels through repair buffers (``rebuffer2568`` at 1,374.2, 442.3 um in
the south channel to ``rebuffer2569`` at 571.7, 812.7 um in the north one, and ``load_slew16070``
in the north channel to ``rebuffer5899`` in the south one). D's final revision routed clean on its
first route and after the first repairs, but its last route after the repairs stuck at 36 to 44
same-net markers on Metal5, all on one net (``net20125``) at x = 1,052 to 1,055 um over the tap
banks. It stayed at 36 for 80 iterations and was stopped.

So the spares beside the slit were not the cause. All four failed routes lie between x = 1,000
and 1,110 um, over the tap banks just east of their slit (1,045.55 to 1,048.80 um).

Cause
-----

Metal5 is the only signal layer over the tap banks. They stand in two rows back to back,
``ram[0]`` and ``ram[1]`` from y = 510.30 to 647.27 um and ``ram[2]`` and ``ram[3]`` from 650.16 to
787.13 um, between x = 342.72 and 1,751.63 um, with the slit from 1,045.55 to 1,048.80 um. The
macros block Metal1 to Metal4, and the floorplan closes the same layers in the slit and in the gap
between the rows. Metal5 runs east-west, so the global router gives the banks no north-south
capacity: no guide in the global routes of ``build/mangaba_dfe``, ``build/final`` or trial D's two
revisions reaches more than 17 um into the banks. Each build has about 400 nets between the south
and north channels (391 in ``build/mangaba_dfe``'s global route, 399 in trial B's, 494 in
``build/final``'s), and their guides go round the ends of the banks. That of ``net2568`` in trial
D's base, for example, runs 1,555 um on Metal5 along y = 526 to 533 um from x = 1,771 um to the
west strip, and that of ``net15779`` goes round through the east part at x = 1,980 um.

The grid lays 14 Metal5 strap rows across the banks, 2.2 um wide and 20 um apart, but each row stops
short of the slit. The VSS rows end at x = 1,030.57 um and start again at 1,063.79 um, the VDD rows
at 1,039.41 and 1,054.95 um. That leaves a column 15.5 um wide over the whole 276.8 um of the banks
with no strap in it, the only place over the banks where a Metal5 wire can pass a strap row going
north or south. The detailed router found it. It took the column as a shortcut off a net's guide,
against Metal5's direction, and there the wire has to cross every east-west Metal5 wire over the
banks at the slit (35 to 52 of them in the routed builds of this record). In trial D's final
revision the 36 markers in the router's report, as it was left when the route was stopped, were all
between ``net20125`` and 36 other nets, at x = 1,047.0 to 1,052.2 um and y = 533.7 to 755.9 um, one
where its upright wire met each of them::

    violation type: Same Net
        srcs: net:net12225 net:net20125
        bbox = (1051.9900, 533.7200) - (1052.1900, 533.9200) on Layer Metal5

A picture of ``build/final``'s Metal5 over the area, with these markers laid on it, shows them in
one line down the column between the ends of the strap rows. Trial C's failing net crossed the
banks in the column at x = 1,052 um. Trial D's base short lies on the row of ``net2568``'s guide,
where ``net15779`` was off its own guide. Trial D's routed databases were not kept, so the path of
``net15779`` was not seen.

The builds without spares use the column too, but only for short runs in from the channels. Metal5
against its direction in the column (x = 1,030 to 1,065 um, over the banks) measures 54.7 um in
``build/mangaba_dfe``, 129.0 um in ``build/west4``, 203.1 um in ``build/final`` and 18.6 um in
``build/west4_final``, and no net crosses the banks there. Whether the router took the column all
the way across turned on small changes of the placement that repair starts from, which is why
trial D failed with its spares 50 um from the slit. The spares were never in the way. Any change of
the layout flow could have met it.

Fix
---

The fix that was built puts a Metal5 obstruction in line with each strap row across every gap that
the row leaves over a slit between two macros. It was added to ``flow/global_route.tcl`` before the
global route, so that both routers see it. That makes 48 obstructions, each as high as the strap
(2.2 um): 14 across the tap banks' column and 34 across the buffer banks' slit (x = 954.6 to 977.1
um), which no net used (at most 1.7 um of upright Metal5 there in the committed builds). Over the
banks a wire can then pass a strap row nowhere, which is what the global router already assumed, and
the tracks between the rows stay open to east-west wires across the slit. The obstructions stay in
the databases and the DEF from ``9_grt`` on. They hold no metal, and the base's GDS has no Metal5 in
the closed gaps.

The first build with this fix (attempt 1) routed both revisions clean, but sign-off's slow corner
found the base's ``max_cap17951/X`` at 320.6 fF against its limit of 300 fF::

    FAIL  electrical   17 of 19 items passed, 952 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap17951/X 320.6 fF (at most 300)

The flow's last limit repair had put that buffer (``sg13g2_buf_1``) into a net of the interpolator's
update values, and the route that followed took the rest of the net, 1,142 um to ``rebuffer4485``
east of the banks, through the crowded east mouth of the south channel. The flow's own extraction
read 290 fF there, inside the limit but past the repair's 20% margin, and no step looked at it
again. Attempt 2 ran that extraction, limit repair and route in ``flow/detail_route.tcl`` in two
rounds. In the base the second round sized the buffer up to ``sg13g2_buf_2``, resized one more cell
and buffered one more net, and in the final revision it resized one cell. Nothing before ``10_drt``
changed between the attempts.

Both attempts used the flow of commit dd4e3b4 with these changes and the source line of
``flow/spares.tcl`` in ``flow/detail_place.tcl`` after ``load_stage``, with ``flow/spares.tcl``
added to the inputs of the ``7_dpl`` stage in the Makefile. They were built with ``make gds`` in
``build/spares2`` and ``make final-gds`` in ``build/spares2_final`` on it, at 8 threads. Up to scan
stitching the base is byte for byte ``build/west4``, the build without spares that has the buffered
west and select inputs.

Builds with the spares
----------------------

Sign-off figures come from ``signoff run --only
slack,electrical,clocks,placement,routing,antenna,structure`` with a scratch copy of each
configuration (out folders ``build/spares2/signoff/check2`` and
``build/spares2_final/signoff/check2``); those without spares are from ``runs/west_capture.rst``,
whose sign-off ran the slack, electrical and clocks groups. Upright Metal5 is Metal5 against its
direction over the banks within x = 1,030 to 1,065 um, read from ``10_drt.def``.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure
     - Base without spares (``build/west4``)
     - Base with spares (``build/spares2``)
     - Final without spares (``build/west4_final``)
     - Final with spares (``build/spares2_final``)
   * - Spare clusters and cells
     - 0
     - 50, 550
     - 0
     - 50, 550
   * - Die above 100% at first global route, worst gcell
     - 8.9%, 132%
     - 8.2%, 132%
     - 9.0%, 134%
     - 9.7%, 132%
   * - Setup / hold at global route (ns)
     - +0.863 / -0.080
     - +1.018 / +0.034
     - +0.824 / +0.058
     - +0.655 / +0.065
   * - Upright Metal5 in the slit's column (um)
     - 129.0
     - 2.9
     - 18.6
     - 0
   * - East-west Metal5 wires across the slit
     - 39
     - 41
     - 49
     - 52
   * - Router markers at the end
     - 0
     - 0
     - 0
     - 0
   * - Setup / hold, final stage (ns)
     - +1.152 / +0.060
     - +0.917 / +0.061
     - +1.051 / +0.060
     - +1.414 / +0.060
   * - Sign-off setup, slow / hold, fast (ns)
     - +1.363 / +0.086
     - +1.118 / +0.073
     - +1.288 / +0.069
     - +1.228 / +0.080
   * - Sign-off groups passed
     - 3 of 3
     - 7 of 7
     - 3 of 3
     - 7 of 7
   * - Electrical items passed
     - 19 of 19
     - 19 of 19
     - 19 of 19
     - 19 of 19
   * - Views check, slow, typ, fast
     - pass, pass, pass
     - pass, fail, fail
     - pass, pass, pass
     - pass, pass, pass
   * - ``make spares-check`` on ``12_final``
     - -
     - pass
     - -
     - pass
   * - Final layout check against the base's routed layout
     - -
     - -
     - pass
     - pass

Attempt 1 gave the same sign-off slack on the base (+1.118 / +0.073 ns) with the electrical group
at 17 of 19, and on the final revision +1.228 / +0.080 ns with all seven groups passed. The base
with spares has 0.245 ns less setup slack at sign-off than without them, and the final revision
0.060 ns less.

The base's views check failed at the typical and fast corners, both times at ``scan_in[2]``::

    views-check: typ 672 port slacks compared, tolerance 0.035 ns
    views-check: typ FAIL, 1 faults
      setup at scan_in[2]: block 3.8415, model 3.7821, drive +0.0963 ns

Without the drive difference the model is 36.8 ps off at the typical corner (setup) and 35.5 ps
at the fast one (hold), against the tolerance of 35 ps, where ``build/west4`` read 24.8 and
24.9 ps at the same port. The pin of ``scan_in[2]`` lies at the north-west corner and its first
cell in the south channel, 1,406 um away, at the end of a 1,576 um net. The model lumps that net
into the pin, as it did for the west inputs before they were buffered (``runs/west_capture.rst``).
Without spares the first cell was a hold buffer (``sg13g2_buf_1``), and with them hold repair put a
delay cell (``sg13g2_dlygate4sd1_1``) there. The scan inputs are not among the inputs buffered at
their pins. The final revision's largest residual at the typical corner is 26.4 ps (hold at
``mbist_ren``).

Trial figures
-------------

Global route figures are the flow's own (``9_grt`` reports and the router's log); sign-off figures
come from ``signoff run --only`` with a scratch copy of the configuration.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure
     - Base, committed (``build/mangaba_dfe``)
     - Base, trial B (``build/spares1``)
     - Base, trial D (``build/spares1``)
     - Final, committed (``build/final``)
   * - Spare clusters and cells
     - 0
     - 52, 572
     - 50, 550
     - 0
   * - Setup at global route, slow (ns)
     - +1.219
     - +1.235
     - +0.745
     - +0.582
   * - Hold at global route (ns)
     - +0.036
     - +0.039
     - -0.086
     - +0.004
   * - Slew, capacitance and fanout misses at global route
     - 0
     - 1
     - 2
     - 1
   * - Die above 100% at global route
     - 8.2%
     - 8.7%
     - 8.6%
     - 9.8%
   * - Overflow after repair (tracks)
     - 22,980
     - 20,030
     - 21,859
     - 25,004
   * - Router markers at the end
     - 0
     - 0
     - 1 (stage failed)
     - 0
   * - Sign-off setup, slow (ns)
     - +1.375
     - +1.367
     - -
     - +0.838
   * - Sign-off hold (ns)
     - +0.080
     - +0.090
     - -
     - +0.072
   * - Placed cell area, sign-off (um2)
     - 982,733
     - 997,976
     - -
     - -

Trial B's final revision reached global route at +1.148 ns setup and -0.047 ns hold, with 9.3% of
the die above 100% and 25,145 tracks of overflow, before its detailed route stalled. Trial D's
final revision reached it at +0.987 ns setup and +0.035 ns hold with no limit miss, 9.5% of the
die above 100% and 25,280 tracks, against +0.582 ns, +0.004 ns, one miss, 9.8% and 25,004 tracks
in ``build/final``.

Sign-off of trial B's base, ``signoff run`` with ``--only
structure,equiv,rtl,placement,routing,antenna,slack,electrical`` (out folder
``build/spares1/signoff/check``), passed all eight checks with no ``[[allow]]`` entry::

    PASS  structure    7 of 7 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  slack        39 of 39 items passed, 654 s
    PASS  routing      6 of 6 items passed, 1073 s
    PASS  rtl          7 of 7 items passed, 1331 s

The floorplan check on trial D's base placement passes, with the east part at 43.5% against 43.1%
without spares. The equivalence proof of trial B's placed netlist against the RTL passed in 50 s.

Utilization
-----------

The spares come on top of the utilization at placement start, since they are placed after it.

============ ===================== =============== ==========
Revision     Without spares        With 50 spares  Ceiling
============ ===================== =============== ==========
Base         49.4% (842,756 um2)   49.7%           52%
Final        52.7% (899,269 um2)   53.0%           56%
============ ===================== =============== ==========

The base's figure is the floorplan check's and the final's that of the final layout check, both
over the 1,705,971 um2 beside the macros. The final layout check reads 52.7% on the cells of
``build/final/4_scan.def``, where earlier records give 52.6%.

Spares for the impulse guard
----------------------------

The guard adds a term to the valid bit of the newer error line entry
(``u_equalizer.u_tracking.entry_newer[6]``). In the routed final revision with spares
(``build/spares2_final/12_final.odb``, ``SPARES_NEAR``) that register stands at (2,314.8, 860.0) um.
The nearest clusters are ``e33``, centred at (2,383.3, 841.8) um and 87 um away, ``e29`` at
(2,245.2, 841.8) um, 88 um away, and ``e34`` at (2,383.3, 969.6) um, 178 um away. The apply register
``u_equalizer.u_tracking.apply_enable`` has ``e09`` at (1,968.9, 841.8) um, 30 um away. In trial D's
final placement (``build/spares1_final/7_dpl.odb``) ``e33`` and ``e29`` were 86 and 89 um from the
register and ``e09`` 71 um from the apply register. The check's listing of ``e33`` (cell centres in
um)::

    e33   centre 2383.34,841.81 um
          tiehi  sg13g2_tiehi    spare_e33_tiehi_1 2377.44,848.61
          tielo  sg13g2_tielo    spare_e33_tielo_1 2376.00,841.05
          nand2  sg13g2_nand2_1  spare_e33_nand2_1 2379.36,848.61  spare_e33_nand2_2 2381.76,841.05
          xor2   sg13g2_xor2_1   spare_e33_xor2_1 2385.12,848.61
          inv    sg13g2_inv_1    spare_e33_inv_1 2389.20,844.83  spare_e33_inv_2 2390.64,844.83
          nor2   sg13g2_nor2_1   spare_e33_nor2_1 2377.92,837.27  spare_e33_nor2_2 2379.84,837.27
          mux2   sg13g2_mux2_1   spare_e33_mux2_1 2385.12,841.05
          buf    sg13g2_buf_2    spare_e33_buf_1 2388.72,841.05

The spares are fixed when they are placed, and every cell of ``e33`` stands in
``build/spares2_final`` where trial D put it.

In the flow
-----------

Release 1.2 places the spares in both revisions: ``flow/detail_place.tcl`` sources
``flow/spares.tcl``, ``flow/global_route.tcl`` closes the 48 gaps of the Metal5 strap rows over
the slit, ``flow/detail_route.tcl`` repairs limits in two rounds after routing, and
``flow/scan_stitch.tcl`` puts a buffer beside each ``scan_in`` pin. The figures below come from
the release run (Release 1.2). The base's final DEF equals, byte for byte, that of the trial run
r12 made from the same commits before it.

======================================= ======================= =======================
Figure                                  Base                    Final
======================================= ======================= =======================
Spare clusters and cells, by the check  50 and 550, passed      50 and 550, passed
Router markers after detailed routing   0                       0
Flow's worst setup and hold at the end  +0.814 and +0.061 ns    +1.378 and -0.003 ns
Sign-off's worst setup and hold         +0.689 and +0.076 ns    +1.390 and +0.057 ns
Views check, largest difference         20.1 ps (limit 35)      30.1 ps (limit 35)
======================================= ======================= =======================

Both views figures are at ``mbist_ren``, typical corner, hold, and the ``scan_in[2]`` miss of the
trials is gone. The flow's fast-corner hold of -0.003 ns in the final revision is on a shift path
(``product[12]`` to ``update_values[110]``, scan data pin) on the flow's own extraction; sign-off
reads +0.057 ns.

Not done
--------

- The spare placement was not tried without the Metal5 closures, or the closures without the
  spares, in the release flow, so the share of each in the moved figures of release 1.2 is not
  known.
- Trial D's routed databases were not kept, so its failing nets' paths were read from the router's
  report and the guides, not from the wires.

Earlier list, before the flow placed the spares
-----------------------------------------------

- The base's views check fails with the spares, so ``flow/detail_place.tcl`` does not source the
  script, the Metal5 obstructions and the second round of limit repair are not in the flow, and
  neither committed revision has spares. Buffering the scan inputs at their pins, as the west and
  select inputs are, was not tried.
- The builds with spares were signed off only in the seven groups above. Equivalence, the RTL
  check, DRC, LVS, IR drop, the grid check and the rest were not run, nor were the scan simulation,
  the clock balance check and the bad-input checks.
- The fix was not tried without the spares, so the committed builds' figures with it are unknown.
- Trial D's routed databases were not kept, so its failing nets' paths were read from the router's
  report and the guides, not from the wires.
- The ECO itself was not tried on a spare cluster.
