========================================================
function-9: mutants after the held-bit sweep reads src0
========================================================

``signoff run signoff/ssu.toml --only lock,design,bench,coverage,mutants
-j 8 --out build/signoff/function-9`` on commit ``a7c7faa``, whose
held-bit sweep in ``chains`` reads each register through source 0 as well
(run record *function-8*).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 516 s
   figures: bench_groups_per_cycle=1 bench_port_latency_cycles=4 bench_late_groups=0
            bench_early_groups=0 bench_recovery_cycles=4

Every mutant is killed, 30 of 30 and 20 of 20 in control logic, with no
survivor. Coverage stays at 100% of lines and branches. The twelve runs
simulate in 20.6 s together (22.1 s in function-8).
