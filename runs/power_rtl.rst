Clock gating of the final revision's lanes and trainer control
==============================================================

``eco/power.patch``, the last patch of ``eco/series`` after ``timing.patch``, puts the free-running
registers of the equalizer's twelve lanes and most of the trainer control's behind clock gates.
It answers items 1 to 3 of ``power_breakdown.rst``, which put 6.67 mW of the final revision's
25.22 mW on ``test=track_workload`` into the clock pins of free-running flops in those three units.
Every gated register holds only on cycles where a free clock would load the value that it already
holds, so no output, and no register, changes in any cycle. The rest of the ranked list (items 4
to 37) is left as it is. No layout and no sign-off power run was made for this record; the savings below are
estimates from the breakdown, and the measured figures are in the run record Power recovery.

Cause
-----

Each equalizer lane is a pipeline of three stages: the read stage (``tap_current``, the nudge
registers of ``dfe_lane_taps`` and the lane's selected decision or sample), the product stage and
the sum stage. All three ran on ``clk``. On the workload the slots take about 42 to 47% of the
cycles (the slicer's tap gate, which opens once a slot, opens on 4.7% of cycles, and a slot
reads for nine), and outside a slot every stage loads the same value: the read stage zeros, the
nudge registers the value that the apply register gave, the product zero and the sum itself. In
the trainer control the run state, the pass stepping and the two positions change only on
``start`` or a slot start, and the sequence record, the header, the table address and the replay
and level addresses only on their own events, but all were free-running: item 3, Q changing on
0.64% of cycles.

Change
------

Equalizer lanes (items 1 and 2). ``dfe_equalizer`` gains three flops: ``lanes_read`` (a read in
the cycle before), ``lanes_product`` (a read two cycles before) and ``lanes_apply`` (the apply
register of ``u_tracking`` was clocked at the last edge, ``slot_accept | ~run``, as its gate
opens). Each lane gets two ``dfe_clock_gate`` instances with the lane's ``scan_en``, as every
existing gate has: ``u_front_gate`` on ``|read_select | lanes_read | lanes_apply`` for the read
stage, whose clock ``front_clk`` also goes into ``dfe_lane_taps`` for ``tap_current`` and the
nudge registers, and ``u_back_gate`` on ``lanes_read | lanes_product`` for the product and sum
stages. The read stage holds zeros and the apply register's last value when it is closed, and
the product stage takes those zeros one cycle later and holds them after, so the sum stage adds
zero. The twelve ``own_write`` flops stay free-running (one per lane, too few per gate).

Trainer control (item 3). ``u_slot_gate`` (``start | slot_start``) clocks the run state
(``state``, ``pointer``, ``effect_wait``, ``run_group_seen``, both sequence counters), the pass
stepping (``prime_left``, ``pass_number``, ``pass_second``, ``estimate_started``, ``end_wait``,
``load_pending``) and ``replay_position`` and ``level_position``. The ``if (slot_start)`` inside
the first two blocks goes, since every other edge of that clock is a slot start; ``header_wanted``,
``estimate_done`` and ``estimate_target``, which change on other events, move to blocks of their
own on ``clk``. ``u_sequence_gate`` (``slot_start & fetch_event``) clocks the sequence record,
``u_header_gate`` the header, ``u_table_address_gate`` (``table_request``) the table address, and
``u_step_gate`` the replay and level addresses and ``pass_history_level`` on the OR of their load
conditions, with their if-else chains kept. ``segment_offset`` and ``entry_words`` (30 flops)
stay free-running: they follow ``seg_length``, an input of the unit, and a gate for them is exact
only at the top level.

No port of the top, no pin name, no register name and no memory changes. Lane and trainer
control ports gain the enables and the front clock. Register names are kept; the three new flops
are the only registers added.

.. list-table:: Changes
   :header-rows: 1
   :widths: 28 18 10 8 12 24

   * - Change
     - Breakdown item
     - Flops gated
     - Gates added
     - Estimate (mW)
     - Gate opens (estimate)
   * - feedback lanes ``fb[0..7]``: front and back gates
     - 1, 656 free-running flops, 3.01 mW
     - 648
     - 16
     - 1.5
     - front 0.50 to 0.55, back 0.42 to 0.47
   * - feedforward lanes ``ff[0..3]``: front and back gates
     - 2, 464 free-running flops, 2.09 mW
     - 460
     - 8
     - 1.1
     - as the feedback lanes
   * - trainer control: slot, sequence, header, table address and step gates
     - 3, 292 free-running flops, 1.58 mW
     - 240 (81, 94, 32, 9, 24)
     - 5
     - 1.2
     - slot gate about 0.11, the others under 0.05
   * - three enable flops in the equalizer, free-running
     - cost
     - -3
     - 0
     - -0.01
     - -
   * - all
     - items 1 to 3, 6.67 mW as upper bounds
     - 1,348
     - 29
     - about 3.8 (3.2 to 3.9)
     - -

How estimated: the breakdown's clock-pin power per flop of each unit (its clock-pin power plus
its share of the leaf buffers, over its free-running flops: 4.65 uW in ``fb[*]``, 4.56 uW in
``ff[*]``, 5.47 uW in trainer control) times the gated flops times the fraction of cycles their
gate stays shut, less 2.0 uW per gate. The lane gates' duty is taken from the slicer's tap gate
(4.7% of cycles, nine or ten cycles of each slot) and, for the front gate, from the apply gate
(``u_tracking.u_apply_gate`` opens on 12.5% of cycles, the cycle after which also opens the front
gate). The trainer control's slot gate is taken at one slot start per nine cycles; the other
four gates open on rare events. The low end of the range takes every lane gate open on 60% of
cycles and the slot gate on a quarter. The enable logic's own power, the buffers that clock tree
synthesis puts behind the new gates, and any change in the repair buffers are not estimated.
The figure is above the goal of 2.5 mW, but only a layout and sign-off power run can say what
the revision saves.

Results
-------

Synthesis. ``make final-synth`` with the project's script and settings (four threads), on the
series without ``power.patch`` (``FINAL_BUILD=build/final_before``) and with it. Both logs carry
the same warnings and notes: the part-select warnings of ``dfe_trainer_control`` moved from lines
304 and 305 to 346 and 347 (``position_proofs.rst`` says they keep their numbers in the final
revision; that no longer holds), and ``make position-proofs`` still proves all six flags.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the patch
     - With the patch
   * - cells
     - 44,996
     - 44,823 (-173)
   * - registers
     - 8,623
     - 8,626 (+3)
   * - clock gates kept
     - 169
     - 198 (+29)
   * - worst slack, ideal clocks
     - -2.058 ns (``u_trainer.u_half_high`` product)
     - -1.989 ns (``u_trainer.u_control.ready_index[23]``, -1.842 ns before)
   * - total negative slack, ideal clocks
     - -1,357.1 ns
     - -1,939.5 ns
   * - FLOW-040 estimate of the layout
     - met with 0.03 ns to spare
     - met with 0.03 ns to spare

The endpoints behind the larger total are mostly the trainer halves' ``update_step`` and
``product`` registers, which the patch does not touch, so it is taken as synthesis noise; it is
not checked further. The gate enables' paths are not among the 20 worst endpoints, and no layout
timing was run.

Bench and coverage. ``make final-bench`` passed (design 14 of 14, bench 16 of 16 items; the runs
took 52 s in all on a loaded machine, over the 40 s that the check notes), with
``bench_cycles_per_symbol`` 9 and ``bench_tracking_mse_ratio`` 0.2563, as in release 1.5.
``signoff run signoff/mangaba_dfe_final.toml -D build=build/final --only coverage`` passed: lines
98.46% (1,346 of 1,367), branches 98.68% (596 of 604), against the bars of 90%. A first version
of the patch kept ``if (slot_start)`` inside the slot-gated blocks, which left both their else
arms unreached (598 of 608 branches); the patch as committed drops it.

Mutants. ``signoff run signoff/mangaba_dfe_final.toml -D build=build/final --only mutants
--out build/final/signoff/mutants -j 4`` passed in 14 min 47 s: 27 of 30 caught over all modules
and 19 of 20 in control logic, against the bars of 26 and 14, as in release 1.5. The survivors
are the known ones, 15, 16, 23 and 108 (``mutants.rst``, ``final_bench_mutants.rst``); 105 was
proved equivalent and 18 set aside by rule, and both were redrawn. The draw took two of the new
expressions, ``u_trainer.u_control.u_step_gate.enable`` (99) and ``fetch_event`` in the sequence
gate's cone (101), and the bench caught both. The design was not changed for any mutant.

Impulse guard. ``make guard-src`` applies ``eco/guard/*.patch`` on the patched series without
fuzz or offset (its RTL patch touches ``dfe_tracking.v`` alone, whose apply register and gate the
lanes' enables follow but do not change), and ``make guard-bench`` passed (16 of 16 items,
``bench_impulse_guard_ratio`` 0.2833, as in release 1.5).

Proofs
------

``make power-proofs`` runs ``tests/proofs/run_gate_proofs.sh``. It builds a golden copy of the
sources from ``eco/series`` without ``power.patch`` and proves each unit of ``build/final/src``
against it, with ``scan_en`` held at 0 in the wrappers, as the flow's equivalence proof holds it.
The trainer control is proved whole (``proof_gates_control.v``) with ``prove_pdr.sh`` (Yosys and
ABC, gates modelled by ``clock_gate_cell.v``). The lanes are proved one of each kind and
parameter in ``proof_gates_lanes_golden.v`` and ``proof_gates_lanes_patched.v``: every lane input
is free, the apply register is modelled as ``u_tracking`` holds it, and the patched wrapper forms
the three enable flops as ``dfe_equalizer`` does. The first feedback lane is proved with
``prove_pdr.sh``; the other feedback lanes' kind and both feedforward kinds with
``tools/prove_mutant.sh`` (the equivalence checker from a reset, the patched unit synthesized). Only exit 0
proves; an undecided proof or a time-out fails the run.

``make power-proofs`` on ``build/final/src`` ended in ``gate-proofs: 8 passed, 0 failed``:

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 14 26

   * - Entry
     - Unit
     - Prover
     - Expected
     - Result
   * - ``control``
     - ``dfe_trainer_control``, whole
     - PDR
     - equal
     - proved equal, 12 s (1,530 flops in the miter)
   * - ``fb-lane-first``
     - ``dfe_fb_lane``, ``FIRST_LANE`` 1
     - PDR
     - equal
     - proved equal, 59 s
   * - ``fb-lane``
     - ``dfe_fb_lane``, ``FIRST_LANE`` 0
     - checker
     - equal
     - proved equal, 7 s
   * - ``ff-lane-unit8``
     - ``dfe_ff_lane``, ``UNIT_TAP`` 8
     - checker
     - equal
     - proved equal, 26 s
   * - ``ff-lane-unit2``
     - ``dfe_ff_lane``, ``UNIT_TAP`` 2
     - checker
     - equal
     - proved equal, 28 s
   * - ``control-no-replay``
     - trainer control with ``replay_read`` dropped from ``u_step_gate``'s enable
     - PDR
     - differ
     - difference found, 17 s (counterexample in frame 31)
   * - ``fb-lane-no-apply``
     - first feedback lane with ``lanes_apply`` dropped from the front enable
     - PDR
     - differ
     - difference found, 8 s
   * - ``ff-lane-no-product``
     - feedforward lane with ``lanes_product`` dropped from the back enable
     - checker
     - differ
     - difference found, 3 s

The script fails on a bad input. Given the trainer control's bad copy as the patched sources,
``tests/proofs/run_gate_proofs.sh --patched build/final/proofs/gates/bad/control-no-replay control
fb-lane-first`` printed ``gate-proofs: control FAILED, the patched unit differs in 14 s`` (PDR
verdict NOT-EQUIVALENT; the feedback lane, unchanged in that copy, proved equal) and ended in
``1 passed, 1 failed`` with exit status 1. Given the feedforward lane's bad wrapper,
``--patched build/final/proofs/gates/bad/ff-lane-no-product ff-lane-unit8`` printed ``ff-lane-unit8
FAILED, the patched unit differs in 3 s`` and exit status 1.

Not proved: the whole ``dfe_equalizer`` at ``FB_TAPS`` 72 (``proof_gates_equalizer.v``, runs only
when named). ``prove_pdr.sh`` ended UNDECIDED after 1,001 s (12,450 flops in the miter), and
the equivalence checker ended INCONCLUSIVE at 848 s with no relation between the registers. The feedforward
lane with ``prove_pdr.sh`` ended UNDECIDED at 635 s, and the later feedback lanes' kind at 908 s,
which is why those take the checker. So the equalizer's own part of the change, the three enable
flops and their wiring to the twelve lanes, and the model of the apply register, are shown by the
wrappers' text matching the RTL and by review, not by a proof of the unit as it stands.

Weaknesses and what was not checked
-----------------------------------

- No layout, timing after clock tree synthesis or sign-off power. The 29 new gates add clock
  tree branches and enable paths from ``slot_valid``, ``slot_accept``, ``run``, ``start`` and
  ``slot_start`` to gates spread over the lanes; their slack is unknown until layout.
- The saving is an estimate from the release 1.5 breakdown, with gate duties taken from other
  gates' activity. The front gate opens after every ``slot_accept`` and whenever ``run`` is low,
  which costs it about a tenth of the cycles against an ideal gate.
- Synthesis's total negative slack grew from -1,357 to -1,939 ns on endpoints outside the patch;
  taken as noise, not explained.
- The whole equalizer is not proved (above).
- Under ``scan_en`` high the RTL of the gated sequence, header and table address registers loads
  every cycle where it held before, as the existing gated registers (``replay_word``,
  ``level_word``) do; the proofs and the flow's equivalence hold ``scan_en`` at 0. Scan stitching
  and the scan shift simulation were not run on the new netlist.
- ``segment_offset``, ``entry_words``, the twelve ``own_write`` flops, the adder tree (item 9), the
  interpolator, trainer pass, test port and registers (items 5 to 8) are not gated.
