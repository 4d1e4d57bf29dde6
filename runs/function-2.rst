==========================================================
function-2: bench and mutants with the exact free model
==========================================================

The CI script's own ``signoff run --only lock,design,bench,mutants``, on a
clean clone of commit ``d7f6020`` with an empty home folder. Output in
``function-2/summary.txt``.

The bench model now works out the edge at which every chain frees, from
the micro-ops it received, its own ``cl_empty`` drive and the ``HOLDOFF`` it
wrote, and bounds the cycle in which each group commits in stage A. A reader
is then held to extend its chain or to start a new one exactly, except where
the group stalled across the free edge and the ports cannot show which cycle
it committed in. A directed test in ``chains`` times 64 groups that wait for
picks behind a chain that frees.

All twelve runs pass in 9.8 s of simulation, with the same figures as
function-1 (1.00 groups a cycle, 4 cycles of latency, 4 cycles of recovery).
The mutant check passes with 27 of 30 caught in the draw over all modules
and 19 of 20 in control logic. Mutant 30 (a late free of chain 16) is now
caught by ``chains``. The survivors are 21 and 25 (the chain table's tail
fields, as in function-1), 24 (a gate of the cluster rank that the netlist
shows computes the same function with the mutant) and 105 (see function-1).

The directed test found one place where the RTL is a cycle slower than the
specification read. A group that waits for picks is planned again in a
registered step, so it reaches the ports at the fifth edge after the free
that gives it its last pick, not the fourth. The specification now says so.
