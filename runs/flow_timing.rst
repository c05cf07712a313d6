Flow timing brought to sign-off's slow corner
=============================================

Up to release 1.5 the flow timed its slow corner on the kit's own slow cell views and on nominal
extracted wires, while sign-off times the platform's slow views on its own extraction with every
capacitance scaled by 1.12 (0.88 at the fast corner). On the base's read select
(``u_buffer.last_bank[0]`` to ``u_interp.slot_sample[7]``) the flow read +1.251 ns and sign-off
+0.754 ns, so the routed repairs stopped on margin that sign-off did not grant. Trials t21, t22
and b1 to b3 found four causes and fixed the first three.

Causes
------

Each cause was measured on the same routed database by reading one input at a time into the
flow's timer.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cause
     - Effect on the worst path
     - Fix
   * - Nominal wires at the slow corner
     - about 0.5 ns (release 1.5 base, read select)
     - scaled extraction by corner (``corner_capacitance_scale`` in ``flow/settings.tcl``)
   * - Kit slow views, whose input pins have capacitance ranges
     - 0.12 ns slower than the platform's views on sign-off's own parasitics
     - the platform's slow views, as sign-off reads them
   * - The flow's extraction reads 2.0% more capacitance in total than sign-off's on the same DEF
       (median 2.7% per net, from 8% less to 28% more)
     - 0.118 ns on the base's worst path (b1)
     - the flow scales by 1.10 and 0.86, sign-off's factors over 1.02
   * - The flow's timer reads some cell arcs slower than sign-off's on identical parasitics, for
       example 0.233 against 0.181 ns on ``_52458_`` (``sg13g2_nand2_2``) of a trainer multiplier
     - 0.085 ns on the same path (b1)
     - none; the flow stays pessimistic there

Changes
-------

``flow/settings.tcl`` reads the platform's slow views and sets ``corner_capacitance_scale``
(slow 1.10, fast 0.86). The proc ``extract_corners`` in ``flow/common.tcl`` extracts the routes,
writes the nominal SPEF and one copy per corner whose ``*C_UNIT`` line carries the factor, and
reads each copy for its corner. Every extraction of the flow goes through it: the stage reports
from detailed routing on, the routed repair rounds, and the ECO stages. Detailed routing now
repairs setup to ``signoff_setup_margin`` (1.0 ns) and hold to ``signoff_hold_margin``
(0.02 ns) on the scaled wires in two rounds, each with the limits repaired last, and a third
round repairs the limits alone. Without the scaled hold repair (trial t22) the first build met
hold on nominal wires at +0.063 ns and missed it at the slow corner by 0.126 ns, on a test
port register into the ``A_BIST_DIN`` pin of ``u_banks.ram[3]``. With the limits repaired before
the timing repairs (b2), a net that the flow left at 99% of its capacitance limit
(``rebuffer10417/X``) read 304.5 fF against 300 fF at sign-off.

Runs
----

Each run built both revisions from an empty layout folder at 5 to 7 threads and ran sign-off's
slack, electrical, clocks and power groups on them. The flow's figure is the worst setup slack
at the slow corner of ``12_final``, sign-off's the worst over corners and modes. The final
revision of b3 carries ``eco/power.patch`` (run record Power recovery).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Base, flow and sign-off (ns)
     - Final, flow and sign-off (ns)
     - Hold at sign-off, base and final (ns)
   * - release 1.5
     - nominal wires, kit views
     - read select +1.251 and +0.754
     - sign-off +1.296
     - +0.076 and +0.071
   * - t21
     - platform views, scaling 1.12 and 0.88
     - +0.973 and +1.058
     - +1.219 and +1.346
     - +0.033 and not read
   * - b1
     - t21 and the scaled routed repairs, power recovery on global routes
     - +0.921 and +1.117
     - +0.934 and +1.075
     - +0.089 and +0.076
   * - b2
     - scaling 1.10 and 0.86
     - +0.939 and +1.092, one capacitance miss
     - +0.949 and +1.019
     - +0.089 and +0.076
   * - b3
     - limits last, third round
     - +0.943 and +1.094
     - +0.952 and +1.000
     - +0.089 and +0.090

The ten worst setup endpoints of the flow, with sign-off's slack on the same endpoint (b3):

.. list-table::
   :header-rows: 1

   * - Base endpoint
     - Flow
     - Sign-off
     - Difference
   * - ``u_trainer.u_half_high.lane_unit[2].u_lane.product[22]``
     - 0.940
     - 1.097
     - +0.157
   * - ``u_trainer.u_half_high.lane_unit[2].u_lane.product[23]``
     - 0.950
     - 1.105
     - +0.155
   * - ``u_trainer.u_half_high.lane_unit[0].u_lane.update_step[16]``
     - 1.010
     - 1.094
     - +0.084
   * - ``u_trainer.u_half_high.lane_unit[2].u_lane.product[21]``
     - 1.020
     - 1.165
     - +0.145
   * - ``u_trainer.u_half_high.lane_unit[2].u_lane.update_step[6]``
     - 1.020
     - 1.119
     - +0.099
   * - ``u_trainer.u_half_high.lane_unit[3].u_lane.update_step[9]``
     - 1.030
     - 1.139
     - +0.109
   * - ``u_trainer.u_half_high.lane_unit[1].u_lane.update_step[9]``
     - 1.070
     - 1.154
     - +0.084
   * - ``u_trainer.u_half_high.lane_unit[0].u_lane.update_step[7]``
     - 1.070
     - 1.143
     - +0.073
   * - ``u_trainer.u_half_high.lane_unit[0].u_lane.update_step[8]``
     - 1.080
     - 1.144
     - +0.064
   * - ``u_trainer.u_half_high.lane_unit[1].u_lane.update_step[10]``
     - 1.080
     - 1.165
     - +0.085

.. list-table::
   :header-rows: 1

   * - Final endpoint
     - Flow
     - Sign-off
     - Difference
   * - ``u_trainer.u_half_high.lane_unit[3].u_lane.product[22]``
     - 0.950
     - 1.107
     - +0.157
   * - ``u_trainer.u_half_high.lane_unit[3].u_lane.product[23]``
     - 0.960
     - 1.118
     - +0.158
   * - ``u_trainer.u_half_low.lane_unit[2].u_lane.product[22]``
     - 1.000
     - 1.086
     - +0.086
   * - ``u_trainer.u_half_low.lane_unit[2].u_lane.product[23]``
     - 1.000
     - 1.090
     - +0.090
   * - ``u_buffer.bank[0].word[0]``
     - 1.010
     - 1.000
     - -0.010
   * - ``u_trainer.u_half_low.lane_unit[3].u_lane.product[23]``
     - 1.110
     - 1.191
     - +0.081
   * - ``u_trainer.u_half_high.lane_unit[2].u_lane.product[22]``
     - 1.130
     - 1.196
     - +0.066
   * - ``u_trainer.u_half_high.lane_unit[2].u_lane.product[23]``
     - 1.130
     - 1.197
     - +0.067
   * - ``u_trainer.u_half_low.lane_unit[3].u_lane.product[22]``
     - 1.150
     - 1.226
     - +0.076
   * - ``u_trainer.u_half_high.lane_unit[3].u_lane.product[21]``
     - 1.150
     - 1.302
     - +0.152

The flow and sign-off rank the same endpoints, and the flow is never more than 0.010 ns above
sign-off, so repairs and recovery no longer spend margin that sign-off does not grant. The final
revision's worst slack agrees within 0.048 ns. The base's worst slack misses the 0.1 ns
agreement by 0.051 ns, and 4 of the 10 endpoints of each revision read 0.109 to 0.158 ns under
sign-off. All of those are trainer multiplier products, and on them the timer difference of the
last cause adds to the extraction's spread. That part is not fixed, and the flow stays
pessimistic on those paths.

Read select
-----------

With the scaled repairs the base's read select meets at sign-off with margin: b3 gives
``u_buffer.last_bank[0]`` to ``u_interp.slot_sample[3]`` +1.137 ns (its worst bit) and to
``slot_sample[7]`` +1.926 ns, against +0.754 ns in release 1.5. The path is no longer among the
ten worst, so the copy of the select register on each side of the tap banks was not tried.

The comparisons were made by reading ``12_final.odb`` with the flow's scaled SPEF files, and
with sign-off's own slow SPEF, into the flow's timer, and against sign-off's
``timing/func/slow_1p08V_125C/sta.tsv`` of the same run. The DEF-to-DEF extraction comparison
read sign-off's ``layout/final.def`` of b1 into the flow and extracted it.
