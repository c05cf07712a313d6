Timing ECO stage on the final revision
======================================

The ECO stage takes a routed and filled layout (``11_fill``) through one repair round and
writes ``11_eco``. You run it with ``make eco`` (for the final revision, as ``make final-eco``
once mk/final.mk lists it). ``ECO_SPEF_DIR`` points the repair at sign-off's slow and fast
SPEF, and ``ECO=1`` makes the final views from ``11_eco``. Without ``ECO=1`` the base and
final flows run as before, and ``make -n gds`` and ``make -n final-gds`` print the same
commands as they did before the stage was added.

The run was made on copies of the final revision's ``11_fill``, ``1_synth`` and patched
sources in build/eco_stage1, with sign-off's SPEF from build/signoff/mangaba_dfe_final, at 4
threads. flow/eco.tcl was run there directly, and then flow/final.tcl on its output through
the driver that ``ECO=1`` writes.

Cause
-----

The sketch of the round repaired hold at the clock tree's margin of 0.06 ns, with the 0.09 ns
SRAM hold uncertainty on top. On a routed layout these pad every end that passes narrowly,
which is how it added 1,091 hold buffers to a layout whose hold already passed. It also ran
limit repair with no limit broken. The first run of the reworked script on this layout shows
the effect of that limit repair alone:

.. code-block:: text

   [INFO RSZ-9970] Found 1 net(s) ahead of set or reset pins or into blocks that switching neighbours could flip.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
   11_eco: 7 nets to route again
   11_eco failed: worse slack after the round: setup 0.927 ns, was 0.928 ns

The router cleared its 52 first-pass violations in one more pass, and the stage stopped on the
lost picosecond as intended.

Fix
---

The round now repairs only what misses at sign-off's margin, which is zero slack on the SDC
(its 0.05 ns hold uncertainty included). Hold repair runs only where hold fails, and only on the
ends that miss. Setup repair runs only where setup fails, and limit repair only where the
limit report lists a violation. Existing cells are not moved by the repair, and every cell
whose master and place are unchanged is locked during legalization. The routing layers and
their adjustments are set before the incremental global route. The stage fails on any router
violation, and on a setup or hold slack that is worse than before by a picosecond or more.

Results
-------

Slacks are worst slacks with the scan enable left free, as in the flow's other routed stages.
"Extracted" is the flow's own extraction, and the round is judged on it because new nets have
no sign-off parasitics.

==============================  =============  ==========
Figure (run build/eco_stage1)   Before         After
==============================  =============  ==========
Setup, extracted                +0.928 ns      +0.928 ns
Hold, extracted                 +0.060 ns      +0.060 ns
Setup, sign-off's SPEF          +0.604 ns      not read
Hold, sign-off's SPEF           +0.055 ns      not read
Cells added                                    0
Cells resized or moved                         0
Nets routed again                              0
Router violations                              0
Antenna faults                                 0
Run time of the round                          18 s
==============================  =============  ==========

Nothing misses on this layout, so the round changed nothing. The final stage then read
``11_eco`` and wrote its GDS in 28 s, with setup at +0.928 ns and hold at +0.060 ns. Its DEF and
netlist are the same as those of build/final, comment lines aside.

Sign-off's slack and electrical groups were run on that final layout (``signoff run
signoff/mangaba_dfe_final.toml -D build=build/eco_stage1 --only slack,electrical``). Both
passed in 3 min 54 s:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 231 s
   PASS  slack        39 of 39 items passed, 232 s
   figures: period_ns=10 setup_slack_ns=0.83762 hold_slack_ns=0.071552

The other sign-off groups were not run on it.

Open points
-----------

* The repair, legalization and rerouting of a round that changes cells were seen only in the
  first run above (3 buffers, 7 nets). A layout with real misses has not been through the stage.
* The slacks read on sign-off's SPEF in one session (+0.604 ns setup, +0.055 ns hold) differ from
  sign-off's own record of this layout (+0.838 ns and +0.072 ns). The difference was not traced.
* mk/final.mk has no ``final-eco`` target yet. ``make final-gds ECO=1`` already passes the
  variable to the final build.
