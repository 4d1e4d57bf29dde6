=========================================================
function-8: bench, coverage and mutants with exact edges
=========================================================

``signoff run signoff/ssu.toml --only lock,design,bench,coverage,mutants
-j 8 --out build/signoff/function-8`` on commit ``5f964e3`` (the RTL of
``ca8faf0``, the bench with the directed cases of commit ``1ed72c3``), with
the coverage and mutant rows gone from ``signoff/pending``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        16 of 16 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 279 s
   PASS  mutants      2 of 2 items passed, 569 s
   figures: bench_groups_per_cycle=1 bench_port_latency_cycles=4 bench_late_groups=0
            bench_early_groups=0 bench_recovery_cycles=4

All twelve runs pass with no group late or early against the
specification's commit edge, and every run reaches its end checks
(``stalls`` its last register sweep and credit check, ``reset_ring`` the
ring reset alone after a CLEAR). Coverage is 100% of lines and branches.
Mutants: 29 of 30 killed (96.7%, goal 85%) and 20 of 20 in control logic.

.. code-block:: text

   survivor 19 (all): rtl/ssu_alloc.sv:479: u_alloc.slot_cluster[14] stuck at 0
   in '{CLUSTERS{~replay & source_select[j][a][r] & a_outside_read[j][a]}} & slot_cluster[j]',
   in the logic of u_alloc.g_register[63].add (Yosys's $and, pin B, bit 2 of 4)

The survivor drops cluster 2 from the held bits that slot 3 adds to r63
through its source 0. The bench's held-bit sweep read each register from
each slot into each cluster, but through source 1 alone. Commit ``a7c7faa``
adds two passes that read through source 0, with the chain's tail on source
1. On a copy of the RTL with this fault forced, ``chains`` passed with the
old sweep and fails with the new one (``ERROR copies: lane 6 (reg r63 to
cluster 2 slot 2) matches no reader that needs it``); the same fault on
source 1 failed both. ``chains`` grows from 22 to 33 us of simulated time,
about one second of wall time.

The commit before this one did not build the bench (a directed case named
``late_groups`` clashed with the model's count of that name), so its CI
failed; the case is now ``waits_only_for_picks``.
