=====================================================
function-4: bench, coverage and mutants after 5703cfe
=====================================================

``make check-function CORES=4`` (``signoff run --only
lock,design,bench,coverage,mutants``) at commit ``5703cfe``, the first run
with the hold-off gate's wider enable. The bench passed its 16 items (12
runs), with 1.00 groups a cycle, port latency 4 and recovery 4. Coverage
was 100% of lines and branches. Mutants: 29 of 30 caught in the full draw
(one more proved equivalent by the command) and 19 of 20 in control logic.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 832 s
           note: survivor 23 (all): rtl/ssu_depend.sv:191: u_alloc.u_depend.extended_cluster[2] stuck at 0 in '!extended_cluster[d]', in the logic of u_alloc.u_depend.rank
           note: survivor 105 (control): rtl/ssu_ring.sv:135: 'hop_byte && command_held' stuck at 1 in 'hop_byte && command_held && hop_zero', in the logic of u_ring.frame_write

Survivor 23
===========

The mutated netlist of the run holds the fault in one copy of the unrolled
rank loop only, for cluster c = 3 against d = 2. That copy computes
``(!e2 && e3) || (e2 == e3)``, and with ``e2`` taken as 0 in the first term
``e3 || (e2 == e3)``. Both are true in the same three of the four cases of
``e2`` and ``e3``, so ``rank`` never changes and no port can show the
fault. We list it as equivalent. The command's own proof of it did not end
within its time limit.

The search for a test still found a weak spot in the ``balance`` run. It put
its four extensions only into the last cluster that held four strands, so
the rank order was tried with one cluster extended. The run now extends
each of the four clusters in turn, each round beside four new chains, and
requires a group every cycle with no cut. A hand-made mutant that drops
cluster 2 from every rank comparison, a stronger fault than the drawn one,
now fails 11 of the 12 runs, ``balance`` among them:

.. code-block:: text

   [2007] ERROR balance: pattern 6 extending cluster 2 took 0 groups in 300 cycles with 0 cuts

On the real RTL the bench passes its 16 items, in 9.4 s of simulation for
all runs.

Survivor 105
============

``frame_write`` is read only between the hop byte of a frame for this node
and the acknowledge that answers it, at most four ring cycles after the
frame's last byte. The mutant reloads it from ``held_command[1]`` at every
ring edge on which the incoming byte is zero, and during that window
``held_command`` still holds the frame's own command. A side-by-side
simulation of the real and the mutated ``ssu_ring`` (about 20,000 random
frames per seed over several seeds, gaps inside frames, zero idle bytes and
about 4,000 random core, ring and combined resets) found no difference at
the ring outputs or the hold-off setting while frames kept the interface's
spacing. Only frames sent back to back, closer than the 16 ``ring_clk``
cycles that the register-ring section of the interface requires, show it.
The interface defines nothing for a frame that arrives while the node still
waits on its handshake, so a bench written from it has nothing to check
there. Survivor 105 stays listed, as equivalent under legal ring traffic.

Not run here: the mutant draw again with the changed ``balance`` run (the
next whole sign-off run does it).
