Runs
====

One line per run that decided something. Slack is the worst setup slack at the slow corner with
5% OCV and 0.3 ns uncertainty, from the flow's own timer unless the stage says sign-off. Hold is
the worst over both corners. Area is the standard-cell area without macros. A dash means not
reached or not recorded.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 9 9 9 12 8 9

   * - Run
     - Record
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - synthesis, ``FB_TAPS`` 96
     - ``synthesis_trial.rst``
     - synthesis
     - -1.95
     - -252.1
     - -
     - -
     - -
     - 787,242
   * - synthesis, ``FB_TAPS`` 72
     - ``synthesis_trial.rst``
     - synthesis
     - -1.90
     - -265.5
     - -
     - -
     - -
     - 721,836
   * - synthesis, ``FB_TAPS`` 104
     - ``synthesis_trial.rst``
     - synthesis
     - -1.72
     - -268.5
     - -
     - -
     - -
     - 808,244
   * - first layout, ``FB_TAPS`` 96
     - this table
     - detailed route
     - +0.81
     - -
     - -0.018
     - 41,436 tracks after the tree
     - 0 (router)
     - 924,254 with scan
   * - fit, ``FB_TAPS`` 72
     - ``floorplan_fit.rst``
     - global route
     - +1.26
     - -
     - +0.044
     - 17,214 tracks, 7% of gcells
     - -
     - 842,756 with scan
   * - fit, ``FB_TAPS`` 104
     - ``floorplan_fit.rst``
     - global route
     - +0.67
     - -
     - +0.041
     - 21,750 tracks, 7.3% of gcells
     - -
     - -
   * - whole sign-off full1
     - ``signoff_first.rst``
     - GDS, sign-off
     - +1.28
     - -
     - +0.074
     - -
     - 0 (router)
     - -
   * - whole sign-off full4, frozen
     - ``signoff_full4.rst``
     - GDS, sign-off
     - +1.375
     - 0
     - +0.080
     - 22,980 tracks, 8.2% of gcells
     - 0 (DRC main rules)
     - 982,733 placed
   * - whole sign-off full5, ``--record``
     - ``signoff_full4.rst``
     - GDS, SIGNOFF PASS
     - +1.375
     - 0
     - +0.080
     - 22,980 tracks, 8.2% of gcells
     - 0 (DRC main rules)
     - 982,733 placed
   * - overflow ovf0, frozen flow rerun
     - ``overflow_1.rst``
     - global route
     - +1.219
     - -
     - +0.036
     - 8.2% of gcells, worst 132%
     - -
     - -
   * - overflow ovf_a1, mouth zone
     - ``overflow_1.rst``
     - global route
     - +0.757
     - -
     - -0.001
     - 4.5%, worst 153%
     - -
     - -
   * - overflow ovf_a2, mouth zone
     - ``overflow_1.rst``
     - global route
     - +0.510
     - -
     - -0.046
     - 4.0%, worst 145%
     - -
     - -
   * - overflow ovf_a3, channel ends at 35%
     - ``overflow_2.rst``
     - global route
     - +0.576
     - -
     - +0.016
     - 7.8%, worst 131%
     - -
     - -
   * - overflow ovf_a4, trainer halves held
     - ``overflow_3.rst``
     - global route, stopped
     - -3.7
     - -
     - -
     - 49.4%, worst 1,203%
     - -
     - -
   * - final revision, synthesis of the patched RTL
     - ``final_synthesis.rst``
     - synthesis
     - -2.02
     - -2,054
     - -
     - -
     - -
     - 771,802
   * - port registers at their pins, portreg1
     - ``port_registers.rst``
     - GDS
     - +1.124
     - -
     - +0.062 (-0.136 at global route)
     - 8.2%, worst 135%
     - 0 (router)
     - -
   * - final revision, global route, east cap 55%
     - ``final_east_density.rst``
     - detailed route, stopped
     - +0.434 (global route)
     - -
     - +0.011
     - 26,364 tracks
     - 28,374 (router, stopped)
     - -
   * - final revision, whole sign-off final1
     - ``signoff_final1.rst``
     - GDS, sign-off (record aside)
     - +0.838
     - 0
     - +0.072
     - 25,004 tracks at global route
     - 0 (DRC main rules)
     - 1,042,200 placed
   * - release 1.0, ``make signoff`` from a clean checkout, base
     - ``release_1_0.rst``
     - GDS, SIGNOFF PASS
     - +1.375
     - 0
     - +0.080
     - 8.2% of gcells at global route
     - 0 (DRC main rules)
     - 982,733 placed
   * - release 1.0, ``make signoff`` from a clean checkout, final
     - ``release_1_0.rst``
     - GDS, SIGNOFF PASS
     - +0.838
     - 0
     - +0.072
     - 25,004 tracks at global route
     - 0 (DRC main rules)
     - 1,042,190 placed
   * - release bars on release 1.0, base (release_base)
     - ``release_bars_1_0.rst``
     - GDS, SIGNOFF PASS at the release bars
     - +1.375
     - 0
     - +0.080
     - 8.2% of gcells at global route
     - 0 (DRC main rules)
     - 982,733 placed
   * - release bars on release 1.0, final (release_final)
     - ``release_bars_1_0.rst``
     - GDS, SIGNOFF FAIL at the release bars (mutants, 21 of 30)
     - +0.838
     - 0
     - +0.072
     - 25,004 tracks at global route
     - 0 (DRC main rules)
     - 1,042,190 placed
   * - clock balance on the routed layouts with slow-corner parasitics, both revisions
     - ``clock_balance_routed.rst``
     - project check
     - -
     - -
     - -
     - -
     - -
     - -
   * - impulse guard, model study of guards 4 to 8
     - ``impulse_guard_model.rst``
     - model
     - -
     - -
     - -
     - -
     - -
     - -
   * - final revision, own testbench alone, mutants before and after merging the base's runs
     - ``final_bench_mutants.rst``
     - testbench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - west1, capture registers of the west and select inputs in regions at their pins, base
     - ``west_capture.rst``
     - detailed route, stopped at 257 violations
     - +0.491 (global route)
     - -
     - -0.134 (global route)
     - 9.4% of gcells
     - -
     - -
   * - west3, the same regions made after global placement, base
     - ``west_capture.rst``
     - detailed route, stopped at 79,881 violations
     - +0.104 (global route)
     - -
     - -0.253 (global route)
     - 8.8% of gcells
     - -
     - -
   * - west4, a buffer beside each west and select input pin, base
     - ``west_capture.rst``
     - GDS, sign-off slack, electrical, clocks; views check passed
     - +1.363
     - 0
     - +0.086
     - 8.9% of gcells
     - 0 (router)
     - -
   * - west4_final, the same on the final revision
     - ``west_capture.rst``
     - GDS, sign-off slack, electrical, clocks; views check passed
     - +1.288
     - 0
     - +0.069
     - -
     - 0 (router)
     - -
   * - spare cell trials B to D, both revisions
     - ``spare_cells.rst``
     - B base signed off in part (+1.367/+0.090); others stalled on Metal5
     - -
     - -
     - -
     - 8.6 to 9.5% of gcells
     - 20 to 222 (stalled)
     - -
   * - guard testbench runs on the guard's copy
     - ``guard_bench.rst``
     - testbench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - metal_eco1, impulse guard on a stand-in with one spare cluster
     - ``metal_eco.rst``
     - GDS, sign-off frozen, equiv, routing, antenna, slack, electrical, placement
     - +0.838
     - 0
     - +0.072
     - -
     - 0 (router)
     - -
   * - release 1.1, ``make signoff`` from a clean checkout, base
     - ``release_1_1.rst``
     - GDS, SIGNOFF PASS, and PASS at the release bars; clock balance and grid current checks failed
     - +1.363
     - 0
     - +0.086
     - 8.9% of gcells at global route
     - 0 (DRC main rules)
     - 1,000,382 placed
   * - release 1.1, ``make signoff`` from a clean checkout, final
     - ``release_1_1.rst``
     - GDS, SIGNOFF PASS, and PASS at the release bars; clock balance check failed
     - +1.288
     - 0
     - +0.069
     - -
     - 0 (DRC main rules)
     - -
   * - cts_trial, the clock tree stage with skew options and a 600 um buffer distance, both bases
     - ``release_1_1_checks.rst``
     - clock tree
     - +1.379 to +1.403 (clock tree stage)
     - -
     - +0.057 to +0.060
     - -
     - -
     - -
   * - ctsdist600, a 600 um buffer distance through routing, base
     - ``release_1_1_checks.rst``
     - detailed route, stopped at 26 Metal5 markers
     - +0.992 (global route)
     - -
     - -0.007 (global route)
     - 21,629 tracks
     - 26 (stalled)
     - -
   * - spares2 and spares2_final, spares with Metal5 obstructions over the slits and a second repair round
     - ``spare_cells.rst``
     - GDS, sign-off in part; base views check missed at scan_in[2]
     - +1.118 / +1.228
     - 0
     - +0.073 / +0.080
     - 8.2% / 9.7% of gcells
     - 0 (router)
     - -
   * - r12 and eco12, the flow with spares, Metal5 closures and ``scan_in`` buffers, base, and the metal ECO on the final revision of a stopped release run
     - ``spare_cells.rst``, ``metal_eco.rst``
     - GDS; ECO stage with its proof
     - +0.814 / ECO +1.378
     - 0
     - +0.061 / ECO -0.003 (as its start)
     - -
     - 0 (router)
     - -
   * - release 1.2, base
     - ``release_1_2.rst``
     - sign-off, recorded and at the release bars
     - +0.689 (sign-off)
     - 0
     - +0.076 (sign-off)
     - -
     - 0 (DRC main rules)
     - -
   * - release 1.2, final revision
     - ``release_1_2.rst``
     - sign-off, recorded and at the release bars
     - +1.390 (sign-off)
     - 0
     - +0.057 (sign-off)
     - -
     - 0 (DRC main rules)
     - -
   * - release 1.2, metal ECO
     - ``release_1_2.rst``, ``metal_eco.rst``
     - sign-off, recorded and at the release bars
     - +1.390 (sign-off)
     - 0
     - +0.057 (sign-off)
     - -
     - 0 (DRC main rules)
     - -
   * - cg1 and cg1_final, capture gate copies and macro clock shadows, both revisions
     - ``clock_gate_copies.rst``
     - GDS, sign-off groups equiv, structure, clocks, ir, slack and electrical; final's grid current check missed
     - +1.268 / +1.328 (sign-off)
     - 0
     - +0.079 / +0.078 (sign-off)
     - -
     - 0 (router)
     - -
   * - cg2_final, the shadows with small buffers and room on the gate's clock net, final revision
     - ``clock_gate_copies.rst``
     - GDS, sign-off groups ir, slack and electrical; grid current check missed
     - +1.307 (sign-off)
     - 0
     - +0.079 (sign-off)
     - -
     - 0 (router)
     - -
   * - cg3_final, meant as cg2_final with six via columns under each rail's grid via, final revision; the base's grid database was not rebuilt, so it repeats cg2_final
     - ``clock_gate_copies.rst``
     - GDS, sign-off groups grid, ir, slack and electrical; grid current check missed as cg2_final
     - +1.307 (sign-off)
     - 0
     - +0.079 (sign-off)
     - -
     - 0 (router)
     - -
   * - cg4_final, cg2_final with six via columns under each rail's grid via, the base's grid rebuilt
     - ``clock_gate_copies.rst``
     - detailed route, stopped at 12,966 violations in the fifth iteration
     - -
     - -
     - -
     - -
     - 12,966 (stopped)
     - -
   * - t13_grt, gate copies with their own scan enable buffer, shadows, clock cells held in the capture strips, base
     - ``clock_strips.rst``
     - global route; clock balance on global-routing parasitics passed
     - +1.244
     - -
     - +0.070
     - -
     - -
     - -
   * - t13_grt, the same, final revision
     - ``clock_strips.rst``
     - global route; clock balance on global-routing parasitics passed
     - +0.659
     - -
     - -0.190
     - -
     - -
     - -
   * - t13_first, t13_grt to GDS with clock gates held before the tree, base
     - ``clock_strips.rst``
     - GDS; clock balance failed at ``u_buffer.bank[2]`` (0.810 ns late)
     - +0.759
     - -
     - +0.066
     - -
     - 0 (router)
     - -
   * - t13_second, clock cells held after the tree only, final revision
     - ``clock_strips.rst``
     - GDS; clock balance failed at ``u_banks.ram[3]`` B (0.311 ns early)
     - -
     - -
     - -
     - -
     - 0 (router)
     - -
   * - t13, t13_second with trimmed macro clocks, base
     - ``clock_strips.rst``
     - GDS, sign-off groups power, ir, slack, clocks, electrical, equiv, structure, routing, macros and grid; clock balance and grid current checks passed
     - +1.324 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 8.2% (132%)
     - 0 (router)
     - -
   * - t13, the same, final revision, with its metal ECO to GDS
     - ``clock_strips.rst``
     - GDS, sign-off groups power, ir, slack, clocks and electrical; clock balance and grid current checks passed; the ECO's held-wire check and proof passed
     - +1.428 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 9.7% (135%)
     - 0 (router)
     - -
   * - release 1.3, base
     - ``release_1_3.rst``
     - sign-off, recorded and release bars
     - +1.324 (sign-off)
     - 0
     - +0.075 (sign-off)
     - 8.2% (132%)
     - 0
     - 994,015
   * - release 1.3, final revision
     - ``release_1_3.rst``
     - sign-off, recorded and release bars; views check missed at ``mbist_ren`` by 0.9 ps
     - +1.428 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 9.7% (135%)
     - 0
     - 1,043,275
   * - t14, release 1.3's flow with ``mbist_ren`` buffered at its pin, both revisions at 4 layout threads
     - ``release_1_3.rst``
     - GDS, views and views check passed (within 15.7 and 11.5 ps), clock balance passed
     - +1.458 and +1.317
     - -
     - +0.063 and +0.061
     - -
     - 0 (router)
     - -
   * - t4, a grid setting changed and restored, both revisions to the scan stage
     - ``grid_rebuild.rst``
     - scan; both revisions rebuilt from the grid stage and came back byte for byte
     - -
     - -
     - -
     - -
     - -
     - -
   * - rej14, the metal ECO's bad-input check of commit af1ef5d on release 1.3's ECO build
     - ``release_1_4.rst``
     - check passed, 2 listed misses
     - -
     - -
     - -
     - -
     - -
     - -
   * - release 1.4, base
     - ``release_1_4.rst``
     - sign-off, recorded and release bars, every project check passed
     - +1.268 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 8.5% (132%)
     - 0
     - 985,704
   * - release 1.4, final revision
     - ``release_1_4.rst``
     - sign-off failed: electrical, two test enable pins at 2.640 and 2.596 ns against 2.507
     - +1.296 (sign-off)
     - 0
     - +0.073 (sign-off)
     - 9.8% (134%)
     - 0
     - 1,047,705
   * - release 1.4, metal ECO
     - ``release_1_4.rst``
     - not built: one short on cluster ``e33`` against a held wire
     - -
     - -
     - -
     - -
     - 1 (router)
     - -
   * - eco14, the ECO's cluster retry on a copy of release 1.4's final revision, 4 threads
     - ``release_1_4.rst``
     - ECO GDS on cluster ``e29``; held-wire check, proofs and bad-input check passed
     - +1.317 (flow)
     - -
     - +0.061 (flow)
     - -
     - 0 (router)
     - -
   * - t15, commit 63084a9 from a copy of release 1.4's build, both revisions from the clock tree, and the ECO
     - ``release_1_4.rst``
     - GDS; final revision SIGNOFF PASS with every project check; ECO SIGNOFF FAIL (frozen), and from commit 9e6a8eb SIGNOFF PASS with every project check; base's electrical, slack and clocks groups passed
     - +0.754, +1.296 and +1.296 (sign-off)
     - 0
     - +0.076, +0.071 and +0.071 (sign-off)
     - -
     - 0 (router)
     - -
   * - t16, a slew target of 1.0 ns in every routed repair, from t15's base clock tree, 4 threads
     - ``slew_target.rst``
     - GDS; sign-off's slack group passed
     - +1.124 (sign-off)
     - 0
     - +0.024 (sign-off), -0.026 (flow)
     - -
     - 0 (router)
     - -
   * - t16b, that target only ahead of the last hold repair, from t15's base clock tree, 4 threads
     - ``slew_target.rst``
     - GDS; sign-off's electrical and slack groups passed
     - +1.129 (sign-off)
     - 0
     - +0.076 (sign-off)
     - -
     - 0 (router)
     - -
   * - t17, t16b's flow for both revisions from an empty build folder, 8 threads
     - ``slew_target.rst``
     - base GDS, sign-off's electrical, slack and clocks groups passed; final revision stopped in detailed routing (18,442 violations after 4 iterations)
     - +1.129 (base, sign-off), +0.780 (final, global route)
     - 0
     - +0.076 (base, sign-off), -0.040 (final, global route)
     - -
     - 0 (base router), 18,442 (final, stopped)
     - -
   * - t18, a delay target of 8.0 ns on the read select's paths in the routed repairs, from t15's base clock tree, 4 threads
     - ``slew_target.rst``
     - GDS; sign-off's electrical, slack and clocks groups passed
     - +1.354 (sign-off)
     - 0
     - +0.075 (sign-off)
     - -
     - 0 (router)
     - -
   * - t19, t18's flow for the final revision and the metal ECO from an empty build folder, 8 threads
     - ``slew_target.rst``
     - final revision GDS; ECO stopped at its splice
     - +0.427 (flow)
     - 0
     - +0.060 (flow)
     - -
     - 0 (router)
     - -
   * - release 1.5, ``make signoff`` from a clean checkout of c82f675, 8 layout threads
     - ``release_1_5.rst``
     - GDS of all three; SIGNOFF PASS recorded and at the release bars for each, every project check passed
     - +0.754, +1.296 and +1.296 (sign-off)
     - 0
     - +0.076, +0.071 and +0.071 (sign-off)
     - 8.5% and 9.8%, worst 132% and 134%
     - 0 (sign-off)
     - -
   * - t20, the metal ECO made again at commit 5b03915 on a copy of the release 1.5 build
     - ``slew_target.rst``
     - ECO GDS on cluster ``e29``; DEF and netlist identical to the release's
     - -
     - -
     - -
     - -
     - -
     - -
   * - power breakdown of release 1.5's sign-off runs, ``scripts/power_breakdown.py``
     - ``power_breakdown.rst``
     - read only; 25.22 mW (final) and 26.96 mW (base) split by unit, class and clock branch
     - -
     - -
     - -
     - -
     - -
     - -
   * - part-select position proofs, ``make position-proofs`` from a clean checkout of 35cf3e9
     - ``position_proofs.rst``
     - RTL proofs of the base and the final revision, six of six flags proved
     - -
     - -
     - -
     - -
     - -
     - -
   * - final revision with ``eco/power.patch`` (clock gates on the lanes and trainer control),
       synthesis, bench, coverage, mutants and ``make power-proofs``
     - ``power_rtl.rst``
     - synthesis, 44,823 cells and 198 clock gates (+29); about 3.8 mW less estimated, not measured
     - -1.99
     - -1,939
     - -
     - -
     - -
     - 772,083
   * - t21, platform slow views and extraction scaled by 1.12 and 0.88, both revisions
     - ``flow_timing.rst``
     - GDS; sign-off's slack, electrical and clocks groups passed
     - +1.058 and +1.346 (sign-off)
     - 0
     - +0.033 (sign-off, base)
     - 8.8%, worst 128% (base)
     - -
     - -
   * - b1, t21 with scaled routed repairs of setup and hold and power recovery on global routes, both revisions
     - ``flow_timing.rst``
     - GDS; slack, electrical, clocks and power passed; 27.03 and 25.21 mW
     - +1.117 and +1.075 (sign-off)
     - 0
     - +0.089 and +0.076 (sign-off)
     - -
     - 0, full deck (sign-off, base)
     - -
   * - b2, scaling 1.10 and 0.86, both revisions
     - ``flow_timing.rst``
     - GDS; the base missed one capacitance limit by 1.5%
     - +1.092 and +1.019 (sign-off)
     - 0
     - +0.089 and +0.076 (sign-off)
     - -
     - -
     - -
   * - b3, limits repaired last in three routed rounds; final revision with ``eco/power.patch``
     - ``flow_timing.rst``, ``power_recovery.rst``
     - GDS; slack, electrical, clocks and power passed; 27.03 and 21.48 mW
     - +1.094 and +1.000 (sign-off)
     - 0
     - +0.089 and +0.090 (sign-off)
     - 8.8%, 128% and 8.4%, 127%
     - -
     - -
   * - tcts, b3's base with clock tree buffers ``buf_4`` and ``buf_8`` only
     - ``power_recovery.rst``
     - GDS; sign-off power 26.88 mW; rejected
     - +0.534 (flow)
     - 0
     - +0.063 (flow)
     - 8.6%, worst 131%
     - -
     - -
   * - ``make final-signoff`` and ``make final-eco-signoff`` of b3's final revision at 8 threads, full DRC deck
     - ``power_recovery.rst``, ``full_drc.rst``
     - every check passed but record; ECO's bad-input check failed one case
     - +1.000 (sign-off)
     - 0
     - +0.090 (sign-off)
     - 8.4%, worst 127%
     - 0, full deck (sign-off)
     - -
   * - t23, base of commit a4720c9 rebuilt, macro ports timed on each stage's wires
     - ``macro_clock_trim.rst``
     - detailed route; ``u_banks.ram[3]`` within 0.10 ns on placement estimates, 0.40 ns late extracted
     - +1.010
     - 0
     - +0.064
     - -
     - 0 (router)
     - -
   * - t24a to t24d, macro clocks trimmed again after routing, four forms, both revisions
     - ``macro_clock_trim.rst``
     - GDS; no pin access (t24a), then one or two balance misses; t24d's final revision passed
     - +1.008 (final, t24d)
     - 0
     - +0.025 (final, t24d)
     - -
     - 0 (router)
     - -
   * - t24e, t24d with a slow shadow level sized up, base
     - ``macro_clock_trim.rst``
     - GDS; clock balance passed (-0.127 to +0.149 ns)
     - +1.030
     - 0
     - +0.066
     - -
     - 0 (router)
     - -
   * - release 1.6, ``make signoff`` with recording and release bars from a clean checkout of a4e1e0f, full DRC deck
     - ``release_1_6.rst``
     - SIGNOFF PASS recorded and at the release bars, all three; metal ECO's bad-input check open; 27.02, 21.49 and 21.49 mW
     - +1.132, +1.093 and +1.093 (sign-off)
     - 0
     - +0.089, +0.092 and +0.092 (sign-off)
     - 8.8%, 128% and 8.4%, 127%
     - 0, full deck (sign-off)
     - -
   * - proof of the netlist without the metal ECO's change, clock gates read as enables, copy of the release 1.6 build
     - ``metal_eco_unchanged_proof.rst``
     - metal ECO's bad-input check passed, 1 listed miss; the changed register named in 10 of 10 proofs
     - -
     - -
     - -
     - -
     - -
     - -
   * - base with the repaired RTL and the chained reset of the release 1.6 flow, routed
     - ``reset_tree.rst``
     - sign-off slack and electrical passed, recovery at the far trainer flops worst
     - +0.189 (flow), +0.248 (sign-off)
     - -
     - +0.059 (flow), +0.072 (sign-off)
     - -
     - 0
     - -
   * - base with the repaired RTL and the core reset tree, recorded sign-off (91fce16)
     - ``interpolator_repair.rst``
     - SIGNOFF PASS and every project check; 27.21 mW
     - +1.329 (flow), +1.360 (sign-off)
     - -
     - +0.057 (flow), +0.073 (sign-off)
     - -
     - 0, full deck (sign-off)
     - 1,001,231
   * - final revision with the repaired RTL and the reset tree (6408db3), 8 threads
     - ``interpolator_repair.rst``
     - detailed routing, not closed after about 4 h, stopped at extraction on 28 shorts
     - -0.179 (global route)
     - -
     - -
     - 32,934 tracks
     - 28 shorts
     - -
   * - final revision trials: east part 66% and 70%, channels 50%, channels 45% with east 66%
     - ``interpolator_repair.rst``
     - global route; detailed route for 70% (stopped) and 45% with 66% (clean in 5 min)
     - +0.513, -0.016, +0.521, +0.867 (global route)
     - -
     - -
     - 33,207, 30,707, 20,316, 14,206 tracks
     - -
     - -
   * - final revision, channels 45% and east 66% (ad3d7e8), recorded sign-off
     - ``interpolator_repair.rst``
     - SIGNOFF PASS; clock balance and spare cell checks failed; 21.39 mW
     - +0.944 (flow), +1.047 (sign-off)
     - -
     - +0.057 (flow), +0.081 (sign-off)
     - 14,206 tracks
     - 0, full deck (sign-off)
     - 1,049,748
   * - metal ECO of that final revision, recorded sign-off
     - ``interpolator_repair.rst``
     - SIGNOFF PASS; clock balance check failed, every other ECO check passed; 21.39 mW
     - +0.944 (flow), +1.047 (sign-off)
     - -
     - +0.057 (flow), +0.081 (sign-off)
     - -
     - 0, full deck (sign-off)
     - 1,049,748
   * - final revision, spares over logic beyond 20 um (fbc2ead)
     - ``interpolator_repair.rst``
     - GDS; spare cell and clock balance checks passed
     - +1.001 (detailed route), +0.995 (final stage)
     - -
     - +0.058
     - 13,923 tracks
     - 0
     - -
   * - release 1.7 (fbc2ead), clean checkout, base
     - ``release_1_7.rst``
     - SIGNOFF PASS recorded and at the release bars, every project check; 27.21 mW
     - +1.329 (flow), +1.360 (sign-off)
     - -
     - +0.057 (flow), +0.073 (sign-off)
     - 25,151 tracks
     - 0, full deck (sign-off)
     - 1,001,231
   * - release 1.7, final revision
     - ``release_1_7.rst``
     - SIGNOFF PASS recorded and at the release bars, every project check; 21.28 mW
     - +0.995 (flow), +1.099 (sign-off)
     - -
     - +0.058 (flow), +0.086 (sign-off)
     - 13,923 tracks
     - 0, full deck (sign-off)
     - 1,047,352
   * - release 1.7, metal ECO
     - ``release_1_7.rst``
     - SIGNOFF PASS recorded and at the release bars, every project check; 21.28 mW
     - +0.995 (flow), +1.099 (sign-off)
     - -
     - +0.058 (flow), +0.086 (sign-off)
     - -
     - 0, full deck (sign-off)
     - 1,047,352

The first layout at 96 taps had no record of its own. Its netlist was synthesized from the
working tree before ``FB_TAPS`` changed to 72. It showed the flow's first clock tree (2,577
buffers for 9,214 sinks, 238 ps skew, about 2.2 ns insertion delay) and hold repair that added
1,649 buffers without reaching its 0.1 ns margin. With the scan ports timed at 10 ns in the
functional mode its worst slack read -1.8 ns on the chain ends, which led to the functional scan
budget of 5 ns in the constraints.
