Clock cells in the capture strips
=================================

Release 1.2 left two things open on the tap banks: the routed clock balance check failed on all
three databases, and the base's worst grid via stood at 99.4% of the technology LEF's DC current
limit, on the VDD rail at y = 816.48 um over the north tap banks' pin edge. The first fix for the
balance, gate copies and macro clock shadows (run record Capture gate copies and macro clock
shadows), then put that rail over the limit in the final revision. This record traces the rail's
current to its cause, fixes both at that cause and shows the trial builds that decided it. All
trials ran at 8 threads, from release 1.2's synthesis, in a clone of the repository with the
changes below; trial builds are not part of a release.

Cause
-----

Each macro port's read data is captured by flops that global placement holds in a region, the
capture strip, 20 um deep in front of the macro's pins. The legalizer keeps every other cell out
of a region. The tree builder sets each clock buffer and clock gate at the centre of its loads,
which for a capture branch lies inside the strip, and the legalizer then pushes it to the nearest
row outside: the first row past the strip's far edge. For the north tap banks (pins at
y = 787.13 um, strip to 812.13 um) that is the row from 812.70 to 816.48 um, whose VDD rail at
816.48 um also feeds the row above it. The same holds on the south side, where the rail at
y = 480.06 um served the first row below the south tap banks' strip.

``scripts/rail_clock_cells.tcl`` counts the clock cells (cells that drive a clock net, and clock
gates) on the two rows that one rail feeds. On release 1.2's routed databases:

========================= ============= ============= =============== ===============
Rail                      Base, cells   Base, clock   Final, cells    Final, clock
========================= ============= ============= =============== ===============
VDD, y = 816.48 um        1,112         111           1,165           78
VSS, y = 480.06 um        950           97            1,047           72
========================= ============= ============= =============== ===============

In the base, 21 of the 111 lie within 150 um of the worst via at x = 1,435 um, among them three
``sg13g2_buf_16`` and seven ``sg13g2_buf_8`` of the tap banks' deep capture branches. Those
rows are about 96% full, against 30 to 59% in the strip's own rows, and the row from 808.92 to
812.70 um, which the strip's edge at 812.13 um cuts, holds no cell at all.

The grid current check (``scripts/grid_em.py``) now also gives the spread of the rail vias (the
Via1 cuts of each rail's stack to a TopMetal1 strap), their ten worst, and the worst via of a
named rail with its rank. On release 1.2's sign-off currents:

============================================ ============================ ==========================
Figure                                       Base                         Final
============================================ ============================ ==========================
Rail vias, median and 99th percentile        14.1% and 54.1%              13.2% and 48.5%
Worst via of the grid                        99.4%, VDD (1,434, 816.48)   72.1%, VDD (1,034, 393.12)
Worst via on the rail at y = 816.48 um       99.4%, rank 1 of 4,404       65.1%, rank 3 of 4,404
Second worst via of the grid                 94.0%, VSS (884, 480.06)     67.7%, VSS (1,484, 480.06)
============================================ ============================ ==========================

So the rail's current comes from the clock cells that the legalizer stacks on its rows, and the
gate copies of the first fix, which are clock gates placed at their flops, added seven more cells
there. More cuts under every strap, the one grid change tried before, stalled detailed routing,
and more straps over that band would only have fed a placement fault.

Change
------

``flow/cts.tcl`` and ``flow/macro_clocks.tcl``, with ``macro_clock_shadows`` 1 in
``flow/settings.tcl``:

1. Gate copies as before: each tap bank capture gate gets a copy for each further bank's capture
   flops. The copies no longer take the gate's own test enable net, which is full at 8 loads:
   the gate and its three copies take ``scan_enable`` from a new buffer of their own
   (``sg13g2_buf_4``, kept as built like the rest of the scan enable tree), which takes the
   gate's place on the tree.
2. The tree builder builds the tree.
3. Macro clock shadows as before (``sg13g2_buf_1`` for the gate, ``sg13g2_buf_2`` for each
   buffer of the median capture flop's branch), starting a level higher where the gate's clock
   net is full, so no clock net exceeds 8 loads.
4. New: once the tree is built, every clock cell and clock gate within 5 um (``halo_pin_side``)
   of a capture strip joins the strip's region, so the legalizer keeps it among the flops it
   clocks.
5. New: on the placement estimates, a shadowed pin that comes more than 0.1 ns
   (``shadow_trim_limit``) before its capture flops' mean gets one more ``sg13g2_buf_2`` at the
   pin, and one that comes more than 0.1 ns after moves up a level, for up to three rounds.

The flow's limit report counted neither the scan enable nets at 11 loads of trial cg2_final
nor any other net that case analysis holds constant, because the timer checks no limit on a
constant net: at global route and after, the constraints left ``scan_en`` free, and at fill and
final they held it at 0. Loading that trial's final database with the constraints as they stand
gave no fanout miss, and the same report with ``scan_en`` freed gave both nets at 11 against 8.
The stage reports now free ``scan_en`` and ``scan_mode`` for the limit report
(``mode_ports`` in ``flow/settings.tcl``) and hold them again after it.

Trials
------

Trial t13_grt, steps 1 to 4, both revisions to global route (step 4 also ran before the tree,
where it took only clock nets' drivers and found none): the clock balance check on global-routing parasitics (a copy of ``scripts/clock_skew.tcl``
outside the project) passed all 13 pins of each revision, flop minus macro -0.068 to +0.240 ns in
the base and -0.015 to +0.280 ns in the final revision. 178 and 175 clock cells joined the
strips. Flow slack at global route: base +1.244 ns setup and +0.070 ns hold, final +0.659 and
-0.190 ns (release 1.2: +0.728 and -0.358, and +1.228 and -0.022).

Trial t13_first, the same to GDS, with step 4 before the tree now taking clock gates too: the
routed base failed the balance check at
``u_buffer.bank[2]``, whose macro came 0.790 to 0.810 ns after its flops. Step 4 run before the
tree had put that bank's capture gate into the south tap banks' strip, where global placement had
left it (x = 1,011 um, y = 480 um); the tree builder moves each gate to its flops, but held in that
strip the gate stayed 440 um from them, and its branch and the shadow grew to 7 levels. Step 4 now
runs only once the tree is built. The final revision passed.

Trial t13_second, step 4 after the tree only: the base passed, but the final revision failed at
``u_banks.ram[3]`` port B, whose macro came 0.280 to 0.311 ns before its flops. The shadows copy
their branches' levels but not their loads, so a port lands anywhere from 0.17 ns late to
0.31 ns early. That led to step 5.

Trial t13, steps 1 to 5, both revisions to GDS, with the project's clock balance and grid
current checks, sign-off ``--only power,ir,slack,clocks,electrical`` on each, and
``--only equiv,structure,routing,macros,grid`` on the base. Step 5 added 5 buffers in the base
and 10 in the final revision. The metal ECO was also built on the final revision: the same spare
cluster (e33), 8 changed nets of which 3 new, and its held-wire check passed; its proof against
the guard's synthesis first ended without an answer on the gate copies, which the layout proof
now accepts (``cloned_gates: allow`` in ``tools/equiv.sh``), and then passed.

Clock balance per macro pin, flop minus macro at the slow corner, routed (ns, limit 0.300):

=================================== ================= ================= ================= =================
Macro clock pin                     Base, rel. 1.2    Base, t13         Final, rel. 1.2   Final, t13
=================================== ================= ================= ================= =================
``u_banks.ram[0]`` A                -0.357 to -0.065  +0.066 to +0.085  +0.295 to +0.347  +0.025 to +0.037
``u_banks.ram[0]`` B                -0.392 to -0.292  +0.011 to +0.030  -0.005 to +0.289  -0.033 to -0.019
``u_banks.ram[1]`` A                -0.071 to +0.204  -0.064 to -0.058  +0.270 to +0.545  -0.063 to -0.050
``u_banks.ram[1]`` B                -0.024 to +0.259  -0.172 to -0.154  +0.127 to +0.296  -0.020 to -0.003
``u_banks.ram[2]`` A                -0.475 to -0.275  -0.150 to -0.136  +0.161 to +0.226  +0.087 to +0.107
``u_banks.ram[2]`` B                -0.281 to -0.077  -0.004 to +0.022  +0.084 to +0.351  -0.003 to +0.018
``u_banks.ram[3]`` A                -0.145 to -0.059  -0.142 to -0.115  +0.041 to +0.283  -0.127 to -0.112
``u_banks.ram[3]`` B                +0.191 to +0.270  +0.007 to +0.030  -0.059 to -0.021  +0.052 to +0.076
``u_buffer.bank[0]``                -0.396 to -0.379  -0.069 to -0.016  -0.079 to -0.042  -0.004 to +0.071
``u_buffer.bank[1]``                -0.079 to -0.056  -0.162 to -0.137  -0.073 to -0.056  -0.114 to -0.096
``u_buffer.bank[2]``                -0.306 to -0.233  -0.019 to +0.007  +0.018 to +0.036  -0.027 to -0.012
``u_buffer.bank[3]``                -0.161 to -0.120  +0.022 to +0.049  +0.016 to +0.070  -0.065 to -0.035
``u_table.ram``                     +0.041 to +0.054  -0.169 to -0.086  +0.088 to +0.126  -0.141 to -0.079
Misses                              5                 0                 3                 0
=================================== ================= ================= ================= =================

Other figures (slow corner unless named; overflow is the share of the die over capacity at
global route):

=========================================== ============== ============== ============== ==============
Figure                                      Base, rel. 1.2 Base, t13      Final, rel. 1.2 Final, t13
=========================================== ============== ============== ============== ==============
Register insertion spread (ns)              0.623          0.416          0.746          0.415
Sign-off's ``clk`` skew (ns)                0.598          0.405          0.707          0.388
Clock cells on the rows of y = 816.48 um    111            23             78             27
Clock cells on the rows of y = 480.06 um    97             20             72             27
Worst via on the rail at y = 816.48 um      99.4% (1st)    35.6% (268th)  65.1% (3rd)    40.1% (135th)
Worst via on the rail at y = 480.06 um      94.0% (2nd)    25.3% (793rd)  67.7% (2nd)    27.5% (526th)
Worst via of the grid                       99.4%          77.9%          72.1%          85.9%
Where                                       VDD (1,434,    VSS (1,384,    VDD (1,034,    VDD (435,
                                            816.48)        805.14)        393.12)        808.92)
Rail vias, median and 99th percentile       14.1%, 54.1%   14.2%, 50.7%   13.2%, 48.5%   13.2%, 49.3%
Sign-off setup and hold (ns)                +0.689, +0.076 +1.324, +0.075 +1.390, +0.057 +1.428, +0.044
Sign-off power (mW)                         27.32          27.06          24.86          25.02
Overflow at global route                    8.6% (136%)    8.2% (132%)    9.2% (138%)    9.7% (135%)
Router violations                           0              0              0              0
=========================================== ============== ============== ============== ==============

Both revisions pass the balance check with at most 0.172 ns, and sign-off's electrical, slack,
clocks, power and ir groups passed on both trials, and equiv, structure, routing, macros and grid
on the base. The rail at y = 816.48 um comes back among the rest of the grid, as does its twin
at y = 480.06 um.

The grid's worst via has moved into the north tap banks' strips: in the base to the VSS rail at
y = 805.14 um (77.9%), in the final revision to the VDD rail at y = 808.92 um (85.9%, above
release 1.2's 72.1% for that revision). That rail feeds the strip's top row, from 805.14 to
808.92 um, where the legalizer now puts the clock cells nearest to where the tree builder set
them; the row above it, which the strip's edge cuts, stays empty. The cells are now spread over
the strip's four rows instead of stacked on one, but its top row still takes the most. Both pass
with 14 to 22% to spare; spreading them further (padding the clock cells in the strips, or
moving the strip's edge to a row edge) was not tried.

Not done
--------

- Sign-off's DRC, LVS, antenna, bench, gate-level simulation and release bars were not run on the
  trials; the release build runs them.
- The capture strips' cut rows (808.92 to 812.70 um in the north, and their twins) hold no cell.
  Moving a strip's far edge to a row edge would give each strip one more row; it changes global
  placement and was not tried.
