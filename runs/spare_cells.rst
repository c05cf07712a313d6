Spare cells: placement trials on both revisions
===============================================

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
that ran to an end or a stall left markers, all on Metal5 over the tap banks, so the flow does not
source the script yet. The committed ``flow/spares.tcl`` is trial D's.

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

Each build has about 400 nets between the south and north channels (391 in ``build/mangaba_dfe``'s
global route, 399 in trial B's, 494 in ``build/final``'s), and timing and slew repair make more of
them with every run. Macros block Metal1 to Metal4, so such a net crosses the tap banks on Metal5,
whose direction is east-west, or through the 3.25 um slit between two banks. The router clears
them in the committed builds, but four of five routes in these trials left markers where such a net
meets the slit, from nothing more than a change of the placement that repair starts from: about
550 cells on free sites, connected to nothing but their ties. The detailed route across the tap
banks is that close to failing in both revisions, and any change of the layout flow, spares or
not, can meet it. This is a weakness of the floorplan's routing, not of the spares. It needs a
fix in routing or repair (for example a routing blockage that keeps signal nets out of the slit,
or repair buffers kept in the channel of their driver), which this record does not try.

Figures
-------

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
(``u_equalizer.u_tracking.entry_newer[6]``). The nearest clusters to that register in trial D's
final placement (``build/spares1_final/7_dpl.odb``, ``SPARES_NEAR``) are ``e33``, centred at
(2,383.3, 841.8) um and 86 um away, and ``e29`` at (2,245.2, 841.8) um, 89 um away. The apply
register ``u_equalizer.u_tracking.apply_enable`` has ``e09`` at (1,968.9, 841.8) um, 71 um away.
The check's listing of ``e33`` (cell centres in um)::

    e33   centre 2383.34,841.81 um
          tiehi  sg13g2_tiehi    spare_e33_tiehi_1 2377.44,848.61
          tielo  sg13g2_tielo    spare_e33_tielo_1 2376.00,841.05
          nand2  sg13g2_nand2_1  spare_e33_nand2_1 2379.36,848.61  spare_e33_nand2_2 2381.76,841.05
          xor2   sg13g2_xor2_1   spare_e33_xor2_1 2385.12,848.61
          inv    sg13g2_inv_1    spare_e33_inv_1 2389.20,844.83  spare_e33_inv_2 2390.64,844.83
          nor2   sg13g2_nor2_1   spare_e33_nor2_1 2377.92,837.27  spare_e33_nor2_2 2379.84,837.27
          mux2   sg13g2_mux2_1   spare_e33_mux2_1 2385.12,841.05
          buf    sg13g2_buf_2    spare_e33_buf_1 2388.72,841.05

The spares are fixed when they are placed, and in that trial they stayed in place to global
route. No routed layout of the final revision with spares exists yet.

Not done
--------

- No trial built both revisions clean, so ``flow/detail_place.tcl`` does not source the script,
  and neither committed revision has spares.
- Trial B's final revision and trial D were not signed off. Trial B's base was signed off only in
  the eight checks above.
- The ECO itself was not tried on a spare cluster.
