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
From release 1.4 on, a cluster whose wiring does not route clean (a held wire over a spare's
pin) is left out and the next one wired, up to three clusters (``METAL_ECO_ATTEMPTS``); after
release 1.5, so is a cluster whose splice fails (a held cut above Metal3 off the new wiring).
The make target fails on any router or antenna violation, a slack that is negative and worse than
in the start layout, fill that changes, a net other than the changed ones that differs from the
start DEF, a changed net whose wiring above the ECO's top layer differs from the start DEF's (from
release 1.4 on), or a proof that does not pass.

Release 1.2 run
---------------

The stage ran in the release run (Release 1.2) on the routed final revision with spares,
``build/final``, into ``build/metal_eco``, with the guard's synthesis in ``build/guard``.

Change
~~~~~~

The cone step compared the routed netlist (58,200 instances) with the guard's synthesis (44,734
instances) from 4,096 random states. Of the 8,623 registers that both hold, one has a changed
next state, the same as in the stand-in run:

=============================== ==========================================================
Item                            Value
=============================== ==========================================================
Register                        ``u_equalizer.u_tracking.entry_newer[6]$_DFF_PP0_``, pin D
Old next state                  net ``_36788_``
New next state                  ``_36788_`` and not ``_35116_`` and not ``_04912_``
Ones dropped                    1,699 of the old function's 1,921 in the random states
Candidate nets                  190 feed ``u_equalizer.u_tracking.*``, 25 hold wherever the
                                new function does
=============================== ==========================================================

Spares used
~~~~~~~~~~~

The change joins four cells around (2,326.2, 848.6) um. Cluster ``e33``, 62.1 um from them, is
the nearest that holds every kind needed. By kind: one inverter, one two-input NAND and one
two-input NOR, 3 of the cluster's 9 gates; its other six gates and both ties stay spare.

======== ================== ===================== ====================== ===========================
Kind     Cell               Instance              Place (um)             Wiring
======== ================== ===================== ====================== ===========================
inv      ``sg13g2_inv_1``   ``spare_e33_inv_1``   2,389.20, 844.83       A ``_35116_``, Y ``metal_eco_net_3``
nand2    ``sg13g2_nand2_1`` ``spare_e33_nand2_1`` 2,379.36, 848.61       A ``_36788_``, B ``metal_eco_net_3``, Y ``metal_eco_net_4``
nor2     ``sg13g2_nor2_1``  ``spare_e33_nor2_1``  2,377.92, 837.27       A ``_04912_``, B ``metal_eco_net_4``, Y ``metal_eco_net_5``
======== ================== ===================== ====================== ===========================

``metal_eco_net_5`` drives the register's D pin. No cell was added, moved or resized, and the
58,897 fill cells stayed as they were.

Nets rerouted and layers touched
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routing session held 58,492 nets as 1,186,037 special shapes and routed the eight changed
nets in 11 s, with 0 violations at the end on Metal1 to Metal3. Wire lengths and layers are read
from the ECO's final DEF:

==================== ====== ============ ==========================================
Net                  Pins   Wire (um)    Layers and vias
==================== ====== ============ ==========================================
``_04912_``          7      78.6         Metal1, Metal2, Metal3, Via1, Via2
``_35116_``          4      72.7         Metal1, Metal2, Metal3, Via1, Via2
``_36788_``          2      63.1         Metal1, Metal2, Metal3, Via1, Via2
``metal_eco_net_3``  2      13.5         Metal1, Metal2, Metal3, Via1, Via2
``metal_eco_net_4``  2      11.5         Metal1, Metal2, Via1
``metal_eco_net_5``  2      80.5         Metal1, Metal2, Metal3, Via1, Via2
``spare_e33_high``   6      28.6         Metal1, Metal2, Metal3, Via1, Via2
``spare_e33_low``    7      18.9         Metal1, Metal2, Metal3, Via1, Via2
==================== ====== ============ ==========================================

So the ECO touches Metal1, Via1, Metal2, Via2 and Metal3, and holds Via3 and every layer above.
The held-wire check on the final DEF reads::

   metal-eco-def: COMPONENTS: 117097 of 117097 statements identical
   metal-eco-def: PINS: 345 of 345 statements identical
   metal-eco-def: SPECIALNETS: 2 of 2 statements identical
   metal-eco-def: NETS: 60147 of 60152 statements identical
   metal-eco-def: 8 changed nets, 3 of them new: _04912_ _35116_ _36788_ metal_eco_net_3 metal_eco_net_4 metal_eco_net_5 spare_e33_high spare_e33_low
   metal-eco-def: PASS

The tie nets already existed in the start layout; they count as changed because they lose the
pins that the spares now take.

Slack before and after
~~~~~~~~~~~~~~~~~~~~~~

The flow's own worst slacks, on its extraction, are those of the start layout: setup +1.378 ns
and hold +0.123 ns at the slow corner, setup +3.399 ns and hold -0.003 ns at the fast corner,
before and after the change. The fast hold miss is a shift path of the final revision
(``product[12]`` to ``update_values[110]``, scan data pin) that sign-off, on its own extraction,
reads at +0.057 ns. The fill stage's timing gate fails only a corner whose slack is negative and
worse than before the change, so it passed.

``make metal-eco-slack`` times the changed register's data pin in the start layout and in the
ECO, on each database's own extraction:

=================================== ============= =============
Register D pin                      Before        After
=================================== ============= =============
Setup, slow                         +5.355 ns     +4.734 ns
Hold, slow                          +0.744 ns     +1.051 ns
Setup, fast                         +7.900 ns     +7.658 ns
Hold, fast                          +0.268 ns     +0.391 ns
=================================== ============= =============

The three spare gates add 0.62 ns to the register's data path at the slow corner, out of 5.36 ns
of margin.

Checks that changed
~~~~~~~~~~~~~~~~~~~

The ECO's sign-off run with ``--record`` (``signoff/mangaba_dfe_final_eco.toml``) passed 30
groups, and the release run passed 31 at the release bars. Against the final revision's own
sign-off in the same release, these figures moved:

============================== =================== ===================
Figure                         Final revision      Metal ECO
============================== =================== ===================
Cells at synthesis             44,987              44,725 (the guard's
                                                   synthesis)
Placed cells                   58,191              58,191
Cell area                      1,043,561 um2       1,043,561 um2
Vias                           488,397             488,417
Wire on Metal1                 200,925.6 um        200,922.4 um
Wire on Metal2                 904,220.3 um        904,262.0 um
Wire on Metal3                 1,669,956.4 um      1,670,167.4 um
Wire, all layers               5,065,426.9 um      5,065,676.4 um
Power on the workload          24.858 mW           24.859 mW
Impulse case figure            -                   0.2833 (at most 0.5)
============================== =================== ===================

Setup and hold slack (+1.390 and +0.057 ns), clock skew (0.707 ns), static drop (0.08%), the
drift figure (0.2563) and the mutant scores did not move. Sign-off's frozen check found 0 changes
to the base layers, ports, pins, pin order and outline, and 0 changes on Via3, Metal4, Via4,
Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 against the routed final revision. Of the
project's checks, the scan shift and four-state reset simulations do not run on the ECO (they
read stage netlists that it does not make), and the ECO adds the held-wire check, the proof, the
register's slack and the ECO's bad-input checks. The clock balance check fails on the ECO as on
the final revision, whose clock tree it keeps.


Stand-in run (build/metal_eco1)
-------------------------------

Before the flow placed spares, the stage was tried on a stand-in start. That run is kept here, as
it was recorded.

Start layout
~~~~~~~~~~~~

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
~~~~~~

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
~~~~~~~~~~~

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
~~~~~~~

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
~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~~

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

- If routing fails on the chosen spares, the stage stops. It does not try other spares of the
  cluster or the next cluster.
- The cone step handles one changed register whose new function is the old one with further
  conditions, and looks for terms only among the nets that feed the same module's registers.
  Any other change makes it fail, and the random simulation only proposes the terms, which the
  proof then decides.
