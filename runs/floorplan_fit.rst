Floorplan fit at 72 and 104 feedback taps
=========================================

The floorplan was run through the clock tree and global routing at ``FB_TAPS`` 72 (the chosen
value) and 104, to show that the plan's macro arrangement holds both ends of the legal range
(design review R4 to R6). The core is derived from 50% utilization of each netlist, so it grows
with the tap count. Both runs used 4 threads.

.. list-table::
   :header-rows: 1

   * - ``FB_TAPS``
     - Cells
     - Core (um)
     - Setup slack after placement (ns)
     - Setup slack at global route (ns)
     - Hold at global route (ns)
     - Gcells over capacity
     - Tightest gcell
   * - 72
     - 40,752
     - 2,580.5 x 1,277.6
     - +1.67
     - +1.26
     - +0.044
     - 6 to 7% of the die
     - 135%, south channel (1,397, 446)
   * - 104
     - 44,916
     - 2,641.0 x 1,307.9
     - +1.56
     - +0.67
     - +0.041
     - 7.3% of the die
     - 131%, north channel (1,440, 835)

The 72-tap placement holds every floorplan target of ``scripts/check_floorplan.tcl``: 49.4%
utilization by the plan's definition, 43.2% in the east part (at most 45% wanted), channels of
162 um, 541 read capture flops in the strips in front of their macros, eight chains of 1,175 to
1,176 flops on ``clk`` and 90 on ``pclk``.

.. image:: placement_fb72.png
   :width: 100%

The channels are the crowded part. Holding the east part at 45% local density, to leave room for
the final revision, pushes the trainer halves and the buffer read logic into the channels at
about 70% local density. The global router then leaves overflow in the channels near their east
mouths, in the south one at 72 taps and in the north one at 104. A 96-tap run of the same
scripts, with the same overflow pattern, routed in detail with no violations (the first routing
pass, routed netlist of 43,813 cells), so the overflow is local and within what the detailed
router clears. It is still an open point against the rule of starting detailed routing with no
overflow. The cause is the trainer's feedforward half, which is about twice the feedback half and
sits in the south channel.

Records and limits of these runs:

* The 72-tap run used the committed scripts of commit 123140c with the clock tree and global
  route scripts still being edited in the working tree. The 104-tap run used commit 1306418, which
  still read the kit's own technology LEF.
* The per-region density of the 104-tap run and its floorplan check were lost when a later make
  call rebuilt that folder at the default tap count. Only its logs of global routing remain.
* The channel net counts against derated tracks (design review R4) were not counted.

Worst paths and read margins at placement
-----------------------------------------

The frozen layout (``make gds`` of commit bc8c223, outline pinned) was read back at detailed
placement with ideal clocks, placement parasitics, 5% OCV and 0.3 ns uncertainty. Its worst
setup paths are the group buffer reads, from a macro's clock pin to the capture flop at its
DOUT pin::

    u_buffer.bank[0].u_ram.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
    ^ u_buffer.bank[0].u_ram.u_macro/A_DOUT[3]            7.685    7.685
    ^ u_buffer.bank[0].word[3]$_DFF_P_/D (sg13g2_sdfrbpq_1) 0.002  7.687   data arrival time
      library setup time                                  -0.343   9.357   data required time
                                                                   1.670   slack (MET)

The read margins of the three memory kinds (design review R14), measured in the same session:

============================== ================ ==========================================
Macros                         Read margin (ns) Worst endpoint
============================== ================ ==========================================
Group buffer (1024x64)         1.671            ``u_buffer.bank[0].word[3]``
Tap banks (256x32, two-port)   2.930            ``u_banks.a_capture[31]``
Known-symbol table (512x64)    2.569            ``u_table.read_data[63]``
============================== ================ ==========================================

The buffer's margin matches the plan's 1.7 ns. The tap banks have 2.93 ns, less than the plan's
3.8 ns, because the plan left out the 5% derate on the 5.25 ns clock-to-output and the load of
the capture flop's scan input. The trainer lanes' products, which synthesis alone put at
-1.9 ns, have at least +1.67 ns here after placement-based resizing, since the buffer read is the worst path.
