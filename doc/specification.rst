==========================================
Dupnitsa-SSU strand steering unit
==========================================

The strand steering unit (SSU) sits beside rename in each core of a clustered
out-of-order processor. Every cycle it can take a rename group of eight
micro-ops, decide for each one which dependence chain it joins, and send it
to the issue queue that holds that chain in one of four execution clusters.
Each cluster has ``CHAINS_PER_CLUSTER`` FIFO issue queues, one chain per
queue. The unit is one flat block, top module ``ssu``, clocked by
``core_clk`` at 800 MHz (1.25 ns) at the SS corner (0.63 V, 100 C), with a
register ring on ``ring_clk`` (100 MHz, asynchronous to ``core_clk``).

Ports and registers are listed in the interface document (*Dupnitsa-SSU
interface*). This document describes operation, sizes, timing, floorplan and
test. Numbers that verification needs are given once, here or there.

Sizes
=====

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - clusters
     - 4
   * - chains per cluster, ``CHAINS_PER_CLUSTER`` (C)
     - 16 (accepted 14 to 20), set from the first synthesis
   * - chains, 4 x C
     - 64
   * - queue index width, ceil(log2 C)
     - 4 (5 above 16)
   * - chain number width, ceil(log2 4C), chain ``C*k + q`` for queue q of cluster k
     - 6 (7 above 16)
   * - architectural registers
     - 64
   * - slots per group
     - 8
   * - micro-op lanes per cluster and cycle
     - 4
   * - copy lanes per cluster and cycle
     - 2
   * - micro-op credits per cluster after reset
     - 32
   * - copy credits per cluster after reset
     - 8
   * - checkpoints (one per tag)
     - 64

Chains are numbered densely, ``C*k + q`` for queue ``q`` of cluster ``k``, the
same numbering as ``cl_empty``.
``CHAINS_PER_CLUSTER`` is a constant of the package ``ssu_pkg`` and moves the
area most. The chain budget below bounds it from below and the checkpoint width
from above.

The first synthesis (Yosys through the flow, LVT and SLVT at SS) gave 85,845
cells at C = 16 and 85,907 at C = 14, against a planned size of about 50,000
instances. C hardly moves the count because the allocation loop, which scales
with the 64 registers and 8 slots rather than with the chains, is about two
thirds of it. No C from 14 to 20 comes near 50,000, so we keep C = 16. It is as
near the plan as 14, and it leaves r = 1 in the chain budget, a cycle of
margin for a cluster whose empty bit lags. The size against the plan stays an
open item.

Micro-op and copy layouts
=========================

A micro-op is 40 bits. Slot ``s`` of ``rn_uop`` is ``rn_uop[40*s +: 40]``,
slot 0 oldest.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``valid``
     - the slot holds a micro-op; invalid slots are holes and are never sent
   * - 1
     - ``dest_valid``
     - the micro-op writes ``dest``
   * - 7:2
     - ``dest``
     - destination register
   * - 8
     - ``src0_valid``
     -
   * - 14:9
     - ``src0``
     - first source register
   * - 15
     - ``src1_valid``
     -
   * - 21:16
     - ``src1``
     - second source register
   * - 22
     - ``branch``
     - the micro-op is a branch and can be recovered to
   * - 28:23
     - ``tag``
     - checkpoint tag; rename gives every branch of a group the same tag
   * - 39:29
     - ``payload``
     - payload index, carried unchanged

A micro-op lane on ``cl_uop`` carries the 40-bit micro-op exactly as
received, with the queue index above it (bits ``40 +: QUEUE_W``).

A copy record is 11 bits: source register (bits 5:0), destination cluster
(bits 7:6) and ordering slot (bits 10:8). It is sent on a copy lane of the
cluster that holds the value. That cluster reads the register as it stands
just before the micro-op in the ordering slot of the same group and sends it
to the destination cluster.

Operation
=========

Groups and the handshake
------------------------

A group is accepted at a rising edge of ``core_clk`` at which ``rn_valid``
and ``rn_ready`` are both high. ``rn_ready`` is a register output. A group
with no valid slot is accepted and sends nothing. Groups are steered and sent
in order, and each valid micro-op is sent exactly once unless a recovery
flushes it.

Steering rule
-------------

Every valid micro-op joins a chain, either by extending an existing chain or by
starting a new one. The outcome depends only on the state of the tables before
the group and on the older slots of the same group.

For slot ``j`` the unit chooses one *target*, the first that applies:

1. the in-group producer of ``src0``: the youngest older slot of the group
   whose ``dest_valid`` is set and whose ``dest`` equals ``src0``;
2. the in-group producer of ``src1``;
3. the chain of ``src0``, when ``src0`` has no in-group producer, its strand
   table entry has the tail bit set and that chain is busy;
4. the chain of ``src1``, under the same conditions.

A source with its valid bit clear counts for none of these. If no target
applies, slot ``j`` starts a new chain. If an older slot of the group has the
same target (the same in-group slot, or the same chain), the older slot
claims it and slot ``j`` starts a new chain. Otherwise slot ``j`` extends the
target's chain and becomes its tail.

A chain counts as busy for rule 3 and 4 by its registered busy bit alone. A
chain that is about to free in the same cycle is still busy, and the free is
then blocked (see chain freeing).

New chains
----------

A slot that starts a new chain takes a chain from the picks. Picks are made
one cycle ahead from the registered free list, less the chains already in the
pick register, two per cluster (``PICKS_PER_CLUSTER``). A pick stays in the
register until a leader takes it, and an empty or taken pick is refilled at
the next edge. A new chain is always empty and not busy. If the group needs
more new chains than there are valid picks, it waits whole in stage A and
tries again in the next cycle. After the free edge that gives the group its
last pick, the pick register takes that chain at the next edge, and the group
commits at the edge after and reaches the ports at the fourth edge.

Which cluster a new chain goes to is chosen for balance. A slot that starts a
new chain (a leader) is charged with its in-group followers, the younger
slots of the group that join its chain. Leaders are placed in slot order, each
in a cluster with a pick left and room for the leader and its followers, where
room is four less the micro-ops that the group already sends there. These are
the micro-ops of the group whose cluster is already fixed when the leader is
placed, that is every slot that extends a chain from before the group, with
its followers, and every older leader, with its followers. When no
cluster has room, the leader goes to a cluster with a pick left and the most
room, and stage P then cuts the group. The exact choice is the
implementation's; the interface document lists the outcomes that are fixed.
For example, slot 0 starts a chain, slots 1 to 3 each extend the slot before,
and slots 4 to 7 each start a chain: slot 0 goes to a cluster with room 4, and
slots 4 to 7 go to the other three clusters, so the group is not cut.

The unit makes its choice without walking the slots, so that the placement
fits the allocation loop. It orders the picks as events: the first pick of
each cluster comes at the cluster's load, and its second pick at that load
plus the size of the leader whose rank is the cluster's place in load order,
with loads and sums held at 4. The leader of rank r takes event r. At one key
a first pick goes before a second, and clusters go in load order and then by
index. These keys are not always the loads that the leaders find, but for
every group of up to eight micro-ops the choice meets the rule above
(``tests/unit/place_run.sh`` checks every such case).

Copies
------

Each strand table entry records which clusters hold the register's current
value (``held``). After reset every register is held in every cluster. A
register written by a micro-op in cluster ``k`` is then held in ``k`` alone,
until a copy adds another cluster.

A source of slot ``j`` needs a copy when its value is not held in slot ``j``'s
cluster. The value of a source with an in-group producer is held only in the
producer's cluster. The copy is sent on a copy lane of the cluster of the
register's chain (for an in-group producer, the producer's cluster), with
``dest_cluster`` set to slot ``j``'s cluster and the ordering slot ``j``. Each
source that needs a copy gets its own. The unit may send a copy that is not
needed. This happens after a recovery (copy bits of replayed slots stay
clear), for a second reader of one value in one group, and for a reader in
the group right after the one that made the copy. Stage D reads the held
bits before that group commits, and it corrects only the registers the group
wrote, so the new held bit is seen one group late. The held bits of a value
produced inside the group record only the producer's cluster, even when the
group also copies it. An unneeded copy costs a copy lane and a credit and
nothing else, because the cluster takes it as a second write of the same
value.

Port limits, credits and the cut
--------------------------------

Each cluster takes up to four micro-ops and two copies a cycle, in slot order
on its lanes (lane ``4*k`` for cluster ``k``'s oldest micro-op). A micro-op
and its copies travel in the same cycle. The unit keeps one micro-op credit
counter and one copy credit counter per cluster. Credits count entries of a
pool that the cluster shares among its queues, and any one queue can hold the
whole pool, so a long chain cannot overflow a queue while credits remain.

A credit is consumed when a micro-op or copy is loaded into the output
register. ``cl_uop_credit`` and ``cl_copy_credit`` return credits; credits
returned in a cycle can be used from the next cycle, and a return in the cycle
of a consumption adds to the count at the same edge.

In stage P the group is cut before the first slot that would give a cluster a
fifth micro-op or a third copy, or for which the cluster has no credit left
for the micro-op or one of its copies. The slots before the cut are sent. The
rest waits in a one-group buffer in P, is cut again by the same rule in the
next cycle, and goes before the next group, which never shares an output cycle
with it.

Chain freeing
-------------

A chain frees at a rising edge when it is busy, no micro-op of it is left
inside the unit (in stage P or its buffer), its ``cl_empty`` bit is high, its
send hold-off has run out, and stage A does not extend it in that cycle. The
send hold-off is reloaded with the value of the ``HOLDOFF`` register (2 after
reset) at each edge that loads a micro-op of the chain into the output
register, and counts down by one a cycle. A cluster must lower a queue's
``cl_empty`` bit in the cycle after a micro-op for it is on ``cl_uop``, and
keep it low until the queue is empty.

``cl_empty`` goes straight into the free-list register with no transport
register. Because it is a level, a restored checkpoint that still marks a
drained chain busy heals itself a cycle later.

A chain that frees keeps the tail bit of its last register. The stale bit does
no harm while the chain is not busy, because rules 3 and 4 also need the chain
busy. When the chain starts again, at a commit or in the replay after a
restore, every register that still names it loses its tail bit, except those
that the starting group writes. The replay needs this as much as the commit,
since the restored strand table can hold the stale tail of a chain that a
replayed slot started.

Checkpoints
-----------

A group that carries one or more branches writes one checkpoint, at the
address given by the tag of its oldest branch. The checkpoint is the steering
state as it stood before the group plus a record per slot. It is complete when
stage A commits the group, is captured at the edge after the commit, with
the group's table write (stage W, the first cycle of stage P), and is written
into the macros one edge later, even while stage P still holds the group. Its
branch leaves the output register one edge later at the earliest, so any
recovery for that branch finds the checkpoint written.

.. list-table:: Checkpoint word
   :header-rows: 1

   * - bits (C = 16)
     - bits (C = 20)
     - content
   * - 0 to 703
     - 0 to 767
     - strand table, entry ``r`` at ``r * (CHAIN_W + 5)``: held (4, low), tail, chain
   * - 704 to 767
     - 768 to 847
     - chain table, entry ``c`` at bit ``c``: busy
   * - 768 to 887
     - 848 to 975
     - slot records, 8 x (chain, dest (6), new chain, dest valid, valid)
   * - 888 to 2047
     - 976 to 2047
     - written as zero

At 20 chains per cluster the word needs 976 of the 2,048 bits, so it fits.
The send hold-off, the credits and the in-flight state are live and are not
part of the checkpoint. Word bit ``i`` lies in macro ``i % 8`` at bit
``i / 8``, so the used bits spread evenly over all eight macros, and all eight
share one address.

Recovery
--------

``rob_recover_valid`` names a checkpoint tag and a branch slot. The unit
restores the tables to just after that branch. Cycle R1 is the cycle in which
``rob_recover_valid`` is high.

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - R1
     - the request, straight from the port, stops the output-register load and
       clears ``rn_ready`` at the edge that ends R1; every group inside the
       unit, and a group accepted at that edge, is discarded
   * - R2
     - the macros are read at the tag
   * - R3
     - the read word restores the strand and chain tables
   * - R4
     - the records of slots 0 to the branch slot are replayed into the tables
   * - R5
     - picks are ready and ``rn_ready`` is high; a group can be accepted

The group on the output registers in R1 counts as delivered, and the clusters
flush it along with everything else younger than the branch. No discarded
group has consumed credits. The restored busy bits come from the checkpoint,
so a chain that a flushed micro-op started is free from R4 on while that
micro-op may still sit in its queue, and the picks can give the chain to the
first group accepted after the recovery. That group reaches the ports in R10
at the earliest, which sets the clusters' deadline for removing flushed
entries (the interface, section Cluster side). A checkpoint captured at the
edge that ends R1 is never written. A second request during R2 to R4
restarts the sequence with its own tag and slot. A request cancels a group
that is waiting on ``rn_uop`` and has not been accepted: rename must withdraw
it and may drop ``rn_valid`` even though ``rn_ready`` was low. The figure
``recovery_cycles`` counts the edges from the one that ends R1 to the one
that accepts the next group, which is 4.

Pipeline
========

Edges are counted from E0, the edge that accepts a group.

.. list-table::
   :header-rows: 1

   * - stage
     - edge that ends it
     - work
   * - I
     - E0
     - input register and a one-group skid register at the north edge; ``rn_ready`` from their occupancy
   * - D
     - E1
     - in-group producer matrix, in-group targets, claims and followers; strand table reads for 16 sources, taking the table write of the group in W by register match, repeated in every cycle the group waits
   * - A
     - E2
     - correction for the group committed in the previous cycle, tail test, external claims, new-chain placement, copies; the commit loads the picks, the write record and the steer register
   * - P
     - E3
     - port limits, credits and the cut, lane packing; in its first cycle (stage W) the strand and chain table write for the whole group and the checkpoint capture
   * - O
     - E4
     - output registers at the south edge

A group that meets no stall is on the cluster ports from E4, so its latency is
four cycles against the limit of six. The allocation loop (stage A) closes in
one cycle because the next group's targets depend on what this one claims and
picks. The loop runs from the write record and the picks through the loads,
the placement and the take back into them, and ends at registers beside it.
The table write, which fans out over the whole strand table, comes one edge
later in stage W. The next group then sees the commit through the write
record, and the group after it through stage D's register match, so every
group is steered from the same table state as before. Stage W always follows
its commit by one edge, even when P stalls, because the steer register holds
the group until the next commit. Port limits and the cut sit in P, which
stalls the front through a register.

Chain budget
------------

With the cluster issuing at once, a chain taken in cycle t is out of the free
list from t+1 (busy from t+2, once stage W writes it), on the ports in t+3, and its queue is seen empty in t+5; it is picked again for
t+7. Eight new chains a cycle then hold 8 x 5 busy chains, plus up to 16 in
the two pick sets. With r extra cycles of queue wait on the workload, full
throughput needs 8 x (5 + r) + 16 <= 4 x C. At C = 14 this allows r = 0, and
at C = 16 it allows r = 1.

Clocks, resets and test
=======================

``ring_clk`` runs only the ring node. Configuration and counters live in the
core domain, and the ring reaches them through toggle handshakes with
two-stage synchronizers (``ssu_sync``).

Both resets are active low and asynchronous at the port. Each is synchronized
into both clock domains, and all logic resets synchronously, because ASAP7
scan flops have no asynchronous reset. Both halves of every handshake are held
in reset while either reset is active. Each clock gate ORs its domain's
synchronized reset into its enable, so that gated registers still reset.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - leaves
   * - ``rst_core_n``
     - pipeline, tables (every chain free, every register held in every
       cluster, no tails), picks, credits to their pools, recovery, checkpoint
       staging, configuration and counters, the core half of each handshake
     - checkpoint memory contents, the ring node
   * - ``rst_ring_n``
     - the ring node and any frame in it, both halves of each handshake
     - configuration and counters, the rest of the core domain

Each reset must be held low for at least 80 ns, which is eight ``ring_clk``
cycles and 64 ``core_clk`` cycles. That covers the two synchronizer stages
in the other domain and both handshake halves with margin. No port accepts a
transfer while the logic behind it is in reset: ``rn_ready`` is low, the
output valids are low, and a ring frame for the node while the core is in
reset is answered with the status *not ready*.

Scan is full. Flops are swapped to ``SDFH``/``SDFL`` after the floorplan and
stitched into 16 chains after global placement, one clock domain per chain,
with falling-edge flops at the head of their chains (see *Scan chains*).
Clock gates are ``ICGx*_ASAP7_75t_L`` behind ``ssu_clock_gate`` with the test
enable on ``scan_en``. They gate the pipeline register banks on valid, the
checkpoint registers on branch groups, and the counters. The pass-through
register is not gated.

Derived sizes and margins
=========================

The numbers here follow from the sizes and rules above, and a change to one
of them can be checked against the others this way. Times are at the SS
corner unless stated.

Bit budgets
-----------

Register numbers and checkpoint tags are 6 bits because there are 64 of each.
The payload index takes the 11 bits that are left of a 40-bit slot.

.. list-table:: Micro-op and copy widths
   :header-rows: 1

   * - item
     - made of
     - bits (C = 16)
     - bits (C = 20)
   * - micro-op
     - valid 1, dest 1 + 6, two sources 2 x (1 + 6), branch 1, tag 6, payload 11
     - 40
     - 40
   * - rename group (``rn_uop``)
     - 8 micro-ops
     - 320
     - 320
   * - cluster micro-op lane
     - micro-op and queue index (Q)
     - 44
     - 45
   * - ``cl_uop``
     - 16 lanes
     - 704
     - 720
   * - copy record
     - register 6, destination cluster 2, ordering slot 3
     - 11
     - 11
   * - ``cl_copy``
     - 8 lanes
     - 88
     - 88

Checkpoint word
---------------

A strand entry is ``CHAIN_W + 5`` bits, a chain entry 1 bit and a slot
record ``9 + CHAIN_W`` bits. A chain entry holds only the busy bit: the tail
test reads the tail bit of the strand table, so the chain table keeps no tail
register of its own. The chain table has 4 x C entries, so chain
entry ``c`` is numbered densely as ``C*k + q`` for queue ``q`` of cluster
``k``, the same numbering as ``cl_empty``. The package constants
``CKPT_CHAIN_LSB``, ``CKPT_RECORD_LSB`` and ``CKPT_USED_W`` give the
following.

.. list-table:: Checkpoint word against the 2,048 bits of the macros
   :header-rows: 1

   * - C
     - ``CHAIN_W``
     - strand table
     - chain table
     - slot records
     - used
     - spare
     - used bits per macro
   * - 14
     - 6
     - 64 x 11 = 704
     - 56 x 1 = 56
     - 8 x 15 = 120
     - 880
     - 1,168
     - 110
   * - 16
     - 6
     - 64 x 11 = 704
     - 64 x 1 = 64
     - 8 x 15 = 120
     - 888
     - 1,160
     - 111
   * - 20
     - 7
     - 64 x 12 = 768
     - 80 x 1 = 80
     - 8 x 16 = 128
     - 976
     - 1,072
     - 122

The requirements estimated the checkpoint at about 1,830 bits, which set the
memory at eight 256-bit macros. The layout above needs 976 bits at most, so
the word is interleaved over all eight macros (bit ``i`` in macro ``i % 8``):
each macro then holds an equal share of live state, and the checkpoint nets
spread evenly over the eight macros' pins instead of crowding six of them. An earlier layout, which did not pack the chain
table, reached 2,070 bits at C = 20 and did not fit. The next layout kept a
tail register and a tail valid bit in every chain entry, 1,536 bits at
C = 20. Nothing read those fields, so they were dropped. The word now
overflows only far outside the accepted range, at C = 235; the elaboration
check uses C = 240 (2,072 bits).

Chain count
-----------

The chain budget under *Pipeline* counts each use of a chain as five busy
cycles (t+1 to t+5) and adds the 16 chains that the pick register and the
picks being made can hold, two sets of 4 x 2. Solving it for each C gives
the queue wait r that the unit can absorb when every slot starts a chain.

.. list-table::
   :header-rows: 1

   * - C
     - chains
     - largest r at full rate
   * - 12
     - 48
     - none (0.86 groups a cycle at r = 0)
   * - 14
     - 56
     - 0
   * - 16
     - 64
     - 1
   * - 20
     - 80
     - 3

At C = 12 the all-new case needs 8 x 7 = 56 chains and has 48, so it runs at
48 / 56 = 0.86 groups a cycle. A transport register between ``cl_empty`` and
the free list would add a cycle to every use, 8 more chains, so C = 14 would
no longer be enough. This is why ``cl_empty`` goes straight into the
free-list register and why C starts at 14.

Send hold-off
-------------

Take the last micro-op of a chain, loaded into the output register at edge e.
It is on ``cl_uop`` in the cycle after e, and the cluster lowers the queue's
``cl_empty`` bit in the cycle after that, so the unit first samples the low
level at edge e+2. At edge e+1 the bit can still be high for a queue that
already holds the micro-op, so a free at e+1 must be blocked. A hold-off of
``H`` lets the chain free at e+H+1 at the earliest, so H = 1 is the least
that is safe, which is why a ``HOLDOFF`` of 0 acts as 1.

The reset value of 2 costs nothing. A cluster that issues at once takes the
micro-op into the queue at e+1 and issues it in the next cycle, so the queue
reads empty again at e+3 at the earliest, the same edge that H = 2 allows.
It gives a cycle of tolerance for a cluster whose empty bit lags. Every step
above 2 delays each free by a cycle and adds one to r in the chain budget, so
at C = 16 a ``HOLDOFF`` of 3 uses up the whole budget.

Credits
-------

Credits count a pool that a cluster shares among its queues, and any one
queue can hold the whole pool. Counting per queue instead (16 queues of 8
entries) would let a single chain overflow its queue. A run such as
``r1 = r1 + x`` sends up to four micro-ops a cycle into one queue that issues
one, so it gains three a cycle and fills 8 entries in three cycles while the
cluster still shows credits.

Take a credit consumed at the output-register load at edge e. The micro-op
is on the port in the cycle after e and in the queue from e+1. A cluster that
issues it at once frees the entry in the next cycle and returns the credit in
that cycle, and the unit can use it for the load at e+3. A credit is
therefore out for three cycles.

.. list-table::
   :header-rows: 1

   * - pool
     - lanes per cycle
     - in flight at full rate (3 cycles)
     - pool size
     - left for entries that wait
   * - micro-ops
     - 4
     - 12
     - 32
     - 20 (five cycles at full rate)
   * - copies
     - 2
     - 6
     - 8
     - 2 (one cycle at full rate)

With 20 spare entries, credits only throttle a cluster whose queues back up
by more than five cycles at the full port rate, and by more than ten cycles at
the average of two micro-ops a cluster for a full group. The chain budget
limits r to 1 at C = 16 long before that, so chains and not credits bind
first. The counters are 6 and 4 bits, which hold 0 to 32 and 0 to 8. The
return fields carry up to 7 and 3 a cycle, so a cluster can always return in
one cycle what it received in one cycle.

Ring frames and the handshake
-----------------------------

The node raises its request toggle at the ``ring_clk`` edge that takes the
last byte of a frame for itself. The core half sees the toggle after the two
synchronizer stages plus up to one cycle of phase, makes the access at its
next edge and toggles the acknowledge. The ring half then sees the
acknowledge through its own two stages and starts the response.

.. list-table:: Access to this node, from the last byte of the frame
   :header-rows: 1

   * - step
     - ``core_clk`` cycles
     - ``ring_clk`` cycles
   * - request seen in the core domain
     - 2 to 3
     -
   * - register access, acknowledge toggled
     - 1
     -
   * - core half in all (5 ns at most)
     - 3 to 4
     - within the request's cycle
   * - acknowledge seen in the ring domain
     -
     - 2 to 3 more
   * - response starts after the last byte
     -
     - 3 to 4

Because the core half takes at most 5 ns, it always fits inside the ring
cycle of the request, and the whole handshake costs 3 or 4 ring cycles. A
frame sent back to back then occupies the node for at most 5 + 4 + 5 = 14
ring cycles, from its first byte in to the last byte of the response. The
master's gap of 16 cycles puts the first byte of the next frame at least 21
cycles after the first byte of this one, so a forwarded frame never meets a
response still leaving the node.

Reset length
------------

A reset pulse shorter than a clock period can fall between two edges of that
clock and be missed. A 3.75 ns ring reset, for example, is never seen by a
10 ns ``ring_clk`` edge at all. A ring reset that is seen in only one domain
is the other hazard. It clears the ring's request toggle while the core's
acknowledge is still 1, and the core then takes the difference as a new
request and writes 0 to address 0. A core reset alone clears the acknowledge
and replays the last ring write in the same way. Both halves are therefore
held in reset while either reset is active, and the pulse must be long enough
for a cleared toggle to cross to the other half while that half is still in
reset.

In the source domain the reset takes up to three cycles to act (one cycle of
phase and two synchronizer stages). The cleared toggle then takes up to three
cycles of the other domain to cross. The other half leaves reset no earlier
than two of its own cycles after the release, so we need at least three
source cycles plus one destination cycle, in both directions. We ask for five
``ring_clk`` plus five ``core_clk`` cycles, which leaves two cycles of each
domain for a metastable first stage and for the edge at which the handshake
registers take the reset.

.. math::

   5 \times 10\ \mathrm{ns} + 5 \times 1.25\ \mathrm{ns} = 56.25\ \mathrm{ns}

The 80 ns minimum rounds this up to whole ``ring_clk`` cycles with about
24 ns to spare. It applies to each reset alone and to both together, in any
order.

Recovery timeline
-----------------

Edges are named by the cycle that they end (X1 ends R1). ``recovery_cycles``
counts from X1 to the accepting edge.

.. list-table::
   :header-rows: 1

   * - edge
     - what happens at it
   * - X1
     - Nothing is loaded into the output registers, so their valids are low
       in R2, and the group that was on them in R1 counts as delivered.
       ``rn_ready`` goes low. The I, D, A and P registers, the cut
       buffer and any group accepted at X1 are emptied. A group that stage A
       commits at X1 writes no strand table and no checkpoint, and the busy
       bits of the chains it extends, which are touched at X1, are
       overwritten at X3 like the table write of the group committed one
       edge before, which lands at X1. A checkpoint captured at X1 is
       dropped, and one captured earlier is written and counted. The tag and slot are
       registered.
   * - X2
     - The macros read the word at the tag (launched on the falling edge in
       R2).
   * - X3
     - The read word loads the strand and chain tables.
   * - X4
     - Slot records 0 to the branch slot are replayed into the tables.
       ``rn_ready`` goes high and the picks are valid.
   * - X5
     - The first group after the recovery can be accepted (4 edges after
       X1, against the limit of 5).

The macro output is valid 218 ps after X2, or 240 ps with the 10% macro
derate. That leaves about 1,250 - 35 - 240 = 975 ps to route the word to the
tables and through the restore selection before X3.

A request at 625 ps cannot reach the cluster outputs in the same cycle,
because 625 + 680 + 35 = 1,340 ps is more than the 1,250 ps period. This is
why the group already on the output registers in R1 counts as delivered and
the request only stops the load at X1.

Port budgets
------------

Each budget is the time that the outside takes from the mean clock arrival.
What is left inside the block is the period less the setup uncertainty and the
budget. The 5% late derate on cells and nets then brings it down to the
nominal delay that the internal path may have, including clock-to-output at
the launching register or setup at the capturing one.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - budget (ps)
     - left inside (ps)
     - at nominal delay (ps)
   * - rename
     - ``rn_*``
     - 500
     - 715
     - 681
   * - clusters
     - ``cl_*``, including ``cl_empty``
     - 680
     - 535
     - 510
   * - reorder buffer
     - ``rob_*``
     - 625
     - 590
     - 562
   * - pass-through
     - ``pt_in``, ``pt_out``
     - 560
     - 655
     - 624
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - 4,000 of 10,000
     - 5,965
     - 5,681

The cluster inputs are the tightest. ``cl_empty`` has 510 ps to reach the
free-list register through the free test. The credit returns have the same
to reach the credit counters and, since a return counts for the next load,
everything that stage P's cut decides: the output registers' valid bits, the
cut buffer's valid bits, and the ready to stage A. The pass-through has one flop stage, so
each of its two halves has 624 ps for the wire across the block.

Floorplan
=========

Outline
-------

The core is a rectangle 1.6 times as wide as it is high, sized for 47%
utilization of standard cells and macros together. The RTL is frozen at
commit ``d01618e``, and the outline below is fixed with it. One change came
after the freeze, at commit ``5703cfe``: the hold-off counters' clock gate
opens for every chain in flight instead of every chain sent, because the
sent vector carries ``rob_recover_valid`` (625 ps at the port) into the
gate's enable, the worst path at global route in run r09 and in the pending
list after run r12. Chains sent are a subset of chains in flight, and with
no chain sent and every count done the counters keep their value, so the
registers behave the same. The netlist is about as large, and the outline
stays.

A second change came after the freeze, with run r13's sign-off report as its
reason. The worst setup paths at SS started at the live bits that stage A
kept for the previous group's write record (``record_live``) and for its own
table reads (``source_live``), and ran through the tail test and the claims
into the strand table. Stage A now starts from one registered candidate bit
per source instead. Its next value is formed in the cycle before, once for
each way the edge can go (a new group behind a committing one, a new group
into an empty stage A, a waiting group), and the commit selects one of the
three. A waiting group's candidate drops when the chain of its tail frees,
exactly as the live bit did. This takes the eight-way select of the record,
the live-bit multiplexer and the tail test, three to four gate levels, out of
the loop, and 16 candidate registers replace the 24 live bits. The change
was run against the frozen RTL cycle by cycle on random inputs
(``tests/unit/alloc_equiv_run.sh``, 2,000,000 cycles including resets,
flushes, restores and replays, with no mismatch at the outputs), the bench
gives the same log as before in all twelve runs, and the review-fault cases
that touched these lines (S2 and R8) were rewritten for it and still fail
their runs.

A third change came with the placement of the second one as its reason. The
worst path there ran from ``rob_recover_valid`` (625 ps at the port) through
the credit counters' flush select, the return adder and the overflow
compare into ``u_pack.event_credit_overflow`` (-39 ps at SS with the
placement estimate, -37.6 ps after repair at global route). The counters
now form the next value with and without the consumption, and the flush
selects between them after the return is added and checked, so the flush
passes one multiplexer on its way. Yosys proves the stage equal to the one
before (``equiv_make``, ``equiv_simple``, ``equiv_induct``, every one of
4,516 points), and the same proof fails on a copy whose overflow ignores
the flush.

A fourth change came with run r18's sign-off report and the timing ECO of
run r21 as its reason. Twelve setup paths at SS ran from ``cl_empty``
(680 ps at the port) through the free test and the 64-to-1 selection by the
source's chain into stage A's candidate registers, about 15 gate levels at
up to -26 ps, and the ECO's sizing with sign-off's parasitics left them at
-25 ps. The candidates' next values are now formed for an empty and for a
filled queue from the early terms of the free test, which are all
registers, and the empty bit of the source's chain selects between them
just ahead of the commit select. Yosys proves the unit equal to the one
before (``tests/unit/alloc_equiv.sh``, all 18,367 points), and the same
proof fails on a copy whose committing candidate ignores a freeing chain.
In the unit's own synthesis at SS (``tests/unit/alloc_synth.tcl`` and
``alloc_sta.tcl``, no wires) the path shrinks from 14 to 9 cells and from
392 to 328 ps after the port, no register path gets slower, and the unit
grows by 280 um\ :sup:`2`, about 0.6% of the core.

A fifth change places new chains by room (section New chains), lets a group
wait only while it has more leaders than valid picks, and counts a credit
returned in a cycle for the next load (section Port limits, credits and the
cut), because the RTL before it did not meet those three rules. The netlist
grows to 80,421 cells and fills 47.2% of the frozen core, so the outline
stays.

A sixth change shortens the allocation loop so that it can close in one
cycle, because the fifth put the placement in series with the strand table
write and left the loop about a cycle over its budget at SS (run r36 read
-1,301.9 ps at global route; design review rows B4 and P1). The table write of a group moves to the edge after its commit (stage W, section
Pipeline), so the loop ends at the picks, the write record and the steer
register beside it. The placement orders the picks as events with keys that
are known as soon as the loads are, instead of walking the slots (section
New chains keeps the rule, and its outcome stays within it). In the unit's
own synthesis at SS (``tests/unit/alloc_timing.sh``, LVT and SLVT as the
flow maps them, no wires) the worst path takes 35 cells at +120.7 ps, where
the RTL before the change reads -722.1 ps on 62 cells. The netlist
synthesizes to 82,813 cells and fills 46.3% of the frozen core, so the
outline stays.

A seventh change keeps the function of the sixth and shortens the paths on
which its layout (run r37) missed setup by 184 ps at global route. The event
positions are formed as one-hot counts, the clusters of each slot and of
each in-group producer are selected by the rank of their root from one
cluster per event, and a pick counts as taken when its event's rank has a
leader. The candidates' next values are selected in a unit of their own,
which synthesis keeps apart, so that ``cl_empty`` meets a balanced free
test instead of the bottom of the table-read cone. Stage P clocks its cut
buffer whenever it works on a group, because the cut settles behind the
credit returns, too late for a clock gate's enable; the buffer then loads
with every group but is read only after a cut. The placement and
allocation units are proved equal to the sixth change's. Stage P's equivalence
proof cannot see a clock gate's enable, so it leaves only that enable
unproven and does not speak for the buffer. The cycle comparison
``tests/unit/pack_cycle.sh`` runs stage P beside the sixth change's copy,
with the clock-gate model in place, on 200,000 random legal cycles and
finds no difference at any output, and the twelve bench runs pass. In the unit's own synthesis the worst path takes 32 cells
at +185.9 ps, and ``cl_empty`` reaches the candidates in 8 cells. The
netlist synthesizes to 80,815 cells and fills 45.8% of the frozen core, so
the outline stays.

The outline stays at its frozen size through every change after the freeze,
and the flow sets it from its settings rather than sizing the core from the
synthesized cells again. Runs r22 to r24 still sized it, and the larger
netlist of the fourth change (10,686 um\ :sup:`2` of cells with scan flops)
put them on a 283.392 x 177.120 um core, which sign-off's goal on the die
area caught in run r24. At the frozen core the same netlist fills 47.2%.

.. math::

   A_\mathrm{core} = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.47}, \qquad
   H = \sqrt{A_\mathrm{core} / 1.6}, \qquad W = 1.6\,H

.. list-table::
   :header-rows: 1

   * - quantity
     - estimate
     - frozen netlist
   * - standard-cell area with scan (flops counted as scan flops)
     - about 7,000 um\ :sup:`2` (estimate)
     - 10,446 um\ :sup:`2`
   * - macro area, 8 x 33.25 x 46.8 um
     - 12,449 um\ :sup:`2`
     - 12,449 um\ :sup:`2`
   * - core area
     - 41,381 um\ :sup:`2`
     - 48,978 um\ :sup:`2`
   * - core height, rounded up to whole rows (the flow steps by 8 rows)
     - 160.92 um (596 rows)
     - 174.960 um (648 rows)
   * - core width, 1.6 x height on the site grid (the flow steps by 8 sites)
     - 257.47 um
     - 279.936 um
   * - utilization at that outline
     - 46.9%
     - 46.7%
   * - die, with a 2.16 um margin on every side
     -
     - 284.256 x 179.280 um

The estimate gave a core of about 257 x 161 um. The full synthesis came out
larger (see Sizes), and the frozen netlist needs the core above. The first
layout pass (run r07) was made with a core one site step too wide
(280.368 um), because the width rounded up through floating-point error; the
flow now keeps an exact multiple.
The spare room is for routing, which the pass-through, the cluster lanes and
the checkpoint word need more than area.

Macros
------

The pipeline runs north to south through the centre. The input registers sit
under the ``rn`` pins, the tables and allocation form a tall column in the
middle, and packing and the output registers sit over the ``cl`` pins. Four
macros stand on each side of that column.

.. list-table:: Macro placement (C = 16 outline)
   :header-rows: 1

   * - macro (``g_ram[i]``)
     - place
     - orientation
     - pins face
     - lower left (um)
   * - 0
     - west inner, lower
     - MY
     - east, centre column
     - 38.25, 33.66
   * - 2
     - west inner, upper
     - MY
     - east, centre column
     - 38.25, 80.46
   * - 4
     - west outer, south corner
     - MY
     - east, with the data toward the strip below the inner column
     - 0, 0
   * - 6
     - west outer, north corner
     - R180
     - east, with the data toward the strip above the inner column
     - 0, 114.12
   * - 1
     - east inner, lower
     - R0
     - west, centre column
     - 185.97, 33.66
   * - 3
     - east inner, upper
     - R0
     - west, centre column
     - 185.97, 80.46
   * - 5
     - east outer, south corner
     - R0
     - west, with the data toward the strip below the inner column
     - 224.22, 0
   * - 7
     - east outer, north corner
     - MX
     - west, with the data toward the strip above the inner column
     - 224.22, 114.12

The inner columns stand at mid-height, two macros tall (93.6 um), which
leaves strips of (160.92 - 93.6) / 2 = 33.66 um above and below them. Every
pin of the macro lies on one 46.8 um edge on M4, with the read data at one
end (0 to 12.3 um), the write data next (19.5 to 31.8 um), then the address
(39.0 um) and the enables and clock at the far end (46.5 to 46.6 um). The
corner macros are oriented so that their read and write data pins lie in the
33.66 um of the edge that borders a strip. Their address, enables and clock
then face the inner macro, whose M1 to M4 obstruction would leave them no
access. A channel of at least 5 um between the outer and inner columns holds
those pins' launch registers and the corner macros' clock buffers. The 5 um
are placement rows, so a placement halo around the macros comes on top of
them. The positions in the table assume no halo.

Because the word is interleaved, every macro carries the same share of it and
each face of the centre column serves four macros. At C = 20 each face carries
4 x 122 bits of write data and as many of read data, 976 nets, against
160.92 / 0.048 + 160.92 / 0.064 = 5,866 tracks on M4 and M6, about 17%. A
compact table block of 65 um square would have carried about 3,660 nets
through one face, 82% of its tracks, which is why the tables form a tall
column. No checkpoint net crosses a macro.

The gap between the west corner macros (46.8 to 114.12 um, 67.3 um tall)
holds the ring node, the reset synchronizers and the scan chain ends, next to
their pins. The gap between the east corner macros takes the ``rob`` inputs
into the centre column.

Placement regions
-----------------

Left to itself, the placer did not keep the loop in the centre column. In
run r13 the strand table's registers sat in three groups, in the west and
east channels beside the macros and in the middle, because each entry's bits
go to all eight macros through the checkpoint word and the read-back. The
worst setup path, from ``record_live[2]`` to ``entries[356]``, crossed the
core five times, about 700 um of wire. Two placement constraints were
written to hold the plan's column and the pass-through bus in place. The
loop region first took every ``u_alloc`` register and its own logic (run
r15): it kept the loop inside the column, but the placer piled its members
against the region's walls (51 bins of 10 um over 60% cell area, up to 76%)
and detailed routing did not converge. It then took the strand table alone
(run r27), which cut the global route's setup miss before repair from
-536.5 ps to -34.0 ps, but its detailed route did not converge either (331
violations after 17 iterations and 5 h 9 min), and the release (r18) and
run r34 were placed without it.

Since stage W took the table write off the allocation loop, the loop runs
from stage A's registers through the placement back into them and into the
steer register. Without a region, run r39 put the candidates, the picks and
the write record at the east edge beside the ``rob`` pins and the steer
register at the south beside the packing logic, so the worst paths ended on
wires of up to 100 um, and the same RTL placed at -201.0 ps in run r42. The
region now takes stage A's loop registers (``LOOP_REGION_CELLS``) and leaves
the fan-in of the stage D register and the strand table free
(``LOOP_REGION_FREE``), so that the table reads stay out. Run r41 placed at
-24.9 ps with it. The region is sized from the members' cell area at 50%,
but global placement counts pin density as well and raised its target to
0.56 to 0.59, so the members fill the region to about 55%. Its densest
10 um bins hold 68.9% cell area at placement (19 bins over 60%, 6 of them
in the region; r42 has 3) and 73.6% after the clock tree (35 bins over
60%), close to r15's 76%, and 17 of its bins carry more than 19 signal pins
per square micron, where run r23 routed clean at 18.6. Its first detailed
route (run r45) did not converge: 7,584 violations after the sixth
iteration, 82 of them inside the region and most at the strand table's read
multiplexers, which the region leaves free, in the column north and south
of it, and 6,583 after the seventh. So the flow places without the loop
region by default, as the release and run r34 were placed, and
``LOOP_REGION=1`` turns it on. Without it (run r46) the route reached 164
violations after 14 iterations and 161 after 16, 160 of them at the pins
of the same read multiplexers (``AO32x1`` trees, six pins in eight
sites).

.. list-table:: Placement constraints
   :header-rows: 1

   * - constraint
     - members
     - area
     - place
   * - loop region (inclusive; off by default, ``LOOP_REGION=1``)
     - stage A's candidates, picks, write record, steer register, stage W
       registers, chain table, ``a_valid`` and clock gates, and every logic
       cell in their fan-in that does not also feed the stage D register or
       the strand table, 16,725 cells (run r41; 5,676 of them also feed
       other registers, most of them the checkpoint word)
     - 1,962 um\ :sup:`2`
     - between the inner macros (102.7 um wide), centred at 40% of the core
       height above the packing logic, as tall as the members need at 50%
       density (38.2 um)
   * - pass-through band
     - the 768 ``u_passthru`` registers, placed and held through global
       placement, then free to legalize
     - 280 um\ :sup:`2`
     - 12 rows (3.24 um) along the south edge between the lower corner
       macros, bit i at the i-th slot from the west, 3.27 um apart

When it is on, the region leaves the column above it to the tables and stage D, the
rename registers under the ``rn`` pins, and below it packing and the output
registers over the ``cl`` pins. Logic cells that also feed the stage D
register or the strand table stay free (22,411 cells), and so do the tree
and repair buffers that come later, which may still be placed inside
because the region is inclusive.

The pass-through registers were pulled straight across the corner macros in
r13 and legalized up to 60 um away, into the channels at mid-height, where
their clock leaves ran up to 93 ps after the port registers' mean. In the
band they sit next to ``pt_out``, so the long wire from ``pt_in`` is on the
input side, which gives their hold paths delay as well. A region this thin
left the global placer oscillating, so the registers are placed directly.
In run r18, the first routed run with the band and the split leaves below,
every port register lay within 28.1 ps of the mean at SS, and r13's hold
misses on the pass-through inputs were gone.

Pins
----

M5 and M7 run vertically, so they carry the north and south pins. M4 runs
horizontally and carries the east and west pins.

.. list-table:: Pin plan
   :header-rows: 1

   * - edge
     - layer
     - ports
     - placement
   * - north
     - M5
     - ``rn_valid``, ``rn_ready``, ``rn_uop``
     - centre, over the input registers, 2 tracks (0.096 um) apart
   * - north
     - M7
     - ``pt_in``
     - whole width, bit 0 at the west end, at the M7 track nearest to an
       even spread (0.320 or 0.384 um apart on the frozen outline)
   * - south
     - M5
     - ``cl_*``
     - centre, clusters 0 to 3 from west to east, each cluster's credit
       returns and empty bits beside its own lanes, 2 tracks (0.096 um) apart
   * - south
     - M7
     - ``pt_out``
     - bit ``i`` at the same x as ``pt_in[i]``
   * - east
     - M4
     - ``rob_*``
     - mid-height, between the east corner macros
   * - west
     - M4
     - clocks, resets, ``ring_*``, ``scan_*``
     - mid-height, between the west corner macros

The counts below were made on the estimated outline. The frozen outline is
wider and taller (see Outline), so every share is lower there.

.. list-table:: Pin counts against tracks (C = 16, estimated outline)
   :header-rows: 1

   * - edge (length)
     - layer (pitch)
     - tracks
     - pins
     - share
   * - north (257.47 um)
     - M5 (0.048 um)
     - 5,364
     - 322
     - 6.0%
   * - north
     - M7 (0.064 um)
     - 4,023
     - 768
     - 19.1%
   * - south (257.47 um)
     - M5
     - 5,364
     - 900 (932 at C = 20)
     - 16.8%
   * - south
     - M7
     - 4,023
     - 768
     - 19.1%
   * - east (160.92 um)
     - M4 (0.048 um)
     - 3,352
     - 10
     - 0.3%
   * - west (160.92 um)
     - M4
     - 3,352
     - 55
     - 1.6%

Each cluster has 225 pins (four lanes of 44 bits and their valids, two copy
lanes and their valids, 5 credit bits and 16 empty bits). At two tracks each
the ``cl`` pins take 86.4 um, and about 100 um where the M5 power straps take
their tracks, which still fits inside the 114.5 um centre column. The
``rn`` pins take 46.4 um. The pass-through takes 245.8 um, and its straight
M7 tracks leave room between them for the M7 straps.

Power grid and bumps
====================

The block has one supply pair, VDD and VSS, fed from bumps above it. Each
strap layer carries VDD and VSS straps side by side, one pair per pitch.

.. list-table:: Grid
   :header-rows: 1

   * - layer
     - direction
     - use
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
   * - M1, M2
     - horizontal
     - rails on the cell rows
     - 0.018
     -
     - 0.54
     - 0
   * - M5
     - vertical
     - straps
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - horizontal
     - straps
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - vertical
     - straps
     - 0.544
     - 0.384
     - 10.8
     - 1.5
   * - M8
     - horizontal
     - mesh between the M9 straps
     - 1.6
     - 1.6
     - 10.8
     - 4.0
   * - M9
     - vertical
     - mesh, bump landing and supply pins
     - 1.6
     - 1.6
     - 10.0
     - 4.0

.. list-table:: Grid vias
   :header-rows: 1

   * - connection
     - vias
   * - M1 to M2
     - default
   * - M2 to M5
     - default stack through M3 and M4
   * - M5 to M6
     - default
   * - M6 to M7
     - cut pitch 0.078 um
   * - M7 to M8
     - default
   * - M8 to M9
     - cut pitch 0.114 um

The V6 and V8 arrays that pdngen builds by default break the deck's cut
spacing, so those two connections set their own cut pitch.

The macros have their supply pins as M4 straps across their full width. They
have a grid of their own, in every orientation and with a 2 um halo, which
drops vias from each M5 strap that crosses them onto those straps. The M5 to
M9 straps run over the macros unbroken. The M9 straps are the block's supply
pins, and no signal uses M8 or M9.

The IR limit is 3% per rail at 1.25 times the power of the peak workload,
which is 2.4% at the workload's own power, because a static drop scales with
current. The peak workload sends a full group every cycle, writes a
checkpoint every cycle and keeps all four cluster ports busy. The plan splits
the 2.4% as follows.

.. list-table:: Drop budget per rail at the workload's power
   :header-rows: 1

   * - part of the grid
     - share
   * - M8 and M9 mesh, from the pads
     - 0.4%
   * - M5 to M7 straps and their vias
     - 0.8%
   * - M1 and M2 rails and the via stacks down to them
     - 1.2%
   * - total
     - 2.4%

Each macro is taken as 2.0 mW when accessed every cycle, so the eight
macros draw 16 mW in the peak workload, about 23 mA at 0.7 V, or 2.9 mA for
each of the 8 VDD bumps. This figure is an estimate, because the macro model
carries no real power. The kit's view of the macro does carry about 2.3 mW of
placeholder power, and counting both would add each macro twice. Power is
therefore analysed with a copy of that view without its power groups, which
``make power-views`` writes into ``build/views``, and the 2.0 mW stands alone.

Bumps and supply
----------------

Each bump pad is 16 x 16 um. The pads stand on a 50 um grid centred on the
die, every pad wholly on the die, with VDD at the lower-left bump and the
nets alternating as a checkerboard from there. On the frozen die of
284.256 x 179.280 um, which is the die of the bump map in
``signoff/ssu.toml``, that is 5 columns at x = 42.128, 92.128, 142.128,
192.128 and 242.128 um and 3 rows at y = 39.64, 89.64 and 139.64 um, with
8 VDD and 7 VSS bumps.

The M9 straps are 1.6 um wide with a VDD and VSS pair every 10 um. That pitch
divides the bump pitch, so every pad sees the same strap pattern, and a
16 um pad always covers at least one whole strap of each net. On this die a
VDD pad covers one VDD strap and a VSS pad two VSS straps. The M8 straps, also
1.6 um wide, have a pair every 10.8 um and carry the current sideways between
the M9 straps. Neither layer can be made wider than 2.0 um.

M9 is thin, so a bump is modelled by its whole width rather than one point.
Each bump feeds its net at points every 2 um along the centre line of every
M9 strap of that net that lies wholly under the pad. These points are the
supply sources for the static drop analysis, which runs in the functional
mode on the peak workload. The bump map is generated from the floorplan
database and must be made again whenever the die or the M9 straps change. A
pad that covers no strap of its own net stops the generation.

The macro power view without power groups keeps the kit's pins and timing
arcs unchanged, so it serves for timing at every corner as well as for power.

Clocking
========

``core_clk`` enters on the west edge between the corner macros. Its tree is
rooted at the centre of the pipeline column and reaches the pipeline, the
tables, the pass-through flops spread across the width, the launch registers
beside the macros and the eight macro clock pins. Port budgets count from
the mean clock arrival, so the registers on port paths must sit close to it.
``ring_clk`` drives only the ring node, its synchronizers and the ring half of
the handshakes, all in the west gap, and needs only a small local tree. In
shift mode both clocks run at 10 ns and ``scan_en`` opens every clock gate.

Every macro has its clock pin at the control end of its pin edge. For the
inner macros it faces the centre column, and for the corner macros it faces
the channel. Each macro clock pin hangs on the leaf net of the register
nearest to it (see *Clock tree*).

The checkpoint is captured at a rising edge into the checkpoint register, in
the centre column, which is clocked through a gate on branch groups. The
address, enables and the word are then launched to the macros from
falling-edge registers placed beside the macro pins, and the macros write or
read at the next rising edge. The address and enables launch on every
falling edge. The word's launch registers fall with the gated checkpoint
clock, so they load only in the cycle after a capture. The long wire from the
centre to the launch
registers gets half a period, about 590 ps after the setup uncertainty. The
short wire from the launch registers to the pins gets the other half, about
535 ps after the uncertainty and the macro's 50 ps setup with its 10% derate.

The macros have a 50 ps hold requirement, 55 ps with the derate, and only a
typical view. A register launching on the same rising edge right beside the
pin would need hold buffers on every bit and would depend on the macro's
clock arriving no later than the register's. The half period between the
falling-edge launch and the capturing rising edge gives more than 500 ps of
hold margin, which covers any skew between the macro pins and the launch
registers. On the read side the output changes at least 196 ps (218 ps less
10%) after the edge, so the table registers need no hold fix either.

Clock gates are ``ICGx*_ASAP7_75t_L`` cells behind ``ssu_clock_gate``, one for
each pipeline register bank, for the checkpoint register and for the
counters. Each ORs the synchronized reset into its enable, so that a counter
whose event is idle still receives the clock that its synchronous reset
needs. Other registers, the pass-through register among them, are clocked
directly.

Clock tree
----------

.. list-table:: Clock tree settings
   :header-rows: 1

   * - setting
     - value
   * - clock wire estimate
     - M5 resistance and capacitance, in place of the platform's 51 mohm/um
   * - buffers
     - ``BUFx12_ASAP7_75t_SL`` only (SLVT)
   * - sink clusters
     - up to 20 sinks within 25 um
   * - wide leaves
     - a leaf net over 40 um across, driver included, split into groups of
       20 um; the leaf buffer keeps one group and each other group gets a
       buffer of its own on the net above, so no level is added
   * - macro clock pins
     - on the nearest register leaf, each through a buffer of its own
   * - levels
     - balanced across the clock gates
   * - clock routing layers
     - M4 to M7
   * - repair after the tree
     - setup at SS and hold at FF together, 40 ps setup and 10 ps hold margin

The platform's clock wire estimate lies far above the resistance of the M4 to
M7 layers that the tree routes on. The trunks run mostly on M5, so the tree
is planned with M5's values.

The clock pins of the eight checkpoint macros are taken off their nets
before the tree is built. On a branch of their own they were clocked well
ahead of their staging registers. Once the tree stands, each macro clock pin
joins the leaf net of the nearest register on the same clock, so that the
macro is clocked together with the launch registers beside it. The macros'
inputs launch on the falling edge, so their hold is met by half a cycle,
which covers any skew left between a macro and its leaf. Each macro hangs on
its leaf through a buffer of its own, because the macro's clock pin on the
leaf itself slowed the leaf's other clock pins to 91 ps of slew at SS.

Sign-off allows 60 ps of slew at every register clock pin at TT. With leaves
of 30 sinks within 50 um, run r10 had 202 pins over that, and the tree
builder's leaves of the small gated trees (hold-off counters and replay
records, about 200 registers each, spread along the table column) spanned up
to 97 um with their driver whatever the cluster settings. After the tree, we
therefore split every leaf net that spans more than 40 um, driver included:
its sinks are halved along the longer side until each group spans 20 um, and
each group gets a ``BUFx12_ASAP7_75t_SL`` at its centre. On the placement
of run r13 this took 36 nets and 150 buffers. With the macros' own buffers,
the worst register clock pin fell from 102 ps to 46 ps at SS with placement
parasitics, and read 47 ps after global route.

In r13 the group buffers hung below the leaf buffer, one level deeper than
the rest of the tree, and the pass-through registers behind them were
clocked up to 93 ps after the port registers' mean arrival at SS (the limit
is 62.5 ps). The leaf buffer now keeps the first group where the tree
builder put it, and each other group gets a buffer of the same size at its
centre on the net above, so every register keeps the depth that the tree
builder gave it. Where the leaf is driven by a clock gate, which cannot be copied this
way, the group buffers still hang below it. On r13's tree (variant without
the split) this split 36 nets with 114 new buffers.

The tree builder's own timing repair is skipped. The flow reads the SDC again
with the tree built, so that the port delays count from the registers' mean
clock arrival, propagates the clocks and then repairs setup and hold at SS
and FF in one pass before it legalizes the placement again.

Crossings
---------

Four groups of paths cross between ``core_clk`` and ``ring_clk``, and the
sign-off configuration declares each of them.

.. list-table:: Clock domain crossings
   :header-rows: 1

   * - scheme
     - from
     - why it is safe
   * - synchroniser
     - ``u_ring.request_toggle``, ``u_ring.acknowledge_toggle``
     - each toggle enters the other domain through an ``ssu_sync``
   * - qualified
     - ``u_ring.frame_write``, ``u_ring.frame_address``,
       ``u_ring.frame_data``
     - held from before the request toggle until the acknowledge returns;
       the core reads them only under ``core_access`` from
       ``u_ring.u_sync_request``
   * - qualified
     - ``u_ring.acknowledge_data``, ``u_ring.acknowledge_no_register``
     - held from before the acknowledge toggle until the next request; the
       ring node takes them only once ``u_ring.u_sync_acknowledge`` matches
       its request
   * - reset, functional mode only
     - ``rst_core_n``, ``rst_ring_n``
     - asynchronous at the port, each into one ``ssu_sync`` per clock domain

The SDC bounds the data paths in both directions and the paths from the reset
ports to one core period without clock latency, and cuts their hold checks.

Scan chains
===========

The flow swaps every flop for its scan twin after the floorplan, ``SDFH``
for a rising-edge flop and ``SDFL`` for a falling-edge one at the same drive.
The swap is done in the database, because ``scan_replace`` crashes on ASAP7.
The floorplan already counts each flop at its scan twin's area. ``scan_en``
drives every ``SE`` pin and the test enable of every clock gate. The ``SI``
pins stay tied low until the chains are stitched after global placement, and
the stitch replaces the RTL's ties on ``scan_out``.

.. list-table:: Chains
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 14
     - ``core_clk``
     - the ``core_clk`` flops, cut into 15 horizontal bands of equal count,
       chain 0 at the bottom
   * - 15
     - ``ring_clk``
     - every ``ring_clk`` flop

Inside a band the falling-edge flops come first, and the rising-edge flops
then take their bits half a cycle later, without a lockup latch. Inside
each edge the flops are grouped by the net on their clock pin (``core_clk``
itself or one clock gate's output), so that a chain passes from one branch
of the clock tree to another only a few times: a gated branch's clock
arrives later than the free one, and every shift path across branches needs
hold buffers. Each group runs east along the lower half of the band and back
west along its upper half, since both ends of a chain are on the west edge. A
synchronizer's second stage follows its first stage directly, so no chain
ends on a first stage and a first stage feeds only its second stage.

``SDFH`` and ``SDFL`` have only a ``QN`` output, so every stage inverts the
data. A bit reaches ``scan_out`` inverted once for each flop in its chain.
The stitch lists each chain's length, falling-edge count and end flops in
``scan_chains.rpt`` among the flow's reports.

.. list-table:: Scan port constraints
   :header-rows: 1

   * - ports
     - flow
     - sign-off, functional
     - sign-off, shift
   * - ``scan_en``
     - free, 500 ps against ``core_clk``, 8 cycles for setup
     - held at 0
     - held at 1
   * - ``scan_in[0]`` to ``scan_in[14]``
     - 500 ps against ``core_clk``, 8 cycles for setup
     - 500 ps against ``core_clk`` for hold; no setup check, since ``SI`` is
       not selected while ``scan_en`` is 0
     - 4,000 ps against the 10 ns ``core_clk``
   * - ``scan_out[0]`` to ``scan_out[14]``
     - 500 ps against ``core_clk``
     - 500 ps against ``core_clk``
     - 4,000 ps against the 10 ns ``core_clk``
   * - ``scan_in[15]``
     - 4,000 ps against ``ring_clk``, 8 cycles for setup
     - 4,000 ps against ``ring_clk``
     - 4,000 ps against ``ring_clk``
   * - ``scan_out[15]``
     - 4,000 ps against ``ring_clk``
     - 4,000 ps against ``ring_clk``
     - 4,000 ps against ``ring_clk``

The flow reads the functional SDC with ``scan_en`` left free, so that the
shift paths from one flop's ``QN`` to the next flop's ``SI`` are timed at
1.25 ns and get hold repair. ``scan_en`` changes only while the clocks
stand and ``scan_in`` matters only while shifting, so in the flow both get
eight cycles for setup (seven for hold), the 10 ns shift period. Without the
multicycle a chain head on the falling edge would have 125 ps after the port.
Sign-off holds ``scan_en`` at 0 in the functional mode and at 1 in the shift
mode, where both clocks run at 10 ns.

Routing
=======

Signals route on M2 to M7, and M1 carries cell pins only. M8 and M9 carry
power only. The clock tree routes on M4 to M7.

.. list-table:: Global routing layer adjustments
   :header-rows: 1

   * - layers
     - adjustment
   * - M2
     - 0.30
   * - M3
     - 0.25
   * - M4, M5
     - 0.20
   * - M6, M7
     - 0.10

Run r05 global-routed the r04 placement with 0.25 on every layer and ended
at 44 to 46% usage on M2 and M3 and at 23 to 32% on M6 and M7. M2 carries
most of the pin access, so it keeps more room for the detailed router, and
the upper layers take more of the demand.

Every estimate in the flow (placement, tree and global route) uses wire
resistance and capacitance per layer fitted to sign-off's extraction of
run r13, over the routed lengths and vias of 92,437 nets (run record
*rc-correlation*). The platform's values read the capacitance 8% to 31% low
on M2 to M7, and the global-route estimate missed the loop's long nets by
up to 145 ps. With the fitted values the long nets' capacitance agrees, and
their wire delay is still read about 12% fast, so the setup margin of 40 ps
stays. The post-route extraction already equals sign-off's.

Repair at global route is our own (``flow/grt_post.tcl``) rather than the
flow's. The flow's step timed with the constraints read at the clock tree
stage, and repaired setup and hold together. In runs r22 and r23 it ended
at -27.5 ps where sign-off read -89.5 ps on the routed database, and it
read the 19 pass-through hold misses that sign-off found as passing. Our
step reads the constraints again on the global route's parasitics, so that
the port budgets follow the clock arrival as sign-off measures it. It
repairs load and slew, then hold with the flow's 10 ps margin; setup is
repaired at placement and after the clock tree only. Each step legalizes
and global-routes again only what it changed. With
``PREROUTE_SETUP_REPAIR=1`` it also repairs setup with the 40 ps margin
after the slew repair, gives useful skew to the registers still within
50 ps (aiming at 60 ps, and only where the paths out of the register keep
60 ps), repairs setup again and then load and slew again, before the hold
repair; on the resistance-aware route of run r44 this took 99 minutes and
ended 3.8 ps worse than where the slew repair had left it, so it is off by
default.

Verification plan
=================

Testbench runs
--------------

The testbench drives the unit at 1.25 ns and 10 ns clocks and checks every
port against the reference model (``ssu_model``), which has a cluster model
on the output side. The cluster model keeps per-cluster pool occupancy,
returns credits, drives ``cl_empty`` with the required timing and asserts that
a new chain's queue is empty. Where a run asks for it, the cluster model
keeps flushed entries in their queues as long as the interface allows, and
asserts that no micro-op queues up behind one. Every run checks credit
conservation, so credits held plus credits in flight equal the pool.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
     - what it shows
   * - ``workload``
     - a full group every cycle with a realistic dependence mix, a phase in
       which every slot starts a chain, a leader with three followers beside
       four new chains, branches in half the slots, and clusters that issue
       at once
     - throughput, latency, the chain budget at C = 16, no cut at a second
       branch
   * - ``stalls``
     - gaps on ``rn_valid``, credits held back, pick waits, and groups with
       readers of a chain that starts across a cut
     - the skid register, stage D re-reading the tables while it waits,
       whole-group commit in A
   * - ``chains``
     - long single chains, frees in the cycle a slot extends the chain,
       ``cl_empty`` at its latest legal timing, traffic that writes and
       reads every register from every slot, and every register read from
       another cluster by every slot in every cluster and read there again
     - shared pools, the free blocked by an extension, the send hold-off,
       held bits after a copy
   * - ``branches``
     - branch-dense code, several branches in a group
     - one checkpoint per group with per-slot records, replay up to the
       named slot
   * - ``recovery``
     - requests in every cycle of the pipeline, during R2 to R4, with a
       write pending, in the cycle of a cut, and with ``rn_ready`` low and a
       group held, and a request while a group is on the ports that took
       the only free chains, each with a stale tail, followed by readers of
       those tails
     - the R1 to R5 timeline, withdrawal, credit conservation, stale tails
       cleared by the replay, flushed entries gone before the next group
       reaches their queues
   * - ``reset_core``
     - ``rst_core_n`` at 80 ns in each phase of a ring access (a ``HOLDOFF``
       write from an idle core, a counter read with credits out in every
       cluster), swept over the last byte of a read, and swept with the
       last byte of a ``HOLDOFF`` write across both edges of the reset
     - no lost or repeated ring access, status 2 while the core is in
       reset, the outcome of a write that meets a core reset (the
       interface, section Frames around a core reset), whole credit pools
       after the reset
   * - ``reset_ring``
     - ``rst_ring_n`` at 80 ns in each handshake phase, and after a
       ``CLEAR``
     - no ring access repeated or started by the reset
   * - ``reset_both``
     - both resets, overlapping and in both orders
     - the same, and ordering freedom
   * - ``ring``
     - every register, every counter read in full above 255 with its
       snapshot, every kind of event while counting is off, RW1C,
       ``CLEAR``, frames for other nodes, frames that arrive while the node
       waits on its handshake, two reads for the node back to back with a
       core reset swept across them, and every chain used once at
       ``HOLDOFF`` 0, 1, 3 and 7
     - the register map, the collision rules, frames during an access, a
       response cut by a *not ready* answer, and the send hold-off
   * - ``passthru``
     - random ``pt_in`` every cycle
     - ``pt_out`` equals ``pt_in`` one cycle later
   * - ``balance``
     - slot 0 new and slots 1 to 3 following with slots 4 to 7 new, and
       four extensions in the cluster that holds the first pick
     - no cut where the balance rule leaves room
   * - ``random``
     - everything mixed, seed 7
     - agreement with the model

.. list-table:: Figures from the testbench
   :header-rows: 1

   * - printed as
     - sign-off figure
     - from
     - bound
     - expected
   * - ``FIGURE groups_per_cycle``
     - ``bench_groups_per_cycle``
     - ``workload``
     - at least 1.0
     - 1.0
   * - ``FIGURE port_latency_cycles``
     - ``bench_max_port_latency_cycles``
     - every run that measures it, for groups that meet no stall
     - at most 6
     - 4
   * - ``FIGURE recovery_cycles``
     - ``bench_max_recovery_cycles``
     - ``recovery`` and ``random``
     - at most 5
     - 4

Mutants, coverage and gate simulation
-------------------------------------

The twelve runs together must catch 26 of 30 mutants drawn over all modules
and 14 of 20 drawn from control logic. Most control mutants (enables, state
bits, credit counters, the hold-off and the handshake toggles) should fail the
model comparison within a few cycles, and reset mutants should fail the three
reset runs. The same runs must reach 90% of lines and branches. Modules
without a procedure (the top, the clock gate and the macro wrapper) are held
to toggle coverage instead.

Every run is repeated on the synthesized and on the final netlist from random
and all-ones starts.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - what it does
     - figure and bound
   * - scan shift
     - simulates the final netlist in shift mode and passes a pattern
       through each of the 16 chains
     - chains that pass, 16 of 16
   * - four-state reset
     - an Icarus run of the RTL with unknown starting state, then a
       counter read after a reset taken while the counters are idle
     - unknown bits at the outputs and counters after reset, 0
   * - SLVT share
     - counts SLVT cells in the final netlist
     - SLVT instances over all instances, at most 25%
   * - utilization
     - reads the floorplan
     - cells and macros over the core, 47% at the start

Further checks are tied to rows of the design review: elaboration at
C = 14, 16 and 20, and a refusal at C = 240, whose checkpoint word is over
``CKPT_W`` (``tests/unit/elaborate_sizes.sh``), the placed slow-corner timing of stage A, the global-route
congestion map of the first placement, and the floorplan check of the
macro channel.
