=====================================================================
r41-stage-a-loop: the shortened loop in the stage A region
=====================================================================

The RTL of ``ba56b9f`` (one-hot event positions, clusters by rank, the
candidates' select kept apart in synthesis, the cut buffer clocked on any
group in stage P) with stage A's loop region of run r40 and the clock-tree
repair bounded to 400 iterations (flow of ``21ae5db``, whose region
settings became the default afterwards).

Run
===

``make flow-ci CORES=4 LOOP_REGION=1 LOOP_REGION_MIDDLE=0.40
LOOP_REGION_CELLS=... LOOP_REGION_FREE=...`` (the settings of r40) on a
copy of the work tree whose RTL and flow equal ``ba56b9f`` and
``21ae5db``, started at 03:34 on 30 December 2026 and placed by 04:03; the
clock-tree stage at six threads (04:04 to 04:30) and the global route at
eight threads from 04:31.

.. code-block:: text

   Regions: loop 16725 cells, 1962 um2, in 102.7 x 38.2 um at (90.5 53.0) (22411 shared cells left free)

.. list-table:: Figures at SS with the flow's parasitics (ps)
   :header-rows: 1

   * - stage
     - r41
     - r37 (``e4ba369``)
   * - synthesis
     - 80,815 cells
     - 82,813 cells
   * - floorplan
     - 45.8% of the frozen core
     - 46.3%
   * - detailed placement, ideal clocks
     - 91,998 cells, setup -24.9, TNS -194; 13.3% SLVT
     - 94,005 cells, setup -136.2, TNS -14,676; 13.0% SLVT
   * - clock tree
     - setup -51.5 after 738 iterations of repair (400 and one more for each
       endpoint left), -58.2 after the hold
       repair (3,831 hold buffers); 26 min in all
     - setup -165.7 after repair, 3,886 hold buffers; 57 min
   * - global route
     - 0 overflow after 10 extra iterations, 1,881,146 um, 43.2% of the
       tracks; setup -282.5 before repair, -243.3 after the load and slew
       repair, -136.6 after the setup repair (TNS -12,491), unchanged by
       useful skew (54 buffers in front of 146 registers), -114.7 after the
       second setup pass (TNS -13,880); hold at FF -104.1 before the hold
       repair
     - 0 overflow, 1,767,829 um, 40.2%; setup -352.2 before repair,
       -212.2, -184.2

A variant with the region at 40% density (47.8 um tall) placed at -41.2 ps
(TNS -2,195), so the 50% region stays.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              953014        471159           49.44%             0 /  0 /  0
   M3             1330779        641247           48.19%             0 /  0 /  0
   M4             1032105        520678           50.45%             0 /  0 /  0
   M5             1125793        470232           41.77%             0 /  0 /  0
   M6             1073402        463509           43.18%             0 /  0 /  0
   M7             1091279        286774           26.28%             0 /  0 /  0
   Total          6606372       2853599           43.19%             0 /  0 /  0

Diagnosis
=========

At placement the worst endpoints are the steer register's copy fields
(-24.9 ps at ``steer_slots[317]``) and the TNS is down to -194 ps
(``r41-stage-a-loop/timing.txt``). The clock tree costs the loop about
50 to 70 ps of skew: the ungated registers (the candidates) sit behind
five delay buffers at the root of the register tree and get their clock at
385 to 389 ps at SS, while the steer register and the write record, behind
their clock gates, get it at 317 to 336 ps (read on the clock-tree database
with placement parasitics: ``candidate[6]`` to ``steer_slots[317]`` -58.2
ps, of which 69 ps is skew). The global route's wires cost another 80 ps,
which the setup repair wins back to -136.6 ps and its second pass after the
useful skew to -114.7 ps, against r37's -184.2 and -180.9 ps. After that
pass the worst endpoint is a candidate register (``candidate[6]``), on the
path from the table write of stage W through the restart compare of all 64
chains and the busy view into stage D's live test. The
densest 10 um bins hold 68.9% cell area (19 bins over 60%, 6 of them in the
region; r37 12, r42 3) and 73.6% after the clock tree (35 bins over 60%);
17 of the region's bins carry more than 19 signal pins per square micron
(r42: 1). Global placement raised its target density for the region to
0.56 to 0.59, so the members fill the region to about 55%. Whether the
region routes is open.

The run was stopped at 06:27 in the hold repair at global route, to give
its threads to run r43. Not run: the hold and slew repairs at global route,
detailed route, sign-off. The layout picture and the
timing excerpt are from the placement.
