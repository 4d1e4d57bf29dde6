=========================
Dupnitsa-SSU interface
=========================

This is what the unit shows at its ports and registers, complete enough to
verify from. Operation is described in *Dupnitsa-SSU strand steering unit*.
All ``core_clk`` ports are sampled and driven on the rising edge. C stands for
``CHAINS_PER_CLUSTER`` and Q for its queue index width.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.25 ns
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 ns, asynchronous to ``core_clk``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low, at least 80 ns
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low, at least 80 ns
   * - ``rn_valid``
     - in
     - 1
     - core
     - a group is offered on ``rn_uop``
   * - ``rn_ready``
     - out
     - 1
     - core
     - the unit can accept a group; a register output
   * - ``rn_uop``
     - in
     - 320
     - core
     - eight micro-ops, slot ``s`` at ``40*s``
   * - ``pt_in``
     - in
     - 768
     - core
     - pass-through bus
   * - ``pt_out``
     - out
     - 768
     - core
     - ``pt_in`` delayed by exactly one cycle
   * - ``cl_uop_valid``
     - out
     - 16
     - core
     - lane ``4*k + i`` is cluster ``k``'s i-th micro-op this cycle
   * - ``cl_uop``
     - out
     - 16 x (40 + Q)
     - core
     - lane ``n`` at ``(40 + Q) * n``: micro-op (40), queue index (Q)
   * - ``cl_copy_valid``
     - out
     - 8
     - core
     - lane ``2*k + i`` is cluster ``k``'s i-th copy this cycle
   * - ``cl_copy``
     - out
     - 8 x 11
     - core
     - copy records, lane ``n`` at ``11 * n``
   * - ``cl_uop_credit``
     - in
     - 4 x 3
     - core
     - micro-op entries freed this cycle, cluster ``k`` at ``3*k``
   * - ``cl_copy_credit``
     - in
     - 4 x 2
     - core
     - copy entries freed this cycle, cluster ``k`` at ``2*k``
   * - ``cl_empty``
     - in
     - 4 x C
     - core
     - bit ``C*k + q``: queue ``q`` of cluster ``k`` holds nothing
   * - ``rob_recover_valid``
     - in
     - 1
     - core
     - recovery request, one cycle
   * - ``rob_recover_tag``
     - in
     - 6
     - core
     - checkpoint tag of the branch
   * - ``rob_recover_slot``
     - in
     - 3
     - core
     - slot of the branch in its group
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring
     - register ring input, one byte a cycle
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring
     - register ring output
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains; outputs are low until the chains are stitched

Lanes of one cluster fill from the lowest, in slot order, with no gaps.
Micro-op and copy lanes are valid only in the cycle that their valid bit is
high. A micro-op and the copies that its sources need are on the ports in the
same cycle.

Cluster side
============

Clusters must:

- give back a micro-op or copy credit for each entry that leaves their pool,
  at most 7 micro-op and 3 copy credits a cycle;
- lower ``cl_empty`` for a queue in the cycle after a micro-op for it is on
  ``cl_uop`` and keep it low until the queue is empty;
- flush, on a recovery, every micro-op and copy younger than the branch,
  including those on the ports in cycle R1, and give back their credits;
- have removed the flushed entries from their queues by the end of cycle R9,
  since the first micro-op sent after the recovery can be on the ports in
  R10 and go to a queue that held one of them.

Register ring
=============

The ring carries frames of five bytes, one byte in each cycle in which
``ring_in_valid`` is high. Bytes of one frame need not be in consecutive
cycles. The ring master leaves at least 16 ``ring_clk`` cycles between the
last byte of a frame and the first byte of the next. After ``rst_ring_n`` rises, the master sends no byte
before the third ``ring_clk`` edge.

.. list-table:: Frame
   :header-rows: 1

   * - byte
     - field
     - meaning
   * - 0
     - command
     - 1 read, 2 write, 3 response; any other value is forwarded unchanged
   * - 1
     - hop count
     - the node that sees 0 is the target; others forward the frame with the count less one
   * - 2
     - address
     - register address
   * - 3
     - data
     - write data; the read data in a response
   * - 4
     - status
     - 0 from the master; 1 done, 2 not ready, 3 no such register

The target node holds the frame until the access is done and then forwards it
as a response (command 3) with the data and status filled in. Frames that are
not for the node (command 1 or 2 with a hop count above 0, or any other
command) are forwarded from the node's output register. A frame of any other
command leaves one cycle after each byte arrives. The command byte of a read
or write waits for its hop count and leaves at the edge that takes it; the
hop count, less one, and the bytes behind it leave two cycles after they
arrive, or one cycle after a gap in the input. No path runs from
``ring_in_valid`` or ``ring_in_data`` to the ring outputs without a register. A frame for the node
while the core is in reset, or while the ring half of the handshake is still
in reset, is answered with status 2 and its data unchanged. A frame cut short
by a ring reset is lost.

Frames during an access
-----------------------

The master's gap keeps every frame clear of an access in progress, but a frame
that comes sooner still has a defined outcome. Take a frame for the node whose
last byte is taken at edge L, and let R be the edge at which the command byte
of its response leaves, 3 or 4 cycles after L. The access itself always uses
this frame's fields, because the core half takes them before the next ring
edge. A second frame whose first byte arrives after L, while the node waits on
the handshake or sends the response, is handled as follows:

- The response holds the output register at R to R + 4. A byte of the second
  frame that would leave at one of these edges is dropped, and its other bytes
  leave at the edges given above.
- A frame for another node, or with a command other than read or write,
  changes neither the access nor its response.
- A read or write for the node is carried out and answered as a frame of its
  own. Its command, address and data replace those of the first frame as they
  arrive, so the first response can carry them, as the table shows.
- A response starts at the edge of its answer even when the first response is
  still leaving. Its command byte then takes the place of the first
  response's byte due at that edge, and the rest of the first response is
  never sent. After a handshake the second response starts at R + 4 at the
  earliest and replaces only the status byte, but a *not ready* answer can
  come at once (see Frames around a core reset) and cut the first response
  from R + 1 on.

.. list-table:: First response when a read or write for the node follows
   :header-rows: 1

   * - byte
     - leaves at
     - content
   * - command
     - R
     - 3
   * - hop count
     - R + 1
     - 0
   * - address
     - R + 2
     - the second frame's address if its address byte was taken by edge
       R + 1, otherwise the first frame's
   * - data
     - R + 3
     - the second frame's data if its data byte was taken by edge R + 2.
       Otherwise the data read by the access (for a write, the register as it
       stood before the write) when the command is a read, and the first
       frame's data byte when it is a write. The command is the second
       frame's if its hop count was taken before edge R, otherwise the first
       frame's.
   * - status
     - R + 4
     - the status of the access

For example, take a write of 6 to ``HOLDOFF`` followed by a read for the next
node with no gap, so that the read's bytes are taken at L + 1 to L + 5, and a
handshake of 3 cycles (R = L + 3). The response is 3, 0, 2, 6, 1 at R to R + 4.
The read's command byte leaves at L + 2, ahead of the response, and its other
four bytes would leave at L + 3 to L + 6, so all four are dropped.

If the second frame is instead a read of ``CTRL`` for the node, with data
byte 0x5A, and the ring half of the handshake is in reset when its last byte
is taken at L + 5, it is answered at once. With R = L + 3 the output from R
is then 3, 0, 3, 0, 1, 0x5A, 2, and the first response is cut after its hop
count.

Frames around a core reset
--------------------------

``rst_core_n`` reaches each half of the handshake through its own two-stage
synchronizer, so the halves enter and leave a core reset at different times.
The core half is in reset from the second ``core_clk`` edge after the fall,
and from then on it carries out no access. The ring half is in reset from the
second ``ring_clk`` edge after the fall, 10 to 20 ns later, until the second
``ring_clk`` edge after the rise. A frame for the node whose last byte is
taken while the ring half is in reset is answered *not ready* at once. A
frame whose handshake has not completed when the ring half enters reset,
including one whose last byte is taken at that edge, is answered *not ready*
at the next edge. The reset puts the configuration back to its reset values,
which also undoes any access that the core half made before it entered
reset.

The outcome therefore depends only on the edge that takes the frame's last
byte, measured from the edges of ``rst_core_n``:

.. list-table::
   :header-rows: 1

   * - last byte taken
     - status
     - a write
   * - more than two ``ring_clk`` cycles before the fall
     - 1
     - carried out, then undone by the reset
   * - one to two cycles before the fall
     - 1 or 2, by the clock phases
     - carried out, then undone by the reset
   * - less than one cycle before the fall
     - 2
     - carried out or not, and undone by the reset either way
   * - from the fall to one cycle after the rise
     - 2
     - not carried out
   * - one to two cycles after the rise
     - 2 or 1, by the clock phases
     - carried out exactly when the status is 1, and it then stands
   * - more than two cycles after the rise
     - 1
     - carried out, and it stands

So a write stands after a core reset exactly when it is answered done and its
last byte was taken after ``rst_core_n`` rose. For example, a write of 7 to
``HOLDOFF`` whose last byte comes 30 ns after the fall of an 80 ns reset is
answered 2, and ``HOLDOFF`` reads 2 after the reset.

Registers
=========

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ``ID``
     - RO
     - 0xD5
     - identifies the unit
   * - 0x01
     - ``CTRL``
     - RW
     - 0x01
     - bit 0: counters enabled
   * - 0x02
     - ``HOLDOFF``
     - RW
     - 0x02
     - bits 2:0: send hold-off in cycles; 0 reads and acts as 1
   * - 0x03
     - ``CLEAR``
     - WO
     - 0
     - writing bit 0 as 1 clears every counter; reads as 0
   * - 0x04
     - ``STATUS``
     - RW1C
     - 0
     - bit 0: a credit return went above the pool; bit 1: a group waited for picks
   * - 0x10 to 0x13
     - ``GROUPS``
     - RO
     - 0
     - groups accepted
   * - 0x14 to 0x17
     - ``UOPS``
     - RO
     - 0
     - micro-ops sent
   * - 0x18 to 0x1B
     - ``COPIES``
     - RO
     - 0
     - copies sent
   * - 0x1C to 0x1F
     - ``CUTS``
     - RO
     - 0
     - cycles in which stage P held back a slot, including cycles in which it
       sent none and cycle R1
   * - 0x20 to 0x23
     - ``PICK_WAITS``
     - RO
     - 0
     - cycles in which a group waited in stage A for picks
   * - 0x24 to 0x27
     - ``RECOVERIES``
     - RO
     - 0
     - recovery requests taken
   * - 0x28 to 0x2B
     - ``CHECKPOINTS``
     - RO
     - 0
     - checkpoint words written, including those of groups that a later
       recovery flushes before they reach the ports

Counters are 32 bits, little endian, and wrap. An event is counted at the
edge after the cycle in which it happens. Each counter has its own snapshot:
reading the lowest byte of a counter copies the whole counter into it, and the
other three bytes read from that snapshot. Bits that a register's row does not
name read as 0, and writes to them are ignored. Any other address reads 0
with status 3, and a write to it or to a read-only register is ignored with
status 3.

Meeting requests
================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - recovery request in the cycle after a branch group's commit, when its checkpoint is captured
     - that checkpoint is dropped and not counted; the read for the recovery goes ahead
   * - recovery request in a later cycle
     - the group's checkpoint is written and counted before the read
   * - second request during a restore (R2 to R4)
     - the restore starts again at R2 with the new tag and slot
   * - request in the cycle a group is accepted
     - that group is discarded
   * - request in the cycle a group is cut
     - the part on the output registers in R1 is delivered; the rest is discarded
   * - request while a group is on the output registers
     - that group counts as delivered; nothing is loaded at the end of R1
   * - request while rename holds an unaccepted group
     - rename withdraws it; it is never accepted
   * - a chain frees in the cycle a slot extends it
     - the extension wins and the chain stays busy
   * - two slots of a group target one tail
     - the older extends it, the younger starts a new chain
   * - credits returned in the cycle they are consumed
     - both count at that edge
   * - ring access while the core is in reset
     - answered with status 2 (not ready); nothing changes
   * - ring write to ``STATUS`` in the cycle the core sets a bit
     - the set wins; the bit stays 1
   * - ring write to ``CLEAR`` at the edge where a counter counts
     - the clear wins; that count is lost (a count lands one edge after its event)
   * - cluster of a new chain, and which free chain it gets
     - the order is free, within the rules of the specification
