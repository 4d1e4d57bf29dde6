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
     - 16, accepted range 14 to 20
   * - chains, 4 x C
     - 64
   * - queue index width, ceil(log2 C)
     - 4 (5 above 16)
   * - chain number width: cluster (2 bits, high) and queue index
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

A chain is named by its cluster and queue index, ``{cluster, queue}``.
``CHAINS_PER_CLUSTER`` is a constant of the package ``ssu_pkg`` and moves the
area most. The chain budget below bounds it from below and the checkpoint width
from above.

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
pick register, two per cluster (``PICKS_PER_CLUSTER``). A new chain is always
empty and not busy. If the group needs more new chains than there are valid
picks, it waits whole in stage A and tries again in the next cycle.

Which cluster a new chain goes to is chosen for balance. A slot that starts a
new chain (a leader) is charged with its in-group followers, the younger
slots of the group that join its chain. Leaders are placed in slot order, each
in a cluster with a pick left and room for the leader and its followers, where
room is four less the micro-ops that the group already sends there. When no
cluster has room, the leader goes to a cluster with a pick left and the most
room, and stage P then cuts the group. The exact choice is the
implementation's; the interface document lists the outcomes that are fixed.
For example, slot 0 starts a chain, slots 1 to 3 each extend the slot before,
and slots 4 to 7 each start a chain: slot 0 goes to a cluster with room 4, and
slots 4 to 7 go to the other three clusters, so the group is not cut.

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
needed, which happens after a recovery (copy bits of replayed slots stay
clear) and for a second reader of one value in one group. The held bits are
updated for the next group.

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
rest waits in a one-group buffer in P and goes first in a later cycle.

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

Checkpoints
-----------

A group that carries one or more branches writes one checkpoint, at the
address given by the tag of its oldest branch. The checkpoint is the steering
state as it stood before the group plus a record per slot. It is complete when
stage A commits the group and is written at the end of stage P, before the
group can reach the output register.

.. list-table:: Checkpoint word
   :header-rows: 1

   * - bits (C = 16)
     - bits (C = 20)
     - content
   * - 0 to 703
     - 0 to 767
     - strand table, entry ``r`` at ``r * (CHAIN_W + 5)``: held (4, low), tail, chain
   * - 704 to 1215
     - 768 to 1407
     - chain table, entry ``c`` at 8 bits each: tail register (6, low), tail valid, busy
   * - 1216 to 1335
     - 1408 to 1535
     - slot records, 8 x (chain, dest (6), new chain, dest valid, valid)
   * - 1336 to 2047
     - 1536 to 2047
     - written as zero

At 20 chains per cluster the word needs 1,536 of the 2,048 bits, so it fits.
The send hold-off, the credits and the in-flight state are live and are not
part of the checkpoint. Word bit ``i`` lies in macro ``i / 256`` at bit
``i % 256``; all eight macros share one address.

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
group has consumed credits. A checkpoint write still pending in R1 is dropped.
A second request during R2 to R4 restarts the sequence with its own tag and
slot. A request cancels a group that is waiting on ``rn_uop`` and has not been
accepted: rename must withdraw it and may drop ``rn_valid`` even though
``rn_ready`` was low. The figure ``recovery_cycles`` counts the edges from the
one that ends R1 to the one that accepts the next group, which is 4.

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
     - in-group producer matrix, in-group targets, claims and followers; strand table reads for 16 sources, repeated in every cycle the group waits
   * - A
     - E2
     - correction for the group committed in the previous cycle, tail test, external claims, new-chain placement, copies, and the table update for the whole group
   * - P
     - E3
     - port limits, credits and the cut, lane packing, checkpoint staging
   * - O
     - E4
     - output registers at the south edge

A group that meets no stall is on the cluster ports from E4, so its latency is
four cycles against the limit of six. The allocation loop (stage A) closes in
one cycle because the next group's targets depend on what this one claims and
picks. Port limits and the cut sit in P, which stalls the front through a
register.

Chain budget
------------

With the cluster issuing at once, a chain picked in cycle t is busy from t+1,
on the ports in t+3, and its queue is seen empty in t+5; it is picked again for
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
     - configuration and counters, the whole core domain

Each reset must be held low for at least 80 ns, which is eight ``ring_clk``
cycles and 64 ``core_clk`` cycles. That covers the two synchronizer stages
in the other domain and both handshake halves with margin. No port accepts a
transfer while the logic behind it is in reset: ``rn_ready`` is low, the
output valids are low, and a ring frame for the node while the core is in
reset is answered with the status *not ready*.

Scan is full. Flops are swapped to ``SDFH``/``SDFL`` after synthesis and
stitched into 16 chains by placement, one clock domain per chain, with
falling-edge flops at the head of their chains. Clock gates are
``ICGx*_ASAP7_75t_L`` behind ``ssu_clock_gate`` with the test enable on
``scan_en``. They gate the pipeline register banks on valid, the checkpoint
registers on branch groups, and the counters. The pass-through register is not
gated.
