Channel overflow 1: crossing counts and a zone at the channel mouths
====================================================================

Global routing of the frozen base layout leaves gcells over capacity in both channels, worst in
the east half of the south channel (design review, R4). Run ovf0 repeats the frozen flow from the
frozen build's database after the scan swap, from global placement to global routing at 8
threads. It gives the figures of the frozen build, which ran at 2 threads: 8.2% of the gcells over
capacity after the first route, the worst at (1,353.6, 446.4) um at 132%, and 5,878,175 um of
wire. Every run below starts from that same database, so only the placement and routing scripts
differ.

Crossing counts
---------------

``scripts/channel_crossings.tcl`` finds both channels from the buffer and tap bank rows, cuts
each one every 100 um and at both mouths, and counts the nets that cross each cut between the
macro rows. It reads routed wires where a net has them, global route guides where it has none,
and pin boxes on a placed database. You run it with the layout tool of the tool include, with
``CHECK_DB`` naming the database, as ``make check-floorplan`` runs its script. It failed, as it
must, on a missing database, on a database with one tap bank removed and on one whose cells were
unplaced.

Only Metal3 and Metal5 carry wires across a north-south cut, because Metal2 and Metal4 run
north-south and Metal1 is left to the cells. The power grid has no Metal5 strap in the channels,
but the via stacks under each TopMetal1 strap close tracks at every rail, so the tracks are
counted at the worst place within 50 um of the cut. Halos keep cells out and leave their tracks
free. The derating is the router's own layer adjustment (Metal3 50%, Metal5 15%), which leaves
456 to 460 tracks in the south channel and 454 to 457 in the north one, against 772 and 768
tracks in all.

The bus columns come from the units at each end of a net. Synthesis keeps names on registers,
clock gates and macros only, so the script follows unnamed logic to the nearest named registers.
A net that reaches the test port or a BIST pin counts as test port, then one that reaches the
buffer, then the tap banks, then a trainer half. The rest is control.

Global route of run ovf0, some cuts:

=============== ===== ===== ===== ===== ====== ===== ======= ======= ======= =====
Cut (um)        Nets  Clock Scan  Test  Buffer Tap   Trainer Control Derated Ratio
=============== ===== ===== ===== ===== ====== ===== ======= ======= ======= =====
South, west     567   31    32    50    91     82    228     53      457     124%
South, 1,447    754   29    26    348   157    102   3       89      460     164%
South, east     707   21    32    331   127    50    5       141     456     155%
North, west     458   22    39    57    82     163   7       88      457     100%
North, 1,447    655   34    19    259   135    67    0       141     457     143%
North, east     649   47    34    275   114    36    0       143     454     143%
=============== ===== ===== ===== ===== ====== ===== ======= ======= ======= =====

The routed wires of the frozen build (``10_drt``) give nearly the same counts, with 742 nets at
the south cut at 1,447 um and 678 at the south east mouth, and 639 and 615 in the north channel.
Detailed routing ends clean with them, although only 692 tracks of Metal3 and Metal5 are free at
the worst strap (``overflow_3.rst``).

The nets through the south east mouth by the units at their ends (first lines)::

     81  test port -> buffer
     50  buffer -> trainer control
     46  tap banks -> test port
     43  buffer -> buffer
     32  tap banks -> tap banks
     30  interpolator -> equalizer
     25  buffer -> test port

Cause
-----

.. image:: overflow_1_units_base.png
   :width: 100%

The pictures of these records are drawn by ``scripts/layout_map.py`` from each run's DEF and
congestion report. Above, the placement by unit of run ovf0 (registers and clock gates in colour:
red and orange the trainer's feedforward and feedback halves, blue the equalizer, green the
interpolator, magenta the framer, yellow trainer control, black the test port, cyan and purple
the tap bank and buffer capture flops). The east part is held at 43% density, so the equalizer
spills about 97,000 um2 into the north channel, and the interpolator, framer, trainer control and
test port fill the east half of the south channel. The two trainer halves sit in the west strip.

.. image:: overflow_1_base.png
   :width: 100%

The congestion of run ovf0 (gcell edges over capacity after global routing: yellow up to 115%,
orange up to 130%, red above). The line of the congestion report at the worst place::

    violation type: Horizontal congestion
        comment: capacity:25 usage:42 congestion:17
        bbox = (1324.8000, 367.2000) - (1332.0000, 374.4000) on Layer -

Two things fill the channels. First, logic that serves both channels or the east part sits in
the channels: the buffer's read mux meets the trainer control's replay register and the test
port's read-back mux in the south channel, so the north channel's words come round through the
east part and the south mouth (``buffer -> trainer control``, ``buffer -> buffer``, ``tap banks ->
test port``). A count of the pin places of the nets through the south east mouth put 244 of its
707 nets between the east halves of the two channels. Second, and this decides it, the buses that
must leave each channel at its east end already exceed the derated tracks. Counted from the RTL
with one copy of each bus, they are the BIST writes to the channel's four macros (data 64, mask
64, address 10, enables 19), the buffer write (64 data, 10 address, 3 enables), the buffer read
after the channel's own part of the mux (64), the tap bank reads to the interpolator (64), the
interpolator's writes (76), and the read-back of the B ports after a partial mux (32). That is
about 470 nets before clock (20 to 50 nets at a cut), scan (15 to 35) and control, through 454
to 460 derated tracks. The plan's net
count (design review, R4) left out the BIST writes, the buffer write and the interpolator's
writes.

Fix tried
---------

The logic that joins the channels was held in a zone of the east part between the two mouths,
from the east part's west edge across 360 um (run ovf_a1: test port, trainer control and trainer
pass) and then 300 um (run ovf_a2: test port and trainer control, with the pass left free since
it feeds the trainer halves). A region of the global placer keeps every other cell out of its
boxes, so each unnamed cell was given the zone of the named registers that it is wired to
(nets of up to 20 pins, by majority). The trial change to the global placement script is not in
the flow.

Two ideas were judged before it at global placement and global route. The framer in the west
strip, as the plan draws it, sends its indexes east through the channels: 18.2% of the gcells
over capacity, worst 284%, setup -4.15 ns and hold -0.80 ns at global route (run ovf_t2). The
trainer halves held by their named registers alone put their unnamed multiplier logic outside the
channels, -58 ns at global placement (run ovf_t1, stopped).

Results
-------

============================================= =========== =========== ===========
Figure at global route                        ovf0        ovf_a1      ovf_a2
============================================= =========== =========== ===========
Gcells over capacity, first route             8.2%        4.5%        4.0%
Gcell edges over capacity, after repair       10,524      6,649       6,147
Worst gcell, first route                      132%        153%        145%
Wirelength (um)                               5,878,175   5,935,463   5,840,403
Setup slack, slow (ns)                        +1.219      +0.757      +0.510
Hold slack, both corners (ns)                 +0.036      -0.001      -0.046
Slew, capacitance and fanout misses           0           4           0
East part density                             43.1%       42.4%       42.5%
South east mouth, nets and ratio              707, 155%   827, 181%   792, 174%
North east mouth, nets and ratio              649, 143%   864, 191%   859, 189%
============================================= =========== =========== ===========

.. image:: overflow_1.png
   :width: 100%

.. image:: overflow_1_units.png
   :width: 100%

Run ovf_a2's congestion and placement by unit. The zone halves the overflowed gcells, but the
global placer then moves the equalizer into the west strip and the west halves of both channels
and the trainer halves into the east part's corners. The overflow gathers at both east mouths,
where more nets cross than before, setup slack falls by 0.7 ns and hold at global route fails.
The change was not taken: it misses hold, and the equalizer, where the final revision adds its
update adders, leaves the east part.

Not checked
-----------

None of these runs went on to detailed routing, and none was checked by sign-off. The bus count
from the RTL is a count by hand, not a measurement. The trainer halves' figures and the source and
sink units come from names and wiring, and a net through mixed logic can be given either unit.
