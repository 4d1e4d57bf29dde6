==========================================
function-1: bench and mutants on the RTL
==========================================

``signoff run signoff/ssu.toml --only lock,design,bench,mutants`` at commit
``41570db`` (RTL as in r04). Output in ``function-1/summary.txt``.

All twelve bench runs pass, together in 8.8 s of simulation. The workload
gives 1.00 groups a cycle, every run 4 cycles of port latency, and the runs
that recover at most 4 cycles from request to the next accepted group.

The mutant check passes. Of the 30 mutants drawn over all modules, 26 are
caught (bar 26), and 19 of the 20 in control logic (bar 14). The first draw,
on the bench of commit ``69e4350``, caught 17 and 15. The bench then gained
tags handed out 32 apart, sweep traffic over all 64 registers, a copy check
held to the chain's cluster, full counter reads above 255 with snapshot
checks, every chain used at four ``HOLDOFF`` values and a core-reset sweep
over a ring access.

Survivors
=========

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no bench run sees it
   * - 21, 25, 31
     - the chain table's tail register and tail-valid bit (touch and
       restore)
     - these fields are written into the checkpoint word and restored
       into themselves, and nothing else reads them: steering uses the
       strand table's tail bit. They look like dead state, which a proof
       should settle before they are removed for area.
   * - 30
     - ``table_update`` stuck at 1 in the chain-touch term of chain 16
     - the extra touch marks chain 16 busy only while it is free as a
       current pick or about to free, so it frees a cycle later. The model
       allows a free to come late, so this is not visible without a
       cycle-exact free model.
   * - 105
     - ``frame_write`` recaptured on any zero byte while a command is held
     - it recaptures the same frame's command, and could only differ when
       a new frame starts while an access is open, which the 16-cycle gap
       between frames rules out.

The bench's model is lenient about chain freeing in two places (the
hold-off window and the last cycle a chain may still be freeing), which is
also why review row S2 passes the bench. A cycle-exact free model is the
test that would reach mutant 30 and row S2.
