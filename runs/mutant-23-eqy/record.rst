=======================================
mutant-23-eqy: rank term proved inert
=======================================

Mutant 23 of the draw sets ``extended_cluster[2]`` to 0 in the term
``!extended_cluster[d]`` of one copy of the unrolled rank loop in
``ssu_depend``, the copy for cluster c = 3 against d = 2. That copy computes
``(!e2 && e3) || (e2 == e3)``, and the mutant ``e3 || (e2 == e3)``. Both are
false only for e2 = 1, e3 = 0, so ``rank`` cannot change.

``run.sh`` writes a copy of ``rtl/ssu_depend.sv`` in which only that copy of
the term reads 0, and proves it equivalent to the module with eqy, using
``read_slang`` for both sides and the ``sat`` strategy. The module has no
state, so a proof of depth 1 covers every input. Every one of the 1,775
partitions was proved, ``rank`` among them, so the module's ports cannot tell
the two apart (``summary.txt``).

The script fails on a copy that is not equivalent. ``run.sh 2 3`` changes the
term for c = 2 against d = 3, where the mutated term differs for e2 = 1,
e3 = 1, and eqy fails the ``rank`` partition. A time-out, a crash or any
partition left unproved also fails the script, since only a run that eqy
marks PASS counts.

.. code-block:: text

   EQY_WORK=build/<folder> runs/mutant-23-eqy/run.sh        # PASS, 84 s
   EQY_WORK=build/<folder> runs/mutant-23-eqy/run.sh 2 3    # FAIL, rank.4 not equivalent, 100 s

The sign-off mutant run recorded in *function-5* also proved mutant 23
equivalent with its own proof this time, where function-4's attempt had
timed out.
