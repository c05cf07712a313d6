Design review
=============

The plan was reviewed against the requirements before any design work, and a second time after the
first plan was fixed. Each finding below is a failing case worked through the plan. The table gives
its severity, the change that the design made, and the bench run, assertion or flow run that covers
it. Bench runs are named by their plusargs (``test=NAME``), and flow runs by their record in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Taps were only ever stepped, so a break in the chain of estimates (after a group's last
       sequence, after a reset) drove them to their limit or left a permanent offset.
     - high
     - Each bracket starts with a load of its first estimate, estimates carry a valid bit and a
       segment number, and the live taps hold outside a valid bracket.
     - ``test=lost`` (group end, lost sequence, first group after start, compared with the model)
   * - R2
     - For 24 segments after a core reset the equalizer read words not written since the reset.
     - high
     - A fill counter holds the output, its flags and the equalizer's history off until
       24 x ``seg_length`` symbols have been written.
     - ``test=core_reset`` (output held off for exactly the fill); four-state netlist simulation
   * - R3
     - A reset of one side of the APB crossing could repeat a write, lose one, or perform an access
       that no master issued.
     - high
     - Held address, data and direction have no reset; the core acts only on a request that rises
       after its own reset; an access during a core reset ends at once with ``pslverr``.
     - ``test=apb_reset``, ``test=core_reset`` (each reset alone, short and long, during a read
       and a write)
   * - R4
     - The buffer channels of 30 um overflowed at their ends by 1.5 to 1.8 times.
     - high
     - Tap banks turned back to back to face the buffer rows, giving two channels of about 127 um
       open at both ends; one 64-bit bus leaves each channel.
     - Placement and global route at ``FB_TAPS`` 72 (chosen) and 104
       (``runs/floorplan_fit.rst``). Open: the channels still overflow at their east mouths, and
       the net counts against derated tracks were not counted
   * - R5
     - The trainer channel needed 73% density before the tree and repair.
     - high
     - Covered by the R4 arrangement, with one trainer half in each channel.
     - Per-region density at placement (``runs/floorplan_fit.rst``): channels about 70%, east
       part 43%
   * - R6
     - The south row left 9 to 51 um, and the channel height fell below plan with a larger netlist.
     - medium
     - The table is turned 90 degrees onto the east edge; the channels absorb the core height.
     - Floorplan fit at ``FB_TAPS`` 72 and 104 (``runs/floorplan_fit.rst``)
   * - R7
     - The trainer's last writes could meet the interpolator's reads on port B of a tap bank.
     - medium
     - The interpolator reads on port A only, in the first two slots of a segment, and the bank
       schedule gives every port cycle to one user.
     - Assertions ``a_port_one_user``, ``b_port_one_user`` and ``row_read_while_written`` in
       ``dfe_tap_banks``, active in every bench run
   * - R8
     - Steps were not exact (a 17-bit difference in a 16-bit field, 6 fraction bits needed).
     - medium
     - Estimates are rounded to 14 bits, so a step is 15 bits and exact with 4 fraction bits.
     - The model asserts that the sixteenth add lands on the next estimate, in every case and in
       ``make -C model test``. The bench cannot see the live taps, so it covers R8 through the
       bit-exact output of ``test=short``, ``test=lost`` and ``test=workload``
   * - R9
     - The first ``FB_TAPS`` symbols of a run had no known feedback regressor.
     - medium
     - Updates are held for the first ``FB_TAPS`` symbols of a run.
     - Model and bench agree on the trained estimates (``test=short``, ``test=workload``)
   * - R10
     - ``BIST_EN`` changed while functional enables were active.
     - medium
     - The test port sequences ``BIST_EN`` with every enable low around the change, and leaving
       BIST restarts the datapath.
     - ``test=bist`` (entered and left in mid-traffic); assertion ``bist_change_quiet`` in
       ``dfe_test_port`` and ``no_request_in_bist`` in ``dfe_tap_banks``
   * - R11
     - Writing ``seg_length`` while running broke the latency; 1,025 and 1,024 broke the ring.
     - medium
     - Settings are taken into use only while the run bit is low; the legal range is 6 to 1,024
       with a slot order that makes 1,024 safe.
     - ``test=settings`` (write while running), ``test=seg6``, ``test=seg1024``
   * - R12
     - Per-lane clock gates needed a hold mux on every tap bit.
     - medium
     - One clock gate per tap.
     - Synthesis at ``FB_TAPS`` 72 has 104 tap clock gates for 104 live taps
       (``runs/synthesis_trial.rst``)
   * - R13
     - A memory-mapped table would fill the APB space.
     - low
     - The table is loaded through an address register and two data registers.
     - ``test=table``
   * - R14
     - Two figures were wrong: the buffer read margin and the number of macro clock pins.
     - low
     - Both corrected; capture flops at the DOUT pins are a placement constraint.
     - Read margins at placement: group buffer 1.67 ns, tap banks 2.93 ns, table 2.57 ns
       (``runs/floorplan_fit.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the read pointer exactly 24 segments behind, the feedforward line held almost no
       samples after the decided symbol, so a pre-echo could not be cancelled.
     - high
     - The equalizer's newest sample is 18 symbols ahead of the decided one (main tap ``f_18``);
       the output latency is unchanged.
     - ``test=short`` (pre-echo channel, compared with the model)
   * - 2
     - Leaving BIST restarted the datapath with a destroyed known-symbol table.
     - high
     - BIST entry clears the run bit and the table-valid bit; the datapath restarts only after
       software reloads the table and sets both again.
     - ``test=bist``
   * - 3
     - An APB table access could meet a trainer read on the single-port table.
     - medium
     - Table accesses while running end with ``pslverr`` and leave the macro untouched.
     - ``test=table``
   * - 4
     - A core reset during an APB read could return corrupted data without an error.
     - medium
     - The core's read-data and error holding registers have no reset and are loaded only before
       the acknowledge rises.
     - ``test=apb_core_reset`` (``rst_n`` swept across a read's completion)

Review of the final revision
----------------------------

The tracking plan of the final revision was reviewed by working cases through it. Each fault
below is covered by a run of the tracking testbench (``tb/dfe_tracking_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - With slots 9 cycles apart, a single error register took the next symbol's error from
       cycle 4 on, so taps 4 to 8 of every lane got symbol ``n + 1``'s error with symbol ``n``'s
       regressor, and after a long gap every tap did.
     - high
     - A two-entry error line shifts at each decision, and an apply register loaded in cycle 0
       of each output slot takes symbol ``n``'s entry. The lanes read only the apply register.
     - ``test=track_slots9``, ``test=track_slots10``, ``test=track_gaps``
   * - T2
     - Only the write enable was qualified by the interpolator's half, so with a nudge in every
       slot lane 8 took lane 0's step or estimate in slot 0 of a segment.
     - medium
     - Each lane has an interpolator write for its own half and a separate nudge enable. Load
       and step apply only under the first, and the step is 0 otherwise.
     - ``test=track_halves``
   * - T3
     - The model's check that a load after an active bracket equals the live value plus the step
       failed once a nudge had landed, so no tracking case could be generated.
     - medium
     - The model keeps the interpolated value and the tracking sum apart, checks the bracket's
       end on the first, and compares their sum with the live tap.
     - ``test=track_chain``, and the model's check in every tracking case
   * - T4
     - A new tracking register would have left ``TRACK_STEP`` at 0x014 dead, with two names for
       one function.
     - low
     - ``TRACK_STEP`` at 0x014 is the tracking step, 0 for off, taken into use only while
       ``run`` is low like ``TRAIN_STEP``.
     - ``test=track_register``
