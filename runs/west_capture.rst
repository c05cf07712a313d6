Input nets at the pins
======================

The hand-off timing model stands for the routed block at each port. It lumps the net from a pin to
the first cell behind it into the pin's capacitance and takes the wire inside from an ideal
driver, so where that net is long its hold at the port is optimistic. In the base layout
``in_symbol[0]`` ran 0.25 pF from its pin at x = 1 um to a hold buffer at x = 841 um, because the
global placer pulls the framer to the east end of the south channel, and the select inputs of the
memory test port ran as far to the test port's registers. The typical-corner views check then
missed at two ports (Hand-off views of the base revision, section Comparison)::

    views-check: typ FAIL, 2 faults
      hold at in_symbol[0]: block 0.2171, model 0.2515, drive -0.0830 ns
      hold at mbist_select[0]: block 0.2019, model 0.2444, drive -0.0781 ns

The ports that already had a buffer at their pin (``in_valid``, ``in_seg_sync``,
``in_group_start``) agreed within 10 ps at every corner, although their registers lay up to
2,119 um away. The figure that the check holds to 35 ps is the slack difference after the
driving cell's delay difference is taken out (the residual below), which was -48.7 ps at
``in_symbol[0]`` and -35.6 ps at ``mbist_select[0]`` at the typical corner.

Three changes to global placement were tried on the inputs ``in_*`` and ``mbist_select*``. Each
run started from a copy of ``build/mangaba_dfe`` and was built with ``make gds`` at 8 threads.
Synthesis, floorplan, grid and scan swap gave the base's files byte for byte (``3_pdn.def`` and
``3_pdn.odb`` included), so outline, pins, pin order, macro places and grid are the base's. Runs
west3, west4 and west4_final were built from an export of the committed tree with the change
applied.

Attempt 1: capture registers held at the pins
---------------------------------------------

Run west1 gave the 17 capture registers (``u_framer.pin_*`` and ``u_test.select_seen``) one
INCLUSIVE region for each edge before global placement, as the flow does for the SRAM read
capture flops. The regions started at the core edge in front of the pins, 10 um beyond the outer
pins and deep enough for 40% density (48 um on the west edge, 25 um on the north edge). The
registers ended within 72 um of their pins.

The placer, given the regions, laid the block out anew. The framer, the test port, trainer
control and the interpolator moved from the south east to the north east corner and the equalizer
to the south, and the whole layout came out close to a mirror of the base. Setup at global
placement fell from +1.423 to +0.670 ns. Global routing left 9.4% of the die over capacity and
ended at -0.134 ns hold at the tap banks' address registers::

    Startpoint: u_banks.a_address[2]$_DFF_P_
    Endpoint: u_banks.ram[3].u_ram.u_macro
               -0.134   slack (VIOLATED)

Detailed routing stood at 584 violations after the first repair pass (137 in the base), and still
at 257 after ten iterations and 19 minutes, when the run was stopped. Nearly all were Metal5
shorts over the tap banks at x = 1,000 to 1,100 um, on a few nets that repair had strung across
the tap banks from one channel to the other (``load_slew12899`` at y = 813 um driving
``rebuffer9368`` at y = 480 um). The base has such nets too, and routes them.

Attempt 2: the same regions, made after global placement
--------------------------------------------------------

Run west3 made the same regions after global placement and moved the registers into them, so
that the placer's result is the base's. Setup at placement and after the clock tree stayed with
the base (+1.415 and +1.501 ns), and the registers ended within 56 um of their pins. The 13
framer registers at the west edge now drive the framer logic at the east end of the south channel
and the four select registers the test port 800 um south of the north edge. At global routing
the first route left 8.8% of the die over capacity, but the repair and antenna routes that follow
it spilled onto the south buffer bank and the tap banks, where only Metal5 is free::

    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 216%
    near (1123.2, 316.8) um. With 4308 tracks over 115% and 3594 gcell edges short of free tracks

The stage ended at +0.104 ns setup (an output of the test port behind two slew buffers) and
-0.253 ns hold, with five limit misses. Detailed routing started at 61,599 violations and had
79,881 after its first iteration, and was stopped after 8 minutes.

A first run of this attempt (west2) is not counted. Its detailed placement stage read a
spare cell change to the flow that is not part of this record, and its figures mix the two.

Attempt 3: a buffer at each pin
-------------------------------

Run west4, the change now in ``flow/global_place.tcl``, leaves the registers where the placer
puts them and inserts a buffer (``sg13g2_buf_4``, the port buffer of the routing stage) on each
of the 17 inputs right after global placement. The buffers of each edge are held in an INCLUSIVE
region at the core edge in front of their pins, 20 um deep and 10 um beyond the outer pins, and
they and their pin nets are kept from repair with ``set_dont_touch``. The long net then lies
between the buffer and the register, inside the model's arcs, as it already did for
``in_valid``. The net from each pin to its first cell is at most 51 um (17 um for
``in_symbol[0]`` and 31 um for ``mbist_select[0]``).

The flow's own hold repair after the clock tree and on extracted wires handled the new nets.
Global routing ended at +0.863 ns and -0.080 ns, as the other changed runs did, and the repair on
extracted wires in detailed routing brought hold to +0.060 ns. Detailed routing passed as in the
base (133 violations after the first repair pass, none at the end) and took 4 minutes of routing
against 8. The views check passed at every corner, the pin file written with the views equals the
committed reference, and sign-off's slack, electrical and clocks
groups passed (``signoff run`` on a scratch copy of the configuration with ``[files]`` pointed
at ``build/west4``, ``--only slack,electrical,clocks``)::

    PASS  electrical   19 of 19 items passed, 387 s
    PASS  slack        39 of 39 items passed, 388 s
    PASS  clocks       16 of 16 items passed, 650 s
    figures: period_ns=10 setup_slack_ns=1.3627 hold_slack_ns=0.085728

The largest residual of the views check is now ``scan_in[2]``, whose chain starts at a flop that
scan stitching picks by location (-28.5 ps at the typical corner, against -48.7 ps at
``in_symbol[0]`` before).

Results
-------

Views check residuals of hold in ps (model minus block, with the drive difference taken out),
tolerance 35 ps:

.. list-table::
   :header-rows: 1

   * - Port
     - Corner
     - Base (``build/mangaba_dfe``)
     - Attempt 3 (``build/west4``)
   * - ``in_symbol[0]``
     - slow, typ, fast
     - -13.4, -48.7, -22.0
     - -6.7, -6.0, -5.3
   * - ``mbist_select[0]``
     - slow, typ, fast
     - -31.3, -35.6, -30.6
     - -6.5, -5.9, -5.2
   * - largest of all ports
     - typ
     - -48.7 (``in_symbol[0]``)
     - -28.5 (``scan_in[2]``)
   * - verdict
     - slow, typ, fast
     - pass, fail, pass
     - pass, pass, pass

Layout figures. Global routing's overflow is the share of the die over capacity after the first
route (GRT-9011), with the worst gcell. Router violations are those after the first repair pass
and at the end of the stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Attempt 1 (west1)
     - Attempt 2 (west3)
     - Attempt 3 (west4)
   * - setup at global placement (ns)
     - +1.423
     - +0.670
     - +1.415
     - +1.419
   * - setup / hold at global route (ns)
     - +1.219 / +0.036
     - +0.491 / -0.134
     - +0.104 / -0.253
     - +0.863 / -0.080
   * - global route overflow, worst gcell
     - 8.2%, 132%
     - 9.4%, 134%
     - 8.8%, 133% (216% after repair)
     - 8.9%, 132%
   * - router violations
     - 137, 0
     - 584, stopped at 257
     - 79,881 after the first iteration, stopped
     - 133, 0
   * - setup / hold, final stage (ns)
     - +1.174 / +0.061
     - -
     - -
     - +1.152 / +0.060
   * - sign-off setup, slow / hold, fast (ns)
     - +1.375 / +0.080
     - -
     - -
     - +1.363 / +0.086
   * - sign-off hold, slow (ns)
     - +0.244
     - -
     - -
     - +0.261
   * - electrical items passed
     - 19 of 19
     - -
     - -
     - 19 of 19
   * - ``in_symbol[0]``: register, first cell from pin (um)
     - 1,042, 1,028
     - 66, 76
     - 27, 51
     - 1,034, 17
   * - ``mbist_select[0]``: register, first cell from pin (um)
     - 1,136, 1,140
     - 31, 23
     - 31, 35
     - 1,138, 31

The base's sign-off figures are those of run full4, whose layout is byte for byte that of
``build/mangaba_dfe``. Distances are Manhattan between the pin's centre and the cell's centre, on
the final stage for the base and attempt 3 and on global route for attempts 1 and 2.

Final revision
--------------

The final revision was built with the change on the floorplan database of ``build/west4``
(``make final-gds`` with ``FINAL_BUILD=build/west4_final`` and ``BASE_BUILD=build/west4``), and its
views written and checked with ``REVISION=final``. Its routed layout passed the check against the
base's routed layout (outline, rows, tracks, pins, macros and grid), and its pin file equals the
reference. Before the change only ``mbist_select[0]`` missed, since the final's placement already
had a buffer 20 um from the ``in_symbol[0]`` pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final (``build/final``)
     - With the change (``build/west4_final``)
   * - ``in_symbol[0]`` residual, slow, typ, fast (ps)
     - -10.5, -9.0, -8.6
     - -7.4, -6.6, -6.1
   * - ``mbist_select[0]`` residual, slow, typ, fast (ps)
     - -12.7, -37.1, -29.3
     - -7.6, -6.7, -6.1
   * - largest residual at typ (ps)
     - -37.1 (``mbist_select[0]``)
     - -31.4 (``mbist_ren``)
   * - views check verdict, slow, typ, fast
     - pass, fail, pass
     - pass, pass, pass
   * - global route overflow, worst gcell
     - 9.8%, 135%
     - 9.0%, 134%
   * - router violations
     - 167, 0
     - 266, 0
   * - setup / hold, final stage (ns)
     - +0.928 / +0.060
     - +1.051 / +0.060
   * - sign-off setup, slow / hold, fast (ns)
     - +0.838 / +0.072
     - +1.288 / +0.069
   * - ``mbist_select[0]``: register, first cell from pin (um)
     - 974, 970
     - 974, 35

The final's sign-off figures before the change are those of its release run (final1). With the
change, its slack, electrical and clocks groups passed (``signoff run
signoff/mangaba_dfe_final.toml -D build=build/west4_final --only slack,electrical,clocks``), with
19 of 19 electrical items.

``mbist_ren`` is not in the list of buffered inputs. In ``build/west4_final`` its register and
its first cell lie 864 and 881 um from its pin, and its residual of -31.4 ps at the typical
corner is within the tolerance by 3.6 ps (-12.2 ps in ``build/final``).

Not checked
-----------

Attempts 1 and 2 were not routed to the end, so they have no views check and no sign-off figures.
Sign-off was run on attempt 3 for the slack, electrical and clocks groups only. Its clock skew
figure reads 0.839 ns against 0.383 ns in the base, while the clocks group passed. Each changed run
ended global routing with a hold miss (-0.08 to -0.25 ns), as run portreg1 did, because the
limit repairs, port buffers and legalization after that stage's hold repair undo part of it, and
only the repair on extracted wires in detailed routing mends it. The regions' sizes were not
varied.
