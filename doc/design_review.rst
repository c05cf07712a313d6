Design review
=============

The plan was reviewed against the requirements before any design work, and a second time after the
first plan was fixed. Each finding below is a failing case worked through the plan. The table gives
its severity, the change that the design made, and the bench run, assertion or flow run that covers
it. Bench runs are named by their plusargs (``test=NAME``), and flow runs by their record in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Taps were only ever stepped, so a break in the chain of estimates (after a group's last
       sequence, after a reset) drove them to their limit or left a permanent offset.
     - high
     - Each bracket starts with a load of its first estimate, estimates carry a valid bit and a
       segment number, and the live taps hold outside a valid bracket.
     - ``test=lost`` (group end, lost sequence, first group after start, compared with the model)
   * - R2
     - For 24 segments after a core reset the equalizer read words not written since the reset.
     - high
     - A fill counter holds the output, its flags and the equalizer's history off until
       24 x ``seg_length`` symbols have been written.
     - ``test=core_reset`` (output held off for exactly the fill); four-state netlist simulation
   * - R3
     - A reset of one side of the APB crossing could repeat a write, lose one, or perform an access
       that no master issued.
     - high
     - Held address, data and direction have no reset; the core acts only on a request that rises
       after its own reset; an access during a core reset ends at once with ``pslverr``.
     - ``test=apb_reset``, ``test=core_reset`` (each reset alone, short and long, during a read
       and a write)
   * - R4
     - The buffer channels of 30 um overflowed at their ends by 1.5 to 1.8 times.
     - high
     - Tap banks turned back to back to face the buffer rows, giving two channels of about 127 um
       open at both ends; one 64-bit bus leaves each channel.
     - Placement and global route at ``FB_TAPS`` 72 (chosen) and 104
       (``runs/floorplan_fit.rst``). Crossings counted by ``scripts/channel_crossings.tcl``
       (``runs/overflow_1.rst``): 707 nets at the south mouth and 649 at the north against about
       456 derated tracks. The buses that must leave each channel (BIST write, buffer write and
       read, bank reads and interpolator writes, about 470 nets) already exceed them, and three
       placement attempts (``runs/overflow_1.rst`` to ``runs/overflow_3.rst``) left 4.0 to 7.8% of
       gcells over capacity or broke timing. Open: 8.2% over capacity (worst 132%) at global
       route, detailed route clean
   * - R5
     - The trainer channel needed 73% density before the tree and repair.
     - high
     - Covered by the R4 arrangement, with one trainer half in each channel.
     - Per-region density at placement (``runs/floorplan_fit.rst``): channels about 70%, east
       part 43%
   * - R6
     - The south row left 9 to 51 um, and the channel height fell below plan with a larger netlist.
     - medium
     - The table is turned 90 degrees onto the east edge; the channels absorb the core height.
     - Floorplan fit at ``FB_TAPS`` 72 and 104 (``runs/floorplan_fit.rst``)
   * - R7
     - The trainer's last writes could meet the interpolator's reads on port B of a tap bank.
     - medium
     - The interpolator reads on port A only, in the first two slots of a segment, and the bank
       schedule gives every port cycle to one user.
     - Assertions ``a_port_one_user``, ``b_port_one_user`` and ``row_read_while_written`` in
       ``dfe_tap_banks``, active in every bench run
   * - R8
     - Steps were not exact (a 17-bit difference in a 16-bit field, 6 fraction bits needed).
     - medium
     - Estimates are rounded to 14 bits, so a step is 15 bits and exact with 4 fraction bits.
     - The model asserts that the sixteenth add lands on the next estimate, in every case and in
       ``make -C model test``. The bench cannot see the live taps, so it covers R8 through the
       bit-exact output of ``test=short``, ``test=lost`` and ``test=workload``
   * - R9
     - The first ``FB_TAPS`` symbols of a run had no known feedback regressor.
     - medium
     - Updates are held for the first ``FB_TAPS`` symbols of a run.
     - Model and bench agree on the trained estimates (``test=short``, ``test=workload``)
   * - R10
     - ``BIST_EN`` changed while functional enables were active.
     - medium
     - The test port sequences ``BIST_EN`` with every enable low around the change, and leaving
       BIST restarts the datapath.
     - ``test=bist`` (entered and left in mid-traffic); assertion ``bist_change_quiet`` in
       ``dfe_test_port`` and ``no_request_in_bist`` in ``dfe_tap_banks``
   * - R11
     - Writing ``seg_length`` while running broke the latency; 1,025 and 1,024 broke the ring.
     - medium
     - Settings are taken into use only while the run bit is low; the legal range is 6 to 1,024
       with a slot order that makes 1,024 safe.
     - ``test=settings`` (write while running), ``test=seg6``, ``test=seg1024``
   * - R12
     - Per-lane clock gates needed a hold mux on every tap bit.
     - medium
     - One clock gate per tap.
     - Synthesis at ``FB_TAPS`` 72 has 104 tap clock gates for 104 live taps
       (``runs/synthesis_trial.rst``)
   * - R13
     - A memory-mapped table would fill the APB space.
     - low
     - The table is loaded through an address register and two data registers.
     - ``test=table``
   * - R14
     - Two figures were wrong: the buffer read margin and the number of macro clock pins.
     - low
     - Both corrected; capture flops at the DOUT pins are a placement constraint.
     - Read margins at placement: group buffer 1.67 ns, tap banks 2.93 ns, table 2.57 ns
       (``runs/floorplan_fit.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the read pointer exactly 24 segments behind, the feedforward line held almost no
       samples after the decided symbol, so a pre-echo could not be cancelled.
     - high
     - The equalizer's newest sample is 18 symbols ahead of the decided one (main tap ``f_18``);
       the output latency is unchanged.
     - ``test=short`` (pre-echo channel, compared with the model)
   * - 2
     - Leaving BIST restarted the datapath with a destroyed known-symbol table.
     - high
     - BIST entry clears the run bit and the table-valid bit; the datapath restarts only after
       software reloads the table and sets both again.
     - ``test=bist``
   * - 3
     - An APB table access could meet a trainer read on the single-port table.
     - medium
     - Table accesses while running end with ``pslverr`` and leave the macro untouched.
     - ``test=table``
   * - 4
     - A core reset during an APB read could return corrupted data without an error.
     - medium
     - The core's read-data and error holding registers have no reset and are loaded only before
       the acknowledge rises.
     - ``test=apb_core_reset`` (``rst_n`` swept across a read's completion)

Found after freeze
------------------

This fault was found by a bench run after RTL freeze. The RTL stays frozen, so the interface was
corrected to the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The interface allowed the first BIST access 16 cycles after ``mbist_en`` rises. With a
       tap-bank pass in the last slot, entries 1 to 4 cycles after an ``in_valid`` open BIST only
       in cycles 20 to 17, so that access was ignored and its read gave no data.
     - medium
     - The interface bound is corrected from 16 to 22 cycles, derived from the busy flags and the
       slot schedule in the specification. The RTL is frozen and unchanged.
     - ``test=bist_entry`` (entry in each cycle of a slot, first access in cycle 22)

Found at release 1.0
--------------------

Reading release 1.0 as a chip integrator would, and running its release bars, gave four
findings (H1 to H4). The release 1.1 build of their fixes gave a fifth (H5). None changes the RTL
or the final revision's function.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A release counts only the design's own bench for mutants. The final revision's own bench,
       the tracking testbench, caught 21 of 30 mutants over all modules against the release bar of
       85%, although every ordinary run passed with the base testbench as extra bench.
     - high
     - The tracking testbench takes in the base's directed runs (``test=base_cases`` and
       ``test=base_directed``) with every check of both, and the extra bench is removed. The own
       bench alone catches 27 of 30 and 19 of 20.
     - The final revision's release run, and runs ``mut_before`` and ``mut_after`` (Final
       revision testbench on its own)
   * - H2
     - The release bars had never been run. ``make signoff`` had no way to run them, so a clean
       checkout could not show that a release passes them.
     - medium
     - ``make signoff SIGNOFF_RELEASE=1`` runs ``signoff run --release`` on each revision after
       its sign-off and project checks, into a folder of its own, and fails on any verdict but
       PASS or OPEN.
     - Release bars on release 1.0 (base PASS, final FAIL on mutants), and the release runs of
       release 1.1
   * - H3
     - The typical-corner timing model missed the block's hold by 49 ps at ``in_symbol[0]`` and
       36 ps at ``mbist_select[0]`` (tolerance 35 ps), because each input ran up to 1 mm from its
       pin to its first cell and the model lumps that net into the pin.
     - medium
     - Each west input and each select input of the test port is buffered beside its pin, the
       buffers held in a region at the core edge. Two attempts that held the capture registers at
       their pins stalled detailed routing.
     - ``make views-check``, runs west4 and west4_final (Input nets at the pins), and the
       release build
   * - H4
     - The clock insertion and macro balance check read the clock-tree database, before routing,
       hold repair and fill, so a routed detour or a hold buffer on a macro clock was never seen.
     - low
     - The check reads the routed final database with slow-corner parasitics that it extracts
       itself, and refuses an older, non-standard or incomplete SPEF.
     - ``make clock-skew`` and its three bad inputs on the routed database (Clock balance on the
       routed layout)
   * - H5
     - In the release 1.1 build the input buffers of H3 shifted the base's placement a little. The
       tree builder then could not keep its buffer distance and built a deep tree, whose B
       capture branch is routed across the tap banks. Its flops come up to 0.809 ns after their
       macros (0.345 ns in the final revision), and 62 clock buffers on one VDD rail put its via
       stacks at 134% of the DC current density limit.
     - high
     - None yet. Turning skew on purpose off changed nothing, and a 600 um buffer distance
       stalled detailed routing on the open Metal5 column beside the tap banks' slit. In release
       1.2 the grid check passes on every database (worst 99.4%, on the same rail), but the clock
       balance check fails on all three. Its cause is the tap banks' two capture gates, each of
       which clocks the capture flops of all four banks through a branch 5 to 10 buffers deep,
       and the macros' hang points. Gate copies for each macro and macro clocks that shadow the
       capture flops' branches passed the clock check in trial builds of both revisions, but the
       final revision's trial then missed the grid check at 126.9% on that rail, so they are off.
       The clock miss stays open in ``signoff/pending``. Release 1.3 fixes it by K1 and K2.
     - ``make clock-skew`` and ``make grid-em`` on the release 1.1 build (Clock skew and grid
       current on the release 1.1 base), the release 1.2 build (Release 1.2), and trial builds
       cg1 and cg1_final (Capture gate copies and macro clock shadows)

Found at release 1.2
--------------------

Reading release 1.2 as a chip integrator would gave four findings (K1 to K4). None changes the
RTL or either revision's function.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The base's worst grid via stood at 99.4% of its DC current limit, on the VDD rail at
       y = 816.48 um over the north tap banks' pin edge, and the gate copies of H5 took it to
       122.9 to 126.9% in the final revision. The legalizer keeps every cell out of a capture
       strip but its flops, so the clock cells that the tree builder sets among those flops were
       pushed onto the two rows of that rail: 111 of them in the base.
     - high
     - Once the tree is built, every clock cell and clock gate within 5 um of a capture strip
       joins the strip's region and is legalized among its flops.
     - ``make grid-em`` with the rail's rank and ``scripts/rail_clock_cells.tcl``, trial t13
       (Clock cells in the capture strips): the rail falls to 35.6% and 40.1%
   * - K2
     - The routed clock balance check failed on all three databases of release 1.2 (H5). Its
       first fix left one clock leaf at 9 loads and two scan enable nets at 11, and the flow's
       limit report did not count the scan enable nets at the final stage, since the timer checks
       no limit on a net that case analysis holds constant.
     - high
     - Gate copies for each tap bank, with a scan enable buffer of their own; macro clocks that
       shadow their capture flops' branches, trimmed on the placement estimates; the limit report
       frees the mode ports.
     - ``make clock-skew`` on trials t13_first, t13_second and t13 (Clock cells in the capture
       strips), and the release 1.3 build
   * - K3
     - The base lost 0.674 ns of setup in release 1.2 on the test port's read path from
       ``u_buffer.last_bank[0]`` to ``u_test.mbist_rdata[54]``, whose select net carries about
       0.4 pF and whose gates lie on both sides of the tap banks.
     - medium
     - None aimed at the path. With K1 and K2 the base's sign-off setup is +1.324 ns in trial t13,
       where the worst path is a buffer bank's read. The test port path, timed by one script on
       each layout's sign-off parasitics, goes from +0.539 to +1.850 ns, 1.2 ns of it in its data
       path, where repair sized and buffered two of its long nets differently; its select net
       (386 fF) and the places of its gates are much as before. Which change of release 1.2 moved
       it was not traced.
     - Trial t13 (Clock cells in the capture strips), and the release 1.3 build
   * - K4
     - The final revision's builds took the base's grid database as it stood where one existed,
       so a changed grid setting left trial cg3_final on the old grid.
     - medium
     - The final revision's targets run the base's grid stage by content first, the metal ECO
       brings the final revision up to date first, and a trial settings file counts as a stage
       input.
     - Run t4 (A grid setting rebuilds both revisions)

Found at release 1.3
--------------------

The release 1.3 build gave two more findings (L1 and L2). Neither changes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The final revision's and the metal ECO's timing models differ from the block by 35.9 ps at
       ``mbist_ren`` (hold, typical corner), against 35 ps. That input had no buffer beside its
       pin, and the model lumps its 178 fF net into the pin.
     - medium
     - ``mbist_ren`` is buffered beside its pin, as the select inputs are (after the release).
     - ``make views-check`` on the release 1.3 build (failed) and trial t14 (passed within
       15.7 ps); releases 1.4 and 1.5 (passed within 11.5 ps on the final revision)
   * - L2
     - Two of the metal ECO's bad-input cases fail: the fill stage's timing gate gets a start
       report that no longer makes a bad input once the layout's hold is positive, and the proof
       of the unchanged netlist ends with no answer, not a difference, with the copied capture
       gates unpaired.
     - low
     - Each case gets a successor whose input is bad on its own: the timing gate's copy of the
       constraints raises the hold uncertainty of ``clk`` to 0.35 ns, and the proof must name the
       changed register among the points that differ, which the proof now prints also when the
       checker gives no verdict (after the release). The two old forms stay in and run as listed
       misses, in ``signoff/pending``.
     - ``make metal-eco-rejects`` on the release 1.3 build (failed 2 of 9); the same check of
       commit 5674464's successor on that build (passed, 2 listed misses)

Found at release 1.4
--------------------

The release 1.4 build and trial t15 gave four more findings (M1 to M4). None changes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The final revision fails sign-off's electrical check: two test enable pins of the tap
       banks' capture gates slew 2.640 and 2.596 ns at the slow corner, against 2.507 ns. One
       buffer drives the port A capture gate and its three copies across the die over 0.77 pF,
       and the net was dont_touch, so no repair reached it. Release 1.3's base already had such a
       pin at 95% of the limit.
     - high
     - The copies' own scan enable net is left to the later stages' repair (after the build).
     - sign-off on the release 1.4 build (failed); trial t15 (electrical passed on both
       revisions); release 1.5 (electrical passed on all three databases)
   * - M2
     - The metal ECO's wiring on the nearest spare cluster leaves one short against a held
       Metal2 wire over the spare inverter's output pin, and the ECO stops.
     - high
     - The ECO wires the change on the next cluster where one does not route, up to three
       (after the build).
     - the release 1.4 build (failed); runs eco14 and t15 (routed on cluster ``e29``); release
       1.5 (``e33`` left out, ``e29`` routed)
   * - M3
     - The final revision's sign-off rebuilds the base's grid through a make that inherits the
       final revision's variables, and so resynthesizes the base's build folder from the final
       sources after the base's sign-off (releases 1.3 and 1.4). No signed-off layout was
       changed.
     - medium
     - The make below sets the base's variables back (after the build).
     - the release 1.4 build's files and log (Release 1.4, Not done); release 1.5 (the base's
       synthesis and grid files kept their times from before its sign-off)
   * - M4
     - The metal ECO reroutes each changed net in Metal1 to Metal3 from scratch. On the release
       1.4 layouts the changed net ``_04912_`` had a Metal4 wire with two Via3 cuts, which the
       reroute dropped, so sign-off's frozen check fails on Via3 and Metal4; the held-wire check
       skipped the changed nets and passed.
     - high
     - The held-wire check now holds the changed nets to their wiring above the ECO's top layer,
       and the splice puts that wiring back onto each rerouted net where its cuts up from the top
       layer land on the new wiring, and fails where one does not (after the build).
     - trial t15's ECO: sign-off's frozen check failed before the mend, and after it the ECO
       ended in SIGNOFF PASS with every project check; the held-wire check failed on the ECOs of
       t15 and eco14 before the mend and passed on release 1.3's; release 1.5 (frozen passed,
       13 of 13)

Found at release 1.5
--------------------

Trials t15 to t19 and the synthesis log of the release 1.5 build gave three more findings (N1 to
N3). None changes the RTL, and only N3 changes the flow. N2 gained a proof after the release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - The base's sign-off setup margin falls to +0.754 ns on the group buffer's read select
       (``u_buffer.last_bank[0]`` to ``u_interp.slot_sample[7]``), where the flow reads +1.251
       ns. Four of the path's nets slew 0.96 to 1.37 ns, under the cells' limits, so no repair
       touches them, and the flow times the slow corner on nominal capacitance while sign-off
       scales it by 1.12.
     - low
     - None. A slew target of 1.0 ns in the routed repairs brought the base to +1.129 ns, but
       the final revision then did not route. A delay target of 8.0 ns on the select's paths
       alone brought the base to +1.354 ns, but cost the final revision 0.85 ns on another long
       net. The flow keeps neither, and a copy of the select register on each side of the tap
       banks was not tried.
     - Trials t16 to t19 (``runs/slew_target.rst``)
   * - N2
     - Synthesis warns that three indexed part-selects can read past the end of their word
       (``dfe_interpolator`` line 106, ``dfe_trainer_control`` lines 304 and 305). Out of range,
       simulation gives x and the netlist any value.
     - low
     - None in the RTL. The indices are ``ahead_position`` and ``replay_position``, which the
       framer and the trainer control count from 0 to 5 and then wrap, and ``level_position``,
       which wraps at 20. A proof now holds these ranges in every state reachable from reset with
       scan shift off, in the base and the final revision. Scan shift can still load any value
       into them, which only test patterns see.
     - Range proofs of the three positions (``make position-proofs``): all three proved on each
       revision, and each wrong wrap value found by a counterexample
       (``runs/position_proofs.rst``)
   * - N3
     - On the final layout of trial t19 the metal ECO routed on its first cluster, and its splice
       then failed: the new Metal3 wiring of ``_04912_`` missed one of the two Via3 cuts of that
       net's held Metal4 wire. The ECO tries the next cluster only where patching or routing
       fails, so it stops.
     - medium
     - A failed splice now also moves the change to the next cluster (after the release).
     - Trial t19's ECO made again (``e33`` left out, ``e29`` spliced, held-wire check and both
       proofs passed); run t20, the same on the release 1.5 build, made the release's ECO layout
       again with identical DEF, netlist and GDS shapes (``runs/slew_target.rst``)

Found for release 1.6
---------------------

Reading release 1.5 for power and for hand-off gave four more findings (O1 to O4), and the
release 1.6 flow a fifth (O5). Only O1
changes the final revision's RTL, through the patch reviewed below (P1 to P6).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The final revision drew 25.22 mW on ``test=track_workload``, 6.7 mW of it in the clock
       pins of free-running flops in the lanes and the trainer control, whose outputs change on
       15.5%, 17.2% and 0.64% of cycles.
     - medium
     - ``eco/power.patch`` puts 1,348 of those flops behind 29 clock gates. The layout gives
       setup slack over 1.0 ns back for power on global routes. The final revision draws
       21.48 mW (goal at most 22.70 mW) and the base 27.03 mW (release 1.5: 26.96 mW).
     - ``make final-signoff`` with the goal on ``power_mw``, ``make power-proofs``, the locked
       testbench and its mutants (run records Clock gating of the final revision's lanes and
       trainer control, and Power recovery)
   * - O2
     - The kit's extra DRC rules had never run on any database, since a release of over 10,000
       cells leaves them out, and a chip integrator runs them.
     - medium
     - All three sign-off configurations run them. No database has a marker.
     - The drc check of ``make final-signoff`` (47.4 minutes) and ``make final-eco-signoff``
       (55.2 minutes), and the base's first run (48.8 minutes) (run record Full DRC deck)
   * - O3
     - The flow timed the slow corner on nominal wires and on the kit's own slow views, so on
       long nets it read 0.3 to 0.5 ns more setup margin than sign-off, which any recovery
       would have spent.
     - medium
     - The flow reads the platform's slow views and scales its extraction to sign-off's wires,
       and repairs setup and hold on them after routing. It now reads 0.05 to 0.15 ns less
       than sign-off on the ten worst endpoints of each revision. The base's read select signs
       off at +1.137 ns, so no register copy was needed. The flow's timer still reads some
       multiplier arcs slower than sign-off's on the same parasitics, so the 0.1 ns agreement
       is met on the final revision's worst path and missed on the base's by 0.051 ns.
     - Trials t21 and b1 to b3 (run record Flow timing brought to sign-off's slow corner)
   * - O4
     - The integration notes gave release 1.3's power figures, and the README did not say how
       to stop a release run safely.
     - low
     - The notes give this release's figures by database, and the README tells you to stop a
       run by its process group.
     - None, the documents only
   * - O5
     - The base of the release 1.6 flow missed the clock balance on 3 of 13 macro clock pins
       (worst -0.418 ns against 0.300). A shadow ``sg13g2_buf_2`` drives the capture gate
       copies of two banks over long wires, and the clock tree stage's placement estimates
       read it 0.3 ns too fast.
     - medium
     - The first two routed repair rounds trim the macro clocks again on extracted wires. A late
       port's shadow buffer moves up past one level where that level's timed delay brings it
       nearer, and a level over 0.4 ns is sized up. The base balances within -0.127 to
       +0.149 ns and the final revision within -0.250 to +0.129 ns.
     - ``make clock-skew`` on trials t24d and t24e (run record Macro clock trims on the routed
       layout)

Review of the final revision
----------------------------

The tracking plan of the final revision was reviewed by working cases through it (T1 to T4).
After the plan was fixed, the changed specification had one review, given only the requirements
and the specification, that worked concrete cases through it (T5 to T9). That review found sound
the error line at 9, 10 and 14 or more cycles of spacing and after long gaps, the regressor
positions, the ranges of ``v`` and ``delta``, ``sat18`` at both ends, nudges with loads and adds in
both halves, ``TRACK_STEP`` at 0 and written while running, the clearing of pending nudges, and
tap writes across a slot boundary.

Each fault below is covered by a run of the tracking testbench (``tb/dfe_tracking_tb.sv``),
except T9, which concerned the documents only. In the final revision the base's runs named in the
sections above play inside ``test=base_cases`` (short, seg6, seg1024, lost and workload) and
``test=base_directed`` (the other seven) of that testbench. No run of that testbench had been made on the
final RTL when T5 to T9 were added.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With slots 9 cycles apart, a single error register took the next symbol's error from
       cycle 4 on, so taps 4 to 8 of every lane got symbol ``n + 1``'s error with symbol ``n``'s
       regressor, and after a long gap every tap did.
     - high
     - A two-entry error line shifts at each decision, and an apply register loaded once per
       slot (at the end of cycle -1 since T5) takes symbol ``n``'s entry. The lanes read only the
       apply register.
     - ``test=track_slots``, ``test=track_gaps``
   * - T2
     - Only the write enable was qualified by the interpolator's half, so with a nudge in every
       slot lane 8 took lane 0's step or estimate in slot 0 of a segment.
     - medium
     - Each lane has an interpolator write for its own half and a separate nudge enable. Load
       and step apply only under the first, and the step is 0 otherwise.
     - ``test=track_halves``
   * - T3
     - The model's check that a load after an active bracket equals the live value plus the step
       failed once a nudge had landed, so no tracking case could be generated.
     - medium
     - The model keeps the interpolated value and the tracking sum apart, checks the bracket's
       end on the first, and compares their sum with the live tap.
     - ``test=track_chain``, and the model's check in every tracking case
   * - T4
     - A new tracking register would have left ``TRACK_STEP`` at 0x014 dead, with two names for
       one function.
     - low
     - ``TRACK_STEP`` at 0x014 is the tracking step, 0 for off, taken into use only while
       ``run`` is low like ``TRAIN_STEP``.
     - ``test=track_register``
   * - T5
     - With slots exactly 9 cycles apart, cycle 9 of one slot is cycle 0 of the next. An apply
       register loaded at the end of cycle 0 reached the lanes' stage only in cycle 2, so the
       tap-0 writes at the end of cycle 1 (``f_0``, ``f_8``, ``f_16``, ``f_24``, ``b_1``,
       ``b_10`` and so on) took the previous slot's entry at any spacing.
     - medium
     - The apply register is loaded at the edge that ends cycle -1, with the framer's accept
       (``slot_accept``) as its enable, and holds in cycles 0 to 8. The lane stage holds the
       entry in cycles 1 to 9.
     - ``test=track_slots`` (bit-exact at 9 and 10 cycles of spacing, with tap 0 of every lane
       nudged)
   * - T6
     - ``b_1`` could be read as taken in cycle 1 or from its flop in cycle 10, which by then holds
       the nudge written in the same slot. With a nudge in every slot the two readings differ by
       up to 7 LSB of ``y`` in every output.
     - low
     - The slicer registers ``b_1`` in cycle 1, as in the base, and the selection in cycle 10
       uses that register. Symbol ``m`` sees the nudges up to ``m - 3`` in every tap.
     - ``test=track_slots``
   * - T7
     - The interpolation text, which named no revision, said that an add writes ``live + step``
       without saturation and that the live value never leaves its bracket. In the final revision
       at step 6, a tap at ``16 * 8191`` with a ``delta`` of -2,048 saturates to 131,071, beyond
       the bracket's end.
     - low
     - Both statements are marked as the base revision's and refer to the tracking section's
       table of written values.
     - ``test=track_saturate``
   * - T8
     - The drift run had no pass limit, only a ratio ``R`` clearly below 1.
     - low
     - The run fails when ``R`` is above 0.8. The model gives 0.2563 for the drift case.
     - ``test=track_drift``, and the goal of at most 0.8 on ``tracking_mse_ratio`` in the final
       revision's sign-off configuration
   * - T9
     - Four figures were wrong. An error of 256 times a sample of 511 gives 2,044 at step 6, not
       2,048 (only -512 gives 2,048). ``e_n`` from -400 to 399 fits in 10 bits, not 11. The
       floorplan's ``1.591 + 0.843 / 0.5`` is 3.277 mm2, not 3.297. The core of 2,580.48 x
       1,277.64 um is 3.297 mm2 at 2.02:1, because only the die is exactly 2:1, and the base
       utilization is 49.4%.
     - low
     - All corrected. The largest nudge is given for ``q_n`` of -256 and a sample of -512, and
       the floorplan derives the row count that keeps the die 2:1 with whole sites, 49.4% for the
       base netlist and about 53.4% for the final one at 8% more logic.
     - None, the documents only

Review of the impulse guard
---------------------------

The impulse guard of the final revision's metal ECO was reviewed once, given only the
requirements and the changed specification, by working cases through them (G1 to G12). The
specification, interface, model and cases were then changed as below. The runs named are those of
the tracking testbench on the ECO's copy (``eco/guard/tb.patch``). That review found sound the
threshold arithmetic (an error of 64 or more is exactly ``m`` of 6 or more, reached only for
``|y|`` of 176 or more), the guard at saturation, the base's outputs with ``TRACK_STEP`` at 0, the
timing of the guard ahead of the apply register, and the unchanged latency and throughput.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - After an impulse at symbol ``p`` of ``track_impulse`` the guard drops ``p``'s nudge, so the
       taps and outputs from ``p + 3`` on differ from the final revision's. The text said that
       decisions and soft outputs were the final revision's.
     - medium
     - Only the equations are unchanged. Outputs equal the final revision's up to ``n + 2`` for
       the first guarded symbol ``n`` and can differ from ``n + 3`` on, in both documents.
     - None, the documents only
   * - G2
     - The hot input of ``track_saturate`` has 1,107 of its errors at the guard, and its taps no
       longer clamp at the top of ``sat18``. The text did not say which cases change.
     - medium
     - Every tracking case's expected file comes from the guarded model. Only ``track_saturate``
       changes: it takes seed 16, which clamps five taps at each end. The guarded bounds are
       given.
     - ``test=track_guard``, which plays ``track_saturate`` last, and the model's check that the
       case clamps at both ends
   * - G3
     - An ECO that moved the drift figure from 0.2563 to 0.70 passed every stated check.
     - medium
     - ``track_drift_off`` and ``track_drift_on`` keep their expected files byte for byte, so
       the bit-exact runs hold ``R`` at 0.2563.
     - ``test=track_drift``, and the goals on ``tracking_mse_ratio`` (0.2537 to 0.2589) and
       ``impulse_guard_ratio`` (at most 0.5) in the metal ECO's sign-off configuration
   * - G4
     - An exponent taken from the one's complement of a negative error guards -65 but not -64.
       A comparison above 64, or a guard of 7, also survives ``track_impulse``, which runs at
       step 6 only.
     - medium
     - Directed cases ``track_guard6`` and ``track_guard10`` set errors of 399, -400, +-64, +-65
       and +-63 exactly, and put a dropped symbol between kept ones with slots 9, 15, 16 and 40
       cycles apart. The model finds nine wrong guards, each changing both cases.
     - ``test=track_guard``
   * - G5
     - With the start taps and a post-echo of 0.6, a symbol at +7 after another at +7 gives
       ``y`` of 179 and is guarded without any impulse. The interface said that only impulse
       noise reaches the guard.
     - medium
     - Both documents give the rule: every output 64 or more beyond an outer level, whatever the
       cause, with that example and ``track_saturate``. The study's clean inputs reach the guard
       at most twice (in service at step 8).
     - None, the documents only
   * - G6
     - "Its slot" read as the slot of the guarded symbol ``n``. The text also left open whether a
       dropped entry could cancel or shift the nudges of ``n - 1`` and ``n + 1``.
     - low
     - The slot that decides ``n + 2`` writes only the interpolator's values. A dropped entry
       still shifts the line with its valid bit cleared, as for an error of 0. Only the nudge
       enable reads that bit.
     - ``test=track_guard`` (slots 9, 15, 16 and 40 cycles apart)
   * - G7
     - The specification gave no rule for choosing ``G`` and did not say which inputs and steps
       the 2.7 to 3.5% covered.
     - low
     - ``G`` is the smallest guard that keeps every input without impulses within 1%. The
       specification and the run record give the figures for 4 to 8 with their steps.
     - None, the documents only
   * - G8
     - The mask was called "out of the bursts' reach", but decision feedback carries a burst
       further. No figure over every output was given.
     - low
     - The mask is called the feedforward reach. The whole case is 0.8902 of its figure without
       the guard.
     - ``test=track_drift``, which plays ``track_impulse`` after the drift cases
   * - G9
     - The text did not say in which release the ECO comes, and the interface intro named two
       revisions only.
     - low
     - Releases 1.0 and 1.1 have no guard. Release 1.2 adds spare cells and the ECO, the third
       database, handed over beside the two revisions. The interface intro names the ECO.
     - None, the documents only
   * - G10
     - Software can't tell the ECO from the final revision: ``ID`` and ``TRACK_STEP`` are the
       same in both.
     - low
     - The interface says so. The guard is turned off only with tracking, by ``TRACK_STEP`` at 0.
     - None, the documents only
   * - G11
     - The step bounds (largest nudge 2,048) were the unguarded design's.
     - low
     - With the guard, ``|v|`` is at most 16,384 and 3,584, and ``delta`` is at most
       ``2^(14 - s)``. The legal range stays 6 to 10.
     - None, the documents only
   * - G12
     - The 40-second budget of the bench was not checked for the added runs.
     - low
     - The specification gives the added length (10,624 symbols) and keeps the budget.
     - The bench's own run time, when the ECO's runs are added

Review of the power patch
-------------------------

The clock gates of ``eco/power.patch`` were reviewed given the patch, the specification and the
run record Power breakdown of release 1.5, by working cases cycle by cycle through the patched
copy and the series without the patch (P1 to P6). ``make final-bench`` on the patched copy
passed (design 14 of 14, bench 16 of 16, ``bench_tracking_mse_ratio`` 0.2563). Two probe copies
were run through the same bench with one term dropped from ``dfe_equalizer.v`` itself. Without
``lanes_product`` in ``lanes_back`` six runs failed (``track_saturate`` at output 21, for
instance), and without ``lanes_apply`` in ``lanes_front`` every run passed (P2). The review found
sound a slot starting on the cycle after the previous one ends and one ten cycles later, ``run``
falling mid-slot and rising at a start, a core reset mid-slot (the enable flops and the gated
registers reset together, and with the front gate shut in the first cycle after the release a
free clock would load the reset values), the apply register loading at the end of cycle -1 with
the front gate shut, an accepted slot without ``slot_valid`` included, a trainer ``start`` during
a replay, a table address request in a slot start cycle, ``start`` and ``slot_start`` together at
the slot gate, the asynchronous reset of gated registers with their gate shut, scan shift with
``scan_en`` high (every new gate opens through its test enable), ``scan_mode`` (which no new logic
reads), the glitch safety of every new gate (each enable is launched at a rising edge of ``clk``
or of a gated branch of it, while the latch is shut), and the short enables of the lanes, the
slot gate, the header gate and the table address gate.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``u_sequence_gate`` and ``u_step_gate`` take unregistered enables from deep cones. In a
       slot start where a header takes effect, ``fetch_event`` comes through ``first_index``
       (two 24-bit adds), ``first_distance`` and the state logic, and the step gate takes
       ``collect_event`` and ``ready_event`` (24-bit compares with ``symbol_index``) and
       ``train_go`` (the ``pass_number`` compare and ``pass_allow``). These paths now end at a
       gate's enable, whose clock pin comes ahead of the leaf flops by the branch's buffers. The
       same cone ends at ``ready_index``, the worst endpoint of the patched synthesis (-1.989 ns
       with ideal clocks), and the layout estimate leaves 0.03 ns. No timing after clock tree
       synthesis has been run, so this is a risk and not a seen failure.
     - medium
     - None needed. On the routed final revision sign-off times both enables against the
       gates' own clock pins: ``u_step_gate`` at +1.383 ns and ``u_sequence_gate`` at
       +2.604 ns at the slow corner, against a worst path of +1.000 ns.
     - ``make final-signoff``, slack check (run record Power recovery)
   * - P2
     - Nothing checks ``lanes_apply`` in ``dfe_equalizer.v``. With the term dropped there, the
       bench passed 16 of 16 with the same figures, and the proof's bad input
       ``fb-lane-no-apply`` drops it from the wrapper's copy only. Without the term, a stop
       between slots with ``apply_enable`` at 1 leaves every lane's ``nudge_write`` at 1 until
       cycle 0 of the next slot, so the patch's claim that no register changes fails there while no output does.
       The enable logic of the equalizer as built rests on reading, since the whole equalizer is
       not proved.
     - medium
     - Open. Put the three enable flops and ``lanes_front`` and ``lanes_back`` in a small module
       that both the equalizer and the proof wrappers instantiate, and take the bad inputs from
       the RTL copy as the trainer control's is taken. Otherwise add a bench assertion that
       each lane's nudge stage matches the apply register whenever the front gate is shut.
     - None
   * - P3
     - The lane wrappers do not drive the lanes as ``dfe_equalizer`` does. They take
       ``read_select`` and ``write_select`` as independent free inputs, while the equalizer's
       ``write_select`` is its ``read_select`` one cycle late. The proofs of equality stay sound
       because the wrapper is the more general case. But ``fb-lane-no-apply`` differs only
       through a tap write with no read in the cycle before, which the equalizer never makes, so
       it does not show that the term matters in the design (P2). The feedback wrappers also fix
       ``TAP_COUNT`` at 9, so a part lane (``FB_TAPS`` of 96 gives one of 6 taps) is not proved.
       Both revisions use 72, which has none.
     - low
     - Open. State both differences in the run record, and derive the selects from one slot
       counter in the wrappers if the proof still closes.
     - None
   * - P4
     - ``lanes_apply`` follows ``slot_accept | ~run``, so the front gate of every lane opens on
       every cycle while ``run`` is low (from reset to the first start, after a stop and after
       BIST entry). The read stages then run free while the block is stopped, although
       ``apply_enable`` changes only on the first stopped cycle. The workload estimate does not
       show this, because ``run`` stays high in it.
     - low
     - Open. Load ``lanes_apply`` from ``slot_accept`` and the first cycle of ``run`` low (``run``
       of the cycle before and not ``run``), which keeps every register as a free clock loads it.
     - None
   * - P5
     - Scan capture differs from the series without the patch. The 1,348 flops that captured on
       every capture pulse now capture only when their gate's enable, formed from scanned
       state, is set. Shift is unchanged. Fault coverage, stitching and the scan shift
       simulation have not been run on the patched netlist.
     - low
     - Partly. Stitching and the scan shift simulation ran on the patched netlist and passed.
       The project has no fault coverage check, so the capture coverage of the gated flops was
       not measured.
     - ``make final-signoff``, scan shift simulation and the routed layout check
   * - P6
     - The specification's section Clocking lists every gated group but names neither the 24
       lane gates, the five trainer control gates nor the three enable flops. The patch's
       comments cite the breakdown by file name instead of by title and section.
     - low
     - Clocking in the specification now lists the 29 gates and the three enable flops, and
       the patch's comments cite the run record Power breakdown of release 1.5.
     - None, the documents only
