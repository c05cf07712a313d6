Part-select position proofs
===========================

Synthesis warns that three indexed part-selects can read past the end of their word. Each index
is a counter that wraps before the end, and these proofs show that no state reachable from reset
holds a position past the last legal one.

.. list-table::
   :header-rows: 1

   * - Select
     - Position register
     - Word and slice
     - Last legal position
   * - ``dfe_interpolator`` line 106, ``slot_sample``
     - ``ahead_position`` of the framer
     - ``buffer_data``, 64 bits, 10-bit samples
     - 5 (bits 50 to 59)
   * - ``dfe_trainer_control`` line 304, ``pass_sample``
     - ``replay_position``
     - ``replay_word``, 64 bits, 10-bit samples
     - 5 (bits 50 to 59)
   * - ``dfe_trainer_control`` line 305, ``pass_level``
     - ``level_position``
     - ``level_word``, 63 bits, 3-bit levels
     - 20 (bits 60 to 62)

Up to release 1.5 the final revision's three lines kept their numbers and text. Its patches add the
``slot_accept`` output to the framer, change the interpolator's port list and its logic after line
373, and leave the framer's counters as they are. The power patch of release 1.6 moves the two
trainer control lines to 346 and 347 with their text unchanged, and ``make position-proofs``
still proves all three flags on the patched copy.

Model
-----

The wrapper ``tests/proofs/proof_positions.v`` holds the framer and the trainer control, the
smallest units that contain the three counters and their control. The interpolator only reads
``ahead_position``, which the core wires straight from the framer's register. The trainer control
loads ``replay_position`` from ``symbol_position``, so that input is the framer's register. The two
units share the clock and the reset, and every other input of either is free, which allows more
than the core can do.

The wrapper asserts the reset until the first clock edge, and ``rst_n`` is free after that, so a
reset can also come back in mid-traffic. ``scan_en`` is held at 0. ``scan_mode`` only bypasses the
reset synchronizers, which lie outside these units. Every register without an initial value starts
at any value. Every x, such as the bits of a select past its word, becomes a free input before any
optimization. The clock gates are modelled by ``tests/proofs/clock_gate_cell.v``, and Yosys turns
every clock and reset into logic of one global step, so that a clock cycle takes at least two steps.

``tests/proofs/prove_positions.sh`` builds one AIGER model for each flag with Yosys and proves with
ABC's ``pdr`` that the flag never rises. A flag passes only on ``Property proved``. A
counterexample, the time limit (``PROOF_WALL``, 600 s), the frame limit (``PROOF_FRAMES``, 10,000),
a missing tool or a missing output fails it.

Running
-------

From the top of the repository, run::

    make position-proofs

The target makes the final revision's sources first. The logs are
``build/mangaba_dfe/logs/position_proofs.log`` and ``build/final/logs/position_proofs.log``.

Results
-------

``make position-proofs`` from a clean checkout of commit 35cf3e9, with Yosys 0.69 and ABC 1.01,
took 10.5 s in all and passed.

.. list-table::
   :header-rows: 1

   * - Revision
     - Flag
     - Latches in the model
     - Result
     - ``pdr`` time (s)
   * - base
     - ``bad_ahead``
     - 32
     - proved
     - 0.04
   * - base
     - ``bad_replay``
     - 398
     - proved
     - 1.06
   * - base
     - ``bad_level``
     - 365
     - proved
     - 0.10
   * - final
     - ``bad_ahead``
     - 32
     - proved
     - 0.12
   * - final
     - ``bad_replay``
     - 398
     - proved
     - 1.09
   * - final
     - ``bad_level``
     - 365
     - proved
     - 0.10

Bad inputs
----------

Each bad input ran once on a scratch copy of the base RTL or of the script's folder, and none is
committed. Every run ended with exit 1.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - ``replay_position`` wraps at 6 (line 347)
     - ``bad_replay`` counterexample in frame 55, the other two proved
   * - ``level_position`` wraps at 21 (line 352)
     - ``bad_level`` counterexample in frame 107, the other two proved
   * - the framer's ``word_end`` at ``word_position`` 6
     - ``bad_ahead`` counterexample in frame 95, and ``bad_replay`` in frame 145 through
       ``symbol_position``
   * - no reset in the first step (``released`` starting at 1)
     - counterexample in frame 0 for all three flags
   * - ``PROOF_FRAMES=1``
     - undecided for all three flags, each counted as failed
   * - ``PROOF_WALL=1`` on the framer's copy
     - ``bad_replay`` undecided after 1 s, counted as failed
   * - ``yosys-abc`` not on the path
     - the prover could not run, all three failed
   * - ``yosys`` not on the path
     - no model, failed

Limits
------

The proofs hold with ``scan_en`` at 0. Scan shift can load any value into the counters, which only
test patterns see. The connections in the core (``ahead_position`` to the interpolator,
``symbol_position`` through ``dfe_trainer`` to the trainer control) were read, not proved. The
proofs are on the RTL. The target is not part of ``make test`` or of the sign-off targets.
