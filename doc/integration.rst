Mangaba-DFE integration notes
=============================

Mangaba-DFE is delivered as one hard block in IHP SG13G2 with its own power grid, clock trees and
scan chains. You place it once per chip, between the front end on its west edge and the trellis
decoder on its east edge, with its register port and memory test port on the north edge. The
pins and registers are described in the document Mangaba-DFE interface.

Three databases are delivered. The base revision is the frozen design. The final revision adds
decision-directed tracking of the live taps between training bursts (section Decision-directed
tracking of the document Mangaba-DFE specification). The final revision's metal ECO adds the
impulse guard to its tracking (section Impulse guard of the same document) in metal alone, on
spare cells that both revisions carry. All three have the same outline, pins, macro placement and
power grid, so you can swap one for another without touching the chip's floorplan. The ECO also
has the final revision's base layers, so it can follow the final revision after the base layers'
masks are ordered.

Which release: release 1.7 holds all three databases with the repair of the tap interpolator's
three faults (the project README, sections Interpolator repair and Release 1.7), each signed off.
Every database of the earlier releases has those faults, so tape out none of them.

Which one to tape out:

- The base revision, if the field trials do not call for tracking. It has no tracking register,
  and its spares are the way out for a late change of its own.
- The final revision, if tracking is wanted and the trials show no need for the guard, for
  example where the vehicle channels carry no impulse noise that upsets tracking.
- The metal ECO, if tracking is wanted in vehicle channels with impulse noise. Order the base
  layers of the final revision; the ECO differs from it only in Metal1 to Metal3 and Via1 and Via2.

The guard has no switch of its own. Its threshold is a constant in the logic and no register holds
it, so while tracking is on every symbol whose error reaches the guard nudges no tap. It is turned
off only with tracking as a whole: ``TRACK_STEP`` at 0 turns tracking off, and every output then
equals the base revision's, as in the final revision. Tracking without the guard needs the final
revision without the ECO. No register tells the ECO from the final revision, so the chip's
software must know which database was taped out.

Revisions and views
-------------------

``make gds`` builds the base revision in ``build/mangaba_dfe/`` and ``make final-gds`` builds
the final revision in ``build/final/``. The final netlist is placed on the base's floorplan
database, so its outline, pins, macros and grid are taken from the base and not rebuilt.
``make final-layout-check-routed`` compares them shape by shape. ``make final-metal-eco`` makes
the metal ECO in ``build/metal_eco/`` from the routed final revision: it wires the guard on the
nearest spare cells, routes only the changed nets with every other wire held, and proves the
result against the guard's synthesis.

``make views BUILD=build/mangaba_dfe`` (or ``BUILD=build/final``) writes the hand-off views of a
built revision into its ``views/`` folder, and ``make views LAYOUT_GIVEN=1 REVISION=final
BUILD=build/metal_eco`` those of the metal ECO. The final stage must be built first.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Content
   * - ``mangaba_dfe.gds``
     - the merged layout, with the kit's cells and macros
   * - ``mangaba_dfe.lef``
     - abstract: pins as the pin file gives them, Metal1 to Metal5 closed over the whole block,
       the ``VDD`` and ``VSS`` straps as TopMetal1 pins, TopMetal2 left free
   * - ``mangaba_dfe.v``
     - netlist with supply connections and without fill cells, for the chip's LVS and timing
   * - ``mangaba_dfe_{slow,typ,fast}.lib``
     - timing model of the ``func`` mode at each corner, each written in a session of its own
   * - ``mangaba_dfe_{slow,typ,fast}.spef``
     - parasitics from the platform's extraction rules, capacitance scaled by 1.12 at slow and
       0.88 at fast
   * - ``mangaba_dfe_{func,shift}.sdc``
     - the constraints of each mode, as the timer resolves them on the routed block
   * - ``mangaba_dfe.pins``
     - the pin file (name, direction, layer, edge, position and width of every pin)

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast (1.32 V, -40 C). Each timing
model has setup and hold arcs from every input to ``clk`` or ``pclk``, clock-to-output arcs at
every output, and the clock insertion delays, minimum period and pulse width of both clocks. It
includes the block's 5% on-chip variation, so you derate the model's arcs as you derate any cell.

``make views-check`` reads the abstract and each model into a small top that only wires the
block's ports, applies the port budgets below, and compares the slack at every port with the
routed block's own timing. It fails where they differ by more than 35 ps or where a port or arc
is missing, and ``make views-damaged`` shows it failing on damaged views. Each west input and
each select input of the memory test port is buffered beside its pin, so that the model does not
lump a long net from the pin into the pin's capacitance, and so is each ``scan_in`` pin. The
read enable ``mbist_ren`` is buffered too from release 1.4 on; release 1.3's final revision and
ECO missed the check at that pin by 0.9 ps (35.9 ps on hold at the typical corner). In release
1.5 the models agree with the block within 15.3 ps in the base and 11.5 ps in the final revision
and the metal ECO at every port and corner, after the driving cell's own difference is taken
out. Time ``rst_n`` and
``presetn`` from the block's SDC rather than from the model, because the model's arcs include
the clock latency that their budget leaves out.

Outline and pins
----------------

The outline is a rectangle of 2,600.64 x 1,300.32 um (core 2,580.48 x 1,277.64 um), long side
east-west, fixed at RTL freeze (section Floorplan of the document Mangaba-DFE specification). Pin
positions are identical in all three databases and equal the committed pin file
``signoff/mangaba_dfe.pins``, which ``make pin-file`` compares with each layout.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``in_valid``, ``in_symbol``, ``in_seg_sync``, ``in_group_start``
     - Metal3
   * - East
     - ``out_*``
     - Metal3
   * - North
     - ``clk``, ``rst_n``, ``pclk``, ``presetn``, APB, ``mbist_*``, ``scan_*``
     - Metal2

North pins lie over logic, never over a macro. Signals use Metal1 to Metal5. TopMetal1 holds the
block's supply straps, and TopMetal2 is left to the chip.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its pins are TopMetal1
straps running north-south across the whole core, 6 um wide, with one strap of each net every
100 um. Connect them from TopMetal2 with straps running east-west, at a pitch of 100 um or less,
and a via array at every crossing.

The specification's limit of 3% static drop per rail covers the block and the chip grid
together, because the two drops add. The block's own drop, from its TopMetal1 pins to the cells
and macros, is at most 0.08% (1.0 mV) in the final revision and 0.11% in the base at the workload's
power. Give the chip grid at most 2.85% of the budget to the block's pins. Every
grid via stays within the technology LEF's DC current density limit, with the worst at 90.5% of
it in the base and 68.1% in the final revision and its metal ECO, the latter on a VSS rail at (1,383.94, 487.62) um in the south
tap banks' capture strips. In the base of release 1.1 the via stacks on the VDD rail at
y = 816.48 um carried 134% of the limit, because the clock tree put 62 buffers on that rail;
don't tape out that base.

The figures below are from release 1.6 (run record Release 1.6). The final revision
and its metal ECO carry the clock gates of the power patch.

.. list-table::
   :header-rows: 1

   * - Database
     - Power on the workload (typical corner)
     - Own static drop
     - Run
   * - Base
     - 27.02 mW on ``test=workload`` (6.44 mW clock network, 2.37 mW macros)
     - 0.11%
     - ``make signoff-revision``
   * - Final, tracking on
     - 21.49 mW on its own workload case (``test=track_workload``), 6.25 mW clock network,
       1.55 mW macros; 25.22 mW before the power patch (release 1.5)
     - 0.08%
     - ``make final-signoff``
   * - Metal ECO, tracking on
     - 21.49 mW on the same case
     - 0.08%
     - ``make final-eco-signoff``

Tracking opens every live-tap clock gate once per output slot, so the final revision's clock
power in the east part rises while tracking is on. The two workload figures come from different
cases, so their difference is not the cost of tracking.

Clocks and resets
-----------------

``clk`` (100 MHz) and ``pclk`` (50 MHz) are asynchronous to each other. Each has its own tree
inside the block, built from its north pin. The timing models give the insertion delay of each
clock, so that the chip can balance the block's port registers with its own.

``rst_n`` and ``presetn`` are asserted asynchronously and released through a synchronizer in
their own domain. Hold ``presetn`` low for at least one ``pclk`` period. Each reset can be
applied alone, and the document Mangaba-DFE interface states what each does to the other domain.

Timing
------

Every input goes to a flop and every output comes straight from a flop. The budgets below are
the specification's.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - External delay
   * - Symbol input
     - ``clk``
     - 4.0 ns input
   * - Equalized output
     - ``clk``
     - 4.5 ns output
   * - APB
     - ``pclk``
     - 11 ns input and output
   * - Memory test port
     - ``clk``
     - 5.0 ns input and output
   * - Scan data (``shift`` mode)
     - ``clk``, ``pclk`` at 25 MHz
     - 10 ns input and output

The SDC views give the budgets from the mean register clock arrival. Counted from the block's
clock pin, the same budget takes the reference register's arrival in addition (``clk``: 2.80 ns
early and 3.15 ns late at slow, 1.76 and 1.99 at typ, 1.18 and 1.33 at fast, base revision).
Timing with the model then loses the common clock path credit, up to 0.22 ns at the outputs at
slow.

Test
----

Full scan uses eight chains: seven on ``clk`` and one on ``pclk``, from ``scan_in[i]`` to
``scan_out[i]``. Hold ``scan_mode`` at 1 in every test mode, which bypasses the reset
synchronizers, and ``scan_en`` at 1 while shifting. The clock gates take their test enable from
``scan_en``. The SRAM macros are outside the chains and are tested through the memory test port,
which drives the BIST pins of all nine macros (section Memory test port of the document
Mangaba-DFE interface). Start the first BIST access no earlier than cycle 22 after ``mbist_en``
rises. Leaving BIST clears the run bit, so software must reload the known-symbol table before it
starts the datapath again.

Switching tracking off
----------------------

In the final revision, ``TRACK_STEP`` (0x014) sets the tracking step. Its reset value 0 turns
tracking off, and the final revision then gives the base's outputs bit for bit. Write it only
while ``CTRL.run`` is 0, because the datapath takes it into use at the next start. The supported
values are 0 and 6 to 10; other values end the write with ``pslverr``. In the base revision the
register is reserved and has no effect.
