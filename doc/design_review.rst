================================
Dupnitsa-SSU design review table
================================

Each row is a case in which an earlier form of the strand steering unit
failed, with its severity, the fix that the specification now carries and the
run or check that covers it. Rows R1 to R14 come from the review in the
architecture plan. Rows S1 to S5 come from a later review of the same plan.
A case is high when it loses, repeats or corrupts work or misses a goal, and
medium when it costs area, routing or analysis accuracy.

Keeping the table
=================

A fault found while the unit is built or verified goes into this table as a
new row, numbered on from the last row of its group, with the same columns.
A row is never removed. When a fix changes, the row is updated to the fix as
now specified. The covering run must fail on the faulty design, so a new row
names the run before the fix is made and the result is filled in once the run
passes on the fixed design.

A review-fault case is a patch in ``tests/cases/review_faults`` that takes
the row's fix back out of a copy of the RTL. ``make review-faults`` builds
the bench on each patched copy and requires the runs the patch names to
fail, and the same runs to pass on the unpatched design. The results in the
table are from the run recorded in ``runs/review-faults-5``, and the bench
results from run function-10.

Rows from the architecture plan
===============================

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 5

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1
     - The cut is made in stage A at cycle t. A registered ``rn_ready`` still
       lets a group in at t+1 while stages I and D are full, and that group
       overwrites one not yet taken.
     - high
     - A one-group skid register in stage I, with ``rn_ready`` taken from the
       occupancy of I and its skid. Stage D reads the tables again in every
       cycle the group waits.
     - ``stalls``, through its last register sweep and credit check
     - passes; the review-fault case fails ``stalls``
   * - R2
     - A ring reset alone clears the ring's request toggle while the core's
       acknowledge is 1, so the core sees a new request and writes 0 to
       address 0. A core reset alone replays the last ring write.
     - high
     - Each reset is synchronized into both domains and holds both handshake
       halves in reset while either is active. The node answers *not ready*
       while the core is in reset. Each reset has a minimum length of 80 ns.
     - ``reset_core``, ``reset_ring``, ``reset_both``, with a
       CLEAR followed by a ring reset alone in ``reset_ring``
     - passes, each run through its end checks; three review-fault cases
       (both halves, ring reset alone, core reset alone) each fail a reset
       run
   * - R3
     - Counters behind a clock gate enabled by their event get no clock
       during a synchronous reset while their event is idle, so they keep
       their old value.
     - high
     - Every clock gate ORs the reset into its enable.
     - ``reset_core``, with a counter read after a reset taken while
       idle; the four-state Icarus reset check is not written yet
     - passes; the review-fault case fails ``reset_core``
   * - R4
     - A request arriving at 625 ps cannot stop the output register in the
       same cycle (625 + 680 + 35 > 1,250 ps). Credits given back for the
       flushed group are counted twice, and a group accepted at the end of R1
       slips past the flush.
     - high
     - The group on the output registers in the request cycle counts as
       delivered. The request stops the output-register load and
       ``rn_ready`` at the end of R1, and a group accepted at that edge is
       discarded. Credits are consumed only at the output-register load.
     - ``recovery``, with the credit-conservation check
     - passes; three review-fault cases (output load, group
       accepted at R1, credits) each fail ``recovery``
   * - R5
     - When every slot starts a new chain, seven cycles from pick to pick need
       56 chains. At 12 chains a cluster the unit runs at 0.86 groups a
       cycle, and a transport register on ``cl_empty`` adds 8 more chains to
       the need.
     - high
     - ``cl_empty`` goes straight into the free-list register. C is at least
       14 and meets the chain budget.
     - ``workload`` (all-new phase, throughput goal) and ``ring``
       (chain reuse at ``HOLDOFF`` 1)
     - passes; a transport register on ``cl_empty`` fails
       ``ring`` (``workload`` still reaches 1.00 at C = 16), and C = 12
       fails ``workload`` with 446 cycles of cut groups
   * - R6
     - Four extensions land in cluster X, which also holds the first pick.
       Slot 4 becomes X's fifth micro-op and the group is cut, although other
       clusters are idle.
     - high
     - Leaders are placed in slot order, each where a pick is left and the
       room covers it and its followers. Room counts every micro-op of the
       group whose cluster is fixed before the leader: the extensions of
       older chains and the older leaders, each with its followers.
     - ``balance``
     - passes; the review-fault case fails ``balance``
   * - R7
     - Cutting the group at its second branch runs branch-dense code at 0.57
       groups a cycle, and four branches reach the ports at E7.
     - high
     - One checkpoint per group with a record per slot. The reorder buffer
       names the slot, and recovery replays the records up to it.
     - ``workload`` (phase with branches in half the slots) and
       ``branches`` (recovery to every slot)
     - passes; a cut at the second branch fails ``workload`` and
       ``branches``, a replay that ignores the slot fails ``branches``
   * - R8
     - A group is cut and written over two cycles. The next group is corrected
       only against the second part, misses a chain started in the first
       part, and its reader gets no copy.
     - high
     - Stage D reads the tables again in every cycle the group waits, stage A
       commits the whole group at once, and the cut is made in stage P.
     - ``stalls``, with readers across the cut
     - passes through the run's end checks; the review-fault case fails
       ``stalls``
   * - R9
     - A chain frees at the D-to-A edge while stage A extends it, the picks
       hand it out again, and one queue holds two chains.
     - medium
     - The tail test uses the busy bit, and an extension blocks the free.
     - ``chains``, with the cluster-model assertion that a new chain's queue
       is empty
     - passes; the review-fault case fails ``chains``
   * - R10
     - Stage A with port limits, credits and the cut is about 47 gate levels,
       1,220 ps in LVT against 1,049 ps available. Closing it with SLVT would
       exceed the 25% share.
     - high
     - Port limits, credits and the cut move to stage P.
     - placed slow-corner timing of stage A paths, SLVT share check
     -
   * - R11
     - At 20 chains a cluster the first checkpoint layout reached 2,070 bits
       against 2,048.
     - medium
     - The layout of the specification fits at C = 20 in 976 bits, since
       the chain table keeps only its busy bit.
     - ``tests/unit/elaborate_sizes.sh``: the RTL elaborates at
       C = 14, 16 and 20, and C = 240 (2,072 bits) is refused at the
       checkpoint padding
     - passes in CI (``make elaborate-sizes``)
   * - R12
     - A compact 65 um square for the tables carries about 3,660 checkpoint
       nets through one face, 82% of its tracks.
     - medium
     - The tables form a tall central column, and the checkpoint nets leave
       through both long faces.
     - global-route congestion map of the first placement
     - run r05: no overflow after the router's extra
       iterations, 45.6% peak layer usage
   * - R13
     - With 33.2 um strips above and below the inner macro column, the corner
       macros' address and control pins face the inner macro's obstruction.
     - medium
     - A channel of at least 5 um between the outer and inner columns.
     - floorplan check, detailed routing
     -
   * - R14
     - The kit's macro view carries about 2.3 mW of placeholder power and
       sign-off adds the 2.0 mW estimate on top, counting each macro twice.
     - medium
     - Power is analysed with a run-time copy of the view without power
       groups. Each bump feeds the grid over its pad footprint.
     - sign-off power and IR
     -

Rows from the later review
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 5

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - S1
     - Per-cluster credits that total per-queue entries (16 queues of 8)
       cannot stop one FIFO queue from overflowing. A run of
       ``r1 = r1 + x`` fills one queue in three cycles.
     - high
     - Credits count a pool that the cluster shares, and any one queue can
       hold the whole pool.
     - ``chains``, with the cluster model checking pool occupancy
     - passes; the pool is a rule for the clusters, which
       the bench's cluster model checks
   * - S2
     - The tail test depends on ``cl_empty`` at 680 ps through the whole
       allocation loop, and the extension depends on the free, which depends
       on the extension.
     - high
     - The tail test uses the registered busy bit alone, and an extension
       blocks the free at the free-list register.
     - ``chains``, with the exact free edge of every chain in the
       model; placement timing of the ``cl_empty`` paths
     - passes; a tail test through ``cl_empty`` fails
       ``chains``. r04 shows the ``cl_empty`` path ending at the registered
       live bits, 507 ps after the port
   * - S3
     - Pick balancing that ignores the followers of new chains halves the
       throughput for a group with slot 0 new, slots 1 to 3 following and
       slots 4 to 7 new.
     - high
     - Stage D counts the micro-ops of every chain the group forms, and
       stage A charges a leader's followers to the cluster where it places
       the leader, before the younger leaders are placed.
     - ``balance``, ``workload``
     - passes; the review-fault case (every leader placed as if alone)
       fails ``balance``
   * - S4
     - A ring reset of 3.75 ns can be missed by the 10 ns ring clock, and an
       access is then repeated.
     - high
     - The minimum reset is 80 ns, at least five ring cycles plus five core
       cycles.
     - ``reset_ring`` at the minimum length in each handshake phase
     - passes; 80 ns pulses from random starts in every
       reset run, and ``reset_ring`` reaches its ring reset after a CLEAR
   * - S5
     - A wrong-path group held on ``rn_uop`` while ``rn_ready`` is low would
       be accepted after the restore.
     - high
     - A recovery request cancels any group not yet accepted, and rename
       withdraws it.
     - ``recovery`` with ``rn_ready`` low
     - passes; the bench withdraws the group at a request.
       The unit's part is the R4 discard, whose case fails ``recovery``

Faults found while building
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 5

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - B1
     - The ``rob_recover_valid`` port (625 ps) fed the recovery event
       straight into a 32-bit counter increment, 267 ps short at SS after
       placement.
     - high
     - Counter events are registered, so a count lands one cycle after its
       event.
     - placement runs r01 and r03
     - r03: worst setup -3.5 ps, no port-to-counter path
   * - B2
     - The ring node released a held read or write command in the cycle
       its hop count arrived, a combinational path from ``ring_in`` to
       ``ring_out_valid``. The command byte left with no delay and the
       node added port-to-port delay to the ring.
     - medium
     - Every ring output comes from a register. The command leaves at the
       edge that takes the hop count and the rest of the frame passes a
       one-byte buffer.
     - ``ring`` and the three reset runs (forwarding timing), ring unit
       bench
     - the bench runs failed before the fix and pass after it
   * - B3
     - Cluster 3 (or 0) has 15 of its 16 queues held full, so at most one
       of its chains is free, and every group has one leader and seven
       extensions within the port limits. Stage D's first plan counts every
       pick as valid and gives the only leader the first pick of the first
       cluster in its order. That pick is empty while the cluster's one
       free chain comes back, so each such group waits a cycle for its
       replan, and the unit runs at 0.57 groups a cycle where the
       specification's rule gives 1.0.
     - high
     - Stage A places the leaders on the picks valid in the commit cycle,
       so a group waits only while it has more leaders than valid picks.
     - ``tests/unit/alloc_rate_run.sh`` (three cases) and the bench's exact
       commit edges
     - passes all three at 1.000 groups a cycle (0.572, 0.572 and 0.760
       before)
   * - B4
     - Stage A places the leaders by the specification's rule in the commit
       cycle. The rule is sequential in slot order, since a leader's room
       depends on where the older leaders went, and the loads it starts
       from depend on where the group just ahead placed its leaders, so the
       placement (``ssu_place``) sits on the loop from one commit to the
       next. The unit's own synthesis at SS (LVT and SLVT, as the flow
       maps it) reads -722.1 ps into the strand table (62 cells).
     - high
     - The strand and chain table write moves to the edge after the commit
       (stage W), and stage D takes it by register match, so the loop ends
       at the picks, the write record and the steer register. The
       placement orders the picks as events with keys known once the loads
       are (specification, sections Pipeline and New chains). Reviewed in
       rows V1 onwards.
     - ``tests/unit/alloc_timing.sh`` (fails below zero slack); run r37
     - the unit check passes (+185.9 ps with the seventh change, +120.7 ps on ``e4ba369``) and fails on the RTL before the change at -722.1 ps; the layout still misses: run r41 (the seventh change, stage A's loop region) reads -24.9 ps at placement, -58.2 ps after the clock tree and -114.7 ps after the setup repairs at global route (r37: -136.2, -165.7 and -184.2), and r45 -113.3 ps at global route without setup repair, with a detailed route that did not converge in the region's placement (X4); open

Review of the placement rule
============================

The rule that places leaders by room (specification, section New chains) and
its RTL (``ssu_place``, stage A's waits, stage P's credits) were reviewed
against the requirements, the specification and the interface alone, with
cases worked by hand and a brute-force count of placements (a scratch
script, not kept). The rule keeps latency 4, recovery 4 and the chain
budget, and no case deadlocks. The faults are below. P2 to P4 are not
fixed: each changes the placement rule itself, and stage W and the event
placement (B4) keep the rule as it is. The event placement gives the same
outcome as the slot-by-slot worst fit in the worked cases of P2 to P4.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 5

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - P1
     - The loop from one commit to the next runs through the hit's chain,
       the extension loads, the placement and the take of a pick into the
       strand table. At about 37 ps a level at SS, stage A can take about
       12 more levels than the loop had, and the placement alone takes
       several times that.
     - high
     - Take the table write off the cycle (stage W) and sort the picks in
       one step with keys fixed by the loads, as in B4. Placing from
       registers in stage D was not taken, since the loads that the group
       just ahead adds reach stage D only in the cycle of its commit.
     - ``tests/unit/alloc_timing.sh``, runs r37 and r41
     - unit check passes; layout open (B4)
   * - P2
     - Worst fit in slot order cuts groups that fit. Slots 0 to 3 each start
       a chain and slots 4 to 7 form a fifth chain, with every cluster empty
       and every pick valid. The four singles take one cluster each, the
       fifth chain finds room 3 everywhere, and stage P cuts every such
       group (0.5 groups a cycle). Over all loads, picks and leader sizes
       with a cut-free placement, worst fit cuts 7,827 of 192,463 cases and
       best fit 1,739.
     - high
     - Best fit, or the leaders ranked largest first in stage D where the
       rule allows it.
     - worked case and brute-force count; not in the bench
     - not fixed
   * - P3
     - Worst fit spreads the readers of one value over the clusters, so an
       unrolled loop whose slots read one register needs a copy for each
       cluster and meets the two-copy limit (0.5 groups a cycle).
     - medium
     - Among clusters with room, prefer the one that holds the leader's
       sources.
     - worked case; not in the bench
     - not fixed
   * - P4
     - Ties go to the lowest cluster index, so with two four-micro-op chains
       in every group clusters 0 and 1 take all of them and run out of
       credits first (about 0.5 groups a cycle).
     - medium
     - Rotate the tie order.
     - worked case; not in the bench
     - not fixed
   * - P5
     - Stage P now counts the credits returned in the same cycle, so the
       680 ps credit inputs reach the kept entries, the packed valids,
       ``steer_ready`` and the cut buffer. The specification's port
       budgets do not name these endpoints.
     - low
     - Name them in the specification, section Port budgets.
     - reading of ``ssu_pack``
     - the specification names them; their timing is judged with the
       rest at sign-off

Review of stage W and the event placement
=========================================

Stage W, stage D's register match and the event placement (row B4) were
reviewed against the requirements, the specification and the RTL by a
reviewer who had no part in them. The review ran the new stage A beside the
one before it on the same random traffic, with recoveries, second requests,
restores and queues that drain at random: 7 runs of 300,000 to 400,000
cycles gave no difference in any steered slot, copy, wait or checkpoint
(the checkpoint one cycle later), and each of 8 faults put into the new
logic was caught. It also traced the chain budget again (out of the free
list at t+1, busy at t+2, picked again for t+7, so 8 x (5 + r) + 16 <= 4 x C
still holds at r = 1) and the checkpoint against the earliest recovery of
its branch (written at X+2, read at X+4 at the earliest). The faults found
are below. V1 was found on a later form of the change, which also moved the
copies behind the steer register, and that form was withdrawn.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 5

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - V1
     - With the copies formed behind the steer register, the path from the
       steer register through the copy logic into stage P's cut arrives at
       469 ps in the unit synthesis, and neither unit check times it
       (``pack_sta.tcl`` charges the steer register 60 ps). Charged at
       469 ps, stage P keeps +61.9 ps before wires.
     - medium
     - The copies are registered in stage A again. Run r38 of that form
       read -211.7 ps after the clock tree repair, against -165.7 ps for
       run r37 without it.
     - runs r37 and r38
     - form withdrawn
   * - V2
     - The interface said that a request drops a pending checkpoint write.
       The checkpoint is now captured at the edge after the commit and
       written one edge later, and only the one captured at the edge that
       ends the request cycle is dropped. A request one cycle later lets it
       be written and counted.
     - low
     - The interface, section Meeting requests, names both cases, and the
       specification's recovery timeline says which checkpoint is written.
     - reading of ``ssu_checkpoint``; not in the bench
     - text fixed
   * - V3
     - The recovery timeline said that a group committed at X1 writes no
       tables, but the busy bits of the chains it extends are touched at
       X1. They are overwritten at X3, and the picks are held in reset
       until then, so nothing reaches the ports.
     - low
     - The timeline states it.
     - reading of ``ssu_alloc``
     - text fixed
   * - V4
     - The pipeline table listed the copies in stage A for the withdrawn
       form, which had them in stage P.
     - low
     - Withdrawn with V1; the copies are in stage A.
     - reading
     - no change needed

Review of the seventh change and stage A's region
=================================================

The seventh change after the freeze (specification, section Outline), stage
A's placement region (section Placement regions) and the bound on the clock
tree's repair were reviewed against the requirements, the specification and
the RTL by a reviewer who had no part in them. The review ran the placement
and allocation units of ``ba56b9f`` beside those of ``650afa4`` on 400,000
random cycles without a mismatch (a mutated placement gave 69,560), stage P
beside its earlier copy with the real clock-gate model on 300,000 cycles
with no output difference, re-ran the region script on run r41's database,
and read the port budgets at placement and after the clock tree
(``cl_empty`` to the candidates +44.8 ps, ``rob`` to the hold-off counters
+50.8 ps after the tree). The faults are below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 5

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - X1
     - Stage P's equivalence proof treats every register as loaded every
       cycle, so it cannot see a clock gate's enable: a copy whose cut
       buffer never loads is "proved" equal as well. The claim that it
       proves every register equal does not hold.
     - medium
     - Stage P's claim rests on a cycle comparison with the clock-gate
       model in place (``make pack-cycle``, in CI) and on the bench.
     - ``tests/unit/pack_cycle.sh``: 200,000 cycles equal; four wrong
       enables (constant 0, ``work_valid[0]`` and two subsets of the cut)
       fail it, two of which the proof leaves with the same single
       unproven enable as the real change
     - fixed
   * - X2
     - ``ssu_candidate_next`` sat in ``ssu_alloc.sv``, against one module
       per file.
     - low
     - Its own file, in every file list.
     - reading
     - fixed
   * - X3
     - The port budgets still named the cut buffer's gate enable among the
       endpoints of the credit returns.
     - low
     - Dropped from the specification and row P5.
     - reading
     - text fixed
   * - X4
     - The region is sized from cell area at 50%, but global placement
       raised its target to 0.56 to 0.59, and after the clock tree its
       densest bins reach 73.6%, close to run r15's 76%, which did not
       route. ``make signoff`` now builds this placement.
     - medium
     - The region's first detailed route (run r45) did not converge: 82
       of the 7,584 violations after its sixth iteration lay inside the
       region and most at the strand table's read multiplexers north and
       south of it, 6,583 after the seventh. The region is off by default
       (``LOOP_REGION=1`` turns it on), at the loop placement's cost
       (-201.0 ps without it in r42, -24.9 ps with it in r41).
     - run r45's detailed route and its sixth-iteration report; run r46's
       reports after its 11th and 16th iterations
     - region dropped; without it (run r46) the route reached 161
       violations after 16 iterations, 160 at the same multiplexers' pins,
       so routing stays open; the loop's setup stays open (B4)
   * - X5
     - The specification said that the region takes only logic that feeds
       its registers alone; 5,676 members also feed other registers.
     - low
     - The text states the rule as the script applies it.
     - reading of ``regions.tcl`` on r41
     - text fixed
   * - X6
     - Two figures were wrong: r42 has 3 bins over 60%, not none, and r41's
       clock-tree repair ended at -51.5 ps after 738 iterations.
     - low
     - Corrected.
     - the runs' logs
     - fixed

Review of a proposed wait rule (not adopted)
============================================

Nine bench runs fail the exact commit-edge check, and meeting the
specification's wait rule exactly would put 7 or more gate levels on the
allocation loop (run record *edge-study*). A cheaper rule was drafted for
the specification, with its RTL (9 flops) and model: a group commits in
its first cycle in stage A only if all eight picks are valid or it has no
leader, and after that only if all eight picks were valid in the cycle
before, or if its leaders equal those of two cycles before and are no more
than the picks that were then valid. With it all twelve bench runs passed.
The rule was then reviewed against the requirements and the drafted
specification alone. The faults found are below, and they stopped the
rule: it keeps the old timing where the old rule committed at once,
but it can hold a group that has picks to spare for many cycles. The
specification, the RTL and the model stay as they were, and the nine runs
stay in the pending list. The draft is kept with the edge study.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 5

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - W1
     - Slot 0 leads, slots 1 to 6 extend busy chains that free two cycles
       apart, one pick stays empty. The leaders grow every other cycle and
       first equal those of two cycles before in cycle 14, so the group
       commits in its 14th cycle in stage A, where the specification's rule
       commits it in the first, with never more leaders than valid picks.
       The draft's own example reaches the ports 8 cycles after input.
     - high
     - Freeze a waiting group's leaders: a chain that a waiting group
       would extend does not free, so a group whose leaders fit commits by
       its third cycle. State that bound and measure waiting groups in the
       bench.
     - not run; needs a directed bench case
     - rule not adopted
   * - W2
     - One cluster has 15 busy chains, so one pick stays empty, and every
       group has one leader. Each group waits two cycles for its first
       plan check, 0.33 groups a cycle, where the specification's rule
       gives 1.0 within the port limits.
     - high
     - Plan the first cycle too, for example with clusters that have an
       empty pick masked out of the placement, from registers.
     - not run; needs a workload phase with one cluster nearly full
     - rule not adopted
   * - W3
     - From the second cycle the all-eight test looks at the cycle before,
       so a group waiting for its eighth pick commits a cycle after the
       pick arrives. The chain count table's rates no longer hold (0.75
       groups a cycle at 12 chains a cluster where the table gives 0.86).
     - medium
     - Test all eight picks in the current cycle in every cycle.
     - the chain count table, by hand
     - rule not adopted
   * - W4
     - A stall from stage P in the cycle a group could commit, together
       with a free of a chain it would extend, grows to three cycles, and
       the specification does not say whether a chain may free when the
       group that would extend it is stalled.
     - medium
     - Removed by W1's freeze. State that "extends" in the free rule means
       "commits with that extension".
     - not run
     - rule not adopted
   * - W5
     - A draft paragraph let a ring write that met a core reset stand when
       its last byte came after ``rst_core_n`` fell. The core half enters
       reset within a core cycle, the ring half up to three ring cycles
       later, so such a write reaches a core half in reset and its answer
       is undefined.
     - medium
     - Answer *not ready* for any frame whose handshake has not completed
       when the ring half enters reset, and sweep a write's last byte
       across both edges of the core reset in ``reset_core``.
     - ``reset_core`` and ``reset_both``: a ``HOLDOFF`` write from an idle
       core with its last byte swept from 45 ns before the fall of an
       80 ns core reset to 40 ns after its rise, each answer checked
       against the interface (section Frames around a core reset) and
       ``HOLDOFF`` read back exactly
     - The RTL already answers so and is unchanged, and the interface now
       states the rule. Both runs pass on the RTL with the edge study's
       in-cycle plan, and on the RTL they fail only through the
       commit-edge misses. On a copy whose ring half ignores the core
       reset they fail the read-back.
   * - W6
     - The draft claimed the loop keeps its depth without a placed timing
       figure of stage A.
     - low
     - Time stage A at SS after placement before a rule is adopted.
     - not run
     - rule not adopted

W2 raises a question for the current RTL as well. Its first plan counts
every pick as valid, so in the same case (one cluster with one free chain)
it can hand a group's leader the empty pick, and the group then waits for
its replan (the ``chains`` failure in the edge study is one such group).
If the plan hands every group that pick, the rate falls to 0.5. No bench
run holds a cluster nearly full for long, so this has not been measured.

Review of the sure-pick wait rule (not adopted)
===============================================

A third rule was drafted in full, with its RTL, model and bench (run record
*wait-rule*). A waiting group's targets do not free, so its leaders hold
still; stage D plans with the picks that are sure to be valid at the next
edge (those of clusters with four or more chains not busy) at the front of
the sequence; and a group commits in cycle 1 when every leader's place is
below the number of sure picks, in cycle 2 when it is below the valid picks
of cycle 1, and from cycle 3 when its leaders are no more than the valid
picks of the cycle before, or in any cycle when all eight picks are valid.
All twelve bench runs passed the exact check on it. Two reviews, each
against the requirements, the specification and the interface alone, found
the faults below, the second after T1, T3 and T5 to T8 had been answered in
a second draft. U1 stopped the rule.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 20 5

   * - row
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - T1
     - A loop pass with two loads from its pointer register: the younger
       reader loses the outside claim to the older one and leads, but stage
       D expects it to extend and gives it place 6 of 8. With one cluster
       full (S = V = 6) every group waits to cycle 3, 0.33 groups a cycle.
     - high
     - Places in three bands (expected leaders, expected extensions, the
       rest from the back), and a slot that aims at the same outside
       register as an older slot is expected to lead.
     - new case in ``tests/unit/alloc_rate_run.sh`` (in the draft)
     - fixed in the second draft (1.000 groups a cycle, 0.333 before)
   * - T2
     - With no sure pick and one pick empty every group with a leader
       waits a cycle, 0.5 groups a cycle, where committing whenever the
       leaders fit gives 1.0.
     - medium
     - A sure test per pick, or the rate stated as a limit.
     - not run
     - stated as a limit in the second draft, incompletely (U2)
   * - T3
     - Sure picks of a cluster that the group's extensions already fill
       draw an expected leader there, and stage P cuts the group (0.5
       groups a cycle).
     - medium
     - Picks of a cluster that four slots aim at are not sure.
     - new case in the rate probe (in the draft)
     - partly fixed (U4)
   * - T4
     - A second group behind a group that waits to cycle 3 reaches the
       ports 8 cycles after its input; ``port_latency_cycles`` leaves it
       out.
     - medium
     - Remove the waits (T1, T2) or state the latency.
     - not run
     - stated, understated (U3)
   * - T5
     - The tail bits after a free, ``PICK_WAITS`` in a failed test, and the
       hold of frees were not stated; the edge at which a ``HOLDOFF`` write
       takes effect varies by a cycle.
     - low
     - State them.
     - specification and interface (in the draft)
     - stated in the draft except the ``HOLDOFF`` edge
   * - T6
     - A write whose ring half enters reset at the edge that would take its
       acknowledge might be answered done although it was not made.
     - medium
     - State that the ring half in reset takes no acknowledge.
     - reading of the ring node's RTL, not simulated
     - stated in the draft: the RTL answers *not ready* there
   * - T7
     - A first synchronizer stage that goes metastable moves the ring
       half's reset by a ring cycle, outside the interface's table rows;
       the response edge of a *not ready* answer was not given.
     - low
     - Give the response edges and the range of the reset edges.
     - interface (in the draft)
     - response edges stated in the draft, range not
   * - T8
     - The picks made at X4 could hold a chain that the replay then marks
       busy.
     - low
     - Keep the replayed records' chains out of the picks.
     - ``pick_exclude`` in the RTL
     - already so; stated in the draft
   * - U1
     - A free leaves the tail bits set, and stage D's expectation ignores
       busy bits. A read of a register whose chain freed long ago is
       expected to extend but leads, and gets place 7. With seven busy
       accumulator chains and such a read in every group, one cluster
       nearly full (S = 6, V = 7), every group waits to cycle 3, 0.33
       groups a cycle, for as long as the stale tail stays.
     - high
     - Expect an extension only when the register's chain is busy in the
       registered busy bits, hold the free of a chain that stage D's group
       aims at, and expect a lead when the group in stage A aims at or
       writes the same register.
     - not run
     - rule not adopted
   * - U2
     - The stated rate limit misses groups with several expected leaders
       and S > 0 (S = 2, V = 7, three leaders: 0.5 groups a cycle) and
       groups that wait to cycle 3 (0.33).
     - medium
     - State the exact condition and rates, or fix the rule.
     - not run
     - rule not adopted
   * - U3
     - A stream of groups that each commit in cycle 2 gives every group 7
       cycles from input to ports, and a stream that waits to cycle 3 gives
       10, against the six of the requirements.
     - medium
     - Remove the waits (U1) and count pick waits with L at most V in the
       latency figure.
     - not run
     - rule not adopted
   * - U4
     - One expected leader with three followers, two extensions into the
       only cluster with sure picks: the leader is drawn there, and stage P
       cuts the group (0.5 groups a cycle).
     - medium
     - Let a sure pick take an early place only where its cluster has room
       for the expected leader's charge.
     - not run
     - rule not adopted
   * - U5
     - Which slots "aim" at a crowded cluster was ambiguous (losing claims
       counted or not), and the model cannot know which pick a leader took.
     - low
     - Define the count; take chains from the ports in the model.
     - not run
     - rule not adopted
   * - U6
     - A *not ready* answer due at once can overlap a pending response on
       ``ring_out``.
     - low
     - The RTL starts every response at its answer and cuts a response
       still leaving at that edge, so the two never mix. The first response
       loses its later bytes from R + 1 on, as it already lost its status
       byte at R + 4. The interface states this as the rule (section Frames
       during an access), and says that a frame still in its handshake when
       the ring half enters reset is answered at the next edge.
     - ``ring``: two reads for the node back to back with an 80 ns core
       reset whose fall is swept over them, each output matched byte by
       byte against the answers the interface allows (error "a response
       cut by a not-ready answer")
     - passes; 5 of 11 sweep points cut the first response at R + 2 or
       R + 3. The same run fails when the check expects the second
       response no earlier than R + 4.
   * - U7
     - After a recovery the restored free list can hand out a chain whose
       queue still holds a flushed micro-op of the delivered group.
     - low
     - Clusters remove flushed entries by the end of R9 (the interface,
       section Cluster side). The first group after a recovery reaches the
       ports in R10 at the earliest, so the RTL stays as it is.
     - ``recovery``: a request while a group on the ports holds the only
       free chains, with clusters that keep the flushed entries through R9;
       the cluster model fails any micro-op that queues up behind a flushed
       one (error "behind N flushed micro-ops")
     - passes; in each of 4 rounds the next group's four micro-ops reach
       the queues of the flushed slots in R10. Keeping the entries one
       cycle longer fails the run.
   * - U8
     - Replaying a new-chain record marks the chain busy but the
       specification does not say that it clears stale tail bits naming it.
     - low
     - The specification states it for a commit and a replay alike
       (section Chain freeing). The RTL already clears them.
     - ``recovery``: the replay starts chains whose stale tails are in the
       restored strand table, and the next group reads those registers
       (error "whose tail bit had named it, joined it")
     - passes; 16 readers in 4 rounds. On a copy of the RTL whose replay
       leaves the tail bits, the run's steering check fails at the first
       random recoveries, and with the case moved to the front of the run
       the check fails in every round.
