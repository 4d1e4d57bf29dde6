==========================================================
alloc-equiv: registered candidates against the frozen RTL
==========================================================

The third attempt at setup at SS is a change to the RTL of stage A (commit
``5d86b62``, see the specification, section Outline). Stage A used to form
each source's candidate bit from the live bits of the previous group's write
record and of its own table reads, an eight-way select and a multiplexer in
front of the claims. The candidate is now a register, and its next value is
formed in the cycle before for each way the edge can go.

The change is meant to keep every output of ``ssu_alloc`` as it was, so we
ran the unit beside its copy at the last frozen commit (``d4a498a``) on
random inputs and compared the outputs at every cycle
(``tests/unit/alloc_equiv_run.sh``). The inputs are random and not always
legal for the block (register ranges from 4 to 64, empty rates from 0 to
100%, flushes, recovery, restores, replays and resets at random), which is
the point: the two copies must agree on any input sequence. The steer
register is compared while valid and the checkpoint word at a write, since
nothing reads them otherwise.

.. code-block:: text

   REFERENCE=d4a498a tests/unit/alloc_equiv_run.sh
   2000000 cycles, 1248241 steer transfers, 183985 pick waits, 0 mismatches
   PASS alloc_equiv_tb

A copy in which a waiting group's candidate ignores the chain free, 200,000
cycles (``alloc-equiv/bad_input.txt``):

.. code-block:: text

   200000 cycles, 121666 steer transfers, 22912 pick waits, 170852 mismatches
   FAIL alloc_equiv_tb

The first version of the testbench drove its inputs at the rising edge. The
gated clocks of the stage A registers then sampled the new inputs a delta
later than the ungated candidate registers, and the copies disagreed from
cycle 6 on, while the same testbench with two identical copies agreed. The
inputs now change at the falling edge.

The bench (``make bench``) gives the same log as the frozen RTL in all twelve
runs, line for line apart from file paths and wall times, so the nine runs
that fail the exact commit-edge check fail it at the same groups. Review
faults S2 and R8 touch the changed lines. Their patches were rewritten for
the new code and both still fail their runs (S2: ``chains`` at edge 1195,
a steering error; R8: ``stalls`` at edge 95, a missing copy).

This is a simulation, not a proof. A sequential equivalence proof would need
the invariant that the candidate register equals the old combinational
candidate whenever stage A holds a group, which we did not write.
