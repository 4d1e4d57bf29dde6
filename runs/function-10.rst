=======================================================
function-10: mutants on the RTL with stage W
=======================================================

``signoff run signoff/ssu.toml --only lock,design,bench,coverage,mutants``
on the RTL with stage W and the event placement, three times.

.. list-table::
   :header-rows: 1

   * - commit
     - threads
     - bench, coverage
     - mutants
     - survivor
   * - ``e4ba369``
     - 4
     - 16 of 16; 100% of lines and branches
     - 30 of 30, 20 of 20
     - none
   * - ``ab49c65`` (copies behind the steer register, later withdrawn)
     - 3
     - 16 of 16; 100% of lines and branches
     - 29 of 30, 20 of 20
     - 29: ``clear |= ~replay & w_extend_source[j][a]`` stuck at 1 for
       register 31
   * - ``b3a5380`` (head RTL, bench with ``tail_kept_sweep``)
     - 4
     - 16 of 16; 100% of lines and branches
     - 29 of 30, 20 of 20
     - 14: the same term stuck at 0 for register 43

The mutants are drawn from the RTL, so each commit gets its own set. Both
survivors sit in stage W's tail clear for a register read by the group in W.
Survivor 29 clears the tail of a register that a slot reads without
extending its chain; the bench's ``chains`` run now sweeps every register
through that case (``tail_kept_sweep``, commit ``b3a5380``) and fails on a
copy of the RTL with the mutation (15 errors, the first
``ERROR steering: group 21377 slot 0 went to chain 7 ... src0 31/1``).
Survivor 14 keeps the tail of a register through which a slot extends its
chain, so a reader two groups later would extend a chain whose tail has
moved. No bench case had it at the time of the run.

Each run ends SIGNOFF PARTIAL (exit 0), 5 passed, and simulates the twelve
runs in about 7 minutes beside the flow runs r37 and r38.
