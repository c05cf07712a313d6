Core reset tree
===============

The first layout of the repaired base (commit 62fb5f9, the flow of release 1.6) routed clean,
but its worst setup path was no longer a data path. It was the recovery check of
``u_trainer.u_half_high.stage2_valid`` against the core reset, which left the synchronizer
``u_core_reset`` in the east part and crossed the die to the trainer in the west channel through
45 buffers. The placement repair had built the reset distribution as a chain of ``load_slew`` and
``rebuffer`` cells, and each routed repair round added slew buffers to it. The path read +2.560
ns at global routing and +0.189 ns once routed and extracted.

::

    Startpoint: u_core_reset.stable$_DFF_PN0_
    Endpoint: u_trainer.u_half_high.stage2_valid$_DFF_PP0_
              (recovery check against rising-edge clock clk)
        ...  45 buffers, 9.10 ns after the synchronizer's clock pin
                                     0.189   slack (MET)

The flow now builds the core reset tree once, right after global placement, in the same way as
the scan enable tree. It takes out the buffers that placement put on the net behind the
synchronizer's scan multiplexer, hangs the 4,190 reset loads on a tree of eight loads a buffer
(``sg13g2_buf_4`` at the leaves, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` above) and holds the
tree, so that no later repair can chain it. Both trees are built by one procedure, and the scan
enable tree came out as before (1,063, 133, 17 and 3 buffers).

The trial ran on a copy of the same base from global placement on, at 8 layout threads. The
sign-off figures come from ``signoff run --only slack,electrical`` on each routed layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Chained reset (62fb5f9)
     - Reset tree (5eaff1e)
   * - Reset buffers, deepest load behind
     - 846, 45 buffers
     - 606, 8 buffers (3 of them ahead of the tree)
   * - Recovery slack at the far trainer flops, global route and routed (flow)
     - +2.560, +0.189 ns
     - +4.735, +4.118 ns
   * - Worst setup slack, flow, routed
     - +0.189 ns (recovery)
     - +1.329 ns (``u_equalizer.u_tree.fb_group``)
   * - Worst setup and hold slack, sign-off
     - +0.248 and +0.072 ns
     - +1.360 and +0.073 ns
   * - Electrical, sign-off
     - 19 of 19 passed
     - 19 of 19 passed
   * - Global route overflow, wire length
     - 25,163 tracks on 16,852 edges, 5.81 m
     - 25,151 tracks on 17,058 edges, 5.86 m
   * - Router violations
     - 0
     - 0

With the tree the flow's worst setup slack is within 0.031 ns of sign-off's on this layout. The
figures of the three databases that carry the tree are in the run record Interpolator repair.
