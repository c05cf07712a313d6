Channel overflow 2: lower density at the channel ends
=====================================================

The worst gcells of the frozen layout lie in the last 400 um of the south channel, where the
interpolator, framer, trainer control and test port sit among the nets that leave the channel
(``overflow_1.rst``). Cells there take Metal2 and Metal3 for their own wiring, which the
through-traffic needs, so run ovf_a3 held the last 400 um of both channels (x 1,351.7 to
1,751.7 um, between the macro rows) to 35% density during global placement with partial
blockages, removed again before legalizing, as the flow already does for the east part and the
capture strips. Everything else is the frozen flow. The trial change to the global placement
script is not in the flow.

Results
-------

======================================== ==================== ====================
Figure at global route                   ovf0                 ovf_a3
======================================== ==================== ====================
Gcells over capacity, first route        8.2%                 7.8%
Gcell edges over capacity, after repair  10,524               11,024
Worst gcell, first route                 132%                 131%
Where (um)                               (1,353.6, 446.4)     (1,022.4, 864.0)
Wirelength (um)                          5,878,175            5,868,877
Setup slack, slow (ns)                   +1.219               +0.576
Hold slack, both corners (ns)            +0.036               +0.016
Slew, capacitance and fanout misses      0                    7
East part density                        43.1%                45.5%
======================================== ==================== ====================

Crossing counts of the same runs (nets, then nets over derated tracks):

=================== ============ ============
Cut                 ovf0         ovf_a3
=================== ============ ============
South, west mouth   567 / 124%   544 / 119%
South, 1,346 um     720 / 156%   696 / 151%
South, east mouth   707 / 155%   603 / 132%
North, west mouth   458 / 100%   541 / 118%
North, 1,346 um     597 / 131%   740 / 162%
North, east mouth   649 / 143%   713 / 157%
=================== ============ ============

.. image:: overflow_2.png
   :width: 100%

The congestion of run ovf_a3 (yellow up to 115%, orange up to 130%, red above).

Cause
-----

The cells moved out of the channel ends went partly into the east part, which rose to 45.5%
against the plan's 45%, and partly along the channels. The placement reshuffled. Part of the test
port and the trainer control moved into the middle of the north channel, and the equalizer now
spills into the south channel as well. The south east mouth lost 104 nets, but the north channel
gained up to 143 nets at a cut. The total over capacity barely changed. Lower density cannot help
much here, because the buses that must leave each channel (about 470 nets, ``overflow_1.rst``)
already exceed the derated tracks with no cell in the way. The change was not taken. It lowers
setup slack by 0.64 ns, adds seven limit misses and puts the east part over the plan's density.

Not checked
-----------

The run was not routed in detail or checked by sign-off.
