Metal ECO: impulse guard on spare cells
=======================================

The impulse guard (specification, section Tracking, Impulse guard) goes into the routed final
revision as a metal-only ECO. It uses spare cells that the layout already holds. No cell is
added, moved or resized. Only the nets whose pins change are routed again, and every other wire
stays as it was. You run it with::

   make final-metal-eco METAL_ECO_FROM=<routed final revision with spares> METAL_ECO_BUILD=<folder>

``METAL_ECO_FROM`` defaults to the final revision's build, and ``GUARD_BUILD`` names the folder
that the guard's synthesis (``make guard-synth``) writes to. The stage has these steps:

============================ ============================== =====================================
Step                         Script                         Result
============================ ============================== =====================================
Cone and spare mapping       ``scripts/metal_eco_cone.py``  ``11_metal_eco.plan``
Rewiring of the spares       ``flow/metal_eco.tcl``         ``11_metal_eco_patched.def``, ``.nets``
Routing of the changed nets  ``flow/metal_eco_route.tcl``   ``11_metal_eco_routed.def``
Splice into the patched DEF  ``scripts/metal_eco_def.py``   ``11_metal_eco_spliced.def``
Fill, checks and timing      ``flow/metal_eco_fill.tcl``    ``11_metal_eco.odb``
Final views and GDS          ``flow/final.tcl``             ``12_final.*``
Held-wire check              ``scripts/metal_eco_def.py``   ``logs/metal_eco_held.log``
Proof                        equivalence script (tools/)    ``equiv/``
============================ ============================== =====================================

The cone step simulates the routed netlist and the guard's synthesis from the same random states
(4,096 of them, registers and inputs named alike, ``scan_en`` and ``scan_mode`` at 0). It requires
exactly one register whose next state differs, with the new function implying the old one. It
then takes the fewest nets that feed the same module's registers whose product with the old
function gives the new one, and maps that product onto the fewest gates of one spare cluster,
small gates (inverter, NAND, NOR) first. The stage wires the nearest cluster that holds those
kinds. For routing, a session read from the patched DEF turns every other routed net into a
special net with the same shapes, routes the changed nets alone on Metal1 to Metal3
(``METAL_ECO_TOP_LAYER``) and writes them out. Their wiring is then spliced into the patched DEF.
The make target fails on any router or antenna violation, a negative slack, fill that changes,
a net other than the changed ones that differs from the start DEF, or a proof that does not pass.

Start layout
------------

``build/spares1_final`` held no routed layout with spares during this work. Its detailed route
stood at 36 Metal5 spacing markers over the tap banks (run record Spare cells), and the committed
flow does not place spares yet. The stage therefore ran on a stand-in start, which
``make metal-eco-standin`` made from ``build/final`` in ``build/metal_eco1_start``. One cluster of
the spare plan (``t01``, eleven cells) took the place of 13 fill cells beside the changed
register, on sites at least 0.48 um from every Metal1 signal wire. Only its two tie nets were
routed, by the ECO's own routing step, with no violation and no change of the worst slacks.
Note that a spare put in after routing is harder to reach than one that the flow places before
routing, so this start is the harder case for the router.

Change
------

The cone step found one changed register among the 8,623 that both netlists hold. Its new
function drops 1,699 of the 1,921 ones of the old function in the random states.

=============================== ==========================================================
Item                            Value
=============================== ==========================================================
Register                        ``u_equalizer.u_tracking.entry_newer[6]$_DFF_PP0_``, pin D
Old next state                  net ``_36788_``
New next state                  ``_36788_`` and not ``_35116_`` and not ``_04912_``
``_35116_``                     output of ``_71303_`` (``sg13g2_nand2_1``)
``_04912_``                     output of ``_41099_`` (``sg13g2_xor2_1``)
=============================== ==========================================================

The two terms equal the guard (error exponent below 6) wherever the old function is 1, which is
all that the product needs. They need not equal it elsewhere.

Spares used
-----------

The nearest cluster, ``t01``, lies 30.8 um from the centre of the register and the drivers of
the three input nets.

======== ================== ===================== ====================== ===========================
Kind     Cell               Instance              Place (um)             Wiring
======== ================== ===================== ====================== ===========================
inv      ``sg13g2_inv_1``   ``spare_t01_inv_1``   2,309.04, 852.39       A ``_35116_``, Y ``metal_eco_net_3``
nand2    ``sg13g2_nand2_1`` ``spare_t01_nand2_1`` 2,313.12, 875.07       A ``_36788_``, B ``metal_eco_net_3``, Y ``metal_eco_net_4``
nor2     ``sg13g2_nor2_1``  ``spare_t01_nor2_1``  2,307.36, 852.39       A ``_04912_``, B ``metal_eco_net_4``, Y ``metal_eco_net_5``
======== ================== ===================== ====================== ===========================

``metal_eco_net_5`` drives the register's D pin. The tie cells stay, and the three spares keep
the dont_touch mark.

Routing
-------

The routing session held 58,994 nets as 1,193,387 special shapes and routed the eight changed
nets in 25 s with no violation:

==================== ====== ============ ==================================
Net                  Pins   Wire (um)    Layers
==================== ====== ============ ==================================
``_04912_``          7      72.9         Metal1, Via1, Metal2, Via2, Metal3
``_35116_``          4      45.3         Metal1, Via1, Metal2, Via2, Metal3
``_36788_``          2      38.6         Metal1, Via1, Metal2, Via2, Metal3
``metal_eco_net_3``  2      24.8         Metal1, Via1, Metal2, Via2, Metal3
``metal_eco_net_4``  2      27.5         Metal1, Via1, Metal2, Via2, Metal3
``metal_eco_net_5``  2      19.7         Metal1, Via1, Metal2, Via2, Metal3
``spare_t01_high``   6      43.2         Metal1, Via1, Metal2, Via2, Metal3
``spare_t01_low``    7      63.7         Metal1, Via1, Metal2, Via2, Metal3
==================== ====== ============ ==================================

The spares' pins are on Metal1, so Metal1 and Via1 are needed to reach them. Metal2 and Metal3,
one in each direction, carry hops of under 75 um, so Via3 and every layer above it stay as they
were. The held-wire check on the final DEF reads::

   metal-eco-def: COMPONENTS: 117320 of 117320 statements identical
   metal-eco-def: PINS: 345 of 345 statements identical
   metal-eco-def: SPECIALNETS: 2 of 2 statements identical
   metal-eco-def: NETS: 60648 of 60653 statements identical
   metal-eco-def: 8 changed nets, 3 of them new

Timing
------

Worst slacks are the flow's own, on its extraction (``11_metal_eco.before.rpt`` and
``.after.rpt``). The register's data pin is timed by ``make metal-eco-slack`` on the start and
the changed database.

=================================== ============= =============
Figure (run build/metal_eco1)       Before        After
=================================== ============= =============
Worst setup, slow                   +0.928 ns     +0.928 ns
Worst hold, slow                    +0.089 ns     +0.089 ns
Worst setup, fast                   +3.567 ns     +3.567 ns
Worst hold, fast                    +0.060 ns     +0.060 ns
Register D pin, setup, slow         +5.333 ns     +5.011 ns
Register D pin, hold, slow          +0.811 ns     +0.984 ns
Register D pin, setup, fast         +7.889 ns     +7.757 ns
Register D pin, hold, fast          +0.294 ns     +0.367 ns
=================================== ============= =============

Sign-off
--------

``signoff run signoff/mangaba_dfe_final_eco.toml -D build=build/metal_eco1 -D
guard=build/metal_eco1_guard -D start=build/metal_eco1_start --only
frozen,equiv,routing,antenna,slack,electrical,placement`` (out folder
``build/metal_eco1/signoff/partial``) gave::

   PASS  placement    3 of 3 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 168 s
   PASS  frozen       13 of 13 items passed, 219 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  electrical   19 of 19 items passed, 524 s
   PASS  slack        39 of 39 items passed, 526 s
   PASS  routing      6 of 6 items passed, 1055 s
   SIGNOFF PARTIAL mangaba_dfe_final_eco (not signed off): 7 passed

Once the guard's testbench patch had landed, ``--only lock,design,bench,goals`` (out folder
``build/metal_eco1/signoff/bench``) ran the guard's copy. Lock, design and bench passed (16 of 16
items), and every goal on a bench figure passed::

   bench_tracking_mse_ratio            0.2563 (at most 0.8)
   bench_tracking_mse_ratio/min        0.2563 (at least 0.2537)
   bench_tracking_mse_ratio/max        0.2563 (at most 0.2589)
   bench_impulse_guard_ratio           0.2833 (at most 0.5)

The goals check itself ended in an error there, on ``die_area_um2``, which only the placement
check measures and that run left out.

The proof of the make target, the changed netlist against the guard's synthesis and that
synthesis against the guard's RTL, passed in 38 s.

Against the final revision's own sign-off (``build/signoff/mangaba_dfe_final``, layout
``build/final``), the figures of these checks moved as follows:

============================== =================== ===================
Figure                         Final revision      Metal ECO
============================== =================== ===================
Setup slack, slow              +0.838 ns           +0.838 ns
Hold slack, slow               +0.163 ns           +0.163 ns
Setup slack, fast              +3.717 ns           +3.717 ns
Hold slack, fast               +0.072 ns           +0.072 ns
Placed cells                   58,262              58,273
Cell area                      1,042,186 um2       1,042,282 um2
Vias                           491,710             491,751
Wire on Metal1                 204,625.8 um        204,626.3 um
Wire on Metal2                 908,276.2 um        908,401.4 um
Wire on Metal3                 1,664,176.4 um      1,664,298.3 um
Wire, all layers               5,084,709.4 um      5,084,956.9 um
Cells added, removed, moved    against the base    0, 0, 0
Nets routed again              against the base    8
============================== =================== ===================

The eleven cells and 96 um2 more are the stand-in cluster, which ``build/final`` lacks, and the
added wire and vias are its tie nets' and the changed nets'. Every check passed in both, and no
slack or electrical figure moved. The final revision's frozen figures count against the
base revision, the ECO's against its start.

Failed attempts
---------------

The first mapping used a NOR and a multiplexer whose select and first input both took the old
function (``S`` and ``A0`` on ``_36788_``), two gates in place of three. Between the held wires
the router could not reach those pins::

   violation type: Metal Spacing
       srcs: net:_36788_ net:metal_eco_net_3
   violation type: Short
       srcs: net:_36788_ net:u_equalizer.u_tracking.entry_newer\[3\]

The mapper now tries the inverter, NAND and NOR alone first and never puts one net on two pins
of a gate. The stand-in's first cluster, at 0.2 um from Metal1 wires, left one Metal1 spacing
marker between ``VSS`` and a tie net, which 0.48 um cleared.

The first configuration listed the layers that the ECO may change under ``[frozen] layers``.
Sign-off holds the listed layers unchanged (check ``frozen``, "what [frozen] names is unchanged"),
so it failed Metal1 to Metal3 on the eight nets. The configuration now lists Via3 and every layer
above it.

Not done
--------

- The run started from the stand-in, not from a routed final revision with spares, because none
  existed. The stage takes the start from ``METAL_ECO_FROM`` and must be run again on the
  official build.
- No whole sign-off run was made, so coverage, mutants, gatesim, rtl, structure, crossings,
  macros, grid, power, ir, drc and lvs were not run on the changed layout, and the goals were
  judged only in the two partial runs above.
- If routing fails on the chosen spares, the stage stops. It does not try other spares of the
  cluster or the next cluster.
- The cone step handles one changed register whose new function is the old one with further
  conditions, and looks for terms only among the nets that feed the same module's registers.
  Any other change makes it fail, and the random simulation only proposes the terms, which the
  proof then decides.
