Final revision: first whole sign-off (run final1)
=================================================

``make final-signoff`` ran the whole sign-off of ``signoff/mangaba_dfe_final.toml`` on the
final layout in ``build/final`` (commit f1abf5f's flow, east part cap 62%, timing patch in the
series) at ``-j 7``, beside a rebuild of the base, then the project checks on the same layout.
Every check passed except ``record``, because ``runs/signoff.csv`` had no row for the final
revision yet::

    PASS  slack        39 of 39 items passed
    PASS  frozen       4 of 4 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF FAIL mangaba_dfe_final (not signed off): 30 passed; failed: record

The base rebuilt in the same hour from the committed scripts gave a netlist, floorplan, placement
and final DEF byte for byte equal to those of the signed-off base (``build/official3``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (full4)
     - Final (final1)
   * - Cells at synthesis (synthesis log, sign-off's count)
     - 40,752, 40,743
     - 44,996, 44,987
   * - Utilization at placement start
     - 49.4%
     - 52.6%
   * - Worst setup slack, slow, 5% OCV (ns)
     - +1.375
     - +0.838
   * - Worst hold slack (ns)
     - +0.080
     - +0.072
   * - Port skew, ``clk``, slow (ns)
     - 0.25
     - 0.22
   * - Power on the workload, typical (mW)
     - 26.7 (``test=workload``)
     - 24.7 (``test=track_workload``, tracking on)
   * - Static drop, worst rail
     - 0.07%
     - 0.07%
   * - Slicer error ratio, tracking on over off
     - -
     - 0.2563 (goal at most 0.8)
   * - Frozen ports, pins, pin order, outline
     - -
     - 0 changes against the base's final DEF
   * - Mutants, all and control
     - 27/30, 19/20
     - 27/30, 19/20
   * - Coverage, lines and branches
     - 97.8%, 97.4%
     - 98.4%, 98.7%

The worst setup path runs from ``u_framer.slot_start`` to ``u_interp.update_values[112]``, and no
longer through the live-tap write adder that global route showed first. The two power figures
come from different cases (``track_workload`` plays 34,944 symbols, the base's workload
160,044), so their difference is not the cost of tracking.

Project checks on the final layout: scan shift, four-state reset, clock insertion and macro
balance, pin file (equal to the base's reference), grid current density, views and the final
layout check passed. ``views-check`` failed at the typical corner on hold at
``mbist_select[0]`` (block 0.182 ns, model 0.210 ns), the same long-net miss as the base's, and
stays open in ``signoff/pending``.

Not judged here: the mutants note that the final's own bench alone catches 70% of the drawn
mutants, which is what binds at a release, because the base testbench counts only as an extra
bench; the kit's extra DRC rules and density, as in the base.
