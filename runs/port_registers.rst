Port registers at their pins
============================

Mangaba-DFE interface, section Ports, registers every input within a few cells of its pin and drives
every output from a flop, so that the port budgets do not depend on the floorplan inside. The frozen
base layout does not do this. Its global placer pulls each port register toward its loads, and in
the final stage of ``build/mangaba_dfe`` 261 of the 319 port registers lie more than 100 um from
their pins. The register of ``in_valid`` is 2,119 um away, that of ``in_symbol[0]`` 1,042 um (a 0.25
pF net with a hold buffer beside the register), and that of ``mbist_select[0]`` 1,136 um. The timing
model lumps such a net into its pin, which is why the views check of the base fails at the typical
corner (Hand-off views of the base revision, section Comparison).

Run ``portreg1`` held every port register in a region at its pin. It met the distance limit at
every stage, but it lost setup and hold slack at global route and made detailed routing much
harder, so the flow change was not kept. The frozen flow is unchanged.

Port registers
--------------

The registers were found by wiring on the database after the scan swap. For an input, they are the
flops whose D or scan D pin the port reaches through buffers and inverters only. For an output,
it is the flop that drives the port through such cells. After timing repair, delay cells and
antenna diodes on these nets are followed too. Every registered port has exactly one register.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Registered ports
     - Registers
   * - symbol input
     - west
     - 13
     - ``u_framer.pin_*``
   * - equalized output
     - east
     - 17
     - ``u_equalizer.out_*`` and ``u_equalizer.u_slicer.*``
   * - memory test port
     - north
     - 210
     - ``u_test.*_seen`` and ``u_test.mbist_rdata``
   * - APB
     - north
     - 79
     - ``u_registers.held_*``, ``prdata``, ``pready``, ``pslverr``

The ports below have no such register:

.. list-table::
   :header-rows: 1

   * - Ports
     - Reason
   * - ``clk``, ``pclk``
     - clocks
   * - ``rst_n``, ``presetn``
     - asynchronous resets into the reset synchronizers
   * - ``scan_en``, ``scan_mode``
     - test controls, held constant in every mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - chain ends, which are stitched only after global placement (``scan_in`` then drives nothing
       and ``scan_out`` is tied low)
   * - ``psel``
     - reaches its register through a NAND2 gate, so the RTL does not register it alone
   * - ``penable``
     - drives nothing

Regions and distance limit
--------------------------

Global placement grouped the registered ports of each edge into runs of pins at most 36 um long
and gave each run an INCLUSIVE region 36 um wide along the edge. Each region reached from the core
edge as deep as its registers needed at 58% density, which is 15 rows (56.7 um) on a full bus,
because a scan flop covers 63.5 um2 against a pin pitch of 1.92 um. That gave 19 regions (17 on the
north edge, one each on the east and west edges). The east part's partial blockage was cut around
the regions, since the placer counts it inside a region too. Without that cut, the first attempt
stopped at ``GPL-0301 Utilization 103.030 % exceeds 100% in region port_17``.

The limit is 100 um, measured Manhattan from the pin's centre to the register's centre. A register
at the far corner of its region is about 28 um along the edge and 65 um in from the pin (56.7 um
of region and 10.3 um between the die edge and the core), so 100 um leaves room for legalization.
At that length the pin's net is about a tenth of ``in_symbol[0]``'s in the base layout.

A distance check read the DEF of each stage, followed the same wiring, and failed above the limit
or on a port whose register was missing. On the base's final DEF it failed with 261 faults. Its
bad-input test passed the DEF of ``portreg1`` after detailed placement. The test then saw the check
fail on four bad inputs: a register moved into the middle of the die, the register of
``out_valid`` turned into a gate, a DEF cut off before its nets, and a missing file. Neither the
check nor its test was committed, because the flow change was not kept.

Results
-------

``make BUILD=build/portreg1 gds`` was run at 8 threads from synthesis, which gave the same netlist
as the frozen build. The base figures are those of ``build/mangaba_dfe``. Run ovf0 repeated them
exactly from global placement to global route at 8 threads (Channel overflow 1: crossing counts and
a zone at the channel mouths). Setup is the worst slack at the slow corner, and hold is the worst
over both corners (fast), both as the stage summaries give them. Hold at the SRAM clock pins
includes the flow's own 0.04 ns on top of the constraints' 50 ps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Base
     - portreg1
   * - global placement
     - setup (ns)
     - +1.423
     - +1.648
   * - detailed placement
     - setup (ns)
     - +1.484
     - +1.676
   * - detailed placement
     - trial route: gcells over capacity, worst
     - 4.2%, 121%
     - 4.4%, 125%
   * - clock tree
     - setup / hold (ns)
     - +1.398 / +0.057
     - +1.212 / +0.060
   * - global route
     - setup / hold (ns)
     - +1.219 / +0.036
     - +0.993 / -0.136
   * - global route
     - gcells over capacity, worst
     - 8.2%, 132%
     - 8.2%, 135%
   * - detailed route
     - setup / hold (ns)
     - +1.174 / +0.061
     - +1.124 / +0.062
   * - detailed route
     - router violations after the first repair pass, router passes
     - 137, 36
     - 5,899, 146
   * - detailed route
     - slew, capacitance and fanout misses
     - 0
     - 4
   * - final
     - setup / hold (ns)
     - +1.174 / +0.061
     - +1.079 / +0.062
   * - final
     - farthest port register from its pin
     - 2,119 um (``in_valid``)
     - 93.8 um (``mbist_wmask[17]``)

The worst setup path at global route moved to the test port's read data, which now travel from
the macros to registers on the north edge::

    Startpoint: u_test.read_stage[1]$_DFF_PP0_
    Endpoint: u_test.mbist_rdata[19]$_DFFE_PP0P_
                                         0.993   slack (MET)

Hold at global route failed at the buffer banks' write data. After the clock tree was rebuilt on the
new placement, the clock reached ``u_buffer.bank[0]`` 0.31 ns after its data registers. Hold repair
inserted 1,323 buffers (853 in the base) and reached +0.060 ns, but the port buffers, limit repairs
and legalization after it left -0.136 ns::

    Startpoint: u_buffer.bank_din[39]$_DFF_P_
    Endpoint: u_buffer.bank[0].u_ram.u_macro
       0.997    0.997   clock network delay (propagated)     (launch)
       1.308    1.308   clock network delay (propagated)     (capture)
               -0.136   slack (VIOLATED)

The repair on extracted wires in detailed routing brought hold back to +0.062 ns. However, the four
slew misses that it left are on the scan enable pins of ``u_banks.a_capture`` and
``u_banks.b_capture`` (4.08 ns against 2.51 ns), which sign-off would fail. Detailed routing took
37 minutes against 7 for the base.

``make views`` and ``make views-check`` were run on ``portreg1`` with the check's tolerance of
35 ps unchanged. The two ports at which the base failed at the typical corner now agree. Every
corner fails instead at ``scan_in[2]``, whose chain starts at a flop that the stitching chose by
location, far from the pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Base
     - portreg1
   * - slow
     - pass
     - fail, hold at ``scan_in[2]``
   * - typ
     - fail, hold at ``in_symbol[0]`` and ``mbist_select[0]``
     - fail, setup and hold at ``scan_in[2]``
   * - fast
     - pass
     - fail, setup at ``scan_in[2]``

::

    views-check: typ FAIL, 2 faults
      setup at scan_in[2]: block 3.6520, model 3.5890, drive +0.0982 ns
      hold at scan_in[2]: block 0.4199, model 0.4666, drive -0.0866 ns

Decision
--------

The change holds the port registers at their pins, but a placement change is kept only if setup at
global route and after routing stays within about 0.1 ns of the base, hold stays non-negative and
overflow grows no worse. Setup at global route fell by 0.23 ns, hold at global route went negative,
the worst gcell grew from 132% to 135%, and the routed layout gained four slew misses. The views
check still fails, now at a chain end in every corner. The flow therefore stays as frozen, and the
views check's typical-corner miss remains open.

Three things must be addressed before another attempt. First, the test port's 210 registers are
packed under 401 um of pins in the north east, so the read mux and the write fan-out to all nine
macros cross the whole east part. Second, the clock tree is rebuilt around them, which moves the
buffer banks' clock away from their data registers. The chain ends must also be held, by starting
each chain at the flop nearest its ``scan_in`` pin and holding that flop there.

Not checked
-----------

Sign-off was not run on ``portreg1``. The scan chains were stitched as before, so the chain ends
(``scan_in`` and ``scan_out``) were not held at their pins. Only one region size (36 um at 58%) was
tried.
