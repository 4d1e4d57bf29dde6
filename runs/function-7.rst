=====================================================
function-7: the bench checks for review rows U6 to U8
=====================================================

``signoff run signoff/ssu.toml -j 2 --only lock,design,bench``, before and
after the bench and document changes of commit ``df82d4b`` (RTL unchanged),
each in a build folder of its own. The three rows were closed in the
documents, since the RTL already behaves safely in each case, and each gets
a directed case in an existing run:

* U6, ``ring``: two reads for the node back to back with an 80 ns core
  reset whose fall is swept over 11 points. Every output is matched byte by
  byte against the answers the interface allows. 5 points cut the first
  response (3 at R + 2, 2 at R + 3), 2 more at R + 4, and 4 do not overlap.
  The cut at R + 1 needs a 4-cycle handshake, which this run's clock phase
  does not give, so it is not exercised.
* U7, ``recovery``: clusters keep the flushed entries through cycle R9, and
  in each of 4 rounds the next group's four micro-ops reach the queues of
  the flushed slots in R10 (16 in all) without queueing behind one.
* U8, ``recovery``: the replay starts chains whose stale tails are in the
  restored table, and 16 readers of those registers start new chains.

Each check was seen to fail once on a bad input, in a copy that was not
kept: the U6 expectation changed to the rule first proposed (no second
response before R + 4) failed ``ring`` at 5 points; the flush deadline
moved to R10 failed ``recovery`` in every round; a copy of the RTL whose
replay leaves the tail bits failed the U8 check in every round once the
case was moved to the front of the run.

.. list-table:: Bench, before and after
   :header-rows: 1

   * - runs
     - before
     - after
   * - workload, balance, branches
     - pass
     - pass
   * - the other nine
     - fail on the exact commit-edge check (pending rows)
     - the same error lines; the new checks pass in ``ring`` and
       ``recovery``

Ten of the twelve run logs are byte-identical before and after; in
``recovery`` and ``ring`` the same errors appear, later in the longer runs.
The figures stay at 1.00 groups a cycle, latency 4 and recovery 4.
Coverage and mutants were not run, since the nine failing runs stop them.
