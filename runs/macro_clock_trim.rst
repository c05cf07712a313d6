Macro clock trims on the routed layout
======================================

Each SRAM clock pin is clocked by a shadow of its capture flops' gated branch, built and trimmed
in the clock tree stage on placement estimates (run records Capture gate copies and macro clock
shadows, and Clock cells in the capture strips). With the release 1.6 flow, which repairs setup
and hold on scaled extraction after routing (run record Flow timing brought to sign-off's slow
corner), the base's clock balance check missed on three of its 13 macro clock pins, while the
final revision passed.

Cause
-----

Trial t23 rebuilt the base at commit a4720c9 and timed the macro ports on each stage's wires.
Both ports of ``u_banks.ram[3]`` hang below ``clkbuf_shadow_clkbuf_leaf_28_clk``, an
``sg13g2_buf_2`` that stands for the tree leaf ``clkbuf_leaf_28_clk`` (``sg13g2_buf_16``). Like
that leaf it drives the capture gate copies of two banks (``u_banks.ram[1]`` B and
``u_banks.ram[3]`` A and B) over long wires, and on the extracted routes that level alone takes
0.76 ns. The placement estimates see little of it, so the clock tree stage trimmed the ports to
within 0.10 ns and left them there.

.. list-table::
   :header-rows: 1

   * - Flop minus macro (ns)
     - ``ram[3]`` A_CLK
     - ``ram[3]`` B_CLK
     - ``ram[1]`` B_CLK
     - ``bank[1]`` A_CLK
   * - Placement estimates, clock tree stage (t23)
     - -0.102 to -0.093
     - -0.101 to -0.077
     - +0.058 to +0.065
     - -0.053 to -0.015
   * - Global routing estimates (t23's ``9_grt``, routed again)
     - -0.509 to -0.496
     - -0.502 to -0.489
     - -0.514 to -0.504
     - -0.147 to -0.101
   * - Flow's extraction, first routed round, mean (t24)
     - -0.405
     - -0.395
     - -0.192
     - -0.272
   * - ``make clock-skew``, routed base of the same flow (run record Power recovery)
     - -0.418
     - -0.410
     - passed
     - -0.305

Fix
---

The first two of the three routed repair rounds in ``flow/detail_route.tcl`` now trim the macro
clocks again on the flow's own extraction, before their setup and hold repairs, with the same
0.1 ns limit on the mean of each port's capture flops (``trim_macro_clocks`` with a label, in
``flow/macro_clocks.tcl``). The flow's extraction read these ports within 0.02 ns of the check.
Four forms were tried on t23's routed base (t24a to t24e) before the fifth was kept:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Trial
     - Change after routing
     - Result
   * - t24a
     - a late port's pin moves up one level, as in the clock tree stage
     - the router found no access point for ``u_buffer.bank[1]`` A_CLK among the hold buffers in
       front of it (DRT-0073), and for three pins in the final revision; stopped
   * - t24b
     - the pin keeps its net and the shadow buffer that drives it moves up past one level, where
       that buffer clocks this macro alone
     - ``bank[1]`` balanced, ``ram[3]`` left since its buffer also drives the BIST clock's shadow;
       the check missed ``ram[3]`` at -0.406 and -0.396 ns
   * - t24c
     - as t24b, where the buffer clocks only this macro's pins through buffers
     - one level of 0.75 ns took ``ram[1]`` B_CLK from 0.19 ns late to +0.549 ns in the base, and
       two moves took ``ram[2]`` B_CLK to +0.328 ns in the final revision; one miss each
   * - t24d
     - as t24c, where the level's timed delay brings the port nearer its flops
     - the final revision passed (-0.250 to +0.129 ns); the base kept ``ram[3]`` 0.33 and 0.31 ns
       late behind the 0.76 ns level, which no move could take out
   * - t24e
     - as t24d, and a shadow level over ``shadow_long_level`` (0.4 ns) is sized one step up among
       the tree's buffers instead
     - the base passed (-0.127 to +0.149 ns): ``clkbuf_shadow_clkbuf_leaf_28_clk`` became
       ``sg13g2_buf_4``, which brought ``ram[3]`` within 0.1 ns and ``ram[1]`` B_CLK to +0.14 ns

From the base's log of t24e::

   10_drt routed1: round 1, u_banks.ram\[1\].u_ram.u_macro/B_CLK 0.192 ns after its flops, upsized clkbuf_shadow_clkbuf_leaf_28_clk to sg13g2_buf_4, the level above, which takes 0.759 ns
   10_drt routed1: round 1, u_buffer.bank\[0\].u_ram.u_macro/A_CLK 0.150 ns after its flops, moved clkbuf_shadow_clkbuf_2_2__f__00610_ up past clkbuf_shadow_clkbuf_0__00610_, which was removed
   10_drt routed1: round 1, u_buffer.bank\[1\].u_ram.u_macro/A_CLK 0.272 ns after its flops, moved clkbuf_trim_u_buffer_bank_1__u_ram_u_macro_A_CLK_3 up past clkbuf_shadow_clkbuf_0__00611_
   10_drt routed2: round 1, u_banks.ram\[1\].u_ram.u_macro/B_CLK 0.144 ns before its flops, left: no buffer is added at a routed macro pin

Commit 7d35378 holds t24e's flow. A port that comes early after routing is only reported, since
adding a buffer at a routed macro pin needs a new access point there (t24a). None came more than
0.3 ns early in t24d or t24e.

Results
-------

``make clock-skew`` on each revision, at 8 threads. The base's "before" column is the check of
the routed base of commit a4720c9's flow (run record Power recovery), and t23 rebuilt the same
layout up to detailed routing. The final revision was checked on t24d. t24e makes the same
changes there, because no shadow level of the final revision takes over 0.4 ns, but that build
was not checked again here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, before
     - Base, t24e
     - Final, before
     - Final, t24d
   * - Clock balance, flop minus macro (ns, limit 0.300)
     - worst -0.418, 3 of 13 missed
     - -0.127 to +0.149, 0 missed
     - -0.185 to +0.096, 0 missed
     - -0.250 to +0.129, 0 missed
   * - Changes after routing
     - none
     - 2 shadows moved up, 1 sized up, 1 removed
     - none
     - 5 shadows moved up, 2 removed
   * - Flow's worst setup and hold after routing (ns)
     - +1.010 and +0.064 (t23)
     - +1.030 and +0.066
     - not recorded
     - +1.008 and +0.025
   * - Router violations
     - 0
     - 0
     - 0
     - 0

Power, sign-off slack, the electrical checks and the grid were not measured on t24d or t24e.
Release 1.6 is built from the flow of commit 7d35378 and gives them.
