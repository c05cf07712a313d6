Final revision testbench on its own
===================================

A release run of sign-off counts only the design's own bench for mutants, and an extra bench
counts in ordinary runs alone. The final revision's own bench, the tracking testbench
(``tb/dfe_tracking_tb.sv`` in the patched copy), caught 21 of the 30 mutants drawn over all
modules and 18 of the 20 in control logic, against bars of 26 and 14. The base testbench, run on
the patched copy as an extra bench, carried the directed runs that caught the rest.

Change
------

The tracking testbench now also plays the base testbench's directed runs, so the final revision
has one testbench (``eco/tb.patch``). A bench has at most twelve runs, so the base's runs were
merged into two, each playing several sequences in turn. The nine other tracking runs are
unchanged, and so is ``test=track_workload``.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Run
     - Sequences, in order
     - Base runs merged into it
   * - ``test=base_cases``
     - ``short_preecho``, ``seg6``, ``seg1024``, ``in_service`` (64,000 symbols),
       ``group_end_lost``, ``first_group``, ``flags_spacing``, ``group_in_run``, ``early_load``,
       ``track_off``, each from a restart
     - ``short``, ``seg6``, ``seg1024``, ``lost``, ``workload``
   * - ``test=base_directed``
     - ``core_reset``, ``apb_reset``, ``apb_core_reset``, ``table``, ``bist``, ``bist_entry``,
       ``settings``, with both domains reset before each
     - the same seven

Every check of both testbenches is kept. ``base_cases`` already played the cases of ``short``,
``seg6``, ``seg1024`` and ``lost`` with the same comparisons and end-of-case register checks,
``early_load`` included after ``group_in_run``. It now plays ``in_service`` for the 64,000
symbols (44,032 outputs) that ``workload`` compared, instead of 50,000, and it fails when no
output came, as ``workload`` did. The seven directed tasks are the base's. Where both testbenches
had a task for the same step, the merged one does the checks of both: APB transfers end on
``presetn`` and the monitor checks ``pready`` and ``pslverr`` during the APB reset,
``mbist_rdata`` is checked for unknown bits and for 0 in the core reset, and every case must end
with no BIST and a valid table in ``STATUS`` (from the base), while every start reads back
``TRACK_STEP`` and every case file is checked for its length (from the tracking testbench). So
the base's sequences gained the ``TRACK_STEP`` check and the tracking runs gained the base's.

Note that the conditions are not all the same as before. In ``base_directed`` every sequence but
the first starts from a reset of both domains in mid-run, not from power-up, with the macros
holding what the sequence before left. In ``base_cases`` only ``short_preecho`` starts from
power-up, and the cases of the base's other runs follow the case before through a restart, as
the tracking testbench already played them.

The ``FIGURE`` lines are unchanged. ``track_drift`` prints ``tracking_mse_ratio`` 0.2563 (56.4131
off, 14.4570 on) and ``track_workload`` prints ``cycles_per_symbol`` 9.000 from the same stimulus,
ending at cycle 319,480 as in final1, so power takes the same activity. ``base_cases`` prints the
rate of ``in_service`` as a ``tb:`` line only. No figure of ``runs/signoff.csv`` moves.

With every base run in the own bench, ``[[extra_bench]]`` was removed from
``signoff/mangaba_dfe_final.toml``. The base testbench stays in the patched copy with its changed
``test=table``, but no sign-off run uses it.

Mutants
-------

``--release`` can't be combined with ``--only`` (``SIGNOFF ERROR: a release runs every check:
drop --only``), so each measurement used a scratch copy of the configuration without the extra
bench, with the design's name, in its build folder and not committed. Before is the series of
commit 4a3836c, after is commit bb947b6::

    signoff run build/bench11_before/own_bench.toml -D build=build/bench11_before --only mutants \
        --out build/bench11_before/signoff/mut_before -j 4
    signoff run build/bench11/own_bench.toml -D build=build/bench11 --only mutants \
        --out build/bench11/signoff/mut_after -j 4

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Before (``mut_before``)
     - After (``mut_after``)
   * - all modules
     - 26 of 30
     - 21 (70%), failed
     - 27 (90%)
   * - control logic
     - 14 of 20
     - 18 (90%)
     - 19 (95%)

Both runs drew the same mutants, with 18 set aside by rule and 105 proved equivalent. The seven
that the merge adds are all caught by ``base_directed``: 5 (``core_up`` never reset), 7 (the core
reset input inverted in scan mode), 8, 14, 24, 25 and 107 (test port and macro BIST pins), which
final1 caught only with the extra bench.

Four survive, as in final1. Mutants 15 and 16 are those of ``runs/mutants.rst``. Mutant 23
(``u_req_sync.stable`` never reset) and 108 (``u_framer.group_count`` never reset) are the same
changes as the base's 22 and 105, which are proved unobservable on the frozen units. The patch
adds an output to the framer and changes the register block's ``TRACK_STEP`` write, and those
proofs were not repeated on the patched units.

Bench time and coverage
-----------------------

``signoff run signoff/mangaba_dfe_final.toml -D build=build/bench11 --only
lock,design,bench,coverage --out build/bench11/signoff/cov -j 4`` passed all four groups:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (final1, with the extra bench)
     - After (``cov``, own bench alone)
   * - Runs of the own bench
     - 11
     - 12
   * - Simulation time of the own bench
     - 31.7 s
     - 35.9 s
   * - Lines
     - 98.4%
     - 98.4% (1,333 of 1,354)
   * - Branches
     - 98.7%
     - 98.7% (598 of 606)

The time is the processor time that the bench check adds up, and it depends on the load of the
machine. The same bench took 37.0 s at a load of about 14 (``build/bench11/signoff/bench1``),
39.3 s on the impulse guard's copy (``make guard-bench GUARD_BUILD=build/bench11_guard``, where
all twelve runs passed) and 47 s in ``make final-bench`` (``build/bench11/signoff/bench``) at a
load of 15 to 18, where the command noted that it was over 40 s. In ``cov`` the largest runs were ``base_cases`` (16.7 s),
``base_directed`` (5.9 s) and ``track_workload`` (4.3 s). The merge adds about 8 s of simulation
(``base_directed`` and the longer ``in_service``), so little of the 40 s is left for new runs.

Not run
-------

The gate-level check was not run. The sequences of ``base_directed`` have never run on the final
revision's netlists, because an extra bench does not count there, and the next whole sign-off
runs them. Mutants 23 and 108 were later proved unobservable on the patched units (Mutant
survivors, section Final revision, mutants 23 and 108).
