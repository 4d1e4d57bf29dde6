===================================================================
function-5: ring frames during an access, and exact commit edges
===================================================================

Runs on the RTL of ``6e1f17a`` (unchanged up to ``03e4e07``) with the bench,
ring testbench and interface changes that this record describes. We made
four runs:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - mutants, bench with the ring additions only
     - ``signoff run signoff/ssu.toml -j 2 --only lock,design,bench,mutants``
       on an export of ``6e1f17a`` whose ``tb/ssu_tb.sv`` carries the ring
       additions and none of the timing model
     - PASS: bench 16 of 16 items, mutants 30 of 30 (2 and 23 proved
       equivalent) and 20 of 20
   * - bench, final
     - ``signoff run signoff/ssu.toml -j 2 --only lock,design,bench`` on the
       working tree
     - FAIL: 7 of 16 items, 9 of the 12 runs fail the new timing check
   * - ring testbench
     - ``tests/unit/ring_run.sh``, and again with ``RING_RTL`` set to a copy
       of ``ssu_ring`` carrying mutant 105
     - PASS (540 overlapping pairs); FAIL with mutant 105 (15 errors)
   * - proof of mutant 23
     - ``runs/mutant-23-eqy/run.sh`` and ``run.sh 2 3``
     - PASS; FAIL on the non-equivalent copy, as it should

The mutant run used an export because the mutant check needs every run to
pass on the real RTL, and with the timing check of the last section nine of
them do not. The export has no lock file beside it, so sign-off listed
``lock`` as not applicable there. Its output folders and every other build
are under ``build/``.

Survivor 105
============

The mutant reloads ``frame_write`` from ``held_command[1]`` at every ring edge
whose input byte is zero, valid or not. ``held_command`` takes the command of
every read or write that arrives, for any node. A read or write that starts
right behind a frame for the node, followed by a zero byte before the
answer, therefore flips the write flag of the waiting access, and at the
answer the response's data byte is then loaded as for the other command.

The interface now defines what the node does with a frame that arrives while
it waits on the handshake or sends its response (the interface, section
Register ring, Frames during an access). We read it from ``ssu_ring``: the
response holds the output register for its five edges and drops any
forwarded byte due at them, a frame for another node changes nothing, and a
read or write for the node is carried out on its own while its address and
data bytes, as far as they have arrived, show up in the first response.

``ring_tb`` sends 540 such pairs, every second-frame kind at 1 to 10 cycles
behind the first frame with 0 to 2 idle cycles inside it, and compares every
output byte and its edge with the interface's rules. The top-level bench's
``ring`` run sends five pairs, two of them with a zero idle byte right after
the second command. Mutant 105 fails both; in the sign-off run it is caught by
``test=ring``:

.. code-block:: text

   [34400] ERROR ring: frame 01 01 00 00 at 1 cycles behind 02 00 02 06 came out as 3:03 4:00 5:02 6:05 7:01 (cycles after the first frame's last byte)
   [34680] ERROR ring: frame 02 03 00 00 at 1 cycles behind 01 00 00 3c came out as 3:03 4:00 5:00 6:3c 7:01 (cycles after the first frame's last byte)

A second response that takes the first one's status cycle needs an answer 4
cycles after the last byte and a second frame without gaps. It did not occur
in these runs, so that part of the interface is read from the RTL and not
simulated.

Survivor 23
===========

``run.sh`` proves with eqy that ``ssu_depend`` with the mutated copy of the
rank term equals the original at every one of its 1,775 partitions, so at its
ports too (record in ``mutant-23-eqy/record.rst``). The mutant run above also
proved mutant 23 equivalent with sign-off's own proof this time, where
function-4's attempt ran out of time.

Commit edges
============

The bench accepted a group waiting for picks at 4 or 5 edges after the free
that gave it its last pick, and kept two views of a reader whenever its group
stalled across the free edge of the reader's chain. The model now works out
every group's commit edge from the specification: the accept edge, the group
ahead in the input register and stage A, the steer register, which is free
once stage P has taken the group ahead, and the picks. A group commits in its
first cycle in stage A when it has no more new chains than valid picks, and
later against picks registered one cycle before. Valid picks are counted per
cluster as two at most from the chains that were not busy in the cycle before,
less those taken at the edge, using a busy history of every chain. Stage P
takes the group once the cut buffer has sent the group ahead, and its first
micro-ops reach the ports at the next edge unless the credits leave no room
for its first slot, which the model also tracks.

The tail test then reads exactly the busy bits of the cycle before that
commit edge, so the second view is gone except for a chain restored by a
recovery and for a ``HOLDOFF`` write racing a reset. The bench checks every
group's first edge on the ports against the model, and the waiting group of
``chains`` against 5 edges exactly, which it meets.

On the real RTL the timing check fails in 9 of the 12 runs, and we keep it as
a listed failure. Only ``workload``, ``branches`` and ``balance`` pass. Over the
other runs 459 groups reached the ports later than the model allows and one
earlier, and ``stalls`` and ``recovery`` also fail the steering check (21 and
2 slots). From the bench check of the final run:

.. code-block:: text

   FAIL  bench        7 of 16 items passed, 235 s
   fail run/test=chains: BENCH FAIL 4 errors, after: [2033] ERROR timing: group 1225 (accepted at edge 2028, stage A from 2029) reached the ports at edge 2033; the specification commits it at 2030 with 1 new chains against 7 valid picks and sends it at 2032
   fail run/test=stalls: BENCH FAIL too many errors, after: [5948] ERROR timing: group 2246 (accepted at edge 5942, stage A from 5943) reached the ports at edge 5948; the specification commits it at 5944 with 5 new chains against 5 valid picks and sends it at 5946

The cause is stage A's plan. Stage D plans every leader's pick as if all eight
picks were valid, so a group waits whenever a planned pick is missing, even
with more valid picks than new chains. Its replan then uses leaders two
cycles old, so the wait can last two cycles. The specification has a group
wait only while it needs more new chains than there are valid picks, and the
replan cost one cycle. To check that the model is right and not the RTL
wrong, we bound a probe of ``u_alloc`` into an analysis build (not committed)
and compared the commit edges it printed with the model's over all 12 runs:

.. list-table::
   :header-rows: 1

   * - commits
     - groups
   * - at the model's edge
     - 41,946
   * - later, after a stage A cycle with no fit and enough valid picks
     - 610
   * - other, each behind a group of the row above whose extra wait was hidden
     - 2

The one earlier group and the steering failures follow from the same waits.
A group whose extra wait ends before stage P is free for it, while the cut
buffer still sends the group ahead, reaches the ports on time, so the timing
check misses it, and the model then places the group behind it a cycle or two
early. The steering check catches such a group when a reader's chain frees in
between, as in ``stalls`` (group 2310, committed at 6072 where the
specification has 6070, and sent at 6082). Once one slot of a group fails,
the slots after it fail too. Either the plan or the specification's wait
rule has to change; the bench stays as it is.

Figures
=======

.. list-table::
   :header-rows: 1

   * - item
     - function-4
     - function-5
   * - bench items
     - 16 of 16
     - 16 of 16 with the ring additions, 7 of 16 with the timing check
   * - mutants, all modules
     - 29 of 30
     - 30 of 30 (2 more proved equivalent)
   * - mutants, control logic
     - 19 of 20
     - 20 of 20
   * - survivors
     - 23, 105
     - none
   * - ring testbench
     - PASS, no overlapping frames
     - PASS, 540 overlapping pairs
   * - waiting group after its last free
     - 4 or 5 edges
     - 5 edges
   * - reader of a chain freeing while its group stalls
     - either outcome
     - the outcome at the model's commit edge

Verilator's wall time over the 12 runs was 8.7 s in the mutant run's bench
and 13.9 s in the final bench run.

Not run: coverage and the gate-level runs, and the mutant check with the
timing check in place, which cannot pass while the runs fail. The verification
plan's row for the ``ring`` run in the specification does not yet mention the
overlapping frames.
