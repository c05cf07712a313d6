Mutant survivors
================

``signoff run signoff/mangaba_dfe.toml --only mutants`` drew 30 mutants over all modules and 20
more in control logic. The first bench caught 26 and 17 of them. Two directed cases were then
added to the run ``test=lost`` (``tests/cases/directed/``, written by its own generator from the
model's code and table limits), and the rerun caught 27 of 30 and 19 of 20. The bars are 26 and
14. Full runs full1 and full2 (``signoff_first.rst``) drew the same survivors.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Outcome
   * - 107
     - the slicer's decision register is not cleared at the datapath start
     - Caught by ``early_load``: a bracket loads at output 0, so outputs 1 to 3 weigh the decision
       before the start (expected soft -89, got -97). The bench first checks that the case before
       it ended on a decision other than code 0, so the check cannot pass by chance.
   * - 108
     - the trainer's record of a sequence's first symbol is reloaded every cycle
     - Caught by ``group_in_run``: the next group starts during a run, and ``out_training`` is lost
       for outputs 2,688 to 2,815.
   * - 15
     - ``u_buffer.functional_pending`` stuck at 0
     - Survives. The busy flag falls one cycle early, so BIST_EN can rise one cycle sooner, after
       the functional read has already reached its capture register. The interface fixes no
       cycle for the first BIST access beyond 16 cycles, and the R10 assertion is built from the
       same flags. Listed in ``signoff/pending``.
   * - 16
     - ``u_trainer.u_pass.burst_row[2]`` stuck at 1 while no row is issued
     - Survives. The held row reaches only registers whose valid bits are low, and the tap banks
       take the trainer's address only while it reads. Judged equivalent by reasoning, not proved.
   * - 22
     - the second flop of the APB request synchronizer has no reset
     - Survives. The synchronized request is read only once ``core_up`` rises, 6 cycles after the
       core reset ends, and by then both flops hold the request. Judged equivalent by reasoning.
   * - 105
     - the framer's group count has no reset
     - Survives. ``run`` rises only with the start pulse, which clears the count, and nothing reads
       it while ``run`` is low. Only a four-state simulation would show the unknown value after
       reset, and the bench runs in two states.
