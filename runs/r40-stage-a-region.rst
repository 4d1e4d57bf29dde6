=====================================================================
r40-stage-a-region: stage A's loop in a region of the centre column
=====================================================================

Run r39 left the loop's registers at the east edge, pulled by the ``rob``
pins, and the steer register beside the packing logic at the south, so the
worst paths ended on long wires. This run gives the loop region of the flow
new members: the candidates, the picks, the write record, the steer
register, the stage W registers, the chain table, ``a_valid`` and the clock
gates of stage A, with every logic cell whose fan-out reaches only them.
The fan-in of the stage D register and of the strand table stays free
(``LOOP_REGION_FREE``), so that the table reads do not join. The region
sits between the inner macros, centred at 40% of the core height
(``LOOP_REGION_MIDDLE``), above the packing logic, at 50% density.

Run
===

``make flow-ci CORES=4 LOOP_REGION=1 LOOP_REGION_MIDDLE=0.40
LOOP_REGION_CELLS="u_alloc.candidate* u_alloc.record_* u_alloc.pick_*
u_alloc.steer_* u_alloc.w_* u_alloc.busy* u_alloc.a_valid* u_alloc.u_a_gate.*
u_alloc.u_record_gate.* u_alloc.u_steer_gate.*"
LOOP_REGION_FREE="u_alloc.a_* u_alloc.u_strand_table.*"`` on the RTL of
``1e96c95`` and the region script of ``21ae5db`` (then uncommitted),
started at 02:50 on 30 December 2026 and placed by 03:17; the clock-tree
stage ran from 03:24 at four threads and was stopped at 04:03 in its repair.

.. code-block:: text

   Regions: loop 19386 cells, 2237 um2, in 102.7 x 43.5 um at (90.5 50.4) (22325 shared cells left free)

.. list-table:: Figures at SS with the flow's parasitics (ps)
   :header-rows: 1

   * - stage
     - r40 (region)
     - r39 (no region, same RTL)
   * - detailed placement
     - 95,209 cells, setup -36.6, TNS -1,215; 12.8% SLVT
     - 96,393 cells, setup -46.4, TNS -1,171
   * - clock tree repair
     - -88.8 after 250 iterations, stopped; worst at the cut buffer's gate
       enable
     - -101.0 after 950 iterations, stopped

Diagnosis
=========

The region holds the loop together between the inner macros
(``r40-stage-a-region/layout.png``) and gains about 10 ps at placement and
12 ps after the clock tree. The worst endpoints are all in the steer
register's copy fields now (-36.6 ps at ``steer_slots[264]``). Both runs
stalled after the clock tree on the cut buffer's gate enable, which the
cut reaches behind the credit returns (fixed in ``ba56b9f``). Not run:
global route, detailed route, sign-off; whether the region routes is
open (regions of the strand table did not route in runs r15 and r27).
