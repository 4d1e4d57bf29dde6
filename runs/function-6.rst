=============================================================
function-6: bench, coverage and mutants with the exact check
=============================================================

``make check-function CORES=3 SIGNOFF_CORES=3`` (``signoff run --only
lock,design,bench,coverage,mutants``), twice, on the bench of commit
``00efe52``, whose model predicts every group's commit edge exactly.

The first run, without pending rows for it, ended SIGNOFF FAIL: nine of the
twelve runs fail the exact commit-edge check, and coverage and mutants then
stop, since both need every run to pass on the RTL.

.. code-block:: text

   FAIL  bench        7 of 16 items passed, 465 s
           fail run/test=chains: BENCH FAIL 4 errors, after: [2033] ERROR timing: group 1225
           (accepted at edge 2028, stage A from 2029) reached the ports at edge 2033; the
           specification commits it at 2030 with 1 new chains against 7 valid picks ...
   ERROR coverage     1 of 2 items passed, 468 s
   ERROR mutants      0 of 1 items passed, 628 s
           error run: with no mutant on, run test=stalls of ssu_tb does not pass on the RTL ...

The failing runs are ``stalls``, ``chains``, ``recovery``, ``reset_core``,
``reset_ring``, ``reset_both``, ``ring``, ``passthru`` and
``random,seed=7``; ``workload``, ``branches`` and ``balance`` pass. The
cause is in the run record *function-5*: stage A's first plan counts every
pick as valid. The miss stays in the bench, and the nine runs, coverage and
mutants went into ``signoff/pending`` (commit ``fcac509``). The second run,
on that commit, ended as CI needs it:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 27 s
   OPEN  coverage     1 of 2 items passed, 607 s
   OPEN  bench        7 of 16 items passed, 611 s
   OPEN  mutants      0 of 1 items passed, 611 s
   figures: bench_groups_per_cycle=1 bench_port_latency_cycles=4 bench_recovery_cycles=4

.. list-table::
   :header-rows: 1

   * - figure
     - function-4 (``5703cfe``)
     - function-6 (``fcac509``)
   * - bench runs passing
     - 12 of 12
     - 3 of 12 (exact commit edges)
   * - groups a cycle, latency, recovery
     - 1.00, 4, 4
     - 1.00, 4, 4
   * - coverage
     - 100% of lines and branches
     - not measured
   * - mutants
     - 29 of 30, 19 of 20
     - not measured (30 of 30 and 20 of 20 in function-5, before the exact check)

Not run: gate-level runs and the review-fault cases, which also need every
run to pass.
