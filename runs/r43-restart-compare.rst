=====================================================================
r43-restart-compare: stage D's restart compare (trial, not on main)
=====================================================================

After the second setup pass at global route, run r41's worst endpoint was a
candidate register on the path from stage W's restart chains through the
compare of all 64 chains (the busy view) and the tail clears of all 64
table entries into stage D's live test. The trial RTL (branch
``stage-d-restart-compare``, commit ``f3eb548``) matches the table write of
stage W in stage D by compare instead: each source's read entry takes its
tail clear from the eight restart chains and sixteen extension sources, and
its live test takes the restarted chains the same way. The candidates'
values for commit, wait and load come out of ``ssu_candidate_next``, and
the commit selects last.

Checks
======

``tests/unit/alloc_run.sh`` passes. ``tests/unit/alloc_equiv_run.sh``
against ``419311b`` (the RTL of ``ba56b9f``) reads no mismatch in 100,000
cycles. ``tests/unit/alloc_equiv.sh`` proves 20,910 of 21,166 points and
leaves 256 unproven, all of them internal wires whose meaning the change
alters on purpose (``strand_partial``'s tail bits and stage D's
``strand_entries``, ``strand_columns`` and ``busy`` inputs, 64 each), so the
script fails as written. The unit's own synthesis reads +168.7 ps, with
the registers to the candidates at +433.9 ps (+224.4 ps before) and
``cl_empty`` at +252.4 ps. Not run: the bench and mutants on this RTL.

Run
===

``make flow-ci CORES=6`` with the defaults of ``6ed6de0`` (stage A's region
on) on a copy of the work tree with the trial RTL, started at 05:53 on 30
December 2026 and placed by 06:23; the clock-tree stage from 06:28 at eight
threads, beside the landing checks, stopped at 07:37.

.. code-block:: text

   Regions: loop 23704 cells, 2805 um2, in 102.7 x 54.6 um at (90.5 44.8) (16117 shared cells left free)

.. list-table:: Figures at SS with the flow's parasitics (ps)
   :header-rows: 1

   * - stage
     - r43 (trial)
     - r41 (``ba56b9f``)
   * - detailed placement
     - 98,391 cells, setup -54.6, TNS -2,599; 13.3% SLVT; 27 bins of 10 um
       over 60%, at most 71.9%
     - 91,998 cells, setup -24.9, TNS -194; 19 bins over 60%, at most 68.9%
   * - worst endpoints at placement
     - ``u_pack.event_credit_overflow`` -54.6, steer register -39.2, ring
       counter increments -39.1, write record -33.8, picks -22.3,
       candidates +27.3
     - steer register -24.9
   * - clock tree repair
     - -100.4 at the end of the setup repair, worst in stage P's packed
       valids; stopped at 07:37 in the hold repair
     - -51.5 after 738 iterations

Diagnosis
=========

The candidates are off the critical list (+27.3 ps at placement), as
intended. But the region takes 7,000 more cells (23,704 against 16,725),
most likely the live test's new compare logic, which now feeds stage A's
registers alone (the cells were not listed), and grows from 38.2 to 54.6 um
in height, down into the packing logic, whose port paths from the
credit returns (``cl_uop_credit`` at 680 ps) and whose event counters then
miss, and the loop's own endpoints read 14 ps worse than r41's. The trial
stays off the main line; r41 remains the head's layout. A next attempt
would keep the region's members as in r41 (the live test in the free
cones) or give the packing logic its own place below the region.
Not run: global route, detailed route, sign-off.
