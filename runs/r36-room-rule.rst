=====================================================================
r36-room-rule: the flow on the RTL that places leaders by room
=====================================================================

The RTL of commit ``ca8faf0`` meets three allocation rules of the
specification that the release missed: stage A places each leader on a
cluster with a pick left and room for it and its followers, counted from
the state of the commit edge (``rtl/ssu_place.sv``); a group waits in stage A
only while it has more leaders than valid picks; and stage P counts the
credits returned in the same cycle. This run took that RTL through the flow
to see what the placement logic costs the allocation loop.

Run
===

``make flow-final CORES=10`` on a clean clone of ``ca8faf0`` with an empty
build folder, started at 22:17 on 28 December 2026. The flow inputs are
those of run r34 (``5aa4de7``, loop region off, locked outline).

.. list-table:: Each stage's own figures, SS with the flow's parasitics (ps)
   :header-rows: 1

   * - stage
     - r36
     - r34 (same flow, RTL before the change)
   * - synthesis
     - 80,421 cells; 10 min
     - 7 min
   * - floorplan
     - 47.22% of the frozen core
     - 47.2%
   * - detailed placement, ideal clocks
     - 92,011 cells, setup -1,118.7, TNS -1,065.8 ns; 15.4% SLVT; 17 min
     - 88,484 cells, setup -8.1, TNS -92.3; 11.1% SLVT
   * - clock tree
     - setup -1,138.8 after repair (1,881 endpoints), 4,010 hold buffers;
       54 min, 52 of them in the repair
     - setup -5.6; 12 min
   * - global route
     - 0 overflow after 15 extra iterations, 1,801,320 um, 41.1% of the
       tracks; setup -1,512.4 before repair, -1,393.3 after the load and slew
       repair, -1,301.9 after the setup repairs and useful skew; hold at FF
       from -36.1 to -19.7; 1 h 57 min
     - 0 overflow after 13 extra iterations, 1,895,776 um; setup -182.4
       after repair
   * - detailed route
     - started at 01:42, stopped with the machine at 01:52 in its first
       iteration (20,209 violations at 30%)
     - 0 violations after 40 passes

The global route's repair figures are its own readings with the global
route's parasitics. The run record's excerpt (``r36-room-rule/timing.txt``,
``make record`` on ``5_1_grt.odb`` with placement parasitics) reads
-1,218.5 ps at SS and -17.4 ps of hold at FF.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              953844        488258           51.19%             0 /  0 /  0
   M3             1330779        618653           46.49%             0 /  0 /  0
   M4             1032105        482285           46.73%             0 /  0 /  0
   M5             1125793        433433           38.50%             0 /  0 /  0
   M6             1073402        426455           39.73%             0 /  0 /  0
   M7             1091279        263729           24.17%             0 /  0 /  0
   Total          6607202       2712813           41.06%             0 /  0 /  0

Diagnosis
=========

Every one of the 50 worst paths at placement runs from ``record_chain``, the
write record of the group committed one edge earlier, to the strand table
(``r36-room-rule/loop_paths.tsv``). The worst at global route has 70 cells
after the register, 16 of them repair buffers:

.. code-block:: text

   Startpoint: u_alloc.record_chain[5]$_DFF_P_
   Endpoint: u_alloc.u_strand_table.entries[196]$_SDFFE_PN0P_
     459.6 ^ u_alloc.record_chain[5]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
     485.0 ^ place35881/Y (BUFx6f_ASAP7_75t_SL)
     ...     (63 cells)
    2712.7 v _102820_/Y (NOR2x2_ASAP7_75t_SL)
    2736.1 v _102821_/Y (AO21x1_ASAP7_75t_SL)
    2756.8 v _102823_/Y (AO21x1_ASAP7_75t_SL)
    2776.7 v _102824_/Y (AND2x2_ASAP7_75t_SL)
    2776.7 v u_alloc.u_strand_table.entries[196]$_SDFFE_PN0P_/D
          -1218.5   slack (VIOLATED)

In the unit's own synthesis at SS (no wires) the same path, from
``record_chain`` to the strand table, reads -1,170.5 ps with 63 cells, where
the worst register path of the unit before the change (from the candidate
registers to the table) read +471.2 ps with 19 cells. The flat netlist
does not name the cells by module, so the path was not traced cell by cell.
By the RTL, a path of that length from ``record_chain`` goes through the hit's
chain, the source's cluster, the extension load of each cluster,
``ssu_place`` (the sort of the clusters by load and the ranks of the
leaders), the take of a pick and the new chain's write into the table. ``r36-room-rule/loop.png`` shows the cells of the
50 worst paths in white over the strand table (magenta) and the rest of the
allocation unit (orange). They spread from the table's ring round the centre
to both side channels.

Result
======

The function is right (all twelve bench runs pass with exact commit edges,
run function-8), but the loop is about a whole cycle too long. Repair cannot
recover that. The detailed route had just started when the machine stopped,
and it is not taken up again on a database that far from timing, so
sign-off has not judged this RTL's layout. The rule
is sequential in slot order, since a leader's room depends on where the
older leaders went, and the loads it starts from depend on where the group
just ahead placed its own leaders, so the placement sits on the loop from
one commit to the next. Design review row B4 and the rows of the placement
rule's review (P1 to P5) carry the cause and what a fix has to change.

Files
=====

``r36-room-rule/layout.png`` (the global-routed layout, coloured as r18's),
``r36-room-rule/loop.png`` and ``loop_paths.tsv`` (``make loop-picture`` on
the placement), ``r36-room-rule/timing.txt`` (``make record`` on the global
route) and ``r36-room-rule/figures.txt`` (the placement's own figures).
