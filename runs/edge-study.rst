===============================================================
edge-study: can stage A commit waiting groups at the exact edge
===============================================================

Nine of the twelve bench runs fail the exact commit-edge check (run records
*function-5* and *function-6*). This study asked whether the RTL can meet
the specification's wait rule (a group waits only while it needs more new
chains than there are valid picks) without adding levels to the
allocation loop. It was made on the RTL of ``5d86b62`` with the bench
unchanged, and nothing here is applied to the design. Gate levels below are
counted from the RTL, not from synthesis.

Two failures, traced
====================

``chains``, group 1225, one leader (slot 0), in stage A from edge 2029. The
group ahead took pick 0, the first pick of cluster 0, at that same edge, and
cluster 0 had no free queue left, so pick 0 stayed empty (valid picks
``11111110``). Stage D's plan counts every pick as valid, and with no
expected extension the front of the sequence is pick 0, so slot 0 was given
the empty pick and ``picks_fit`` was 0. The replan gave slot 0 pick 2 and
the group committed at 2031 instead of 2030. Groups 1226 and 1227 repeat
the pattern, each one cycle late.

``stalls``, group 2246, in stage A from edge 5943. The leaders were slots
0, 1, 2, 4 and 5, where stage D had estimated 0, 4 and 5 (the tail bits of
slot 1's and slot 2's sources were set, but their chains were not busy).
Five picks were valid (0, 2, 3, 4, 6), so the rule commits at 5944. The
first plan gave slots 2 and 5 invalid picks, the replan from the estimate
put slots 1 and 2 beyond the valid picks, and only the replan from the
first cycle's real leaders fitted. The group committed at 5946.

The model is right
==================

A stage A that plans within the cycle from its actual leaders and the picks
then valid (``edge-study/ideal_alloc.patch``, no regard for timing) gives no
early or late group in any of the twelve runs. ``chains`` then fails on its
credit-conservation check instead: every slot of its one-chain group reads
r0, which the other pick choices leave held only in cluster 0, so the group
sends eight copies and uses up that cluster's copy credits. The unit does
what the specification says there. The check passes only while r0 happens to
be held in the chain's cluster, which makes it fragile, and it is listed as
a weakness of the bench.

Why the exact rule costs the loop
=================================

A group's plan depends on three things that settle only at the end of the
cycle before it commits: the picks left after the group ahead takes its
own (``leader`` to ``pick_taken`` to the refill), its own leaders after the
frees of that edge (``cl_empty`` to ``chain_free`` to the candidates), and
its own leaders after the group ahead's extensions (``outside_extend`` to
``extended_by`` to the candidates).

.. list-table::
   :header-rows: 1

   * - plan formed
     - added on the loop
   * - one cycle ahead, registered
     - compaction, claims on the next candidates and the leader rank, about 12
       to 20 levels after ``leader``, about 19 after the ``cl_empty`` port
   * - in the commit cycle, from registers
     - ``plan_picks`` behind the claims, about 7 to 9 levels on
       ``leader`` to ``commit`` and about 8 on the table data

A leader count against the valid count instead still adds 5 or 6 levels,
and the table data still needs the plan. Selecting among plans made ahead
does not reduce to one multiplexer level, since there are 256 take patterns
and as many leader patterns.

Rules that a cheap RTL meets exactly
====================================

Rule Z': in its first cycle a group commits if all eight picks are valid or
it needs no new chain. After that it is planned each cycle, in a registered
step, from the picks then valid and its leaders of the cycle before, and it
commits if all eight picks were valid in the cycle before, or if its
leaders are those its plan was made for and no more than the valid picks.
The RTL (``edge-study/zp_alloc.patch``) adds 9 flops, and ``picks_fit``
keeps its depth, since each slot's term becomes a 2:1 multiplexer with
``leader`` as its select and early data. Rule Z is the same with the plan
made from the current cycle's leaders (``edge-study/z_alloc.patch``). It
is a cycle faster on short waits but needs about 4 or 5 more levels on the
candidate paths, including after ``cl_empty``.

.. list-table:: Commit edge of ``chains`` group 1225, entering stage A at t0
   :header-rows: 1

   * - rule
     - edge
   * - specification
     - t0 + 1
   * - current RTL
     - t0 + 2
   * - Z
     - t0 + 2
   * - Z'
     - t0 + 3

With a copy of the model changed to each rule (``edge-study/rule_model.patch``)
both variants pass 9 of the 12 runs, ``chains`` included. The three reset
runs still fail, 13 to 26 groups late, because of a second limit of the
model: while a ``HOLDOFF`` write meets a core reset, the model counts picks
with the hold-off setting at 2 where the unit holds 7. With the model
reading the unit's setting there, Z' showed no timing mismatch in any reset
run. On Z', the ``ssu_alloc`` unit bench passes, and the random comparison
against the current RTL drifts apart within about 130 cycles, once a
commit edge first differs, as it must.

What stands
===========

No change is applied. The exact-edge misses stay in ``signoff/pending``.
Either the specification takes a wait rule like Z', which changes the
timeline of a waiting group and so goes to a design review first, or the
loop pays 7 or more levels that it does not have at 800 MHz. The model's
handling of ``HOLDOFF`` during a core reset has to be settled in either
case, as does the fragile credit-conservation check in ``chains``.
Synthesis and timing of the variants were not run.

Rule Z' drafted and reviewed
============================

Rule Z' was then drafted in full on commit ``518a623``
(``edge-study/zp_rule_draft.patch``): the RTL (9 flops beside the replan),
the specification's New chains section with a worked example, the model
predicting by Z' alone, and three further bench changes that do not depend
on the rule.

- ``HOLDOFF`` during a core reset: a traced ``reset_core`` run showed the
  unit keeping a write whose last byte came 4 ring cycles after
  ``rst_core_n`` fell, and answering it done, while the model put the
  setting back to 2. The draft takes the unit's side with a paragraph on
  when a frame counts as arriving during a core reset, makes the bench's
  read-back exact, and runs the ``HOLDOFF`` iterations from an idle core.
- ``chains``: the credit-conservation stimulus reads only the chain's own
  register, so the check no longer depends on where r0 happens to be held.
- Three tests for mutants that survived on the draft (10, 18 and 108 of the
  drawn set) in ``reset_core``, ``chains`` and ``ring``.

On the draft all twelve bench runs passed with the exact check (1.00 groups
a cycle, latency 4, recovery 4), coverage was 100% of lines (768) and
branches (251), mutants 30 of 30 and 20 of 20, and 17 of 17 review-fault
cases failed their runs. In two-input gates the equal-leaders test costs
one level more on ``picks_fit`` than the old test (a generic Yosys
synthesis of ``ssu_alloc`` read 13 levels against 11), so "no added levels"
holds only with a multiplexer counted as one level. Neither the flow nor
gate-level runs were made on it.

The draft went to a design review, whose faults are rows W1 to W6 of the
design review table. Two are high: a group with picks to spare can wait
many cycles while its leaders keep changing, and with one cluster nearly
full every group with a leader waits two cycles (0.33 groups a cycle where
the specification's rule keeps 1.0). The reset paragraph was also faulted
(W5). So the draft is not applied. A next rule needs a first-cycle plan
that masks clusters with an empty pick and a frozen leader set while a
group waits, and its timing measured at SS after placement before review.
The three bench changes above can be taken on their own, once the reset
paragraph follows W5's fix.
