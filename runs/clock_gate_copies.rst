Capture gate copies and macro clock shadows
===========================================

The routed clock balance check fails on both revisions of release 1.2, as on release 1.1: macro
clocks come up to 0.475 ns away from the clocks of the flops that capture their read data,
against 0.300 ns (Release 1.2). This record traces the cause and tries a fix in the clock tree
stage, in two trial builds that are not part of the release.

Cause
-----

A walk of the clock nets in the release base's ``8_cts.odb``, from each macro port's capture
flops up to their clock gate, gives:

============================== ============================== ===================== ==========
Macro ports                    Capture gate                   Capture flops         Levels
============================== ============================== ===================== ==========
``u_banks.ram[0..3]``, port A  ``u_banks.u_a_capture_gate``   128, 32 per macro     6 to 10
``u_banks.ram[0..3]``, port B  ``u_banks.u_b_capture_gate``   128, 32 per macro     5 to 7
``u_buffer.bank[0..3]``        one gate per bank              64 per macro          3
``u_table.ram``                ``u_table.u_capture_gate``     64                    3
============================== ============================== ===================== ==========

Each tap bank capture gate clocks the read capture flops of all four tap banks, so its gated
branch spans them, and the tree builder balances a gated branch only coarsely: it is 5 to 10
buffers deep, and one port's own capture flops differ by up to four levels. The macros
themselves are hung on a copy of the nearest ungated leaf buffer, whose parent net can be far
away: ``u_banks.ram[0]`` and ``u_buffer.bank[0]`` hang on the same leaf, 231 and 408 um off.

Global-routing parasitics already show the misses. ``scripts/clock_skew.tcl``, run with
placement estimates or with ``estimate_parasitics -global_routing`` in place of the extracted
SPEF (a copy outside the project), gave on the release base:

==================================== ======================== ======================== ==========
Figure                               Clock tree, placement    Global route             Routed
==================================== ======================== ======================== ==========
Misses of the 13 macro clock pins    0                        4                        5
Worst flop minus macro (ns)          -0.232                   -0.415                   -0.475
Register insertion spread (ns)       0.306                    0.686                    0.623
==================================== ======================== ======================== ==========

So a fix can be judged at global route, in about four minutes from the clock tree stage.

Tries
-----

All three start from the release base's ``7_dpl.odb``, at 8 threads.

1. ``clock_tree_synthesis -clone_clock_gates``: the tree stage's log was line for line that of
   the release, so the tree builder copied no gate.
2. Shadows alone: each macro port is clocked by a shadow of one capture flop's gated branch
   (the flop of median depth): a buffer (``sg13g2_buf_2``) in place of the gate on the gate's
   own clock input, then a copy of each buffer of the branch, placed where that buffer stands.
   At global route the macros came early instead of late (flop minus macro -0.086 to +0.511 ns),
   with 4 misses, since one port's capture flops still spread over up to 0.57 ns.
3. Gate copies and shadows: before the tree is built, a gate that clocks the capture flops of
   several macros gets one copy for each further macro, placed at the centre of that macro's
   capture flops, with the same enable, test enable and clock. The shadows then stand in for the
   gate with ``sg13g2_buf_1``. This is the change in ``flow/cts.tcl``.

Try 3 made 6 gate copies (three for each tap bank capture gate) and 44 shadow buffers for the
26 macro clock pins. At global route it passed every pin (flop minus macro +0.052 to +0.194 ns,
register spread 0.369 ns). It was then built to GDS as trial build cg1 (base) and cg1_final
(the final revision, from the release's ``7_dpl.odb`` of the final revision).

Results
-------

The trial builds start from the release's ``7_dpl.odb`` of each revision (the trial's own
stages up to detailed placement were rebuilt and equal the release's byte for byte) and were
routed to GDS at 8 threads. The clock balance and grid current checks are the project's own
(``make clock-skew``, ``make grid-em``); the grid check read the current of a sign-off run
``--only equiv,structure,clocks,ir`` on each trial, which passed all four groups. A further run
``--only slack,electrical`` on each gave the slacks and failed the fanout limit, as below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.2
     - Base, trial cg1
     - Final, release 1.2
     - Final, trial cg1_final
   * - Clock balance misses, of 13 macro pins
     - 5
     - 0
     - 3
     - 0
   * - Flop minus macro (ns)
     - -0.475 to +0.270
     - +0.047 to +0.226
     - -0.079 to +0.545
     - +0.046 to +0.175
   * - Register insertion spread (ns)
     - 0.623
     - 0.362
     - 0.746
     - 0.394
   * - Clock buffers on the rows beside the VDD rail at y = 816.48 um
     - 2
     - 12
     - 2
     - 12
   * - Grid current density, worst
     - 99.4%, Via1 to Via4, VDD, x = 1,435 um, y = 816.48 um
     - 80.7%, Via1 to Via4, VSS, x = 785 um, y = 480.06 um
     - 72.1%, Via1 to Via4, VDD, x = 1,035 um, y = 393.12 um
     - 126.9%, failed, Via1 to Via4, VDD, x = 1,335 um, y = 816.48 um
   * - Flow's worst setup and hold (ns)
     - +0.814 and +0.061
     - +1.281 and +0.061
     - +1.378 and -0.003
     - +1.053 and +0.060
   * - Sign-off's worst setup and hold (ns)
     - +0.689 and +0.076
     - +1.268 and +0.079
     - +1.390 and +0.057
     - +1.328 and +0.078
   * - Sign-off's fanout limit
     - met
     - failed: 9 loads on ``clkbuf_leaf_27_clk``
     - met
     - failed: 9 loads on ``clkbuf_leaf_47_clk``

The change balances every macro port on both revisions, and the gate copies end the deep gated
branches across the tap banks. In both trials every macro is clocked 0.05 to 0.23 ns before its
capture flops, so a gate buffer slower than ``sg13g2_buf_1``, or one more level, would centre
them. But in both trials 12 clock buffers sit on the rows beside the VDD rail at y = 816.48 um,
which runs along the tap banks' north capture strip, where the release has 2. In the final
revision the via stacks of that rail at x = 1,335 um then carry 126.9% of the DC limit, the
miss of the release 1.1 base again. The base trial passed with its worst via at 80.7%, on
another rail.

The shadows also add a load to the clock input net of each capture gate without checking the
fanout limit, and in each trial one leaf net came to 9 loads, which sign-off's electrical check
fails at every corner of both modes. The flow's own limit report saw it only in the final trial.

Second trial
------------

Trial cg2_final, final revision only, changed two things: every shadow of a branch buffer is an
``sg13g2_buf_2`` instead of a copy of that buffer's master, so that the shadows draw less current,
and where the gate's clock net already has eight loads the shadow starts one level higher. It
was built from synthesis to GDS and signed off with ``--only ir,slack,electrical``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Final, trial cg2_final
   * - Clock balance misses, of 13 macro pins
     - 0 (at global route: flop minus macro -0.037 to +0.233 ns)
   * - Register and macro insertion spread (ns)
     - 0.418 and 0.468
   * - Shadow buffers
     - 45
   * - Grid current density, worst
     - 122.9%, failed, Via1 to Via4, VDD, x = 1,335 um, y = 816.48 um
   * - Flow's worst setup and hold (ns)
     - +1.081 and +0.060
   * - Sign-off's worst setup and hold (ns)
     - +1.307 and +0.079
   * - Sign-off's electrical check
     - passed, 19 of 19
   * - Sign-off's static drop
     - 0.15%

The fanout miss is gone, but the via stacks at x = 1,335 um still carry 122.9% of the limit. On
the two rows beside that rail, from x = 1,235 to 1,435 um, the release's final revision has 16
cells, one of them a clock buffer; the trial has 21, seven of them on the clock: the two gate
copies for ``u_banks.ram[3]``'s capture flops and five shadows. Those rows lie just above the
north tap banks' pin edge, where their capture flops and now their gates sit, and every cell
there toggles with the clock. A fix has to give that rail more current capacity (more via stacks
or straps over the tap banks' north edge) or keep the clock cells off those rows; neither was
tried. Two scan enable nets also drive 11 loads in the routed trial, since each gate copy takes
its test enable from the gate's own net. The flow's limit report showed them at global route but
not at the final stage, and sign-off's electrical check passed; why neither counts them there was
not traced, and the copies should take a scan enable net with room.

Third try: more cuts under the grid's straps
--------------------------------------------

The rails meet each TopMetal1 strap through a via stack with ``rail_via_columns`` cuts a level,
four in the flow. Six would carry the same current at two thirds of the density. Trial cg3_final
set six on cg2_final's flow, but ``make final-gds`` reads the base's grid database as it stands and
does not rebuild it, so cg3_final kept four columns and repeated cg2_final's figures (122.9%,
+1.307 and +0.079 ns). Trial cg4_final rebuilt the base's grid first (``make pdn``), which then
held via arrays of one row by six cuts. Its detailed routing began at 35,025 violations, against
5,304 in the release's final revision, and still stood at 12,966 in the fifth iteration, where the
release's had 15. The wider arrays take Metal2 and Metal3 tracks under every strap. The run was
stopped there, so the grid check was never reached, and six columns are not a fix as they stand.

The flow therefore keeps the change off (``macro_clock_shadows`` 0 in ``flow/settings.tcl``,
the code in ``flow/macro_clocks.tcl``). With it on, the committed procedures give the trial's
``8_cts.def`` byte for byte (build ``v_on``), and with it off the release's (build ``v_off``).
Both were made before the second trial's changes; the committed procedures are those of cg2_final,
whose flow with the switch off differs from v_off's only inside the switched code.

Not done
--------

- The rows beside the VDD rail at y = 816.48 um were not kept free of clock cells, and the grid
  was not made denser there; the one grid change tried, six cuts a level, stalled detailed
  routing. So the change has no grid fix yet.
- Only the sign-off groups named above were run on the trials: no DRC, LVS, bench, gate-level
  simulation, power, views or release bars.
- The ECO was not tried on a trial build.
