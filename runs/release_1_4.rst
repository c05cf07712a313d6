Release 1.4
===========

Release 1.4 was to hold the same three databases as release 1.3, with the memory test port's
read enable buffered beside its pin (the views check's miss in release 1.3), and with successors
for the metal ECO's two bad-input cases that no longer held a bad input. Only its base revision
came out signed off. The final revision failed sign-off's electrical check, and the metal ECO
was not built. Both causes are mended in the flow after the build, and trial t15 shows both
mends; no release has been built with them.

It was made by one run of ``make signoff`` in a clean checkout of commit af1ef5d, with an empty
build folder, ``SIGNOFF_RECORD=--record``, ``SIGNOFF_RELEASE=1`` and ``SIGNOFF_THREADS=12``, at 8
layout threads, with a copy of the locked limits beside the checkout from the start. It took 142
minutes and ended in "3 revisions FAILED":

::

    signoff: final-metal-eco FAILED
    SIGNOFF PASS mangaba_dfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS mangaba_dfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    signoff: release of signoff/mangaba_dfe.toml passed
    SIGNOFF FAIL mangaba_dfe_final (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record
    SIGNOFF FAIL mangaba_dfe_final (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, faults
    signoff: release of signoff/mangaba_dfe_final.toml FAILED, exit 1, verdict FAIL
    signoff: final-signoff FAILED
    signoff: final-eco-signoff FAILED
    signoff: 3 revisions FAILED

Each revision's first SIGNOFF line is the run that records, its second the release run. The lock
check ran and passed in both of the base's runs. Every project check of the base and of the final
revision passed, the views check among them.

The figures that the recording runs wrote into ``runs/signoff.csv`` are committed as written: the
base's and the final revision's rows come from this build, and the metal ECO's rows are still
release 1.3's.

What failed
-----------

Final revision, electrical check. At the slow corner, in both modes, two test enable pins of
the tap banks' capture gates slewed over their limit:

===================================================================== ======== =========
Pin                                                                   Slew     Limit
===================================================================== ======== =========
``u_banks.u_a_capture_gate.u_cell_u_banks_ram_2__u_ram_u_macro/SCE``  2.640 ns 2.507 ns
``u_banks.u_a_capture_gate.u_cell/SCE``                               2.596 ns 2.507 ns
===================================================================== ======== =========

Both hang on ``u_banks_u_a_capture_gate_u_cell_scan_enable_net``, the net that the clock tree
stage makes when it copies the capture gate of port A for each tap bank (``runs/clock_strips.rst``):
one ``sg13g2_buf_4`` at (1,437, 826) um drives the gate at (713, 478) and its three copies at
(1,408, 489), (690, 807) and (1,412, 807). The net carries 0.70 pF of wire by the flow's own
extraction and 0.77 pF by sign-off's, and slews 2.381 ns and 2.641 ns at the worse pin. The stage
marked the net dont_touch, like the scan enable tree that it hangs on, so no later repair could
buffer it, and the flow's own limit report, on its own extraction, found it 0.126 ns inside the
limit. The base has the same structure and passed: in release 1.3 the base's worst slow slew was
already such a pin, ``u_banks.u_b_capture_gate.u_cell/SCE`` at 2.388 ns (95% of the limit), which
no record had noticed.

Metal ECO, routing. The ECO's wiring on the nearest spare cluster, ``e33`` (61.4 um from the
logic), left one short after 28 rounds: ``metal_eco_net_3``, the output of ``spare_e33_inv_1``,
against the held net ``net4945`` on Metal2 at (2,389.34, 843.68) um, which runs over that
inverter's output pin. Held wires may not move, so the stage stopped, and with it the ECO's
sign-off. The same cluster routed clean in release 1.3, whose final layout differed.

Mends after the build
---------------------

- Commit de34c32: where the wiring on the chosen cluster does not route clean, the ECO wires the
  change again on the next cluster, up to three (``runs/metal_eco.rst``).
- Commit 63084a9: the capture gate copies' own scan enable net is no longer dont_touch, so the
  later stages' repair buffers it like any other net; the buffer itself is still kept as built.
- Commit 2adace1: the base's grid is brought up to date with the base's own variables when a
  final target needs it (found while checking trial t15; see Not done).
- Commits 3a21b9b and 9e6a8eb, found in trial t15: the held-wire check holds the ECO's changed
  nets to their start wiring above the ECO's top layer, and the splice puts that wiring back
  onto each rerouted net (Trial t15, below).

Trial t15
~~~~~~~~~

Trial t15 is commit 63084a9 in a checkout whose build folder was a copy of this build's, at 8
layout threads. The copy rebuilt both revisions from the clock tree stage on and the metal ECO
from the rebuilt final revision. It ran sign-off's electrical, slack and clocks groups on the base
and on the final revision (there also power and IR drop), and then, after the checkout moved to
commit bb2349a (the make recipe of M3 and the record's figures, neither an input of any stage),
``make final-signoff`` and ``make final-eco-signoff``: each database's whole sign-off, without
``--record`` and without the release bars, and its project checks. The two revisions' placements
are this build's, byte for byte (``7_dpl.def``). The base's grid stage, which this build had
rebuilt from the final sources (see Not done), was rebuilt from the base's own in the copy's first
make; the base's later stages did not change by it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final, release 1.4 build
     - Final, t15
     - Base, t15
     - Metal ECO, t15
   * - Whole sign-off and project checks
     - FAIL (electrical); project checks passed
     - SIGNOFF PASS, 31 passed (record included); every project check passed
     - not run (groups below only)
     - first: SIGNOFF FAIL, 30 passed, frozen failed (Via3 and Metal4, below); again from commit
       9e6a8eb: SIGNOFF PASS, 31 passed (record included); every project check passed in both,
       the bad-input check with its 2 listed misses
   * - Electrical (sign-off)
     - failed: 2 pins over
     - passed, 19 of 19; worst slow slew ``u_banks.ram[2].u_ram.u_macro/A_BIST_REN`` 0.460 ns
     - passed, 19 of 19; worst slow slew ``u_banks.ram[3].u_ram.u_macro/A_BIST_REN`` 0.405 ns (release 1.4 build: passed, worst 0.443 ns at the same kind of pin)
     - passed, 19 of 19
   * - Setup and hold (sign-off, ns)
     - +1.296 and +0.073
     - +1.296 and +0.071
     - +0.754 and +0.076 (release 1.4 build: +1.268 and +0.080)
     - +1.296 and +0.071
   * - Clocks group, ``clk`` skew (ns)
     - passed, 0.666
     - passed, 0.665
     - passed, 0.591 (0.526)
     - passed, 0.665
   * - Metal ECO's cluster
     - ``e33``, one short
     - -
     - -
     - ``e33`` left out after one short, ``e29`` clean

The base lost 0.514 ns of sign-off setup margin in t15, where the flow's own timer lost 0.207 ns
at its final stage (+1.458 ns in the release build, +1.251 ns in t15). The worst path starts again at ``u_buffer.last_bank[0]``,
the group buffer's read select, whose net release 1.2's record found at 419 fF with gates on both
sides of the tap banks; it now ends at ``u_interp.slot_sample[7]``. Release 1.3 had regained that
margin without a change aimed at the net, and in t15 the clock tree stage's change moved its
repair again. The path stays positive, but its margin follows small changes elsewhere; the select
net's buffering and its gates' places were not changed, and the cause of the gap between the
flow's timer and sign-off's on it was not traced.

The ECO of t15 failed sign-off's frozen check, on Via3 and Metal4: ``_04912_``, one of the
three nets that gain a spare gate's input, had a Metal4 wire with two Via3 cuts at
(2,329.88, 841.68) um in the start layout, and the ECO reroutes each changed net from scratch in
Metal1 to Metal3, so those shapes went. Release 1.3's start layout had no wiring above Metal3 on
any of the three nets. The project's held-wire check passed, since it left the changed nets out;
from commit 3a21b9b it holds them to their start wiring above the ECO's top layer, and it then
fails on the ECOs of t15 and eco14 and passes on release 1.3's. From commit 9e6a8eb the splice
puts a rerouted net's start wiring above the top layer back onto its new wiring, where each cut up
from the top layer lands on the new wiring of that layer, and fails where one does not. t15's ECO
was made again with it, from the same routing: ``_04912_`` kept its three pieces above Metal3, the
fill stage found no router or antenna fault, the held-wire check and both proofs passed, and
``make final-eco-signoff`` ended in SIGNOFF PASS with 31 checks passed, frozen included
(13 of 13), and every project check passing (last column of the table).

The ECO's cluster retry was also run on a copy of this build's final revision (run eco14, from
commit de34c32, at 4 threads): ``e33`` again left the one short, and ``e29``, 87.9 um from the
logic, routed its 8 nets clean. On that layout the held-wire check and both proofs passed, the
fill stage timed the change at +1.317 and +0.061 ns (slow setup, fast hold, the flow's extraction;
the same as before the change), and the changed register's D pin met setup by 4.690 ns and hold by
0.391 ns, against 5.389 and 0.268 ns before. The ECO's bad-input check passed there with its two
listed misses (below).

Figures
-------

Release 1.3's figures are in brackets. All are at the slow corner unless named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Final revision
   * - Sign-off verdicts, recorded and release
     - PASS and PASS
     - FAIL and FAIL (electrical)
   * - Placed cells, spares included
     - 53,676 (54,969)
     - 58,400 (58,392)
   * - Worst setup slack, 5% OCV (ns)
     - +1.268 (+1.324)
     - +1.296 (+1.428)
   * - Worst hold slack (ns)
     - +0.080 (+0.075)
     - +0.073 (+0.044)
   * - Sign-off clock skew, ``clk`` (ns)
     - 0.526 (0.405)
     - 0.666 (0.388)
   * - Register insertion spread, project check (ns)
     - 0.543 (0.416)
     - 0.687 (0.415)
   * - Clock balance, flop minus macro (ns, limit 0.300)
     - -0.158 to +0.091, 0 of 13 missed
     - -0.273 to +0.093, 0 of 13 missed
   * - Worst grid via, share of the DC limit
     - 84.9%, VDD (1,333, 468.72) (77.9%)
     - 77.1%, VDD (1,236, 408.24) (85.9%)
   * - Worst via on the rail at y = 816.48 um
     - 26.0%, 725th of 4,404 (35.6%, 268th)
     - 31.4%, 343rd (40.1%, 135th)
   * - Clock cells on that rail's two rows
     - 27 (23)
     - 24 (27)
   * - Views check, largest difference without the drive
     - 15.7 ps, slow setup, ``mbist_rdata[3]``
     - 11.5 ps, slow setup, ``prdata[1]`` (35.9 ps at ``mbist_ren``)
   * - Power on the workload, typical (mW)
     - 26.87 (27.06)
     - 25.21 (25.02)
   * - Static drop, worst rail
     - 0.09% (0.11%)
     - 0.09% (0.09%)
   * - Wire length (m)
     - 4.76 (4.76)
     - 5.09 (5.03)
   * - Overflow at global route, share of the die and worst gcell
     - 8.5%, 132% (8.2%, 132%)
     - 9.8%, 134% (9.7%, 135%)
   * - Slicer error ratio, tracking on over off
     - -
     - 0.2563 (0.2563)
   * - Mutants, own testbench, all and control
     - 90% and 95%
     - 90% and 95%

The grid figures are the project's check on each run's sign-off currents, with the rail's rank
from ``scripts/grid_em.py --rail-y 816.48`` and the clock cells from
``scripts/rail_clock_cells.tcl``, read on this build's layouts. The worst grid via of both
revisions moved to the south tap banks' capture strips; the rail at y = 816.48 um stays among the
rest of the grid.

Both revisions' layouts differ from release 1.3's although only the read enable's buffer and
the bad-input cases changed: the buffer changed the placement, and with it the clock tree. The
sign-off clock skew rose in both (0.526 and 0.666 ns, under the limit), as did the register
spread, while the balance at the macros held.

Bad inputs of the metal ECO
---------------------------

The two cases that failed in release 1.3 have successors whose inputs are bad by their own
construction, and keep their old forms beside them as listed misses (``signoff/pending``, row
``metal-eco-rejects-old-forms``). Run rej14 ran the check from commit af1ef5d on release 1.3's ECO
build (5 minutes at 4 threads), and run eco14 on its own ECO of this build's final revision:

- The fill stage's timing gate, with the constraints' hold uncertainty of ``clk`` raised to
  0.35 ns and a start that met hold by 50 ps: failed as asked in both, at -0.072 and -0.273 ns
  (rej14) and -0.171 and -0.237 ns (eco14), slow and fast hold.
- The proof of the netlist without the change: failed as asked in both, naming
  ``u_equalizer.u_tracking.entry_newer[6]$_DFF_PP0_:data`` as the point that differs. The checker
  ends undecided (exit 2) while the copied capture gates stay unpaired; the proof now prints its
  reason and the points that differ.
- The old forms: the timing gate with the layout's own constraints passed the change, since the
  layout's hold is positive, and the proof gave no "designs differ"; both are printed as listed
  misses, and the check ends "PASS, 2 listed misses".

The ECO's bad-input check did not run in this build, since the ECO was not built.

Not done
--------

- The final revision and the metal ECO of release 1.4 are not signed off, and no release holds
  all three databases signed off in the specification's sense: release 1.3's final revision and
  ECO passed sign-off but missed the views check, and this release's final revision failed
  sign-off. The mends are shown in trial t15 only.
- The base's build folder was changed after the base was signed off, in this build and in release
  1.3's. The final revision's sign-off runs ``final-layout-check-routed``, which needs
  ``final-gds``, whose recipe brings the base's grid up to date by a make below it; that make
  took the final revision's variables from the make above, so it synthesized the base's build
  folder from the final sources and rebuilt its grid stage as a final floorplan
  (``1_synth.v`` and ``3_pdn`` at 23:54 in this build, after the base's release run ended at
  23:36). The base's signed-off layout, its 12_final files, and the final revision's layout were
  not touched, and the final revision's grid stage was rebuilt to the same database. A later make
  in such a folder would have synthesized the base again, as trial t15's first step did. The
  recipe now sets the base's variables back; it was not yet run through a whole release.
- The metal ECO's wiring above Metal3 is put back after the reroute only where its cuts land
  on the new wiring; a net whose new route misses one of them fails the splice, and routing only
  a changed net's new branch, keeping the rest, was not tried (the router rerouted such a net
  whole when its wiring was left in place, in a scratch run on t15).
- The base's sign-off setup margin moved from +1.268 to +0.754 ns in t15, on the group buffer's
  read select path; the select net was not changed.
- The channel overflow, mutants 15 and 16 and the kit's extra DRC rules stay open as before.
