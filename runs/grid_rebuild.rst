A grid setting rebuilds both revisions
======================================

The final revision's floorplan stage places its netlist on the base's grid database, and reads
that database's content into its stage stamp. Until release 1.2, ``mk/final.mk`` built the base's
grid only where it was missing (``test -s ... || make pdn``), so a changed grid setting left the
final revision on the old grid: trial cg3_final (run record Capture gate copies and macro clock
shadows) was meant to try six via columns and repeated cg2_final instead.

Change
------

- Each final revision target first runs the base's grid stage through make, which redoes it when
  the content of its inputs changed and leaves it alone otherwise, as for every other stage.
- ``make final-metal-eco`` brings the final revision up to date first, where the ECO starts from
  it (``METAL_ECO_FROM`` left at the final revision's build).
- A trial settings file named by ``FLOW_SETTINGS_EXTRA`` counts as an input of every stage. It was
  read by ``flow/settings.tcl`` but not hashed, so changing it rebuilt nothing.

Run t4
------

A clone of the repository at the change, with release 1.2's synthesis of both revisions copied
in, ran ``make final-scan`` three times (by a shell script outside the repository):

1. As committed: the base's floorplan and grid and the final revision's floorplan and scan stages
   were built.
2. With ``rail_via_columns`` set from 4 to 6 in ``flow/settings.tcl``: the stamps of the base's
   floorplan and grid and of the final revision's floorplan and scan stages changed, and all four
   were rebuilt. Every stage reads ``flow/settings.tcl``, so the base's floorplan was redone too.
3. With the setting restored: the same four stages were rebuilt, and the three databases below
   came back byte for byte.

================================== ================================ ================================
DEF                                 Steps 1 and 3 (MD5)              Step 2 (MD5)
================================== ================================ ================================
base ``3_pdn.def``                  3d3a44786353c2604d1880ed77e85c50 32fbe8ca0779d39e1a331eab5a59a691
final ``3_pdn.def``                 a7dcf0d65956917d8b5d83555811889f 3b7195577b294d85040cfb94f1085330
final ``4_scan.def``                ad4de939eecaa4bbae47aa5834b7f77d 0a71bd857711b5ec661d09ddb3701471
================================== ================================ ================================

The metal ECO's rule was read, not run: its first step is now ``make final-gds``, which passes
through the same base grid step.
