Mangaba-DFE interface
=====================

You see Mangaba-DFE through five groups of pins: the symbol input on the west edge, the equalized
output on the east edge, and on the north edge the APB register port, the memory test port and
the scan pins. The core runs on ``clk`` (100 MHz) and the register port on ``pclk`` (50 MHz),
asynchronous to each other. This document gives everything that can be observed at these pins,
and it is written so that a testbench can check the block from it alone. The datapath itself is
described in the document Mangaba-DFE specification.

The document covers the base revision and the final revision, which adds decision-directed
tracking of the taps, and the final revision's metal ECO of release 1.2, which adds an impulse
guard to tracking. All three have the same pins and timing. Where they differ, the text says
which revision does what.

Ports
-----

Every input is registered within a few cells of its pin, and every output comes from a flop.
Budgets are the external delays of the specification's limits, relative to the named clock.

.. list-table::
   :header-rows: 1
   :widths: 18 6 5 7 11 53

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     -
     - core clock, 100 MHz
   * - ``rst_n``
     - 1
     - in
     - async
     -
     - core reset, low active, asserted asynchronously, released through a synchronizer
   * - ``in_valid``
     - 1
     - in
     - ``clk``
     - 4.0 ns
     - one-cycle pulse per symbol
   * - ``in_symbol``
     - 10
     - in
     - ``clk``
     - 4.0 ns
     - matched-filtered sample, two's complement, valid with ``in_valid``
   * - ``in_seg_sync``
     - 1
     - in
     - ``clk``
     - 4.0 ns
     - the symbol is the first of a segment
   * - ``in_group_start``
     - 1
     - in
     - ``clk``
     - 4.0 ns
     - the symbol is the first of a group (and of a segment)
   * - ``out_valid``
     - 1
     - out
     - ``clk``
     - 4.5 ns
     - one-cycle pulse per equalized symbol
   * - ``out_soft``
     - 10
     - out
     - ``clk``
     - 4.5 ns
     - soft symbol, two's complement, valid with ``out_valid``
   * - ``out_decision``
     - 3
     - out
     - ``clk``
     - 4.5 ns
     - decision code ``d``, level ``2d - 7``
   * - ``out_seg_sync``
     - 1
     - out
     - ``clk``
     - 4.5 ns
     - the symbol starts a segment, as the framer saw it
   * - ``out_group_start``
     - 1
     - out
     - ``clk``
     - 4.5 ns
     - the symbol starts a group
   * - ``out_training``
     - 1
     - out
     - ``clk``
     - 4.5 ns
     - the symbol lies in the window of a trained sequence whose estimate is valid
   * - ``pclk``
     - 1
     - in
     -
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - 1
     - in
     - async
     -
     - APB reset, low active, asserted asynchronously, released through a synchronizer
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     - ``pclk``
     - 11 ns
     - APB control
   * - ``paddr``
     - 12
     - in
     - ``pclk``
     - 11 ns
     - byte address, word aligned
   * - ``pwdata``
     - 32
     - in
     - ``pclk``
     - 11 ns
     - write data
   * - ``prdata``
     - 32
     - out
     - ``pclk``
     - 11 ns
     - read data, valid with ``pready``
   * - ``pready``
     - 1
     - out
     - ``pclk``
     - 11 ns
     - the transfer completes in this cycle
   * - ``pslverr``
     - 1
     - out
     - ``pclk``
     - 11 ns
     - the transfer failed and changed nothing, valid with ``pready``
   * - ``mbist_en``
     - 1
     - in
     - ``clk``
     - 5.0 ns
     - memory test mode
   * - ``mbist_select``
     - 4
     - in
     - ``clk``
     - 5.0 ns
     - macro port: 0 to 3 buffer banks, 4 table, 5 + 2b and 6 + 2b ports A and B of tap bank b
   * - ``mbist_addr``
     - 10
     - in
     - ``clk``
     - 5.0 ns
     - word address (the low 9 or 8 bits for the table and tap banks)
   * - ``mbist_wdata``, ``mbist_wmask``
     - 64 each
     - in
     - ``clk``
     - 5.0 ns
     - write data and bit mask (the low 32 bits for the tap banks); a mask bit of 1 writes its
       data bit, as at the macros' pins
   * - ``mbist_men``, ``mbist_wen``, ``mbist_ren``
     - 1 each
     - in
     - ``clk``
     - 5.0 ns
     - memory enable, write and read of the selected port
   * - ``mbist_rdata``
     - 64
     - out
     - ``clk``
     - 5.0 ns
     - read data of the selected port (upper 32 bits 0 for a tap bank)
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - 1
     - in
     - static
     -
     - scan test; bypasses the reset synchronizers
   * - ``scan_in``
     - 8
     - in
     - ``clk``, ``pclk``
     - 10 ns
     - chain inputs (7 chains on ``clk``, chain 7 on ``pclk``), in the ``shift`` mode
   * - ``scan_out``
     - 8
     - out
     - ``clk``, ``pclk``
     - 10 ns
     - chain outputs; 0 in the RTL, driven by the chains after insertion

In functional use ``scan_en`` and ``scan_mode`` are 0.

Symbol input and output
-----------------------

The front end drives ``in_valid`` high for one cycle per symbol, with the sample and both flags
in the same cycle. Flags are ignored when ``in_valid`` is low. Two ``in_valid`` pulses must be at
least 9 cycles apart. A pulse that comes earlier is dropped and sets ``STATUS.spacing_error``.
Symbols are accepted only while ``CTRL.run`` is 1. An ``in_valid`` while ``run`` is 0 is ignored
and sets nothing.

After ``run`` is set, the first ``24 * seg_length`` accepted symbols fill the group buffer and
give no output. From then on, every accepted symbol ``w`` produces exactly one output, the
equalized symbol ``w - 24 * seg_length``, with ``out_valid`` high exactly 16 ``clk`` cycles after
the ``in_valid`` of symbol ``w``. The latency is therefore 24 segments plus 16 cycles (under two
symbol periods), the same for every symbol and every group. ``out_soft`` and ``out_decision``
follow from the model's arithmetic. ``out_seg_sync`` and ``out_group_start`` mark the symbols at
which the framer saw a segment or group start (a missing segment sync is filled in by count, see
the framer rules). No output pulses while ``run`` is 0.

The throughput is one symbol per 9 cycles. A run with input at exactly one symbol every 9 cycles
keeps that rate at the output indefinitely.

Tracking
--------

In the final revision the equalizer can track a channel that changes between two trained
estimates. Write ``TRACK_STEP`` with a value from 6 to 10 while ``run`` is 0 and then start. After
every decision each live tap then takes a small step against the slicer error, which you can form
from the pins as ``e = out_soft - 16 * (2 * out_decision - 7)``. The step of output ``n`` is first
used by output ``n + 3``. A larger ``TRACK_STEP`` gives a smaller step. Latency, throughput and
the output flags are the same as with tracking off, and with ``TRACK_STEP`` at 0 every output
equals the base revision's. A stop, a core reset and BIST entry leave no step pending, so every
run starts from the start state. The arithmetic, for a bit-exact check, is in Mangaba-DFE
specification, section Decision-directed tracking.

The metal ECO of the final revision, in release 1.2, adds an impulse guard. The final revision of
releases 1.0 and 1.1 has none. With the ECO an output whose error ``e`` is 64 or more in magnitude
(``|out_soft|`` of 176 or more) gives no step to the taps, and an error of 63 or less steps them as
before. Inside the outer levels ``e`` lies within -16 to 15, so the guard acts on every output
that lies 64 or more beyond an outer level. Impulse noise from ignition or switching is the usual
cause, but a large uncancelled echo or gain error, for example before the first bracket loads,
reaches the guard too. The step rule of every other output is unchanged, but the outputs are
not. After the first guarded output ``n`` of a run, outputs from ``n + 3`` on can differ from the
final revision's. The pins, registers, latency and throughput are unchanged.

The guard is fixed in the logic and can't be turned off alone. You turn it off only with tracking
as a whole, by ``TRACK_STEP`` at 0, and every output then equals the base revision's. No register
tells the ECO from the final revision. ``ID`` reads the same in every revision, and ``TRACK_STEP``
takes the same values in both, so software can't read which of the two it runs on, and only the
behaviour under large errors differs. The rule is in Mangaba-DFE specification, section
Decision-directed tracking, subsection Impulse guard.

Register port
-------------

APB transfers
~~~~~~~~~~~~~

The port follows APB with wait states: a setup phase with ``psel`` high and ``penable`` low, then
an access phase with ``penable`` high that lasts until ``pready`` is high. ``prdata`` and
``pslverr`` are valid in the cycle with ``pready``. The slave samples ``paddr``, ``pwrite`` and
``pwdata`` once per transfer, in its setup phase, and the master must hold them until ``pready``.
There are no byte strobes and no protection bits.

Each transfer crosses to the core as a four-phase handshake: a request from the ``pclk`` side
and an acknowledge from the ``clk`` side, each through a two-flop synchronizer. With the core
running, ``pready`` comes 4 to 8 ``pclk`` cycles after the setup phase, and a table data read
takes up to 2 more. A new transfer is taken only after the previous acknowledge has returned low,
so back-to-back transfers add 2 to 4 cycles between them. A testbench should time out a transfer
after 32 ``pclk`` cycles.

A transfer ends with ``pslverr`` high, ``prdata`` 0 and no effect in these cases:

* the address is not word aligned or not in the register map,
* a write value is out of its legal range (``SEG_LENGTH``, ``TRAIN_STEP``, and ``TRACK_STEP`` in
  the final revision),
* a table data access (``TABLE_DATA_LO``, ``TABLE_DATA_HI``) while ``CTRL.run`` is 1 or BIST is
  active,
* a ``CTRL`` write with bit 0 at 1 while ``CTRL.table_valid`` reads 0, also when ``run`` is
  already 1, and any ``CTRL`` write while BIST is active,
* the core is in reset, or was in reset when the request arrived (see the resets).

Writes to read-only registers and fields are ignored without error. Reads of write-only bits
return 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 17 9 11 54

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D444645
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``run``: the datapath runs. Setting it (0 to 1) restarts the datapath. Bit 1
       ``table_valid``: software sets it after loading the table. BIST entry clears both.
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x10
     - bit 0 ``sync_error`` (W1C), bit 1 ``spacing_error`` (W1C), bit 2 ``filled`` (RO),
       bit 3 ``bist_active`` (RO), bit 4 ``table_invalid`` (RO, the inverse of
       ``CTRL.table_valid``)
   * - 0x00C
     - ``SEG_LENGTH``
     - RW
     - 832
     - bits 10:0, symbols per segment, legal 6 to 1,024
   * - 0x010
     - ``TRAIN_STEP``
     - RW
     - 11
     - bits 3:0, trainer step ``mu``, legal 4 to 15
   * - 0x014
     - ``TRACK_STEP``
     - RW
     - 0
     - bits 3:0. Base revision: reserved, any value is taken without error, and bits 3:0 read
       back, no effect. Final revision: tracking step ``s``, 0 for tracking off, legal 0 and 6
       to 10
   * - 0x018
     - ``TABLE_ADDR``
     - RW
     - 0
     - bits 8:0, table word address
   * - 0x01C
     - ``TABLE_DATA_LO``
     - RW
     -
     - write: holds bits 31:0 of the next table word. Read: reads the table word at
       ``TABLE_ADDR``, returns its bits 31:0 and holds bits 63:32. Both table data registers
       share one 64-bit holding register. A ``TABLE_DATA_LO`` read loads the whole word read, so
       a read between a ``TABLE_DATA_LO`` write and its ``TABLE_DATA_HI`` write replaces the held
       low half
   * - 0x020
     - ``TABLE_DATA_HI``
     - RW
     -
     - write: writes the word ``{value, held low half}`` at ``TABLE_ADDR`` and increments it.
       Read: returns the held bits 63:32 and increments ``TABLE_ADDR``
   * - 0x024
     - ``SEQ_COUNT``
     - RO
     - 0
     - bits 15:0 sequences trained, bits 31:16 sequences lost, since the datapath start

``TABLE_ADDR`` increments from 511 to 0. ``STATUS.filled`` is set in the slot that decides
symbol 0, 14 cycles before its output (also when a stop drops that output), and cleared at the
start. ``SEQ_COUNT`` is cleared at the start and wraps. A start leaves ``sync_error`` and
``spacing_error`` as they are. A sticky status bit that is set by an event in the same cycle as
its W1C write stays set.

``SEG_LENGTH`` and ``TRAIN_STEP``, and ``TRACK_STEP`` in the final revision, can be written at
any time. The datapath takes them into use only while ``run`` is 0, so a write while running reads
back at once and takes effect at the next start. A value is legal when the whole 32-bit write
value is in its range, so a ``TRACK_STEP`` write of 0x16 is refused in the final revision.

Loading the table
~~~~~~~~~~~~~~~~~

With ``run`` at 0, write ``TABLE_ADDR``, then for each word write ``TABLE_DATA_LO`` and
``TABLE_DATA_HI``, and finally set ``CTRL.table_valid``. To read the table back, write
``TABLE_ADDR`` and read ``TABLE_DATA_LO`` and ``TABLE_DATA_HI`` for each word. The table's format
and legal contents are given in Mangaba-DFE specification, section Known-symbol table. Then set ``CTRL`` to 3 to start.

Memory test port
----------------

The test port drives the BIST pins of the nine macros (13 macro ports). It is timed on ``clk``.

#. Raise ``mbist_en``. The block clears ``CTRL.run`` and ``CTRL.table_valid``, waits until no
   functional memory access is in flight, and then enables BIST in every macro. ``STATUS``
   shows ``bist_active`` from the cycle after ``mbist_en`` is seen. Count the cycle in which
   ``mbist_en`` is first high as cycle 0, and drive the first access in cycle 22 or later. BIST
   is enabled in time for the access driven in cycle 6 at the earliest, when no functional
   access is in flight, and for the one driven in cycle 22 at the latest, with the datapath
   running (Mangaba-DFE specification, section dfe_test_port). An access driven before BIST is
   enabled is ignored. It writes nothing, its read gives no data, and ``mbist_rdata`` keeps its
   value. An access in cycles 6 to 21 is therefore performed or ignored, depending on the
   traffic at entry.
#. Drive one access per cycle at most: ``mbist_select``, ``mbist_addr``, ``mbist_wdata``,
   ``mbist_wmask`` and the enables. A write needs ``mbist_men`` and ``mbist_wen``, a read
   ``mbist_men`` and ``mbist_ren``. The read data of an access driven in cycle ``c`` is on
   ``mbist_rdata`` in cycle ``c + 4`` and stays until the next read's data replaces it. Accesses
   can follow each other in every cycle. A read with ``mbist_select`` 13 to 15 reads nothing, and
   ``mbist_rdata`` keeps its value.
#. Lower ``mbist_en`` with the enables low. The block disables BIST with every macro enable low
   in the cycle before and after, and ``bist_active`` falls within 8 cycles.

After BIST the table holds whatever the test left, and ``table_invalid`` reads 1. Software must
reload the table, set ``table_valid`` and then ``run``, which restarts the datapath with every
estimate invalid and the fill counter at 0. Enables while ``mbist_en`` is low are ignored. If
``mbist_en`` is high when a core reset ends, BIST is entered as if it had just risen.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own
clock domain. ``scan_mode`` bypasses both synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Event
     - Core side (``clk``)
     - APB side (``pclk``)
   * - ``rst_n`` alone
     - Every core flop returns to its reset value: ``CTRL`` 0 (datapath stopped), ``STATUS``,
       ``SEG_LENGTH``, ``TRAIN_STEP``, ``TRACK_STEP``, ``TABLE_ADDR`` and ``SEQ_COUNT`` at their
       reset values, ``out_valid`` low, BIST disabled. After a core reset, reload the table
       before you set ``table_valid``. The read data and error holding registers of the
       crossing have no reset.
     - Keeps running. From the cycle the reset is seen (at most 2 ``pclk`` cycles), every
       transfer ends at once with ``pslverr`` and sends no request, until the core is out of
       reset for 6 ``clk`` cycles and that has crossed (2 more ``pclk`` cycles). The core reset is
       seen for at least 3 ``pclk`` periods however short it is.
   * - ``presetn`` alone
     - Keeps running with its registers. A request already seen by the core is performed and
       its acknowledge completes without the APB side.
     - The slave returns to idle: ``pready``, ``pslverr`` and ``prdata`` 0, the request low. A
       transfer in progress gets no response. The held address, data and direction have no
       reset.
   * - Both
     - As ``rst_n`` alone
     - As ``presetn`` alone

No port accepts a transfer while the logic behind it is in reset. During ``rst_n`` the symbol
input and the memory test port ignore their pins, and ``out_valid`` and ``mbist_rdata`` are 0.
During ``presetn`` the APB slave completes no transfer (``pready`` stays low). During a core reset
the APB slave answers every transfer at once with an error: ``pready`` and ``pslverr`` rise
after one wait state of the access phase.

Hold ``presetn`` low for at least one ``pclk`` period. A transfer whose setup phase comes in the
first cycle after a reset is released either ends with ``pslverr`` and no effect, or is performed
completely. It is never performed wrongly or twice.

Collisions and order
--------------------

Where two requests can meet on one address or resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Table access over APB while the trainer runs
     - Table data accesses with ``run`` at 1 end with ``pslverr`` and leave the macro and
       ``TABLE_ADDR`` alone. The trainer reads the table only while ``run`` is 1, so the two never
       meet.
   * - Setting ``run`` and a table access
     - APB transfers are performed one at a time in the order the master issues them.
   * - BIST and functional use of a macro
     - BIST entry stops the datapath and waits for functional accesses to drain before BIST is
       enabled. While BIST is active, table data accesses and ``CTRL`` writes end with
       ``pslverr``, so no functional access can start. Leaving BIST restarts nothing until
       software sets ``run``.
   * - Table contents after BIST
     - Unknown. BIST entry clears ``table_valid``, ``table_invalid`` reads 1, and ``run`` cannot
       be set until software sets ``table_valid`` again.
   * - ``SEG_LENGTH``, ``TRAIN_STEP`` or (final revision) ``TRACK_STEP`` written while running
     - The register takes the value at once. The datapath keeps the old value until ``run`` is
       cleared and set again, which restarts the fill, so the latency never changes within a run.
   * - Clearing ``run`` in mid-traffic
     - The datapath stops at once. A symbol in flight gives no output, unless its decision was
       registered before ``run`` fell (see the specification's section Datapath start and stop).
       The sticky status bits keep their values. Setting ``run`` again
       restarts the datapath from its start state.
   * - Core reset during a read
     - The read data and error holding registers have no reset and are loaded only before the
       acknowledge rises. A read completed by the core returns its correct data. Otherwise the
       transfer ends with ``pslverr``. No transfer returns cleared or mixed data with
       ``pslverr`` low.
   * - Core reset during a write
     - The write has either landed completely, and the transfer completes normally or with
       ``pslverr``, or it has not landed, and the transfer ends with ``pslverr``. A request that
       was already high when the core left reset is answered with an error and not performed,
       so a write is never repeated.
   * - APB reset during a transfer
     - The core finishes a request that it has seen, and the held address and data stay stable
       because they have no reset. A request that the core has not seen is dropped. No transfer
       is performed that the master did not issue.
   * - Core reset during BIST
     - BIST ends at once with the test port's reset, the macro enables and BIST_EN fall together,
       and the contents of the macro being accessed are unknown.
   * - ``in_valid`` less than 9 cycles after the previous accepted one
     - The symbol is dropped and ``STATUS.spacing_error`` is set. Output timing of the accepted
       symbols is unchanged, and the dropped symbol is missing from the stream.
   * - ``in_seg_sync`` at an unexpected position
     - The framer restarts the segment there and sets ``STATUS.sync_error``. Training of the
       rest of the group stops until the next group start (only the sequence that was waiting or
       being collected is counted as lost).
   * - W1C of a status bit and its event in one cycle
     - The bit stays set.

Rules from the second review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These four rules follow from the cases of the second review and are tested as stated.

#. The equalizer's newest sample is 18 symbols after the decided one (main tap ``f_18``), so a
   pre-echo of up to 18 symbols can be cancelled. Its buffer read trails the write by
   ``24 * seg_length - 18`` symbols, and the output latency is unchanged.
#. BIST entry clears ``CTRL.run`` and ``CTRL.table_valid``. ``STATUS.table_invalid`` reads 1
   until software sets ``table_valid`` again, and ``run`` cannot be set before that.
#. A table data access with ``run`` at 1 ends with ``pslverr`` and leaves the macro untouched.
#. The core's read data and error holding registers have no reset and are loaded only before the
   acknowledge rises, so a core reset across a read's completion gives either the correct data or
   ``pslverr``.
