Final revision: east part density and detailed routing
======================================================

The first placement of the final netlist (52.6% utilization) on the base's floorplan reached global route at +0.434 ns setup and +0.011 ns hold, with 26,364
tracks of overflow against the base's 22,980. Detailed routing then stalled: the router started
at 49,371 violations and was still at 28,374 after its third repair pass, where the base falls
from 31,684 to 137 after the first. The run was stopped there.

The violations lay in the two channels, not in the east part. Of 17,102 markers in the router's
report, most were shorts on Metal5 (8,053) and Metal2 (3,465) between x = 260 and 1,820 um. The
placement by unit showed why. The east part is held to 55% by a partial blockage during global
placement, so that the base leaves room there for the drop. The final's extra lane logic filled
that room, and the placer then pushed base logic out of the east part into the north channel:
trainer registers there rose from 18 to 334, framer registers from 0 to 179, interpolator
registers from 208 to 393, and unnamed cells by 1,548.

The fix lets the east part take the drop, as the plan intends (east part about 47 to 51% in the
final revision). ``flow/settings.tcl`` raises the east part's density cap from 55% to 62% when
``REVISION`` is ``final``; the base keeps 55%. With it the north channel holds about the base's
cells again (4,777 unnamed cells against 4,610 in the base) and the equalizer grows in the east
part.

.. list-table::
   :header-rows: 1

   * - Figure
     - East cap 55%
     - East cap 62%
   * - Setup at global route, slow (ns)
     - +0.434
     - +0.582
   * - Hold at global route (ns)
     - +0.011
     - +0.004
   * - Global route overflow (tracks)
     - 26,364
     - 25,004
   * - Unnamed cells in the north channel (base 4,610)
     - 6,158
     - 4,777
   * - Router violations after the first repair pass (base 137)
     - 39,302
     - 167
   * - Router violations at the end
     - stopped at 28,374
     - 0

Both runs used the committed flow at 8 threads (``make final-gds``, folders ``build/final``).
The cell counts above come from each run's detailed placement. The trial at 62% in
``build/final_try1`` gave the same global route figures as the official build, as the flow is
deterministic at a fixed thread count.
