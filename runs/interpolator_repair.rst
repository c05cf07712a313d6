Interpolator repair
===================

Three faults of the tap interpolator were found in all three databases of release 1.6, and each
was repaired in the specification, the reference model and the base RTL (commit 62fb5f9). The
final revision and the metal ECO are patches on the base sources, so they carry the same repair.

Faults and causes
-----------------

Step overwritten. Every estimate's step passes wrote the other estimate set's step rows. With a
legal table whose later sequences are 8 segments apart (sequences at segments 2, 18, 26 and 34,
``SEG_LENGTH`` 64), the estimate of the fourth sequence replaced the step of the bracket from the
first to the second while that bracket still had adds to make, so its sixteenth add missed the
next estimate. In the base, whose adds do not saturate, such a step could wrap a tap. The step
passes now write only when the new estimate closes a bracket: the other record valid, in the same
group and 16 segments earlier. No write can then land on a step set in use. The next estimate
that writes the same step set closes a bracket whose first sequence comes at least 8 segments
after the bracket's end, so it starts at least 40 segments after the bracket's first and takes
effect after the bracket's last add.

Misplaced syncs. Each stored segment start opened an output segment with three reserved slots,
the misplaced ones included, while the table's count limit allows for one output segment in
``seg_length`` symbols. Three misplaced syncs in segment 37 of a group (``SEG_LENGTH`` 41, count
84) reached the output inside the next group's second training run, and its estimate took effect
6 slots after its bracket was decided, so the bracket never loaded. A stored segment start now
opens an output segment only a full segment after the last one, or at a group start. The output
flags still follow every stored start.

BIST entry. The interpolator plans a reserved slot's tap-bank reads in the slot's cycle 0 and asks
for them up to cycle 8, but the tap banks' busy flag covers a read only from the cycle it is asked
for. With the ``in_valid`` of a prefetch slot in cycle -1, 0 or 1 of the entry, BIST_EN rose
before those reads. The planned reads now count as busy from the slot start (``reads_planned``).

Tests
-----

The tests were written from the specification and the issue's inputs. ``step_in_use`` and
``sync_burst`` are generated cases that play in the base run ``lost`` and in the final
testbench's ``base_cases``. A new check in ``bist_entry`` (``base_directed`` in the final
testbench) enters BIST with the ``in_valid`` of a load's and an add's prefetch slot in cycles -1
to 1, writes a table word over the test port in every cycle from 6 to 22 and reads them back. The
first write that lands must come no earlier than 16 cycles after the slot starts.

.. list-table::
   :header-rows: 1

   * - Bench (``signoff run --only bench``)
     - RTL of 589876b
     - Repaired RTL
   * - Base
     - 14 of 16 items passed
     - 16 of 16 passed
   * - Final revision
     - 14 of 16 passed
     - 16 of 16 passed
   * - Metal ECO
     - 14 of 16 passed
     - 16 of 16 passed

Before the repair each bench failed the same way. ``step_in_use`` gave 2,653 mismatching outputs
(the first at output 1,027, soft 42 for 41), ``sync_burst`` 701, and the BIST check stopped at the
tap banks' assertion ``no_request_in_bist``. With assertions off, the check's own test failed 6
of 6 entries, the first write landing in cycle 6 where cycle 17 to 19 was the first allowed.
After the repair the first write lands in cycle ``s + 16`` exactly. On the pre-repair model the
generator also refuses ``sync_burst``, its estimate margin being -6 slots. Every case that existed
before regenerates byte for byte from the repaired model, the final revision's ``track_*`` cases
included.

The final and metal ECO benches took 54 and 56 s of simulation on a loaded machine, over the
40 s that the design description gives each run list. The pre-repair final bench took 57.6 s in
the same conditions.

Estimate slack
--------------

The model check (``make -C model test``) now also runs the largest legal counts with outputs
running, over three groups of 40 segments with sequences at segments 1 and 17. The least slack of
an estimate before its bracket is decided is then 6 slots (``SEG_LENGTH`` 41 with ``f`` 0, and
17 other cases), against at least 25 for a sequence trained before the first output. ``make -C
model slack`` runs the same at every segment length from 12 to 1,024 and three first-symbol
positions each.

The same script fails as it should on a bad input: ``--count-extra 10`` takes every count 10
symbols over the limit, and at segment lengths 40 to 42 it ended in ``ESTIMATE SLACK FAIL`` at
-23 slots.

Layout and sign-off
-------------------

Every database was laid out anew from its synthesis with the repaired RTL at 8 layout threads:
the base with the flow of commit 5eaff1e, which builds the core reset tree after global placement
(run record Core reset tree), and the final revision and its metal ECO with that of commit
ad3d7e8, which adds the channel density below. Each was signed off by ``make signoff-revision``
(the final revision and the ECO by their own targets) with ``SIGNOFF_RECORD=--record``, in the
working tree at commit 241bfaf (base) and ad3d7e8 (final revision and ECO), so none of these is a
release run from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (release 1.6)
     - Base, repaired
   * - Sign-off verdict and project checks
     - SIGNOFF PASS, every check passed
     - SIGNOFF PASS (29 passed), every project check passed
   * - Worst setup and hold slack, sign-off (ns)
     - +1.132 and +0.089
     - +1.360 and +0.073
   * - Worst setup slack, flow (ns)
     - +1.002
     - +1.329
   * - Power on ``test=workload`` (mW)
     - 27.02
     - 27.21
   * - Clock, sequential, combinational, macro (mW)
     - 6.441, 13.809, 4.400, 2.374
     - 6.287, 13.954, 4.593, 2.372
   * - ``clk`` skew, clock balance at the macros (ns)
     - 0.394, -0.127 to +0.149
     - 0.344, -0.083 to +0.095
   * - Worst grid via, static drop
     - 90.5% of the DC limit, 0.11%
     - 67.5% (Via3 and Via4, VSS at 1685.08, 858.06), 0.08%
   * - Synthesis cells, placed cells, wire length
     - 40,743, 53,928, 4.77 m
     - 40,910, 55,468, 4.84 m
   * - DRC with the full deck, time
     - 0 markers, 50.0 min
     - 0 markers, 61.4 min
   * - Mutants caught, all and control logic
     - 27 of 30, 19 of 20
     - 27 of 30 (90%), 18 of 20 and 1 proved equivalent (90%)

The draw over all modules leaves the survivors of release 1.6 (15, 16 and 22). The draw over
control logic, made on the repaired RTL, leaves 105 (the framer's group count, proved unobservable
in run record Mutants) and a new one, 110: the trainer's ``bank_write`` set for one cycle at the
datapath start, which writes a stale row to the trainer's last target. By reading, that row is a
working or estimate row, and each is written again before any use after the start (the working
rows in the first two slots, an estimate set before its record becomes valid). No test and no
proof shows this, so mutant 110 is listed as open in ``signoff/pending``.

Final revision: channel density
-------------------------------

The final revision's first layout with the repair (``make final-gds`` at commit 6408db3) did not
route. Its global route ended with 32,934 tracks of overflow, against the base's 25,151, and -0.179
ns of setup (a test port read-back path). Its detailed route had not closed after about four
hours: at the seventeenth iteration it held 243 to 337 violations, nearly all Metal5 shorts, and
the stage then stopped at extraction on 28 shorts left at the macro edges (y = 510 to 513, 782 to
786 and 948 to 951 um, x = 1,170 to 1,750 um). Its layout before the reset tree (commit 62fb5f9)
had routed at the same pace.

The first global route's congestion report, split by region, showed the cause. The base's
overflow lies mostly in the north channel (25,679 tracks, south 8,784); the final revision's was
spread over both (north 22,763, south 20,125), with framer and trainer control logic in the
south channel. The two channels held 409,000 um2 of cells, about three quarters of their free
area, where the placer's target is 60%: its target density binds only loosely there.

.. image:: overflow_repair_final_before.png
   :width: 100%

.. image:: overflow_repair_final_after.png
   :width: 100%

The congestion of the final revision's first global route before (above) and after the change
(yellow up to 115% of capacity, orange up to 130%, red above), drawn by ``scripts/layout_map.py``.

Trials to global route, each from the final revision's synthesis at 8 threads with one setting
changed by a settings file:

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow at global route (tracks)
     - Setup there (ns)
     - Detailed route
   * - As committed at 6408db3 (east part 62%)
     - 32,934
     - -0.179
     - not closed after about 4 h
   * - East part 66%
     - 33,207
     - +0.513
     - not run
   * - East part 70%
     - 30,707
     - -0.016
     - stopped at 14,975 violations after 27 min (iteration 5)
   * - Channels 50%, east part 62%
     - 20,316
     - +0.521
     - not run
   * - Channels 45%, east part 66%
     - 14,206
     - +0.867
     - no violation, about 5 min

The flow (commit ad3d7e8) adds ``channel_place_density``: a partial blockage during global
placement over the middle of each channel between two macro rows, between the capture strips of
the macros above and below. It is set to 45% for the final revision only, with the east part
raised from 62% to 66%. The channels then hold about 292,000 um2 of cells. ``make final-gds`` at
that commit gave the trial's global route byte for byte and routed with no violation (flow setup
+0.993 ns, hold +0.057 ns after detailed routing, +0.944 ns at the final stage). The base's
settings are unchanged: its stages 4 to 9 run again with the new flow from its grid gave a global
route DEF identical to the one that was signed off.

Final revision and metal ECO
----------------------------

``make final-metal-eco`` made the metal ECO from the new final layout on its first spare
cluster (e29): 8 changed nets, 3 of them new, every other DEF statement identical, the held-wire
check and both equivalence proofs passed, flow setup +0.944 ns and hold +0.057 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final revision (release 1.6)
     - Final revision, repaired
     - Metal ECO, repaired
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS (30 passed)
     - SIGNOFF PASS (30 passed)
   * - Project checks
     - every one passed
     - all passed but two: clock balance and spare cells (below)
     - all passed but the clock balance, the same port as the final revision's; held wires,
       both proofs, slack and bad inputs passed
   * - Worst setup and hold slack, sign-off (ns)
     - +1.093 and +0.092
     - +1.047 and +0.081
     - +1.047 and +0.081
   * - Power on ``test=track_workload`` (mW)
     - 21.49
     - 21.39
     - 21.39 (impulse guard ratio 0.2833)
   * - ``clk`` skew, clock balance at the macros (ns)
     - 0.292, -0.250 to +0.129
     - 0.438, -0.129 to +0.327 (one miss)
     - as the final revision
   * - Worst grid via, static drop
     - 68.1% of the DC limit, 0.08%
     - 71.1% (Via1 and Via2, VDD at 1334.92, 808.92), 0.08%
     - as the final revision
   * - Synthesis cells, placed cells, wire length
     - 44,930, 58,281, 4.87 m
     - 44,750, 58,382, 5.01 m
     - 44,847 (the guard's synthesis), 58,382, 5.01 m
   * - DRC with the full deck, time
     - 0 markers, 57.6 min
     - 0 markers, 85.7 min
     - 0 markers, 69.4 min
   * - Mutants caught, all and control logic
     - 90% and 95%
     - 90% and 95%
     - 90% and 95%

.. image:: layout_repair_final.png
   :width: 600

The repaired final revision's layout (``flow/picture.tcl`` on its ``12_final.def``).

Two of the final revision's project checks failed, so by the specification's measure it is not
yet signed off:

- Clock balance (``make clock-skew``): the B port of ``u_banks.ram[3]`` is clocked at 3.123 ns
  and its 32 capture flops 0.304 to 0.327 ns later, against 0.300. Every other macro port is
  within -0.129 to +0.111 ns. The routed trims of the macro clocks moved this port's shadow
  buffer up a level in each of the first two rounds, reading the port 0.160 and then 0.262 ns
  after its flops, while the check on the final extraction reads it 0.304 to 0.327 ns before
  them. Why the trim and the check disagree in sign on this port was not found.
- Spare cells (``make spares-check``): 6 of the 550 spare cells, in the west clusters w01, w03,
  w04 and w06, lie 54.1 to 74.1 um from their cluster's centre, against 50 um. They were placed
  there in detailed placement and are fixed from then on. The channel density moves logic into
  the west strip (199,000 um2 of cells there against 178,000 before), which leaves fewer free
  sites around those centres.

The metal ECO keeps the final revision's clock tree and cells, so its clock balance check fails
on the same port with the same figures; the spare cell check is not among the ECO's checks.
Neither miss has been mended: each needs a new final layout, and with it a new metal ECO and
both sign-offs again.

``.ci/run`` from a clean clone of commit 91fce16 with an empty home folder: 9 passed, 0 failed,
574 s.

Final revision: spare cells
---------------------------

The spare cells are placed before any repair, each on the free sites nearest its place in the
rows within six of it, over no other cell. In the final revision's west strip, which the channel
density filled, the nearest free sites of six cells lay 54 to 74 um from their cluster's centre.
The flow (commit fbc2ead) adds ``spare_reach``, set to 20 um for the final revision only: a spare
whose nearest free site lies further than that goes on the sites nearest its place that no other
spare and no fixed cell takes, over the logic that global placement put there, and the legalizer
moves that logic aside. 18 of the 550 spares went so. The base leaves the setting empty; its
detailed placement and final DEF, built again with this flow, are identical to the ones before.

``make final-gds`` at that commit, run in the working folder and again in the clean checkout of
release 1.7 (run record Release 1.7), gave the same final DEF both times:

.. list-table::
   :header-rows: 1

   * - Figure
     - Final revision, commit ad3d7e8
     - Final revision, commit fbc2ead
   * - Router violations, antenna faults
     - 0 and 0
     - 0 and 0
   * - Flow setup after detailed routing and at the final stage, hold (ns)
     - +0.993, +0.944, +0.057
     - +1.001, +0.995, +0.058
   * - Spare cell check (``make spares-check``)
     - failed: 6 cells up to 74.1 um from their centre
     - passed: widest spread 42.0 um
   * - Clock balance check (``make clock-skew``)
     - failed: ``u_banks.ram[3]`` B_CLK, -0.129 to +0.327 ns over all ports
     - passed: -0.124 to +0.016 ns over all 13 ports
   * - Routed trims of the macro clocks
     - a move in each of rounds 1 and 2 on ``u_banks.ram[3]`` B_CLK
     - none: both ports over the 0.1 ns trim limit (``u_banks.ram[1]`` A_CLK 0.111 ns and
       ``u_banks.ram[3]`` B_CLK 0.105 ns late) were left, the level above each taking 0.246
       and 0.266 ns

The clock balance check passes because this layout's tree needed no routed trim, not because the
trim was mended. A routed trim moves a late port's shadow buffer up one level wherever that
leaves the port nearer its flops, so a port read 0.26 ns late may end up to 0.26 ns early, and
the third round of repair and routing that follows is not read again by a trim. That is the
likely way the earlier layout's port came to 0.3 ns early after two moves that read it late;
no run has confirmed it, and the trim is unchanged.

``make final-metal-eco`` made the metal ECO again on cluster e29, with 8 changed nets, 3 of them
new; the held-wire check and both equivalence proofs passed, and its flow setup and hold are the
final revision's, +0.995 ns and +0.058 ns.

Release 1.7, made from commit fbc2ead in a clean checkout, signs off all three databases: each
ended in SIGNOFF PASS, recorded and at the release bars, and every project check passed (run
record Release 1.7).
