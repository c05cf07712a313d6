Mangaba-DFE specification
=========================

Mangaba-DFE equalizes the 8-VSB symbol stream of an ATSC mobile/handheld receiver. Symbols enter
on the west edge, wait 24 segments in the group buffer while the burst trainer fits a set of taps
to each training sequence, and leave on the east edge as soft symbols and decisions from an
equalizer with 32 feedforward and ``FB_TAPS`` feedback taps. Between two trained sequences of a
group that start in segments 16 apart, the live taps move in sixteen equal steps from one
estimate to the next. The block runs on ``clk`` at 100 MHz and takes one symbol every 9 cycles.
Its registers sit behind an APB slave on ``pclk``.

This document covers two revisions. The base revision is described throughout. The final
revision adds decision-directed tracking, in which every live tap takes a small nudge after each
decision, and is otherwise the same. Section Decision-directed tracking gives all that it
changes, and a text that names no revision holds for both. The final revision's metal ECO adds
an impulse guard to tracking, given in that section's subsection Impulse guard.

This document fixes the units, their ports, the slot schedule and the arithmetic. The ports and
registers seen from outside, with their reset and collision rules, are in the document
Mangaba-DFE interface. The reference model (``model/dfe_model.py``) implements
every rule below at the level of one slot, and it is the arbiter wherever the RTL and this text
seem to differ. ``FB_TAPS`` is a parameter of the top level and of every unit that depends on it,
72 in this design (chosen after trial synthesis), legal 72 to 104.


Number formats and arithmetic
-----------------------------

All values are two's complement. ``a >>> k`` is an arithmetic shift right (floor division by 2^k).
``satN(v)`` clamps ``v`` to the range of an N-bit signed number. Intermediate results are formed
without overflow, so only the named saturations ever take effect.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Quantity
     - Width
     - Definition
   * - Sample ``x``
     - 10
     - ``in_symbol``. An 8-VSB level ``L`` is nominally the sample ``16 * L``.
   * - Decision ``d``
     - 3
     - Code 0 to 7 for the level ``L(d) = 2 * d - 7``.
   * - Level in the table
     - 3
     - Same code as a decision.
   * - Estimate ``E``
     - 14
     - Unity gain is 2048.
   * - Live tap
     - 18
     - 14 integer and 4 fraction bits. The multiply uses ``live >>> 4``.
   * - Working tap ``W``
     - 16
     - 14 bits and 2 guard bits, unity 8192. Filtering uses ``W >>> 2``.
   * - Step
     - 15
     - ``E_next - E_previous``, exact.

Taps are indexed as follows. ``f_k`` (k = 0 to 31) multiplies the sample ``x[n + 18 - k]``, so
``f_0`` takes the newest sample and ``f_18`` is the main tap. ``b_j`` (j = 1 to ``FB_TAPS``)
multiplies the level of decision ``d[n - j]``.

Equalizer sum
~~~~~~~~~~~~~

For the decided symbol ``n``::

   acc = sum(k = 0..31) f_k * x[n + 18 - k] + sum(j = 1..FB_TAPS) b_j * 16 * L(d[n - j])
   y   = sat10((acc + 1024) >>> 11)
   d   = min(max((y >>> 5) + 4, 0), 7)

``f_k`` and ``b_j`` are the integer parts (``live >>> 4``) of the live taps in use for that symbol
(see the tap update timing). ``y`` is ``out_soft`` and ``d`` is ``out_decision``. The slicer
thresholds are the multiples of 32 between the eight nominal levels. A sample with index below 0
reads as 0 and a decision with index below 0 reads as code 0 (level -7), which are the values
that the delay lines hold after the datapath starts. The live taps after start are
``f_18 = 2048 << 4`` and every other tap 0.

Trainer arithmetic
~~~~~~~~~~~~~~~~~~

A run over one training sequence of ``count`` symbols ``P = O, O + 1, ..., O + count - 1`` makes
``count + D`` training passes, with ``D = 2``. Pass ``i`` reads every working tap, uses it, and
writes it back. For ``i < count``::

   yt_i = sat10((sum(k) (W_fk >>> 2) * x[O + i + 18 - k]
                 + sum(j) (W_bj >>> 2) * 16 * K[i - j] + 1024) >>> 11)
   e_i  = yt_i - 16 * K[i]

``K[m]`` is the known level of symbol ``m`` of the sequence (from the table) and ``W`` the value
read in pass ``i``. ``e_i`` is 11 bits and needs no saturation. In pass ``i`` every tap is written
back as::

   W <- sat16(W - ((e_(i-D) * r + (1 << (mu - 1))) >>> mu))   when FB_TAPS <= i - D < count
   W <- W                                                    otherwise

with ``r = x[O + i - D + 18 - k]`` for ``f_k`` and ``r = 16 * K[i - D - j]`` for ``b_j``, and
``mu`` the trainer step (``TRAIN_STEP``, legal 4 to 15, default 11). The updates of the first
``FB_TAPS`` symbols are held because their feedback regressor reaches back before the sequence.
For the same reason ``yt_i`` and ``e_i`` with ``i < FB_TAPS`` are never used. The RTL must gate a
held update with a multiplexer, not a zero factor, so that samples written before the datapath
started (unknown in four-state simulation) never reach a working tap. Passes ``count`` to
``count + D - 1`` compute no error and only apply the last ``D`` updates.

After the last training pass the estimate pass forms every estimate as::

   E = sat14((W + 2) >>> 2)

The working taps are not changed by the estimate pass. They are carried from one sequence to the
next and across groups, and are set to the start values (``W_f18 = 8192``, all others 0) when the
datapath starts. A tap position that no lane uses (cycle 8 of the feedforward lanes, feedback
indices above ``FB_TAPS``) holds 0 in every set.

Interpolation
~~~~~~~~~~~~~

A load sets a live tap to ``E << 4``. In the base revision an add sets it to ``live + step``,
with the 15-bit step sign-extended to 18 bits and no saturation. Because every bracket starts
with a load and adds at most 16 times, the base revision's live value stays between
``16 * E_previous`` and ``16 * E_next`` and never overflows. In the final revision a nudge joins
every write but a load, so a tap can leave that range and is saturated to 18 bits. Its written
values are given in the table of section Decision-directed tracking, subsection Combination with
the interpolator.


Slots
-----

Each accepted symbol starts a slot of 9 ``clk`` cycles, numbered 0 to 8. Cycle 0 of a slot is the
cycle in which the framer's ``slot_start`` is high. The ``in_valid`` pin was high two cycles
earlier (cycle -2), because the pins are registered once at the edge and the framer registers
``slot_start``. A symbol is accepted when ``run`` is high, the datapath is not in its start cycle,
and at least 9 cycles have passed since the previous accepted ``in_valid``. An ``in_valid`` closer
than 9 cycles to the previous accepted one is dropped and sets ``STATUS.spacing_error``. Cycles
between slots (the front end delivers 9 or 10 cycles apart) are idle for the slot logic, but every
pipeline that a slot starts runs on at a fixed offset in ``clk`` cycles from its cycle 0. A later
slot starts at least 9 cycles later, so two slots never need one pipeline stage in the same cycle.

Symbols are counted from the datapath start. The symbol accepted in slot ``w`` has index ``w``
(24 bits, wrapping). The slot of symbol ``w`` decides symbol ``n = w - 24 * seg_length`` and takes
the sample ``x[n + 18]`` into the equalizer. The output latency is therefore exactly
``24 * seg_length`` symbols plus a fixed pipeline (see the output timing), and the equalizer sees
18 samples after the decided one, which lets the feedforward taps cancel a pre-echo.

Cycle schedule of one slot
~~~~~~~~~~~~~~~~~~~~~~~~~~

A memory request in cycle ``c`` is registered by its unit, reaches the macro at the edge that ends
cycle ``c + 1``, is captured in a flop at the macro's DOUT at the edge that ends ``c + 2``, and is
on the unit's ``read_data`` in cycle ``c + 3``. A write requested in cycle ``c`` lands at the edge
that ends ``c + 1``.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - ``slot_start``. The framer presents the symbol and its position. The equalizer shifts in the
       sample read in the previous slot and starts its lanes. Interpolator slots 0 and 1 start
       their lane updates (see below).
   * - 1
     - Buffer write request of a completed word (the word's sixth sample arrived in this slot).
   * - 3
     - Buffer read request of the equalizer (read-ahead word for the next slot). Data in cycle 6.
   * - 5
     - Buffer read request of the trainer (replay word). Data in cycle 8.
   * - 0 to 8
     - Passes: one tap-bank row read on port A per cycle, and its write on port B at most 6 cycles
       later.
   * - 13
     - The equalizer decides the symbol (slicer output registered).
   * - 14
     - ``out_valid`` and the other output pins are high for this slot's symbol for one cycle.

Only these three requests reach the buffer banks, each in its own cycle, so no buffer access
waits or collides. The macro at the write address is written at the edge that ends cycle 2, the
equalizer's read reaches its macro at the end of cycle 4 and the trainer's at the end of cycle 6.
The cycles for the equalizer's lanes and the decision are the equalizer's own and are given in
its section. The output latency measured at the pins is 16 ``clk`` cycles after the slot of the
symbol ``24 * seg_length`` later, that is 24 segments plus 16 cycles (under 2 symbol periods).


Units and interfaces
--------------------

Hierarchy and instance names
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top module is ``mangaba_dfe`` with the parameter ``FB_TAPS``. It contains only the instances
below and their wiring (no logic beyond tie cells for ``scan_out``).

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - Instance
     - Module
     - Contents
   * - ``u_core_reset``
     - ``dfe_reset_sync``
     - ``rst_n`` to the core reset ``core_rst_n`` on ``clk``
   * - ``u_apb_reset``
     - ``dfe_reset_sync``
     - ``presetn`` to ``apb_rst_n`` on ``pclk``
   * - ``u_framer``
     - ``dfe_framer``
     - input registers, slot timing, position counters, packing, fill counter
   * - ``u_buffer``
     - ``dfe_group_buffer``
     - ``bank[0..3].u_ram`` (``dfe_sram_1p_1024x64``), capture registers, read mux
   * - ``u_table``
     - ``dfe_known_table``
     - ``ram`` (``dfe_sram_1p_512x64``), capture register
   * - ``u_trainer``
     - ``dfe_trainer``
     - run control, replay, two trainer halves of four lanes each
   * - ``u_banks``
     - ``dfe_tap_banks``
     - ``ram[0..3].u_ram`` (``dfe_sram_2p_256x32``), request and capture registers
   * - ``u_interp``
     - ``dfe_interpolator``
     - output-side control: read-ahead flags, brackets, estimate records, step passes
   * - ``u_equalizer``
     - ``dfe_equalizer``
     - lanes with live taps, adder tree, slicer, output registers
   * - ``u_registers``
     - ``dfe_registers``
     - APB slave, crossing, register file, table access
   * - ``u_test``
     - ``dfe_test_port``
     - memory test port registers, BIST enable sequencing, read-back register

Each memory wrapper names its macro ``u_macro``, so the nine macros are
``u_buffer.bank[i].u_ram.u_macro`` (i = 0 to 3), ``u_table.ram.u_macro`` and
``u_banks.ram[i].u_ram.u_macro`` (i = 0 to 3). ``bank`` and ``ram`` in the buffer and tap banks
are generate blocks. The wrappers, ``dfe_clock_gate``, ``dfe_sync`` and ``dfe_reset_sync`` are
the only modules that instantiate kit cells.

Every unit on ``clk`` has the inputs ``clk``, ``rst_n`` (connected to ``core_rst_n``) and
``scan_en``. They are not repeated in the tables. Directions are seen from the unit. Unless a row
says otherwise, a signal is registered in the driving unit, and a slot-level value is valid from
cycle 0 of the slot until cycle 0 of the next slot.

Wrappers
~~~~~~~~

``dfe_sram_1p_1024x64`` and ``dfe_sram_1p_512x64`` have the ports ``clk``, ``men``, ``wen``,
``ren``, ``addr``, ``din[63:0]``, ``dout[63:0]``, ``bist_en``, ``bist_men``, ``bist_wen``,
``bist_ren``, ``bist_addr``, ``bist_din[63:0]``, ``bist_bm[63:0]`` (``addr`` and ``bist_addr`` 10
and 9 bits). ``dfe_sram_2p_256x32`` has the same set for each port with the prefixes ``a_`` and
``b_`` (8-bit addresses, 32-bit data) and one ``bist_en``. ``dout`` is the macro's DOUT, not
registered. The wrappers tie ``A_DLY`` and ``B_DLY`` to 1, the functional bit masks to all ones,
and the BIST clocks to ``clk``.

``dfe_clock_gate`` has ``clk``, ``enable``, ``scan_en`` and ``gated_clk`` (``sg13g2_slgcp_1``).
``dfe_sync`` has the parameter ``RESET_VALUE`` and the ports ``clk``, ``rst_n``, ``d``, ``q``
(two flops). ``dfe_reset_sync`` has ``clk``, ``rst_n_in``, ``scan_mode`` and ``rst_n_out``
(asserts at once, releases after two edges, passes ``rst_n_in`` through in scan mode).

dfe_registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``pclk``, ``prst_n``
     - 1
     - in
     - APB clock and the synchronized APB reset ``apb_rst_n``
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - 1, 1, 1, 12, 32
     - in
     - APB request (from the pins)
   * - ``prdata``, ``pready``, ``pslverr``
     - 32, 1, 1
     - out
     - APB response (to the pins, from flops)
   * - ``run``
     - 1
     - out
     - ``CTRL.run`` in the core domain
   * - ``start``
     - 1
     - out
     - high for exactly the first cycle in which ``run`` is high (the datapath start)
   * - ``table_valid``
     - 1
     - out
     - ``CTRL.table_valid``
   * - ``seg_length``
     - 11
     - out
     - live copy of ``SEG_LENGTH``, follows the register only while ``run`` is low
   * - ``train_step``
     - 4
     - out
     - live copy of ``TRAIN_STEP``, follows the register only while ``run`` is low
   * - ``track_step``
     - 4
     - out
     - base revision: ``TRACK_STEP``, unused. Final revision: live copy of ``TRACK_STEP``, follows
       the register only while ``run`` is low, to ``dfe_equalizer``
   * - ``sync_error_event``, ``spacing_error_event``
     - 1
     - in
     - one-cycle pulses from the framer that set the sticky status bits
   * - ``filled``
     - 1
     - in
     - framer: the fill is complete
   * - ``bist_active``, ``bist_entry``
     - 1
     - in
     - test port: BIST is enabled; one-cycle pulse when ``mbist_en`` rises
   * - ``sequences_trained``, ``sequences_lost``
     - 16, 16
     - in
     - trainer counters for ``SEQ_COUNT``
   * - ``table_read``, ``table_write``
     - 1
     - out
     - one-cycle table request (only while ``run`` is low and BIST is not active)
   * - ``table_addr``, ``table_wdata``
     - 9, 64
     - out
     - address and write data of the request
   * - ``table_rdata``, ``table_rdata_valid``
     - 64, 1
     - in
     - read data, valid in cycle ``c + 3`` for a read in cycle ``c``

``bist_entry`` clears ``run`` and ``table_valid`` in the cycle after it is seen. The APB crossing
and the register rules are in Mangaba-DFE interface, section Register port.

dfe_framer
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``in_valid``, ``in_symbol``, ``in_seg_sync``, ``in_group_start``
     - 1, 10, 1, 1
     - in
     - the pins, registered in the framer as the first flops behind them
   * - ``run``, ``start``, ``seg_length``
     - 1, 1, 11
     - in
     - from ``dfe_registers``
   * - ``slot_start``
     - 1
     - out
     - cycle 0 of a slot
   * - ``slot_accept``
     - 1
     - out
     - final revision only: high in cycle -1 of each slot, the framer's accept that
       ``slot_start`` registers. It is not registered, so it runs from the framer's flops to the
       equalizer in the east part within one cycle.
   * - ``symbol_sample``
     - 10
     - out
     - the accepted sample
   * - ``symbol_index``
     - 24
     - out
     - index ``w`` of the accepted symbol
   * - ``symbol_seg_start``, ``symbol_group_start``
     - 1, 1
     - out
     - the framer's segment start and group start for this symbol (see the framer rules)
   * - ``group_index``
     - 24
     - out
     - index of the symbol that started the current group (``GS``), valid while ``in_group``
   * - ``group_count``
     - 8
     - out
     - number of group starts since the datapath start, wrapping, including this symbol's
   * - ``in_group``
     - 1
     - out
     - a group start has been seen since the datapath start
   * - ``group_broken``
     - 1
     - out
     - a misplaced sync was seen since the current group started (this symbol's included)
   * - ``symbol_address``, ``symbol_position``
     - 12, 3
     - out
     - buffer word and position (0 to 5) at which this symbol is stored
   * - ``write_enable``, ``write_address``, ``write_data``
     - 1, 12, 64
     - out
     - buffer write request in cycle 1
   * - ``ahead_read``, ``ahead_address``
     - 1, 12
     - out
     - equalizer read-ahead request in cycle 3 (see the group buffer)
   * - ``ahead_position``
     - 3
     - out
     - position of the read-ahead sample in that word
   * - ``decide_valid``
     - 1
     - out
     - the decided symbol ``n = w - 24 * seg_length`` is 0 or more (output enabled)
   * - ``decide_index``
     - 24
     - out
     - ``n``, wrapping
   * - ``filled``
     - 1
     - out
     - level, set with the first ``decide_valid`` after the start
   * - ``sync_error_event``, ``spacing_error_event``
     - 1
     - out
     - one-cycle pulses

dfe_group_buffer
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``write_enable``, ``write_address``, ``write_data``
     - 1, 12, 64
     - in
     - framer, cycle 1
   * - ``ahead_read``, ``ahead_address``
     - 1, 12
     - in
     - framer, cycle 3
   * - ``trainer_read``, ``trainer_read_address``
     - 1, 12
     - in
     - trainer, cycle 5
   * - ``read_data``, ``read_valid``
     - 64, 1
     - out
     - capture register of the last read bank, through the bank mux, valid in ``c + 3``
       (``read_valid`` only for functional reads)
   * - ``busy``
     - 1
     - out
     - a functional request is in flight (to the test port)
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``
     - 1, 4, 4, 4
     - in
     - test port, per bank
   * - ``bist_addr``, ``bist_wdata``, ``bist_wmask``
     - 10, 64, 64
     - in
     - test port, shared

The bank is address bits 11:10 and the macro address bits 9:0. A BIST read is captured in the same
capture register and appears on ``read_data``.

dfe_known_table
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``table_read``, ``table_write``, ``table_addr``, ``table_wdata``
     - 1, 1, 9, 64
     - in
     - register block (only while ``run`` is low)
   * - ``trainer_table_read``, ``trainer_table_address``
     - 1, 9
     - in
     - trainer (only while ``run`` is high)
   * - ``read_data``, ``read_valid``
     - 64, 1
     - out
     - valid in ``c + 3``; connected to ``table_rdata`` and the trainer
   * - ``busy``
     - 1
     - out
     - a functional request is in flight
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``
     - 1, 1, 1, 1
     - in
     - test port
   * - ``bist_addr``, ``bist_wdata``, ``bist_wmask``
     - 9, 64, 64
     - in
     - test port, shared (address bits 8:0)

The two functional users never overlap because the register block only passes table accesses
while ``run`` is low and the trainer only reads while ``run`` is high. An assertion in the unit
checks that no cycle has both.

dfe_trainer
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``run``, ``start``, ``seg_length``, ``train_step``
     - 1, 1, 11, 4
     - in
     - from ``dfe_registers``
   * - ``slot_start``, ``symbol_index``, ``symbol_group_start``, ``group_index``,
       ``group_count``, ``in_group``, ``group_broken``, ``symbol_address``,
       ``symbol_position``
     - as framer
     - in
     - from ``dfe_framer``
   * - ``pass_allow``
     - 1
     - in
     - interpolator, valid in cycle 0: a pass may start in this slot
   * - ``step_busy``
     - 1
     - in
     - interpolator: its step passes of the last estimate are not finished
   * - ``replay_read``, ``replay_address``
     - 1, 12
     - out
     - buffer replay read in cycle 5, to ``trainer_read`` and ``trainer_read_address`` of
       ``u_buffer``
   * - ``buffer_data``
     - 64
     - in
     - ``u_buffer.read_data``, taken in cycle 8
   * - ``trainer_table_read``, ``trainer_table_address``
     - 1, 9
     - out
     - table read
   * - ``table_data``
     - 64
     - in
     - ``u_table.read_data``
   * - ``bank_read``, ``bank_read_address``
     - 1, 8
     - out
     - tap-bank port A, to ``trainer_read`` and ``trainer_read_address`` of ``u_banks``
   * - ``bank_write``, ``bank_write_address``, ``bank_write_data``
     - 1, 8, 128
     - out
     - tap-bank port B, to ``trainer_write``, ``trainer_write_address`` and
       ``trainer_write_data`` of ``u_banks``
   * - ``bank_data``
     - 128
     - in
     - ``u_banks.read_data``
   * - ``estimate_done``
     - 1
     - out
     - one-cycle pulse after the estimate pass's last write
   * - ``estimate_set``
     - 1
     - out
     - estimate set (0 or 1) just written
   * - ``estimate_start``, ``estimate_first``
     - 24, 24
     - out
     - index of the sequence's segment start ``S = GS + s * L`` and first symbol ``O``
   * - ``estimate_group``, ``estimate_count``
     - 8, 14
     - out
     - ``group_count`` of the sequence and its ``count``
   * - ``sequences_trained``, ``sequences_lost``
     - 16, 16
     - out
     - counters, cleared at the start, wrapping

dfe_tap_banks
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``trainer_read``, ``trainer_read_address``
     - 1, 8
     - in
     - port A row read by the trainer
   * - ``trainer_write``, ``trainer_write_address``, ``trainer_write_data``
     - 1, 8, 128
     - in
     - port B row write by the trainer
   * - ``interp_read``, ``interp_read_address``
     - 1, 8
     - in
     - port A row read by the interpolator
   * - ``interp_write``, ``interp_write_address``, ``interp_write_data``
     - 1, 8, 128
     - in
     - port B row write by the interpolator (step passes)
   * - ``read_data``, ``read_valid``
     - 128, 1
     - out
     - port A capture register, valid in ``c + 3``
   * - ``b_read_data``
     - 128
     - out
     - port B capture register (BIST reads only)
   * - ``bist_en``
     - 1
     - in
     - test port
   * - ``a_bist_men``, ``a_bist_wen``, ``a_bist_ren``, ``b_bist_men``, ``b_bist_wen``,
       ``b_bist_ren``
     - 4 each
     - in
     - test port, per bank
   * - ``a_bist_addr``, ``a_bist_din``, ``a_bist_bm``, ``b_bist_addr``, ``b_bist_din``,
       ``b_bist_bm``
     - 8, 32, 32
     - in
     - test port, shared (the low bits of the test port's buses)
   * - ``busy``
     - 1
     - out
     - a functional request is in flight

A row is 128 bits: bits ``16c + 15 : 16c`` hold column ``c`` (0 to 7), and column ``c`` is stored
in bank ``c / 2``, bits 15:0 for even ``c`` and 31:16 for odd ``c``. Each port has one user per
cycle (assertions in the unit). A row is never read on port A in the cycle in which port B writes
it.

dfe_interpolator
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``start``, ``seg_length``
     - 1, 11
     - in
     - from ``dfe_registers``
   * - ``slot_start``, ``decide_valid``, ``decide_index``, ``ahead_read``, ``ahead_position``
     - as framer
     - in
     - from ``dfe_framer``
   * - ``buffer_data``
     - 64
     - in
     - ``u_buffer.read_data``, taken in cycle 6 of a slot with ``ahead_read``
   * - ``estimate_done``, ``estimate_set``, ``estimate_start``, ``estimate_first``,
       ``estimate_group``, ``estimate_count``
     - as trainer
     - in
     - from ``dfe_trainer``
   * - ``pass_allow``, ``step_busy``
     - 1, 1
     - out
     - to the trainer
   * - ``reads_planned``
     - 1
     - out
     - to the test port: reserved-slot reads are planned or in progress (see the test port)
   * - ``interp_read``, ``interp_read_address``
     - 1, 8
     - out
     - tap-bank port A
   * - ``interp_write``, ``interp_write_address``, ``interp_write_data``
     - 1, 8, 128
     - out
     - tap-bank port B (step passes)
   * - ``bank_data``
     - 128
     - in
     - ``u_banks.read_data``
   * - ``slot_valid``, ``slot_sample``
     - 1, 10
     - out
     - to the equalizer in cycle 0: shift the sample ``x[n + 18]`` in
   * - ``slot_output``, ``slot_seg_sync``, ``slot_group_start``, ``slot_training``
     - 1 each
     - out
     - to the equalizer in cycle 0: the decided symbol is output, and its three flags
   * - ``update_valid``, ``update_half``, ``update_load``, ``update_values``
     - 1, 1, 1, 120
     - out
     - live tap writes (see the tap update timing)
   * - ``update_valid_next``, ``update_half_next``
     - 1, 1
     - out
     - final revision only: the next state of ``update_valid`` and ``update_half``, unregistered,
       from which each equalizer lane registers its own half's write enable

dfe_equalizer
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``start``
     - 1
     - in
     - clears the delay lines and sets the live taps to their start values
   * - ``slot_valid``, ``slot_sample``, ``slot_output``, ``slot_seg_sync``,
       ``slot_group_start``, ``slot_training``
     - 1, 10, 1, 1, 1, 1
     - in
     - interpolator, cycle 0
   * - ``update_valid``, ``update_half``, ``update_load``, ``update_values``
     - 1, 1, 1, 120
     - in
     - interpolator
   * - ``out_valid``, ``out_soft``, ``out_decision``, ``out_seg_sync``, ``out_group_start``,
       ``out_training``
     - 1, 10, 3, 1, 1, 1
     - out
     - the output pins, straight from flops, in cycle 14
   * - ``run``
     - 1
     - in
     - ``out_valid`` is low while ``run`` is low
   * - ``track_step``
     - 4
     - in
     - final revision only: tracking step ``s`` from ``dfe_registers``, 0 for tracking off
   * - ``slot_accept``
     - 1
     - in
     - final revision only: from ``dfe_framer`` in cycle -1, loads the tracking apply register
   * - ``update_valid_next``, ``update_half_next``
     - 1, 1
     - in
     - final revision only: interpolator. Each lane loads ``own_write`` from them, so that its
       interpolator write enable comes from a flop and not through the half compare in the
       write cycle (``runs/final_timing_patch.rst``)

dfe_test_port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``mbist_en``, ``mbist_select``, ``mbist_addr``, ``mbist_wdata``, ``mbist_wmask``,
       ``mbist_men``, ``mbist_wen``, ``mbist_ren``
     - 1, 4, 10, 64, 64, 1, 1, 1
     - in
     - the pins, registered in the unit as the first flops behind them
   * - ``mbist_rdata``
     - 64
     - out
     - the pin, from the read-back register
   * - ``functional_busy``
     - 1
     - in
     - OR of the ``busy`` outputs of the buffer, table and tap banks and the interpolator's
       ``reads_planned``
   * - ``bist_en``
     - 1
     - out
     - BIST_EN of all nine macros
   * - ``bist_men``, ``bist_wen``, ``bist_ren``
     - 13 each
     - out
     - per macro port, in ``mbist_select`` order (see below)
   * - ``bist_addr``, ``bist_wdata``, ``bist_wmask``
     - 10, 64, 64
     - out
     - shared by all macro ports (the tap banks take bits 7:0 and 31:0)
   * - ``buffer_data``, ``table_data``, ``bank_a_data``, ``bank_b_data``
     - 64, 64, 128, 128
     - in
     - the capture registers of the units
   * - ``bist_active``, ``bist_entry``
     - 1, 1
     - out
     - to ``dfe_registers``

The macro ports are numbered as ``mbist_select``: 0 to 3 buffer banks, 4 the table, 5 + 2b port A
and 6 + 2b port B of tap bank ``b``. Values 13 to 15 select nothing.

Cycles here are counted from cycle 0, the cycle in which the ``mbist_en`` pin is first high. The
unit registers the pin (cycle 1), leaves the functional mode and pulses ``bist_entry`` in cycle
2, and the register block clears ``run`` at the end of cycle 2. The unit takes
``functional_busy`` through a register and raises ``bist_en`` after it has read the flag low in
three cycles in a row. Two settling cycles follow, and then the test window opens. The access
pins are registered as well, so the window's first cycle acts on the access driven one cycle
earlier. If ``functional_busy`` is last high in cycle ``b``, the first access performed is
therefore the one driven in cycle ``b + 6``, and in cycle 6 when the flag is low from cycle 1.

Each unit's ``busy`` covers a request from the cycle in which it is asked for until its macro
enable has fallen and, for a read, until the capture cycle. A read requested in cycle ``r`` keeps
it high to ``r + 2`` and a write to ``r + 1``. The interpolator plans the reads of a reserved slot
in its cycle 0 and asks for them up to cycle 8, so ``reads_planned`` is high from cycle 0 of such
a slot to its cycle 8. The requests that can still come after entry end as follows:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Requests
     - Last busy cycle
   * - buffer write and read-ahead (framer), replay and table reads (trainer)
     - 4, since they are asked for only while ``run`` is high, in cycle 2 at the latest
   * - table access of the register block
     - 4, since it is refused once ``bist_active`` is high, from cycle 2
   * - tap-bank passes (trainer and interpolator), reserved-slot reads (interpolator)
     - ``s + 13`` for a slot that starts in cycle ``s``

``run`` does not stop a pass that has started. A trainer pass reads one row in each of the cycles
0 to 8 of its slot and writes it 4 cycles later, so its last write is asked for in cycle 12 and
the bank enable falls after cycle 13. The interpolator's step passes and reserved-slot reads end
earlier. The last slot can start in cycle 3, for an ``in_valid`` in cycle 1 that the framer still
accepts with ``run`` high in cycle 2. That slot has no buffer request and gives no output, but a
pass can start in it. So ``b`` is at most 16, and the first access is performed no later than the
one driven in cycle 22. With a pass in the last slot and ``in_valid`` every 9 cycles, an entry
``k`` cycles after an ``in_valid`` (k = 0 to 7) gives cycle ``21 - k``, and ``k = 8`` gives 22,
because the next ``in_valid`` then comes in cycle 1.


Framer
------

The framer tracks the position of every accepted symbol from the flags. ``in_group_start``
implies a segment start, so a symbol that carries it is treated as if ``in_seg_sync`` were also
high. After the datapath start the framer is unlocked, stores no segment starts and has no group.

For each accepted symbol, with ``sync = in_seg_sync or in_group_start``:

#. If ``sync`` is high, the symbol starts a segment. If the framer was locked and expected a
   position other than 0, ``sync_error_event`` pulses, and the current group becomes broken
   unless this symbol also starts a group. The framer is locked from now on.
#. If ``sync`` is low and the framer is locked and expects position 0, the symbol starts a segment
   by count (a missing sync is filled in and is no error).
#. Otherwise the symbol starts no segment.
#. The expected position of the next symbol is this symbol's position plus 1, wrapping to 0 at
   ``seg_length``. A symbol that starts a segment has position 0.
#. If ``in_group_start`` is high, the symbol starts a group: ``group_count`` increments,
   ``group_index`` becomes the symbol's index, ``in_group`` is set and ``group_broken`` is
   cleared.

``symbol_seg_start`` and ``symbol_group_start`` are the results of these rules. They, not the
pins, are stored in the buffer and reach ``out_seg_sync`` and ``out_group_start``.

Group buffer
------------

The buffer is a ring of 4096 words of 64 bits. The symbol with index ``w`` is stored in word
``(w / 6) mod 4096`` (counting from the datapath start, not from the 24-bit index, which wraps at
a different point) at position ``w mod 6``. The framer keeps this word address and position as
counters. A word holds:

========== ==========================================================================
Bits       Content
========== ==========================================================================
10p+9:10p  sample at position ``p`` (p = 0 to 5)
62:60      position of a segment start in this word, or 7 for none
63         that segment start is also a group start
========== ==========================================================================

If a word holds two segment starts, which only a misplaced sync can cause, the later one is kept.
The framer packs the samples into a register and requests the write in cycle 1 of the slot that
receives position 5.

The equalizer's read-ahead in slot ``w`` fetches the sample ``a = w + 1 - 24 * seg_length + 18``
that it will shift in at the start of the next slot. ``ahead_read`` is high when ``a >= 0``, with
``ahead_address = ((w + 1) / 6 - 4 * seg_length + 3) mod 4096`` and ``ahead_position =
(w + 1) mod 6``. The read pointer therefore trails the write pointer by ``4 * seg_length - 3``
words. At ``seg_length`` 1024 the read is 3 words ahead of the word being written, so the
write in cycle 1 never meets the read. The trainer's replay reads data at most ``8 * seg_length``
symbols old, well inside the ring.

The fill counter counts accepted symbols from the start and saturates at ``24 * seg_length``.
``decide_valid`` is high in a slot when the count before the slot has reached
``24 * seg_length``, which is the slot of symbol ``24 * seg_length``. Before it, ``out_valid``
stays low, and the equalizer's decision history does not shift. The equalizer's sample line starts
to shift 18 slots earlier, with sample 0.

Known-symbol table
------------------

The table holds, for one group, a list of training sequences in order of their first symbol.
Each entry is a header word followed by ``ceil(count / 21)`` level words.

======== ============================================================================
Bits     Header word
======== ============================================================================
7:0      ``s``, segment in the group (0 is the group's first segment)
17:8     ``f``, first symbol within that segment, less than ``seg_length``
31:18    ``count``, number of training symbols; 0 ends the list
63:32    0
======== ============================================================================

Level word ``m`` of an entry holds the levels of sequence symbols ``21m`` to ``21m + 20``, symbol
``21m + q`` in bits ``3q + 2 : 3q``. Bit 63 is 0. Levels beyond ``count`` in the last word are
ignored. The list also ends at the end of the table (address 511).

A sequence starts at symbol ``O = GS + s * seg_length + f``, where ``GS`` is the index of the
group's start symbol, and it may run on into later segments. The table is legal when every
entry meets these limits, with ``L = seg_length``:

* ``s * L + f >= 4``, so that the first header of a group is in effect before its first symbol.
* Entries are in increasing order of ``O``, and each sequence starts at least ``8 * L`` symbols
  after the previous one, also across a group boundary, so that the trainer is free again.
* ``count`` (``c``) is at least 1 and ``c + 36 + T(c + 5) <= 8 * L - f``, where
  ``T(N) = 2 * N + 5 * (ceil(2 * N / (L - 5)) + 1)`` bounds the slots that ``N`` passes and the
  two free slots between owners need, with at most 5 slots per segment lost to reserved slots and
  pass alignment. The left side counts from symbol ``O``: 24 slots until ready, 8 of priming,
  the passes, and 4 until the estimate is in effect in the prefetch slot of the segment
  ``8 * L`` symbols after the sequence's segment start, where the bracket that ends at this
  sequence is decided.
* The sequence, plus 23 symbols, ends before the next group starts.
* Only a sequence whose next sequence in the group starts in the segment exactly ``16 * L``
  symbols after its own opens a bracket. Other sequences are trained and counted, but their
  estimates are used only where they end such a bracket.

Updates happen only when ``count > FB_TAPS``. Some maximum counts at ``f = 0``:

=============== ===============
``seg_length``  largest count
=============== ===============
6               none
32              60
48              102
64              143
832             2191
1024            2703
=============== ===============

The model check (``make -C model test``) runs the largest legal count at six segment lengths
from 12 to 1,024 and three first-symbol positions each. A sequence trained before the first
output takes effect at least 25 slots before its bracket is decided. From the second group on,
with outputs running, the reserved slots leave less, and the least that the model finds is 6
slots (``make -C model slack``, every segment length from 12 to 1,024, run record Interpolator
repair). At segment lengths below 37 no sequence can be long enough to update a tap with
``FB_TAPS`` 72, and at 6 the table must be empty (a first header with count 0), so such lengths
run with held taps. A table that breaks these limits cannot hang the block, but
its estimates and the time they become valid are not specified.

Burst trainer
-------------

Run control
~~~~~~~~~~~

The trainer works through the table once per group. Its states are: idle (no group, or the list
of the group is finished), fetching (a header is on its way), waiting for the first symbol of the
current header, collecting the sequence, and running. The header pointer returns to 0 at every
group start.

* Event slots. A group start (while idle, fetching, waiting or collecting), a lost sequence, and
  the end of the estimate pass each happen in a slot. The next header takes effect in the second slot after
  that event slot. A header with ``count`` 0, or a pointer past 511, makes the trainer idle until
  the next group start.
* When a header takes effect in slot ``h`` and its first symbol ``O`` has an index below that of
  slot ``h``, the sequence is lost. Otherwise the trainer waits for it.
* In the slot that receives symbol ``O`` the trainer records the word and position of that symbol.
  In the slot that receives symbol ``O + count + 23`` the sequence is ready (every sample that the
  replay needs, up to ``x[O + count + 17]``, is then in a written word). The run starts in the
  next slot.
* A group start while waiting or collecting loses the sequence, and the header pointer returns to
  0 for the new group. A group start during a run does not disturb the run. The header pointer
  returns to 0 at its end.
* A misplaced sync (``group_broken``) while waiting or collecting loses the sequence, and the
  trainer stays idle until the next group start. While fetching, it makes the trainer idle
  without a loss. During a run it does not disturb the run, but the
  trainer goes idle at its end.
* ``sequences_lost`` counts lost sequences in the slot of the loss, and ``sequences_trained``
  counts estimate passes in the event slot after each.

Run timing
~~~~~~~~~~

A run primes its sample and level lines during 8 slots (buffer and table reads only), then makes
its passes. Each pass takes two slots. A pass may start in slot ``t`` only when ``pass_allow`` is
high, which means that none of the slots ``t``, ``t + 1`` and ``t + 2`` is reserved by the
interpolator. A pass's writes run on into slot ``t + 2``. Passes of one owner follow each other
back to back where allowed. In order, a run makes:

#. ``count + D`` training passes (trainer),
#. one estimate pass (trainer): reads the working set on port A and writes ``E`` into the estimate
   set ``estimate_set``, which alternates from one estimate to the next and is 0 for the first
   after the start,
#. two step passes (interpolator), the first starting no earlier than slot ``t + 3`` when the
   estimate pass takes the slots ``t`` and ``t + 1``. For the rows 0 to 8 and then 9 to 17,
   each pass reads the new estimate's row and the other estimate set's row on port A (two reads
   per row). When the new estimate closes a bracket, each pass writes their difference into the
   step set of the other estimate. It closes one when the other estimate's record is valid, has
   the same group, and has ``S`` exactly ``16 * seg_length`` below the new estimate's. Otherwise
   the passes write nothing, so the step of a bracket that is still adding is never replaced.

When the second step pass takes the slots ``u`` and ``u + 1``, the new estimate, its window and
its valid bit take effect in slot ``u + 3``, and the first training pass of the next run starts no
earlier than that slot. ``step_busy`` is high from ``estimate_done`` until slot ``u + 3``, and the
trainer starts no pass while it is high. Slot ``t + 2`` after the estimate pass is an event slot, so the trainer
fetches the next header while the step passes run.

Tap banks
---------

Each equalizer lane holds up to 9 taps, numbered 0 to 8 in the order in which it uses them.
Lanes 0 to 3 are the feedforward lanes: tap ``t`` of lane ``l`` is ``f_(8l + t)`` for ``t`` below
8 (tap 8 unused). Lanes 4 to ``3 + ceil(FB_TAPS / 9)`` are the feedback lanes: tap ``t`` of lane
``4 + m`` is ``b_(9m + t + 1)`` where that index is at most ``FB_TAPS``. A tap set is 18 rows.
Row ``r = 9h + t`` and column ``c`` hold tap ``t`` of lane ``8h + c``. Remaining positions are 0.
So rows 0 to 8 hold every feedforward tap and ``b_1`` to ``b_36``, and rows 9 to 17 the rest.

======== ======= ==================================================================
Set      Rows    Content (16 bits per tap)
======== ======= ==================================================================
WORK     0-17    working taps ``W``
EST0     32-49   estimate set 0, ``E`` sign-extended
EST1     64-81   estimate set 1
STEP0    96-113  step of the bracket that starts at estimate set 0, sign-extended
STEP1    128-145 step of the bracket that starts at estimate set 1
======== ======= ==================================================================

The trainer writes the 18 WORK rows with the start values in the first two slots after the
start, on port B. Port use is fixed by slot: in reserved slots only the interpolator reads port A,
and the trainer neither reads nor writes. Elsewhere, passes own the ports, and the interpolator
writes port B only in its step passes.

Tap interpolator
----------------

Output segments and reserved slots
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator receives the read-ahead word in cycle 6, passes its sample to the equalizer in
the next slot, and keeps the two flags of the symbols ``n`` to ``n + 19`` in a line, so it knows
the segment starts 18 slots ahead. A decided symbol ``n >= 0`` whose stored flag says segment
start opens an output segment when it is a group start, or when the last output segment opened
at least ``seg_length`` symbols earlier. It never opens one when the symbol before it did. So a
segment start that a misplaced sync places closer to the last one is ignored, and reserved slots
come at most once in ``seg_length`` symbols apart from group starts, as the count limit of the
known-symbol table assumes. The output flags still follow every stored segment start. Call this
slot the segment's slot 0 and the next one its slot 1, and the slot before it the prefetch slot.
These three slots are reserved. ``pass_allow`` is high in slot ``t`` when none of ``t``, ``t + 1``
and ``t + 2`` is reserved.

Estimate records and brackets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each estimate set has a record in flops: valid, ``S`` (segment start index), group, ``O`` and
``count``. All records are invalid after the start. At each segment's prefetch slot the
interpolator decides the segment's action from the records in effect in that slot, with ``n``
the first symbol of the segment:

#. Load, when a set ``X`` is valid with ``S_X = n`` and the other set is valid with the same group
   and ``S = n + 16 * seg_length``. The lanes load ``E_X``. A bracket is active with 16 adds to
   come, using step set ``X``.
#. Otherwise add, when a bracket is active. The lanes add the step. After the sixteenth add the
   bracket is no longer active.
#. Otherwise hold. The interpolator makes no read and the live taps keep their values.

So a bracket loads at its first segment and adds in the next 16, which lands exactly on the next
estimate. When the next bracket starts there, its load writes the same values. After a group's
last sequence, a lost sequence or a start, the taps hold. Comparisons of indices are modulo 2^24.
Note that an index wraps after 2^24 symbols (about 1.6 s), so a record that no new estimate has
replaced for that long could match a later segment again. This needs 1.6 s without any trained
sequence and is accepted as a known limit.

``slot_training`` is high when a record in effect in the slot is valid and has
``(n - O) mod 2^24 < count`` for the decided symbol ``n``.

Tap update timing
~~~~~~~~~~~~~~~~~

In slot ``h`` of a segment (h = 0, 1) with a load or add, lanes ``8h`` to ``8h + 7`` update every
tap. The equalizer uses tap ``t`` of a lane in cycle ``t + 1`` of the slot, and the update writes
it at the end of that cycle from the value just used. So slot 0 decides with the old taps in
every lane and writes lanes 0 to 7, slot 1 decides with new taps in lanes 0 to 7 and old taps in
lanes 8 to 15 and writes lanes 8 to 15, and from slot 2 on every tap is new.

Cycles here are counted in ``clk`` cycles from cycle 0 of the slot, so cycle 9 can be cycle 0
of the next slot. ``update_valid`` is high in cycles 1 to 9 of the slot, with ``update_half = h``, ``update_load``
for a load, and ``update_values`` holding row ``9h + t`` for ``t = cycle - 1``: value ``i``
(15 bits) in bits ``15i + 14 : 15i`` for lane ``8h + i``, the low 15 bits of the bank word. The
interpolator reads rows ``9h`` to ``9h + 2`` in cycles 6 to 8 of the slot before and keeps them,
and rows ``9h + 3`` to ``9h + 8`` in cycles 0 to 5 of slot ``h``, so every row is on hand when
its lanes need it, whatever the idle time between the slots. Rows come from ``EST_X`` for a load
and from the step set of the active bracket for an add.

Output equalizer
----------------

The equalizer has 4 feedforward lanes and ``ceil(FB_TAPS / 9)`` feedback lanes, each working
through one tap per cycle. In slots with ``slot_valid`` the sample line shifts in ``slot_sample``
in cycle 0. Lane products are summed over the slot and are final in cycle 10. The slicer registers
``b_1`` (tap 0 of the first feedback lane) at the end of cycle 1, from the value that the lane uses
in that cycle, and holds it for the slot. The previous decision, registered in cycle 13 of the slot
before (cycle 4 of this one at the latest), selects this register times its level in cycle 10,
never the tap's own flop. A write of ``b_1`` at the end of cycle 1 therefore reaches only the next
slot's sum, like a write of any other tap. The tree adds the lane sums and that term in cycles 11
and 12, and the slicer registers the decision in cycle 13, so the decision loop has no path of one
cycle. When the previous symbol is not decided yet at a feedback lane's read, that lane reads one
place nearer the head of its decision line. The decision history shifts only in slots with
``slot_output``. The output pins carry the result in cycle 14. ``out_seg_sync`` and
``out_group_start`` are the stored flags of the decided symbol and ``out_training`` is
``slot_training``.

Decision-directed tracking
--------------------------

The final revision lets the live taps follow a channel that changes between two trained
estimates. After each decision the slicer error is rounded to a signed power of two, and every
feedforward and feedback tap takes a sign-error LMS nudge toward a smaller error. The nudge goes
through the same per-lane adder that writes the interpolator's loads and adds, so the live taps
follow the interpolated line plus the tracking accumulated since the bracket's load, and each
load returns them to the trained estimate. The base revision has no tracking. The final revision
with ``TRACK_STEP`` at 0 is bit-exact with the base.

Error
~~~~~

The error of the decided symbol ``n`` is formed from its soft output ``y_n`` and decision ``d_n``
as they are registered for ``out_soft`` and ``out_decision``::

   e_n = y_n - 16 * L(d_n)

``e_n`` lies between -400 and 399, so it fits in 10 bits. It is within -16 to 15 except where a
soft output lies beyond the outer levels. Because ``e_n`` depends on the pins alone, a testbench
can form it from ``out_soft`` and ``out_decision``.

The error is rounded toward zero to a signed power of two::

   q_n = 0                                  when e_n = 0
   q_n = sign(e_n) * 2^m                    otherwise, with m = floor(log2 |e_n|)

``m`` is 0 to 8, and ``q_n`` is held as a zero flag, a sign and ``m``. For example, ``e_n`` of 1,
-3, 16, -17 and 399 give ``q_n`` of 1, -2, 16, -16 and 256.

Nudge
~~~~~

With ``s`` the tracking step in use (``TRACK_STEP``, 0 for off), the nudge of one tap for symbol
``n`` is::

   v     = q_n * r
   delta = (v + (1 << (s - 1))) >>> s
   tap  <- sat18(tap - delta)

on the tap's 18-bit live value, so the rounding is half up. The regressor ``r`` is the value that
multiplied the tap in symbol ``n``'s sum:

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Tap
     - Regressor ``r``
     - Range
   * - ``f_k``, k = 0 to 31
     - ``x[n + 18 - k]``
     - -512 to 511
   * - ``b_j``, j = 1 to ``FB_TAPS``
     - ``16 * L(d[n - j])``
     - -112 to 112, multiples of 32 plus 16

As in the sum, a sample with index below 0 reads as 0 and a decision with index below 0 as code 0
(level -7). Positions that hold no tap (tap 8 of a feedforward lane, feedback indices above
``FB_TAPS``) take no nudge. ``|v|`` is at most 131,072 for a feedforward tap and 28,672 for a
feedback tap, so ``delta`` never exceeds ``2^(17 - s)``.

Delay of two slots
~~~~~~~~~~~~~~~~~~

Every write of a live tap happens at the end of the cycle in which the slot uses that tap, so
symbol ``m`` is decided with each tap as the slots up to the one that decided ``m - 1`` left it.
This holds for ``b_1`` too, because its term is taken from the slicer's register of cycle 1 (see
the output equalizer). The nudge of symbol ``n`` is written in the slot that decides symbol
``n + 2``. Symbol ``n + 2`` still uses the taps without it, and symbol ``n + 3`` is the first to
use it, so symbol ``m`` sees the nudges of symbols up to ``m - 3``.

A nudge is applied only when symbols ``n``, ``n + 1`` and ``n + 2`` are decided in consecutive
output slots of one run with a tracking step other than 0. Within a run every accepted slot after
the fill decides the next symbol, so every symbol ``n`` whose ``n + 2`` is decided in the run
gives a nudge. The first is that of symbol 0, written in the slot of symbol 2 and first used by
symbol 3.

The error is taken after the slicer register, so no tracking logic lies on the decision loop.
Since slots can be 9 cycles apart or much further, the error of symbol ``n + 1`` can enter the
tracking logic during the slot of ``n + 2`` (with slots 9 cycles apart its decision is registered
in cycle 4 of that slot) or before that slot starts. The last two power-of-two codes, each with a
valid bit, are therefore held in a two-entry error line that shifts at each decision.

An apply register takes the entry of symbol ``n`` at the edge that ends cycle -1 of the slot, which
is the edge at which the framer registers ``slot_start``, with the framer's accept
(``slot_accept``) as its enable. It takes the newer entry while the previous slot's decision has
not yet entered the line, and the older entry otherwise. It is loaded in every accepted slot, and
its entry can be valid only in an output slot, because the line is cleared at each start and holds
only decisions of the run. The lanes read the apply register through a stage of their own, loaded
at the edge that ends cycle 0. The apply register therefore holds symbol ``n``'s entry in cycles 0
to 8 and the lane stage holds it in cycles 1 to 9. This is true at any spacing, including slots
exactly 9 cycles apart, where cycle 9 is cycle 0 of the next slot and the apply register already
holds the next entry. Each lane writes tap ``t`` at the end of cycle ``t + 1`` from its stage,
together with any interpolator write (see the tap update timing). Tap 0 of every lane (``f_0``,
``f_8``, ``f_16``, ``f_24``, ``b_1``, ``b_10`` and so on) is written at the end of cycle 1, which
is why the apply register is loaded one cycle before the slot starts. Loaded at the end of cycle 0
instead, it would reach the lane stage only in cycle 2, and every tap-0 write would take the
previous slot's entry.

The sample line and the decision history each gain two entries, so that a slot can reach the
regressors of the symbol two before its own. ``f_k``'s regressor sits two places further along the
sample line than the sample that ``f_k`` multiplies in the slot, and ``b_j``'s two places further
along the decision history.

Combination with the interpolator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the slot that decides symbol ``m``, each tap is written from the value ``live`` that the slot
used, with ``delta`` the nudge of symbol ``m - 2`` where one is applied and 0 otherwise:

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Slot, for the tap's lane
     - Written value
   * - interpolator load of this lane's half
     - ``E << 4``, and the slot's nudge is discarded
   * - interpolator add of this lane's half
     - ``sat18(live + step - delta)``
   * - no interpolator write, nudge applied
     - ``sat18(live - delta)``
   * - no interpolator write, no nudge
     - not written

The interpolator writes lanes 0 to 7 (every feedforward tap and ``b_1`` to ``b_36``) in slot 0 of
an output segment and lanes 8 to 15 in slot 1. Each lane has two write conditions: the
interpolator's write of its own half, and the nudge. The load flag, the estimate and the step
reach a lane only under the first, and the step is 0 otherwise, so in slot 0 lanes 8 to 15 take
the nudge alone and in slot 1 lanes 0 to 7 do. With ``delta`` at 0 every write equals the base
revision's, because the base's adds never overflow 18 bits. A nudge can push a tap past the end
values of its bracket, which is why every write but a load saturates.

The live value of a tap is therefore the interpolated value (the load and the adds of the
bracket, or the held value outside a bracket) plus a tracking sum: the nudges since the last
load, or since the start when no load has come, as long as no saturation has taken effect since
then. A lost sequence, a group end or a misplaced sync changes only the interpolated part (the
taps hold), and the nudges go on.

Tracking step
~~~~~~~~~~~~~

The step is ``TRACK_STEP`` (0x014, bits 3:0, reset 0) in the ``clk`` domain. Like ``SEG_LENGTH``
and ``TRAIN_STEP`` it is taken into use only while ``run`` is low, so a write while running reads
back at once and takes effect at the next start. 0 turns tracking off. The legal values are 0 and
6 to 10 (``TRACK_STEP_MIN`` and ``TRACK_STEP_MAX`` in the RTL, beside ``TRAIN_STEP``'s bounds), and
a write of any other value is refused as the document Mangaba-DFE interface states.

The bounds come from the model study in the run record Tracking step and drift case. At step 6
the largest nudge (``q_n`` of -256 times a sample of -512) is ``2^17 >> 6 = 2,048``, one sixteenth
of unity gain (``2048 << 4``) and 0.78% of the 18-bit range, while steps 3 and 4 lost lock on some
of the study's inputs. At step 10, 8 to 17% of the tap nudges still moved a tap where there was
a channel change to follow, and at step 11 almost every nudge rounded to 0. A larger step number
tracks more slowly and adds less noise, so on a still channel step 6 can raise the slicer error.

Impulse guard
~~~~~~~~~~~~~

Releases 1.0 and 1.1 hold the base and the final revision, and the final revision in them has no
impulse guard. Release 1.2 adds spare cells to the final revision's layout and a metal ECO on it,
the project's third database, which is handed over beside the two revisions and adds the guard
described here. The rest of this document describes tracking without the guard.

Impulse noise in a vehicle (ignition, switching) throws a sample far outside the constellation.
The symbol's error then rounds to the largest ``q_n`` (up to 256 in magnitude), so the sign-error
update takes its largest nudge from a symbol whose error mostly reflects the impulse. With the
guard a symbol whose exponent ``m`` is ``G`` or more nudges no tap::

   q_n = 0                                  when e_n = 0 or m >= G

``G`` is 6 (``TRACK_GUARD`` in the RTL), so an error of 64 or more in magnitude is dropped and
one of 63 or less is not. ``m`` is taken from ``|e_n|`` as in section Error, so ``e_n`` of -64
gives ``m`` of 6 and is dropped. Inside the outer levels the error lies within -16 to 15, so the
guard acts on every output whose soft value lies 64 or more beyond an outer level (``|y_n|`` of
176 or more), whatever the cause. Impulse noise is the usual one, but a large uncancelled echo or
gain error reaches the guard as well. An example is the first group after the start, whose taps
are at their start values until the first bracket loads: a post-echo of 0.6 gives ``y_n`` of 179
for a symbol at level +7 after another at +7. The hot input of ``track_saturate`` reaches the
guard on 1,112 of its 1,152 outputs.

A guarded symbol still enters the error line and shifts it like every other decision. Its entry
is written with the valid bit cleared, which is how an error of 0 is held. Only the nudge enable
of the slot that applies the entry reads that bit, and the apply register's choice of the newer
or the older entry depends on the slot timing alone. The slot that decides symbol ``n + 2`` for a
guarded symbol ``n`` therefore writes a tap only where the interpolator does, and the nudges of
``n - 1`` and ``n + 1`` are those of the final revision.

The equations of every other symbol are unchanged. A symbol below the guard gives the nudge of
the final revision from the taps that it finds, and the error line, apply register, delay of two
slots, regressors, saturation, latency and throughput are those of the final revision. The
values are not. For the first guarded symbol ``n`` of a run, outputs up to ``n + 2`` equal the
final revision's, and from ``n + 3`` on the taps, and so the soft outputs and decisions, can
differ.

With the guard ``|q_n|`` is at most 32, so ``|v|`` is at most 16,384 for a feedforward tap and
3,584 for a feedback tap, and ``delta`` never exceeds ``2^(14 - s)`` (256 at step 6, and 56 for a
feedback tap). The legal range of ``TRACK_STEP`` stays 6 to 10 as derived without the guard,
because the register logic is unchanged.

The guard has no switch of its own. ``G`` is a constant in the logic and no register holds it,
so while tracking is on every symbol at or above the guard is dropped. The guard is turned off
only with tracking as a whole, by ``TRACK_STEP`` at 0, and every output then equals the base
revision's. Tracking without the guard needs the final revision without the ECO. No register
tells the ECO from the final revision.

The ECO is made in metal on spare cells, which hold no flip-flop. The guard is therefore a
comparison of ``m`` with the constant and one more term in the valid bit of the entry that enters
the error line, and it adds no register. Only the next-state function of the newer entry's valid
bit changes.

``G`` comes from the model (run record Impulse guard), which compared guards of 4 to 8 on the
drift case, the impulse case and five inputs without impulses at steps 6 to 8. ``G`` is the
smallest guard at which every input without impulses of this study stays within 1% of its mean
squared slicer error without the guard. At 6 the worst change is +0.54% (the first two
groups of ``in_service`` at step 8, where 2 errors reach the guard) and the drift case's figure
is unchanged, because no error of ``track_drift_on`` reaches 32. At 5 the same in-service input
rose by 3.5% at step 7 and 2.7% at step 8. On ``track_impulse`` the guard at 6 lowers the mean
squared slicer error of the outputs outside the feedforward reach of a burst to 0.2833 of the
figure without it (0.513 at 8), and over every output of the case to 0.8902. These are figures
of the study's inputs and of ``track_impulse``. On other inputs the guard need not lower the
slicer error, and where residual echo gives errors of 64 or more it can raise it.

Start, stop and resets
~~~~~~~~~~~~~~~~~~~~~~

The start (``run`` rising), a stop (``run`` falling), a core reset and BIST entry (which clears
``run``) clear the error line, the apply register and the lane stage, so no nudge is pending after
them and the first nudge of the next run is that of its symbol 0. A slot abandoned by a stop may
have written some of its taps, which the next start sets to their start values anyway.


Datapath start and stop
-----------------------

The datapath starts in the cycle ``start`` (``run`` rises). In that cycle every unit returns to its
start state: framer unlocked with no group and index 0, fill count 0, the fill flag (``filled``)
and the misplaced-sync flag of the group (``group_broken``) cleared, trainer idle with its
counters at 0, estimate records invalid, no bracket active, estimate set pointer 0, live taps at
their start values, sample line 0, decision history code 0 and, in the final revision, no
tracking error pending. The trainer writes the WORK rows in the first two slots. The core reset
puts every unit in the same state, with ``run`` low.

While ``run`` is low no symbol is accepted and ``out_valid`` is low. Clearing ``run`` stops the
datapath at once. A slot in progress is abandoned and its output is not given, unless ``run``
was still high in its cycle 13, when the decision is registered. Such a slot gives its output in
cycle 14 with ``run`` already low, because the output pins come straight from flops.


Clocking
--------

``clk`` (100 MHz) clocks everything but the APB slave. Its tree starts at the north pin and
reaches about 6,000 flops and 26 macro clock pins (the functional and BIST clocks of the 13 macro
ports). ``pclk`` (50 MHz, asynchronous to ``clk``) clocks only the APB side of ``dfe_registers``,
about 200 flops. In the ``shift`` mode both run at 25 MHz.

Every register bank with an enable sits behind its own ``dfe_clock_gate`` (``sg13g2_slgcp_1``,
test enable on ``scan_en``): one per live tap (``32 + FB_TAPS`` gates), the sample and decision
lines, the trainer lanes, the capture registers and the register file. A tap that an update
writes is clocked only in that cycle, so no hold multiplexer is needed on the tap bits.

The final revision adds 29 gates of the same kind for registers that hold on most cycles. Each
equalizer lane has a front gate (``u_front_gate``) for its read stage, ``tap_current`` and the
nudge registers, and a back gate (``u_back_gate``) for its product and sum stages. The front gate
opens on a read select of the lane, in the cycle after a read and after an apply, and the back
gate in the two cycles after a read. The equalizer forms these enables in three flops
(``lanes_read``, ``lanes_product`` and ``lanes_apply``). The trainer control has five: the slot
gate (``u_slot_gate``, on ``start`` or a slot start) for the run state, the pass stepping and the
replay and level positions, and the sequence, header, table address and step gates for the
registers that load on those events. A gated register holds only in cycles where a free clock
would load the value that it already holds, so no output changes.

Each macro port's read data is captured by flops held in a strip in front of the macro's pins,
and every macro clock pin must come within 0.300 ns (3% of the period) of each of its capture
flops at the slow corner, on the routed layout. The RTL has one capture gate for each buffer bank
and for the table, and two for the tap banks, ``u_banks.u_a_capture_gate`` for the A ports and
``u_banks.u_b_capture_gate`` for the B ports, each of which enables the capture flops of all four
tap banks. The layout builds the clock as follows:

- Before the tree is built, each tap bank capture gate gets a copy for each further tap bank's
  capture flops, with the same enable and clock, so that every macro port's flops have a gate of
  their own: eight tap bank gates, one buffer bank gate for each buffer bank and one table gate.
  The two tap bank gates and their copies take their test enable from a buffer of their own on
  the ``scan_en`` tree, which keeps every net of that tree within the fanout limit of 8. That
  buffer is kept as built, like the tree, but its net, which runs to the copies across the die,
  is left to the later stages' repair of slew and capacitance.
- The tree builder then builds the register tree, the gates' branches included, within the
  fanout limit of 8.
- Each macro clock pin is taken off the tree and clocked by a shadow of the gated branch of one
  of its capture flops, the flop of median depth: an ``sg13g2_buf_1`` for the gate, on the gate's
  own clock input, then an ``sg13g2_buf_2`` for each buffer of the branch, each placed where the
  cell it stands for stands. On the placement estimates, a pin that comes more than 0.1 ns before
  its flops' mean gets one more ``sg13g2_buf_2`` at the pin, and one that comes more than 0.1 ns
  after moves up one level, for up to three rounds.
- Clock cells within 5 um of a capture strip, the gates and their copies included, are legalized
  inside the strip, among the flops they clock, so that they do not gather on the rows just past
  its far edge and load the supply rail there.

Crossings
~~~~~~~~~

Only the register block crosses between the clocks. Every crossing is listed here, and no other
path may cross.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Signal
     - Direction
     - Treatment
   * - request
     - ``pclk`` to ``clk``
     - ``dfe_sync`` (two flops)
   * - acknowledge
     - ``clk`` to ``pclk``
     - ``dfe_sync``
   * - core up
     - ``clk`` to ``pclk``
     - ``dfe_sync``; low during a core reset and for 6 ``clk`` cycles after it, so that ``pclk``
       sees every core reset for at least 3 of its periods
   * - held address, write data, direction
     - ``pclk`` to ``clk``
     - loaded in the setup phase, one ``pclk`` edge before the request rises, and stable until
       the acknowledge has been seen, so they are sampled at least 20 ns after they settle
   * - read data, error
     - ``clk`` to ``pclk``
     - loaded in the same edge that raises the acknowledge, and stable until the request falls,
       so ``pclk`` samples them at least two of its edges later

Each of the last two rows is bounded in the constraints by ``set_max_delay`` of one core period
(10 ns), with the reason above: the qualifier reaches the far side through two flops, at least
20 ns after the data has settled, so a path of 10 ns or less is always sampled stable. Each
crossing also has its hold check removed, because the clocks are asynchronous.

Resets
------

``rst_n`` and ``presetn`` are asserted asynchronously and released through ``dfe_reset_sync``
(two flops) in their own domains, as ``core_rst_n`` and ``apb_rst_n``. ``scan_mode`` passes the
pins through, so the tester controls every reset in scan test. Mangaba-DFE interface, section
Resets, states what each reset alone does at the pins.

Every control flop has a reset. These flops have none, by design:

* the held APB address, write data and direction, because the core may still be reading them
  when ``presetn`` asserts,
* the core's read data and error holding registers, because ``pclk`` may still be capturing them
  when ``rst_n`` asserts,
* data registers that are always written before they are used: capture registers, the trainer's
  sample and level lines, the buffer packing register and the request address and data
  registers of the memory units.

The equalizer's sample and decision lines and its live taps are cleared by ``start`` and by the
reset. In four-state simulation no output pin and no control flop may be unknown after a reset,
with inputs driven and ``run`` low.

Test and scan
-------------

The block is fully scanned with 8 chains: chains 0 to 6 on ``clk`` and chain 7 on ``pclk``. The
RTL has ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` (``scan_out`` tied to 0). The
flow swaps the flops for scan flops after the floorplan and stitches the chains by location after
a first global placement, which balances the ``clk`` chains at about 850 flops each. The macros
are outside the chains and are tested through the memory test port. ``scan_en`` is also the test
enable of every clock gate, so the gated registers shift. A project script simulates a shift
through every chain at 25 MHz.

Power
-----

At the typical corner the base draws 27.03 mW on its workload (``test=workload``) and the final
revision 21.48 mW on its own (``test=track_workload``), as laid out for release 1.6 (run record
Power recovery). Of the final revision's figure, 6.25 mW is the
clock network, 10.15 mW the flops, 3.53 mW other logic and 1.55 mW the macros. Release 1.5 drew
25.22 mW on the final revision's workload. The clock gates of the final revision took 3.7 mW of
that away, mostly clock pin power of lane and trainer control flops that hold (3.0 mW in
sequential power). The layout gives setup slack beyond 1.0 ns back for power on global routes,
which recovered about 0.1 mW of repair buffer power.

Floorplan
---------

The outline is a 2:1 rectangle, long side east-west. It was fixed at RTL freeze from the frozen
netlist (``FB_TAPS`` 72, 40,752 cells), whose standard cells at placement start, scan flops
included, take 842,756 um2. At 50% utilization beside the 1.591 mm2 of macros the core needs
``1.591 + 0.843 / 0.5 = 3.277 mm2``. It is the die that is made exactly 2:1, around the core with
margins of 10.08 um east and west and 11.34 um north and south, and every row must hold whole
sites. The area needs about 337 rows of 3.78 um, and the nearest row count that gives a 2:1 die of
whole sites is 338. The core is therefore 2,580.48 x 1,277.64 um (3.297 mm2, 2.02:1) and the die
2,600.64 x 1,300.32 um. The base netlist fills 49.4% of the core area outside the macros
(1.706 mm2). With the 8% more logic estimated for the final revision, the final netlist would fill
about 53.4%. The final netlist measured 44,996 cells (10.4% more than the base, mostly in the
twelve lanes' write ports, ``runs/final_synthesis.rst``) and fills 52.6%. The final revision keeps
this outline, its pins and its macro places, and lets the east part fill to 62% during global
placement instead of the base's 55%, so that the drop stays in the equalizer lanes and the
channels keep the base's logic (``runs/final_east_density.rst``).

Trial synthesis of the frozen RTL (``runs/synthesis_trial.rst``) gives 40,752 cells at
``FB_TAPS`` 72, 43,696 at 96 and 44,916 at 104. The trainer takes about 17,500 of them at every
tap count, and the equalizer 14,900, 17,600 and 18,500.

The plan's first estimate, from about 0.65 mm2 of cells, is kept below because the region
sizes were derived from it. With the frozen netlist the channels are 162 um high instead of 128,
and the east part is 829 um wide instead of 836.

================================= ================ ===== ==========
Macro                             Size (um)        Count Area (mm2)
================================= ================ ===== ==========
RM_IHPSG13_1P_1024x64_c2_bm_bist  784.48 x 336.46  4     1.056
RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34  1     0.150
RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97  4     0.385
Total                                              9     1.591
================================= ================ ===== ==========

With about 0.65 mm2 of cells at 50% utilization, the core area is ``1.591 + 0.65 / 0.5 =
2.891 mm2``, which at 2:1 gives a core of about 2,405 x 1,202 um. Utilization counts the
standard cells at placement start (scan flops, clock gates and ties included; tree and repair
buffers, fill and tap cells excluded) over the core area less the macro footprints.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents and size
   * - West part, south edge
     - buffer banks 0 and 1 side by side, pins facing north, 1,569 x 336 um
   * - West part, north edge
     - buffer banks 2 and 3 side by side, pins facing south, 1,569 x 336 um
   * - West part, middle
     - tap banks 0 and 1 (pins south) and 2 and 3 (pins north) back to back, 1,406 x 274 um,
       flush with the east end of the buffer rows
   * - Two channels
     - between each buffer row and its tap bank row, ``(1,202 - 2 x 336.46 - 2 x 136.97) / 2 =
       128 um`` high and 1,569 um long, open at both ends: the buffer capture registers and read
       mux of that row, and one trainer half of four lanes with its own sample and level lines
   * - West strip
     - ``1,569 - 1,406 = 163 um`` between the west edge and the tap banks: input pins, framer and
       the buffer write path, joining the west ends of the channels
   * - East part
     - 836 um wide: interpolator and trainer control at the channel mouths, the equalizer lanes as
       one array with the slicer, and the register block and test port under their north pins
   * - East edge
     - the known-symbol table turned 90 degrees (784 um tall, 191 um wide), pins facing west,
       with the output pins and registers beside it

The logic area is then about 0.40 mm2 in the channels, 0.09 mm2 in the west strip and 0.85 mm2
in the east part. The east part stays below about 45% local density in the base revision, so
that the final revision's update adders fit without moving anything. Macros block Metal1 to
Metal4 and Metal5 runs east-west, so signals cross a macro only east-west. Every macro's pin edge
faces a channel open at both ends, and north pins lie over logic, never over a macro.

Pins are placed by interface: the symbol input on the west edge, the output on the east edge
beside the table, and APB, the memory test port, scan, ``clk`` and ``rst_n`` on the north edge
over the east part. The power grid uses Metal5 straps across the macros' Metal4 supply pins
(TopMetal1 with stacked vias over the turned table) and TopMetal1 straps as the block's supply
pins.

The Metal5 straps over each macro stop short of its edge, so over the slit between two macros of
a row a column without straps runs across the whole row. The global router gives that column no
north-south capacity, but the detailed router ran nets between the channels down it on Metal5
against the layer's direction, across every east-west wire over the banks, and stalled on the
shorts. The global routing stage therefore puts a Metal5 obstruction in line with each strap
across each such gap (48 in all), which closes that way and leaves the tracks between the straps
open.

Each west input, each select input of the memory test port, its read enable ``mbist_ren`` and
each ``scan_in`` pin drives one buffer beside its pin, held there and marked dont_touch, so that the timing model does not lump a
long net from the pin into the pin's capacitance (document Mangaba-DFE integration notes, section
Revisions and views). After routing, the limits are repaired on extracted wires and the changes
routed in two rounds, because a net that the first round splits is routed only after that repair.

Spare cells
~~~~~~~~~~~

Both revisions are to carry the same spare cells, so that a late change of function can be made
in metal alone after the base layers' masks are ordered. ``flow/spares.tcl`` places them at the
start of detailed placement, after global placement and scan stitching and before any repair, in
both revisions from release 1.2. In the first trial layouts with the spares, detailed routing of
the nets between the channels stalled on the open Metal5 column over the tap banks' slit
(``runs/spare_cells.rst``); the routing rules under Floorplan close it. A cluster holds eleven
cells:

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 14 22

   * - Kind
     - Cell
     - Count
     - Inputs
     - Area (um2)
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - high
     - 14.52
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 1
     - high
     - 14.52
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - high
     - 10.89
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - low
     - 14.52
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - low
     - 18.14
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - low
     - 9.07
   * - ``tiehi``, ``tielo``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     -
     - 14.52
   * - Cluster
     -
     - 11
     -
     - 96.16

The cluster's high tie holds the eight inputs of its NAND, XOR and inverter cells, and its low tie
the eight inputs of its NOR, multiplexer and buffer, which is the kit's fanout limit. Every output
is left unconnected. The plan holds no flip-flop, because a flop that repair may not touch stops
the clock tree builder. Each spare is put on the free sites nearest its place in the cluster,
within six rows, so no placed cell moves, and is fixed there, so no later legalization moves it.
The spares and their two tie nets are marked dont_touch, so no repair, resizing or buffering of a
later stage changes them. A cell is named ``spare_<cluster>_<kind>_<n>`` (for example
``spare_e29_nand2_1``) and the tie nets ``spare_<cluster>_high`` and ``spare_<cluster>_low``, so
that an ECO finds them by name.

The cluster sites are derived from the macro rows. One row of sites runs along the middle of each
channel at most 280 um apart, one column runs down the middle of the west strip at most 200 um
apart, and a grid at most 120 um apart in both directions covers the east part, where the equalizer
lanes and the tracking logic lie. Global routing is over capacity in the channels and worst at
their ends (``runs/overflow_1.rst``), so no site lies within 150 um of a channel's end in either
direction. No site lies within 50 um of the line through the slit between two macros of a row
either, because the nets between the two channels cross the tap banks there. Sites are also kept
out of the macro halos and the capture strips, whose region the legalizer keeps other cells out of.
This leaves 50 clusters:

================ ======== ==================== ======================
Region           Clusters Names                Area per cluster (um2)
================ ======== ==================== ======================
South channel    2        ``s01`` and ``s02``  114,000
North channel    2        ``n01`` and ``n02``  114,000
West strip       6        ``w01`` to ``w06``   34,000
East part        40       ``e01`` to ``e40``   22,600
================ ======== ==================== ======================

The 50 clusters hold 550 cells (450 spare gates and 100 ties) in 4,808 um2, 0.28 points of the
1,705,971 um2 beside the macros. Utilization at placement start is measured before the spares are
placed, so they come on top of it:

========== ============== =========== ========
Revision   Without spares With spares Ceiling
========== ============== =========== ========
Base       49.4%          49.7%       52%
Final      52.7%          53.0%       56%
========== ============== =========== ========

The base's ceiling is its 50% within the floorplan check's 2 points, and the final's is the 54%
planned for its netlist with the same margin. The final's figure is that of the final layout check
on the cells at placement start. The east clusters add 3,847 um2 to the east part, 0.43 points of
its local density.

``make spares-check`` lists the spares of a layout by cluster and kind with each cell's centre. It
fails unless every cell that placement recorded in ``7_dpl.spares`` is still there, of its own
master, marked dont_touch, fixed, within 50 um of its cluster's centre, with its inputs on its own
tie net and its output unconnected, and unless each tie net holds nothing else. With
``SPARES_NEAR`` set to an instance name pattern it also lists the three clusters nearest those
instances, for the ECO.

Verification plan
-----------------

The top-level testbench is self-checking and compares every output with the model's expected
file of a case bit for bit, and it asserts the latency of every output (16 cycles after the input
``24 * seg_length`` symbols later). The runs below are the plan, with the case that each reads
from ``tests/cases``. The testbench owns the final list of runs.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Run
     - Case
     - Covers
   * - ``test=short``
     - ``short_preecho``
     - brackets that load and step the taps, held updates, pre-echo (second review 1), R1, R9
   * - ``test=lost``
     - ``group_end_lost``, ``first_group``, the directed ``group_in_run`` and ``early_load``,
       ``step_in_use``, ``sync_burst``, and the directed ``lost_after_run``
     - a group's end, lost sequences by group end and by a misplaced sync, a missing sync, the
       first group after the start with its bracket starting from a load (R1), a group start
       during a run, estimates that close no bracket, misplaced syncs before a group without
       errors, and a sequence lost because its first symbol came before its header took effect,
       with the group's next header taking effect two slots after the loss
   * - ``test=workload``
     - ``in_service``
     - the sustained workload at one symbol per 9 cycles, prints ``FIGURE cycles_per_symbol N``
       and gives the activity for power (R9)
   * - ``test=seg6``, ``test=seg1024``
     - ``seg6``, ``seg1024``
     - the limits of ``seg_length`` (R11)
   * - ``test=settings``
     - ``short_preecho``, ``flags_spacing``
     - ``SEG_LENGTH`` and ``TRAIN_STEP`` written while running, with output and latency unchanged
       until the next start (R11); dropped early symbols, ``spacing_error``, ``sync_error``, a
       missing and a misplaced sync
   * - ``test=table``
     - ``short_preecho``
     - table loaded and read back through its registers (R13), table access with ``run`` at 1
       refused with the macro unchanged (second review 3)
   * - ``test=core_reset``
     - ``short_preecho``
     - ``rst_n`` alone in mid-traffic, output held off for exactly the fill after the restart, an
       access in the first cycle after the reset, APB access during the reset (R2, R3)
   * - ``test=apb_reset``
     - ``short_preecho``
     - ``presetn`` alone, short and long, during a read and a write, traffic undisturbed (R3)
   * - ``test=apb_core_reset``
     - none
     - ``rst_n`` swept across a read's completion: correct data or ``pslverr`` (second review 4)
   * - ``test=bist``
     - ``short_preecho``
     - every macro port written and read through the test port, BIST entered and left in
       mid-traffic, ``table_invalid`` and refused ``run`` until the table is reloaded (R10,
       second review 2)
   * - ``test=bist_entry``
     - ``short_preecho``
     - BIST entered in each of the nine cycles of a slot with a trainer pass in the last slot,
       first access in cycle 22, an access in cycle 5 ignored, the last complete buffer word
       read back (F1)

In the final revision the tracking testbench (``tb/dfe_tracking_tb.sv``, top module
``dfe_tracking_tb``) is the bench of the design description, so its runs are the ones that the
bench check runs and that give the figures. It also plays the base testbench's runs, and the
final revision has no other testbench. A bench has at most twelve runs, and a run can play several
sequences in turn, each with all of its checks. Its run ``test=base_cases`` plays every base case
from the base revision's files with ``TRACK_STEP`` at 0, and each must pass bit-exact on the final
RTL. Each tracking case writes its own ``TRACK_STEP`` in ``registers.hex``.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Run
     - Case
     - Covers
   * - ``test=base_cases``
     - ``short_preecho``, ``seg6``, ``seg1024``, ``in_service``, ``group_end_lost``,
       ``first_group``, ``flags_spacing``, the directed ``group_in_run`` and ``early_load``,
       ``step_in_use``, ``sync_burst``, the directed ``lost_after_run``, and ``track_off``
     - every base case with tracking off, bit-exact with the base revision, ``early_load`` after
       ``group_in_run`` with a decision history that a restart must clear, and ``TRACK_STEP``
       written as 0 through the tracking bench. It holds the base's runs ``test=short``,
       ``test=seg6``, ``test=seg1024``, ``test=lost`` and ``test=workload``
   * - ``test=track_slots``, ``test=track_gaps``
     - ``track_slots9`` and ``track_slots10``, ``track_gaps``
     - the error line and the apply register with slots exactly 9 and 10 cycles apart and with
       long input gaps, with tap 0 of every lane nudged and ``b_1``'s term taken from the
       slicer's register (T1, T5, T6)
   * - ``test=track_halves``
     - ``track_halves``
     - nudges combined with loads and adds, lanes of both halves (T2)
   * - ``test=track_chain``
     - ``track_chain``
     - three chained brackets of one group with tracking on (T3)
   * - ``test=track_register``
     - ``track_off``, ``track_slots9``
     - reset value and read-back, a write while running that takes effect only at the next
       start, illegal values refused with ``pslverr`` (T4)
   * - ``test=track_drift``
     - ``track_drift_off``, ``track_drift_on``
     - an echo that drifts between two trained estimates, run with tracking off and on, prints
       ``FIGURE tracking_mse_ratio R`` (T8)
   * - ``test=track_step_limits``
     - ``track_step_min`` and ``track_step_max``
     - the ends of the legal range
   * - ``test=track_pending``
     - ``track_slots9``
     - a stop, a core reset and BIST entry with nudges pending, then the case from its start
   * - ``test=track_saturate``
     - ``track_saturate``
     - estimates at the 14-bit limits, and taps driven past both ends of ``sat18`` by the nudges
       (T7)
   * - ``test=track_workload``
     - ``track_workload``
     - the in-service workload with tracking on, prints ``FIGURE cycles_per_symbol N``
   * - ``test=base_directed``
     - ``first_group``, ``short_preecho``, ``seg6``, ``flags_spacing``
     - the base's seven directed runs in turn (``core_reset``, ``apb_reset``,
       ``apb_core_reset``, ``table``, ``bist``, ``bist_entry`` and ``settings``), with both
       domains reset before each

``test=base_cases`` plays ``in_service`` for its first 64,000 symbols (44,032 outputs), as the
base's workload run, which take in both brackets of its first group and the held taps after
them, because the whole case of 160,044 symbols takes 1.44 million cycles and the bench's runs
must stay under 40 seconds together. ``+symbols=160044`` plays it whole.

The final revision's sign-off configuration runs no other bench. The base testbench stays in the
final revision's copy, but no sign-off run uses it. The base's ``test=table`` wrote
``TRACK_STEP`` values of 5 and 10 as plain read-write checks and left 10 in the register when its
``seg6`` case started, so the ``table`` sequence of ``test=base_directed`` writes 6 and 10, checks
that a write of 5 ends with ``pslverr`` and leaves 10, and writes 0 before the case.

``R`` is the mean of ``e_n^2`` over every output of ``track_drift_on`` divided by the same mean
over ``track_drift_off``, with ``e_n`` formed from ``out_soft`` and ``out_decision``. The two cases
have the same input and differ only in ``TRACK_STEP``. The run fails when ``R`` is above 0.8. The
model gives 0.2563 for these cases (run record Tracking step and drift case), and the generator
writes the model's figures into ``track_drift_on/figures.txt``. The final revision's sign-off
configuration holds ``tracking_mse_ratio`` to the same limit as a goal.

In the metal ECO every tracking case's expected file comes from the model with the guard. Only
``track_saturate`` changes. Its hot input clamped ``f_18`` at the top of ``sat18`` through nudges
from errors that the guard now drops, so the ECO's copy takes another seed of the same input,
whose remaining nudges clamp ``b_53``, ``f_2``, ``f_3``, ``f_7`` and ``f_14`` at the top and
``b_20``, ``b_21``, ``f_8``, ``f_13`` and ``f_21`` at the bottom. These clamps can't be seen at
the pins, so coverage of the RTL must reach both ends of ``sat18`` in ``dfe_lane_taps``. Every
other case, and ``track_drift_off`` and ``track_drift_on`` in particular, keeps its expected file
byte for byte, so the bit-exact comparison holds ``R`` at 0.2563.

The ECO adds three cases. To keep the testbench at twelve runs, ``test=track_drift`` plays
``track_impulse`` after the drift cases, and ``test=track_guard`` takes the place of
``test=track_saturate`` and plays ``track_saturate`` after its own two cases. Both domains are
reset before each of these sequences.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Run
     - Case
     - Covers
   * - ``test=track_drift``, second sequence
     - ``track_impulse``
     - the input of ``track_drift_on`` with bursts of impulse noise, at step 6, prints
       ``FIGURE impulse_guard_ratio I``
   * - ``test=track_guard``
     - ``track_guard6`` and ``track_guard10``, then ``track_saturate``
     - errors of 399, -400, +-64 and +-65 (dropped) and +-63 (kept) among ordinary symbols, and
       a dropped symbol between kept ones with output slots 9, 15, 16 and 40 cycles apart, at
       steps 6 and 10, then the final revision's ``test=track_saturate`` on the ECO's case

The case ``track_impulse`` has 7,424 symbols and 4,352 outputs. Its ``impulse.hex`` has a line per
output, 1 where a sample of the output's feedforward sum (``x[n - 13]`` to ``x[n + 18]``) carries
an impulse and 0 elsewhere, so the marked outputs are the feedforward reach of the bursts. A
burst also reaches later outputs through wrong decisions in the feedback taps. Those outputs count
in the figure, with the same mask in both terms of the ratio. ``I`` is the mean of
``e_n^2`` over the outputs marked 0 divided by ``mse_clean_unguarded``, the same mean in the model
without the guard, which the generator writes into ``track_impulse/figures.txt``. The run fails
when ``I`` is above 0.5. The model gives 0.2833 (run record Impulse guard), and a guard at 8
would give 0.513. The run also fails when the outputs marked 0 differ in number from
``clean_outputs``, or their sum of ``e_n^2`` from ``error_squares_clean_guarded``, so a mask read
one output off shows even where every output matches.

``track_guard6`` and ``track_guard10`` have the same symbols at steps 6 and 10, with an empty
table, so the taps move only by nudges. Each has 1,600 symbols and 1,216 outputs. The generator
moves the samples of 50 outputs until the model gives their errors exactly, and every other
sample lies on a level. Of these outputs, 20 reach the guard: 399 and -400 once each, 64 and -64
seven times each, and 65 and -65 twice each. The others carry 63 and -63 seven times each, and
40, -40, 20 and -20 four times each as the kept neighbours. No other output reaches the guard.
The output slots of each scene, and three on either side, are 9, 15, 16 or 40 cycles apart. Besides
the bit-exact comparison, the run counts the outputs whose ``e_n`` is 64 or more in magnitude
and fails unless there are exactly 20, each of the six dropped errors comes exactly as often as
stated, and each kept error at least as often. The model checks that each of these wrong guards
changes the output of both cases: no guard, a guard of 5 or 7, a comparison of ``|e_n|`` above
64, a negative error reduced by one before the comparison, a dropped entry replaced by the older
or the newer entry, and the nudge before or after a dropped symbol cancelled.

The ECO's runs add 10,624 symbols to the bench, which must still stay under 40 seconds.

A case can be run again after any reset or restart, with the same expected file, because every
run starts from the start state. The model gives each case's output as it comes after the start.

Assertions in the RTL or testbench, active in every run:

* No tap-bank port has two users in a cycle, and no row is read on port A while port B writes it
  (R7).
* No buffer bank and no table port has two functional requests in a cycle.
* In the model, a load that follows an active bracket writes exactly the live value plus the
  step, so the live taps equal the next estimate after 16 steps (R8). The testbench cannot see
  the live taps and covers R8 through the bit-exact outputs. In the final revision the model
  keeps the interpolated value and the tracking sum of every tap apart. It checks the sixteenth
  step of each bracket on the interpolated value alone, and checks that the sum of the two
  equals the live tap wherever no saturation has taken effect since the last load (T3).
* No functional memory enable is high in the cycle before, during or after a change of BIST_EN
  (R10).
* No slot starts while a slot is in progress, and ``out_valid`` comes exactly 16 cycles after
  the ``in_valid`` of the symbol ``24 * seg_length`` later.

The block is one flat level, so the sign-off timing of the block, read flat from its layout with
the macros by their Liberty views, is its flat timing. No timing model of a lower level enters it.

Flow runs and scripts cover the rest: global route without channel overflow and the density of
each region at ``FB_TAPS`` 72, 104 and the chosen value (R4 to R6), the clock-gate count per tap
in the synthesis report (R12), the timing run that measures the buffer and tap-bank read margins
(R14), the scan shift simulation through every chain, and the four-state simulation after reset.

The model is checked against itself for legality: the generator stops when a case breaks the
table limits or an estimate comes after its bracket's decision.
