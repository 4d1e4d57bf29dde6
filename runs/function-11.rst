=======================================================
function-11: mutants on the shortened allocation loop
=======================================================

``signoff run signoff/ssu.toml --only lock,design,bench,coverage,mutants``
(``make check-function``) on the RTL of the seventh change after the freeze
(specification, section Outline), twice.

.. list-table::
   :header-rows: 1

   * - commit
     - threads
     - bench, coverage
     - mutants
     - survivor
   * - ``ba56b9f`` (RTL of the change, in the work tree before its commits)
     - 4
     - 16 of 16; 100% of lines and branches
     - 29 of 30, 20 of 20
     - 31: ``clear |= ~replay & w_extend_source[j][a]`` stuck at 1 for
       register 31, one slot and source field
   * - ``fbbfa4c`` (bench with ``kept_tail_slot_sweep``)
     - 3
     - 16 of 16; 100% of lines and branches
     - 30 of 30, 20 of 20
     - none

Survivor 31 is the fault of function-10's survivor 29 in another unrolled
iteration: the tail of register 31 is cleared whenever one slot of the
group in stage W names it in one source field, extension or not. The
existing ``tail_kept_sweep`` names the register from slots 0 and 1 only.
The ``chains`` run now names every register from every slot through each
source field without extending its chain, and reads it alone zero, one and
two groups later (``kept_tail_slot_sweep``). On copies of the RTL with the
clear forced for every slot and field of register 31, for slot 5's src0
alone and for slot 0's src0 alone it fails (for slot 5: ``ERROR chains:
group 24050 slot 5 reads r31 alone and went to chain 29, but should extend
chain 26``), the old bench passes the slot 5 copy, and the RTL passes.

Both runs end SIGNOFF PARTIAL (exit 0), 5 passed; the bench figures are 1.00
groups a cycle, a port latency of 4 cycles and a recovery of 4 cycles, with
no group late or early.
