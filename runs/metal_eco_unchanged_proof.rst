Proof of the netlist without the metal ECO's change
===================================================

The metal ECO's bad-input check (``make metal-eco-rejects``) proves the final revision's routed
netlist, which lacks the impulse guard, against the guard's synthesis. The proof must fail and name
the changed register, ``u_equalizer.u_tracking.entry_newer[6]``, first among the points that
differ. On the release 1.6 builds the case failed, because the equivalence checker named
``u_framer.fill_count`` and ``u_trainer.u_control.pass_number`` bits ahead of it (run record Power
recovery).

Every figure below comes from a copy of the release 1.6 build of commit a4e1e0f (final revision,
guard synthesis and metal ECO), with the proofs run at 4 threads.

Cause
-----

The clock tree stage copies the tap banks' capture gates, so the routed netlist holds six clock
gates that the synthesis lacks. The layout proof compared the clock gates as cells and let a
register take a copy of its gate. The checker pairs the copies only in a proof that passes. On a
netlist that differs it leaves them unpaired and gives no verdict, and the points that it then
names are not reliable. The same inputs and job gave different lists from run to run:

.. code-block:: text

   equiv: points that differ: u_equalizer.u_tracking.entry_newer[6]$_DFF_PP0_:data
   equiv: points that differ: u_framer.fill_count[9]$_DFFE_PP0P_:data, u_framer.fill_count[12]$_DFFE_PP0P_:data, u_equalizer.u_tracking.entry_newer[6]$_DFF_PP0_:data
   equiv: points that differ: u_framer.fill_count[7]$_DFFE_PP0P_:data, u_framer.fill_count[10]$_DFFE_PP0P_:data, u_trainer.u_control.pass_number[9]$_DFFE_PP0P_:data, u_trainer.u_control.pass_number[14]$_DFFE_PP0P_:data and 1 more

The extra points are not real differences. The checker's report pairs each of them with a
register of another name (golden ``fill_count[7]`` with the routed netlist's ``fill_count[10]``),
although a register of the same name exists in both. In the third form the changed register is
not printed at all. This is a fault of the checker, and the excerpts are kept with the tools. Two
further proofs place it at the copies:

- The same routed netlist with each copy replaced by a buffer from its original gate ended with
  a difference, at the changed register alone.
- The final revision's synthesis against the guard's ended the same way.

The final revision's routed netlist passes against its own synthesis, with the copies paired.

Fix
---

The layout proof now reads every clock gate as the enable of its flip-flops, so a copy needs no
partner and each capture flop is compared with its own enable (tools/). The case and its form of
release 1.3, which asks for the verdict "designs differ", both pass again. That form is judged
as a case again, no longer as a listed miss.

Reading the gates as enables still finds a faulty copy. The final revision's routed netlist,
proved against its own synthesis, failed with its 32 capture flops named when one copy took the
other port's enable, a test enable tied high or the clock ``pclk``. Read as cells, the first of
these ended with no verdict and 330 points named.

Results
-------

=============================================== ============================ ============================
Proof                                           Gates as cells               Gates as enables
=============================================== ============================ ============================
Unchanged netlist, verdict                      no verdict in 15 of 15 runs  differ in 10 of 10 runs
Unchanged netlist, changed register named       alone in 9 of 15 runs        alone in 10 of 10 runs
Unchanged netlist, time of the layout proof     about 40 s                   4 s
Metal ECO against the guard's synthesis         passed                       passed
Final revision, routed, against its synthesis   passed                       passed
Base, placed and routed, against its synthesis  not run                      passed
``make metal-eco-rejects``                      passed, 2 listed misses, in  passed, 1 listed miss
                                                the one run made
=============================================== ============================ ============================

The check ended::

   pass  unchanged netlist: equiv: points that differ: u_equalizer.u_tracking.entry_newer[6]$_DFF_PP0_:data
   pass  unchanged netlist, verdict: equiv: FAIL, build/final/12_final.v equals build/guard/1_synth.v: the designs differ
   metal_eco_rejects: PASS, 1 listed misses

Note that the single run of the check with the gates as cells passed, and would have failed on a
wrong list, which came in 6 of the 15 runs.

Not done
--------

- Why the lists went wrong was not traced inside the checker. Four runs at one thread named the
  changed register alone, which is too few to tie the fault to the thread count.
- No build without the power patch was tried, so whether the patch makes a wrong list more likely
  is not known. Release 1.5's record names the changed register.
- The fill stage's timing gate cases ran with 4 layout threads, not 8. The ECO's sign-off and the
  release run were not repeated with the change.
