Hand-off views of the base revision
===================================

``make views BUILD=build/mangaba_dfe`` wrote the views of the signed-off base layout from its
final stage, and ``make views-check`` read the abstract and the three timing models back into
the timer inside a small top that only wires the block's ports to top ports. The views came out
byte for byte the same as those of a copy of the final files that the scripts were developed on.
Every session used 4 threads. Writing took 72 s and the check 12 s.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - Made by
   * - ``mangaba_dfe.gds``
     - 78,731,624
     - the final stage's merged GDS, copied, with its top cell read back
   * - ``mangaba_dfe.lef``
     - 234,602
     - abstract with each used layer closed over the die, TopMetal1 obstruction dropped
   * - ``mangaba_dfe.v``
     - 9,155,597
     - netlist with supply connections, 53,501 instances, fill left out
   * - ``mangaba_dfe_slow.spef``
     - 110,751,575
     - platform's extraction rules, capacitance times 1.12
   * - ``mangaba_dfe_typ.spef``
     - 110,800,389
     - platform's extraction rules
   * - ``mangaba_dfe_fast.spef``
     - 110,823,996
     - platform's extraction rules, capacitance times 0.88
   * - ``mangaba_dfe_slow.lib``
     - 1,140,144
     - timing model of the ``func`` mode, slow corner alone in its session
   * - ``mangaba_dfe_typ.lib``
     - 1,153,151
     - the same at the typical corner
   * - ``mangaba_dfe_fast.lib``
     - 1,165,477
     - the same at the fast corner
   * - ``mangaba_dfe_func.sdc``
     - 154,465
     - the ``func`` constraints as the timer resolved them on the routed block
   * - ``mangaba_dfe_shift.sdc``
     - 154,482
     - the same for ``shift``
   * - ``mangaba_dfe.pins``
     - 21,624
     - the pin file, equal to the committed reference (395 shapes)

The kit's own min, nom and max extraction rules were tried first. With them the extractor read
about twice the wire capacitance on ``clk`` (0.085 pF against 0.046 pF), and the slow corner's
worst setup slack fell to -10.7 ns at nom, so the views use the platform's rules with the sign-off
run's corner factors instead.

Comparison
----------

Both sides are timed against the ``func`` budgets with each register reference replaced by that
register's clock arrival as a number (for example 2.796 ns early and 3.145 ns late at slow), since
a model has no inner register to refer to. At each input, the difference in the driving cell's
delay between the lumped pin capacitance and the routed net is measured and taken out, and the
rest must lie within 35 ps. ``clk``, ``pclk``, ``rst_n`` and ``presetn`` are listed but not
compared (see below). Each corner compares 672 setup and hold slacks.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, model minus block (ns)
     - Setup without drive (ns)
     - Hold, model minus block (ns)
     - Hold without drive (ns)
     - Result
   * - slow
     - -0.0987 (``scan_in[2]``)
     - +0.0270 (``mbist_select[0]``)
     - +0.0865 (``scan_in[2]``)
     - -0.0313 (``mbist_select[0]``)
     - pass
   * - typ
     - -0.0639 (``scan_in[2]``)
     - +0.0316 (``mbist_select[0]``)
     - +0.0554 (``scan_in[2]``)
     - -0.0487 (``in_symbol[0]``)
     - fail, 2 ports
   * - fast
     - -0.0403 (``scan_in[2]``)
     - +0.0309 (``mbist_select[0]``)
     - +0.0342 (``scan_in[2]``)
     - -0.0306 (``mbist_select[0]``)
     - pass

The typical corner fails at two ports::

    views-check: typ FAIL, 2 faults
      hold at in_symbol[0]: block 0.2171, model 0.2515, drive -0.0830 ns
      hold at mbist_select[0]: block 0.2019, model 0.2444, drive -0.0781 ns

Both are inputs whose net runs far from the pin before its first cell (``in_symbol[0]``
carries 0.25 pF, with the pin at x = 1 um and its hold buffer at x = 841 um). The model lumps
that net into its pin and takes the wire inside from an ideal driver, so its hold at such a port
is optimistic by up to 34 ps and its setup pessimistic by up to 99 ps (``scan_in[2]``, slow),
before the drive difference is taken out. Elsewhere inputs and outputs agree within 5 to 14 ps,
most of it the same lumping at the clock pin. The miss is left open; the tolerance was not widened
to pass it.

Ports not compared, slow corner:

.. list-table::
   :header-rows: 1

   * - Port
     - Block setup / hold (ns)
     - Model setup / hold (ns)
     - Reason
   * - ``clk``
     - 0.991 / 0.203
     - 1.159 / 0.335
     - clock source, its slack is that of inner paths
   * - ``pclk``
     - 3.561 / 0.401
     - 6.800 / 0.575
     - clock source, its slack is that of inner paths
   * - ``rst_n``
     - 9.110 / untimed
     - 11.813 / untimed
     - maximum delay without clock latency, which the model's arcs contain
   * - ``presetn``
     - 9.628 / untimed
     - 10.362 / untimed
     - as ``rst_n``

Replacing the register reference by a number drops the common clock path credit that the
reference register gives: the block's own slack at outputs fell by up to 0.221 ns at slow
(``out_soft[1]``), 0.144 ns at typ and 0.100 ns at fast. A top timed with the models is
pessimistic by that much at the outputs against the block's sign-off.

Damaged views
-------------

``make views-damaged`` runs the top's check at the slow corner on the good views and on four
damaged copies::

    view check on the good views at slow
      pass  good: views-check: slow PASS
      pass  slow-arc: setup at out_soft[0]: block 3.8525, model 3.7994, drive +0.0000 ns
      pass  drop-arc: setup at in_valid: block 4.408444, model INF (arc missing)
      pass  drop-pin: pin in_valid shape 0 (Metal3 at 1.000 661.500) is not in the abstract
      pass  move-pin: pin out_valid shape 0 (Metal3 at 2599.640 1062.600) is not in the abstract
    5 passed, 0 failed

Not checked
-----------

The ``shift`` mode has no timing model, so the views check compares the ``func`` mode only. The
SPEF files, the netlist and the GDS are checked for content (nets, instances, top cell) but are
not read into a chip-level run, and no LVS was run on the netlist with supply connections.
