Mangaba-DFE integration notes
=============================

Mangaba-DFE is delivered as one hard block in IHP SG13G2 with its own power grid, clock trees and
scan chains. You place it once per chip, between the front end on its west edge and the trellis
decoder on its east edge, with its register port and memory test port on the north edge. This
note gives what the chip needs to connect, time and test the block. The pins and registers are
described in the document Mangaba-DFE interface.

Outline and pins
----------------

The outline is a rectangle with a 2:1 aspect ratio, long side east-west. It is derived from 50%
utilization of the frozen netlist (section Floorplan of the document Mangaba-DFE specification)
and does not change for the final revision. Pin positions do not change either.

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

North pins lie over logic, never over a macro. ``make pin-file`` writes the pin file (name,
direction, layer, edge, position and width of every pin) from the final layout and compares it
with the committed reference.

Signals use Metal1 to Metal5. TopMetal1 holds the block's supply straps, and TopMetal2 is left
to the chip.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its pins are TopMetal1
straps running north-south across the whole core, 6 um wide, with one strap of each net every
100 um. Connect them from TopMetal2 with straps running east-west, at a pitch of 100 um or less,
and a via array at every crossing.

The specification's limit of 3% static drop per rail covers the block and the chip grid
together, because the two drops add. The block's own drop, from its TopMetal1 pins to the cells
and macros, is measured by the sign-off run at the workload's power (see ``runs/``). The chip's
grid must keep its drop to the block's pins within the rest of the 3%.

Clocks and resets
-----------------

``clk`` (100 MHz) and ``pclk`` (50 MHz) are asynchronous to each other. Each has its own tree
inside the block, built from its north pin. The block's Liberty view gives the insertion delay of
each clock, so that the chip can balance the block's port registers with its own.

``rst_n`` and ``presetn`` are asserted asynchronously and released through a synchronizer in
their own domain. Each reset can be applied alone, and the document Mangaba-DFE interface states
what each does to the other domain.

Timing
------

Every input goes to a flop right behind its pin and every output comes straight from a flop, so
the budgets below hold whatever the chip's floorplan is.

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

The constraints of both modes are in ``constraints/``, and the Liberty views, written for each
corner in a session of its own, give the block's arcs.

Test
----

Full scan uses eight chains: seven on ``clk`` and one on ``pclk``, from ``scan_in[i]`` to
``scan_out[i]``. Hold ``scan_mode`` at 1 in every test mode, which bypasses the reset
synchronizers, and ``scan_en`` at 1 while shifting. The clock gates take their test enable from
``scan_en``. The SRAM macros are outside the chains and are tested through the memory test port,
which drives the BIST pins of all nine macros (section Memory test port of the document
Mangaba-DFE interface). Leaving BIST clears the run bit, so software must reload the
known-symbol table before it starts the datapath again.
