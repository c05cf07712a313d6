Channel overflow 3: trainer halves held in their channels
=========================================================

The plan puts one trainer half in each channel, beside the tap banks that it reads and writes, so
that only the trainer's few control bits leave the channel. The frozen placement has both halves
in the west strip instead (``overflow_1.rst``), and their tap words run along both channels to
the tap bank pins. Run ovf_a4 held the feedforward half in the south channel and the feedback
half in the north channel with regions of the global placer, each half with the unnamed logic
wired to it (5,745 cells of 106,757 um2 in the south channel, 5,097 cells of 75,871 um2 in the
north one, each channel 228,000 um2 between the macro rows). The trial change to the global
placement script is not in the flow.

Results
-------

============================================= ==================== ==========================
Figure                                        ovf0                 ovf_a4
============================================= ==================== ==========================
Setup slack after global placement, slow (ns) +1.423               -19.555
Setup slack after detailed placement (ns)     +1.484               -3.724
Gcells over capacity, first route             8.2%                 49.4%
Gcell edges over capacity                     10,524               20,000 (the report stops)
Worst gcell, first route                      132%                 1,203%
Where (um)                                    (1,353.6, 446.4)     (302.4, 316.8)
Wirelength, first route (um)                  5,878,175            11,637,448
Setup and hold at global route (ns)           +1.219 and +0.036    not reached
============================================= ==================== ==========================

Pin box counts after detailed placement (nets whose pins lie on both sides of the cut, a rough
figure that misses the nets going round through the east part):

=================== ====== ======
Cut                 ovf0   ovf_a4
=================== ====== ======
South, west mouth   415    1,914
South, east mouth   444    1,757
North, west mouth   315    1,807
North, east mouth   386    1,690
=================== ====== ======

.. image:: overflow_3.png
   :width: 100%

The congestion of run ovf_a4 after its first global route (yellow up to 115%, orange up to 130%,
red above).

Cause
-----

A region keeps every other cell out of its boxes. With the halves in the channels, the logic that
the frozen placement keeps in the channels (interpolator, trainer control and pass, test port,
framer and part of the equalizer, about 200,000 um2) was pushed into the west strip and the east
part, and every bus between them now crosses both channels end to end. The halves also cannot
close timing there. The worst path runs from the pass's update error register
(``u_trainer.u_pass.update_error[1]``) to a lane's update product
(``u_trainer.u_half_low.lane_unit[3].u_lane.update_step[4]``), because one error word goes to
eight lanes spread over 1,400 um of two channels within one cycle. This is why the placer keeps
both halves together in the west strip. The run was stopped during the repairs after global
routing.

A combined run (ovf_a5) held both halves and the pass in the west part and the test port and
trainer control in the zone at the mouths (``overflow_1.rst``). It ended global placement at
-69.9 ns, from the training step register (``u_registers.train_step[1]``) to the lanes' update
products, and was stopped there.

Where this leaves the overflow
------------------------------

Three different fixes missed the target: a zone at the mouths for the logic that joins the
channels (best 4.0% of the gcells over capacity, worst 145%, but hold fails at global route and
the equalizer leaves the east part), lower density at the channel ends (7.8%, worst 131%), and
the trainer halves in their channels (49.4%). The flow stays as frozen, at 8.2% and 132%.

The cause is the channel capacity against the buses that must leave each channel at its east
end. About 470 nets (BIST writes, buffer write and read, tap bank reads and interpolator writes,
read-back of the B ports) meet 454 to 460 derated tracks, before clock, scan, control and the
channel's own wiring. No placement removes that. The frozen layout's routed wires show the real
margin. A probe of the routed wires at the TopMetal1 strap at 1,435 um in the south channel
found 751 nets across it, 330 on Metal3 and 314 on Metal5 (366 and 326 tracks are free there)
and the rest on Metal1, Metal2 and Metal4. Detailed routing closes there with nearly every free
track in use. Zero overflow before detailed routing needs a
change outside placement, to the buses through the channels, the channel height or the router's
derating in the channels.

Not checked
-----------

Runs ovf_a4 and ovf_a5 were stopped before global routing ended, so their timing and hold at
global route were not measured. No run was checked by sign-off.
