==========================================================
wait-rule: sure picks and held frees (drafted, not adopted)
==========================================================

The third attempt at the nine bench runs that fail the exact commit-edge
check, after the exact rule (7 or more gate levels on the loop, record
*edge-study*) and rule Z' (stopped by its review, rows W1 to W6). The rule
was drafted in full on commit ``6c7b5a0``, its RTL, the specification's
New chains and Chain freeing, and the model, then reviewed twice. It is not
applied to the design. ``wait-rule/sure_pick_rule_draft.patch`` is the
second draft against commit ``1d550f2``, and the faults are rows T1 to T8
and U1 to U8 of the design review table.

The rule
========

- A chain that a slot of the group in stage A targets by rule 3 or 4 does
  not free, whether the group commits or waits, so a waiting group's
  leaders are those of its first cycle (design review rows W1 and W4).
- A cluster with four or more chains not busy in the cycle before the group
  enters stage A keeps both picks valid at the next edge whatever the group
  ahead takes. Its picks are sure, and stage D puts them at the front of the
  sequence (W2 and B3).
- A group commits in any cycle in which all eight picks are valid (W3);
  otherwise in cycle 1 if every leader's place is below the number of sure
  picks S, in cycle 2 if it is below the valid picks of cycle 1, and from
  cycle 3 if it has no more leaders than the valid picks of the cycle
  before.

In the RTL, stage D compares each pick's place with each slot's rank, so
the old compaction and the cluster order register go, and the hold joins
the busy register's update away from ``cl_empty``. The second draft placed
slots in three bands and counted a cluster that four slots aim at as short,
after the first review (T1, T3).

Results
=======

.. list-table:: Both drafts against the RTL of ``6c7b5a0``
   :header-rows: 1

   * - figure
     - ``6c7b5a0``
     - first draft
     - second draft
   * - bench runs passing the exact check
     - 3 of 12
     - 12 of 12
     - 12 of 12
   * - coverage, lines and branches
     - not measured
     - 100% and 100%
     - not run
   * - mutants, all and control
     - not measured
     - 29 of 30 (survivor 30: ``target_select`` inverted into
       ``target_held``), 20 of 20
     - not run (stopped for memory beside the detailed route of r24)
   * - ``alloc_rate_run.sh``, one cluster nearly full (three cases)
     - 0.572, 0.572, 0.760
     - 1.000, 1.000, 1.000
     - 1.000, 1.000, 1.000
   * - the first review's loop pass (T1), cluster 0 full
     -
     - 0.333
     - 1.000
   * - unit synthesis at SS, rename input to stage D's plan register
     - 18 cells, 454.5 ps
     - 21 cells, 434.9 ps
     - 26 cells, 261.8 ps
   * - unit synthesis, registers into the strand and chain tables
     - 19 cells, 471.2 ps
     - 20 cells, 447.7 ps
     - 20 cells, 416.5 ps
   * - unit synthesis, ``cl_empty`` to the candidates (worst of 16)
     - 199.7 ps
     - 168.8 ps
     - 135.0 ps
   * - flow to detailed placement (variant ``w9``, 4 threads)
     - 88,164 cells, -2.0 ps (r22)
     - 84,988 cells, -6.0 ps, TNS -29.6 ps; the repair at placement
       started at -126.0 ps on 564 endpoints (r22: -221.9 on 757)
     - not run

The bench figures came from ``signoff run signoff/ssu.toml --only
lock,design,bench`` (and coverage and mutants for the first draft) in a
scratch checkout of each draft; the bench in both drafts carries the bench
changes of commit ``1d550f2``. The unit figures are Yosys and OpenSTA on
``ssu_alloc`` alone, without wires (``tests/unit/alloc_synth.tcl`` and
``alloc_sta.tcl``).

Reviews
=======

The first review, of the first draft, found one high fault (T1: a slot
that loses an outside claim was placed at the back, 0.33 groups a cycle
for a loop pass with one cluster full) and four medium ones (T2 to T4 on
rate, balance and latency, T6 on the ring's core reset). The second draft
answered T1, T3 and T5 to T8. The second review found a new high fault (U1:
a free leaves the tail bits set and stage D's expectation ignores busy bits,
so a read of a long-freed register leads from place 7 and every such group
waits to cycle 3, 0.33 groups a cycle), and showed that the stated limits
were incomplete (U2), that streams of waiting groups take 7 or 10 cycles
from input to ports against the six of the requirements (U3), and that
sure picks can still draw a leader into a full cluster (U4). It also found
three faults that lie in the current specification rather than in the rule
(U6 to U8), which stay open in the table.

What stands
===========

The rule is not adopted. Its RTL also costs stage D about 190 ps of its
unit-level slack in the second draft, which the routed design does not have
to spare (run r23 read stage D's plan registers at +5.4 ps). The exact-edge
misses stay listed in ``signoff/pending`` after three attempts. A next
rule would need stage D's expectation to read the busy bits (U1), room for
the sure picks (U4), and a latency figure that counts pick waits (U3), and
a placed timing figure before its review.
