First whole sign-off runs
=========================

Two whole runs of ``signoff run signoff/mangaba_dfe.toml`` were made on the routed 72-tap
layout, both in the ``func`` and ``shift`` modes at the slow, typical and fast corners.

Run full1 read the layout of the first routed flow (the flow of commit 28c476f with the clock
tree, routing and port buffer edits still in the working tree). Run full2 read the layout built
by ``make gds`` from commit bc8c223 alone, with the outline pinned at freeze.

Cause and fix
-------------

Full1 failed structure, equivalence, the RTL comparison and gate simulation on one cause::

    fail loop: 32 combinational loops not listed under [[allow]] what = "loop": (port_buffer_mbist_rdata_32_), ...
    fail drivers: 32 nets with drivers that can fight not listed under [[allow]] what = "drivers": mbist_rdata[32], ...
    fail final/test=bist: fails from seed1, seed2, seed3, ones: BENCH FAIL 299395.0 ns: mbist_rdata 0x883c2590fffc001f, expected 0xfffc005dfffc001f

The flow gave the upper 32 bits of ``mbist_rdata`` an output buffer by script after timing
repair, and moved the port to a new net. The old net kept the port's name, so the netlist that
sign-off writes joined it to the port again, and the buffer drove its own input. The script now
renames the driver's net (commit 52cd114), and a structure and equivalence run on the rebuilt
layout passed (7 of 7 and 6 of 6). ``penable`` was reported as an unread input. The slave takes
each transfer from its setup phase, so it is listed under ``[[allow]]`` with that reason.

Full2 passed every check that it reached, and it was stopped after 796 s, before routing, the
RTL comparison, gate simulation, power, drop, DRC, LVS and mutants. It was stopped because the
project's grid check, run on full1's current files, found the rail via stacks over their DC
current limit (see below), so the layout was to change, and because full1's DRC with the kit's
extra rules had not ended after 36 minutes on one tile.

.. list-table::
   :header-rows: 1

   * - Check
     - full1
     - full2
   * - lock, design, size, bench, coverage, crossings, placement, grid, antenna
     - pass
     - pass
   * - structure, equivalence
     - fail (32 loops on ``mbist_rdata``, ``penable``)
     - pass
   * - slack, electrical, clocks, corners, parasitics, sdc, constrained, exceptions
     - pass (setup +1.28 ns, hold +0.074 ns)
     - pass
   * - gate simulation
     - fail (final netlist, same cause)
     - not reached
   * - rtl
     - fail (same cause)
     - not reached
   * - power, ir
     - pass (drop 0.13%)
     - not reached
   * - lvs, routing, mutants
     - pass
     - not reached
   * - drc
     - stopped after 36 minutes in the extra rules
     - not reached

Grid current density
--------------------

The project's grid check (``make grid-em``) read full1's current files for both rails. Every
wire was within its limit (Metal1 at 11.5% at worst), but the rail via stacks under the
TopMetal1 straps, with two cuts a level, reached 130% of the technology LEF's limit on Via1 to
Via4 (0.52 mA/um2 against 0.4), at 120 places. The stacks now have four cuts a level (commit
630cb9b). The check first could not place 3,631 segments of the real files on a supply shape, and
it failed on them, as a check that can't read its input must. It now leaves rail stubs into the
cells' own supply pins to the cells and finds a via whose two nodes the analysis placed apart.

Not checked
-----------

The kit's extra DRC rules did not finish on this die. They are left out of later runs, as a
release run of over 10,000 cells leaves them out, and that is printed on every run. The drop of
0.13% is for supplies fed over all 26 TopMetal1 pin shapes of each rail, which is what the chip's
TopMetal2 grid gives if it crosses them at the pitch of the integration notes.
