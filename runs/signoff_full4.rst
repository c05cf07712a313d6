Whole sign-off of the frozen base revision
==========================================

Run full4 is ``signoff run signoff/mangaba_dfe.toml`` on the layout that ``make gds`` builds
from commit b17d026 (RTL frozen at 0b295ef, ``FB_TAPS`` 72). Every check passed except
``record``, which has no earlier row to compare with. The run took 23 minutes on 12 cores.

Cause and fix since the first runs
----------------------------------

Run full3 (layout of commit 630cb9b, with four rail cuts a level) failed two checks::

    fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
    fail port_skew/func/slow_1p08V_125C/clk: 0.8701 ns (at most 0.5), u_banks.b_capture[28]$_DFF_P_/CLK at 3.612, mean 2.742

The first was the port buffer fault of full1 in another place: where the tie net that held a
``scan_out`` port low had other loads, the stitching script kept it under the port's name. The
script now renames it (commit f294472). The second came from the chain order. Stitching by
location had put a tap-bank read capture flop at the head of chain 2, so it became the port
register of ``scan_in[2]``, and that flop is clocked with its macro, 0.87 ns after the mean
arrival of the other port registers. The stitching now keeps all 576 capture flops off both ends
of every chain (commits 6ba08d2 and b17d026).

Results
-------

=================================== ============== ==============
Figure                              full1          full4
=================================== ============== ==============
Setup slack, slow corner (ns)       +1.281         +1.375
Hold slack, fast corner (ns)        +0.074         +0.080
Port register skew (ns)             0.331          0.252
Clock skew figure (ns)              0.435          0.383
Clock insertion, slow (ns)          2.68           2.95
Clock slew at typical (ps)          71             78
Power on the workload (mW)          -              26.7
Static drop, worst rail             0.13%          0.07%
Router and DRC markers              0, DRC stopped 0 and 0
LVS                                 pass           pass
Mutants caught (all, control)       27/30, 19/20   27/30, 19/20
Line and branch coverage            -              97.8%, 97.4%
=================================== ============== ==============

The power breaks down into 19.3 mW internal, 7.3 mW switching and 0.02 mW leakage, with 6.0 mW
in the clock network and 2.4 mW in the macros, at the typical corner over the 5.8 ms workload
run. The drop is 0.8 mV on each rail with the supplies fed over all 26 TopMetal1 pin shapes of
each rail.

Project checks on the same layout
---------------------------------

=================== ======================================================================
Check               Result
=================== ======================================================================
grid-em             pass, worst Via1 to Via4 at 63.2% of the DC limit, Metal1 at 10.0%
clock-skew          pass at slow, 13 macro clock pins within 3% of the period of their
                    read capture flops
scan-sim            pass, 8 chains, 8,319 flops
xprop               pass, 6 control outputs known after reset
pin-file            pass, 395 pin shapes equal ``signoff/mangaba_dfe.pins``
floorplan check     pass, 49.4% utilization, east part 43.2%
=================== ======================================================================

Not checked or open
-------------------

* The kit's extra DRC rules and the density rules were not run (``[decks] extra_rules = false``,
  printed by every run).
* Global routing still leaves 8.2% of the gcells over capacity, worst 132% in the south channel
  at (1,354, 446) um. Detailed routing ends with no violation.
* ``record`` needed a first run with ``--record``, which run full5 made (below).

Run full5: the record and the verdict
-------------------------------------

Run full5 repeated the whole sign-off on the same layout with ``--record``, which wrote the
main figures to ``runs/signoff.csv`` (a file that sign-off generates, committed as it asks). Its
figures equal full4's, and its verdict is SIGNOFF PASS. During the run a ``make`` call rebuilt the
same build folder from the committed scripts at two threads. The rebuilt DEF and netlist were
byte for byte the ones of the eight-thread build, and the GDS differed only in its date stamp.
The lines of its report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  placement    3 of 3 items passed, 31 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 74 s
    PASS  bench        15 of 15 items passed, 115 s
    PASS  antenna      1 of 1 items passed, 129 s
    PASS  crossings    9 of 9 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  parasitics   3 of 3 items passed, 236 s
    PASS  electrical   19 of 19 items passed, 236 s
    PASS  corners      12 of 12 items passed, 258 s
    PASS  slack        39 of 39 items passed, 263 s
    PASS  macros       15 of 15 items passed, 283 s
    PASS  gatesim      22 of 22 items passed, 579 s
    PASS  clocks       16 of 16 items passed, 579 s
    PASS  constrained  19 of 19 items passed, 580 s
    PASS  exceptions   3 of 3 items passed, 580 s
    PASS  sdc          21 of 21 items passed, 669 s
    PASS  power        4 of 4 items passed, 826 s
    PASS  mutants      2 of 2 items passed, 931 s
    PASS  routing      6 of 6 items passed, 980 s
    PASS  ir           2 of 2 items passed, 996 s
    PASS  rtl          7 of 7 items passed, 1181 s
    PASS  lvs          12 of 12 items passed, 1338 s
    PASS  drc          3 of 3 items passed, 1456 s
    N/A   levels       no macro is a hardened block with a gds and no netl
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not co
    SIGNOFF PASS mangaba_dfe: 29 passed; not applicable: frozen, rebuilt, 

Its notes also say what is left to later runs: the RTL comparison rests on 20,000 random cycles
for 564 of its 27,729 compare points (the equalizer's lane products, which synthesis
restructured), gate simulation and power take no cell delays, and the macros are black boxes in
DRC and LVS.
