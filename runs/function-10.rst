=======================================================
function-10: mutants on the RTL with stage W
=======================================================

``signoff run signoff/ssu.toml --only lock,design,bench,coverage,mutants``
on the RTL with stage W and the event placement, four times.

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
   * - ``ee78a28`` (bench with ``extended_tail_sweep``)
     - 6
     - 16 of 16; 100% of lines and branches
     - 30 of 30, 20 of 20
     - none
   * - ``ee78a28`` (bench with ``extended_tail_sweep``)
     - 6
     - 16 of 16; 100% of lines and branches
     - 30 of 30, 20 of 20
     - none

The mutants are drawn from the RTL, so each commit gets its own set. Both
survivors sit in stage W's tail clear for a register read by the group in W.
Survivor 29 clears the tail of a register that a slot reads without
extending its chain; the bench's ``chains`` run now sweeps every register
through that case (``tail_kept_sweep``, commit ``b3a5380``) and fails on a
copy of the RTL with the mutation (15 errors, the first
``ERROR steering: group 21377 slot 0 went to chain 7 ... src0 31/1``).
Survivor 14 keeps the tail of a register through which a slot extends its
chain, so a reader two groups later would extend a chain whose tail has
moved. It is narrower than the line suggests: the fault sits in one
unrolled iteration, slot 4's source 1, and the existing sweep extends
through slot 0's source 0 only. The ``chains`` run now extends every
register's chain from every slot through each source into another register
and reads the old tail alone one and two groups later
(``extended_tail_sweep``, commit ``ee78a28``). It fails on a copy of the RTL
with that fault (6 errors, the first ``ERROR steering: group 22937 slot 4
went to chain 3 ... src0 43/1``) and passes on the RTL. On ``ee78a28`` the same sign-off run
at 6 threads gives 16 of 16 bench items, 100% of lines and branches and 30
of 30 and 20 of 20 mutants with no survivor (``build/signoff/function-12``).

Each run ends SIGNOFF PARTIAL (exit 0), 5 passed, and simulates the twelve
runs in about 7 minutes beside the flow runs r37 and r38.
