===========================================
r05-grt-probe: global route of the r04 placement
===========================================

A probe, not a flow stage: ``scripts/probe_grt.tcl`` global-routes the r04
placement (commit ``69e4350``) with the platform's 25% layer adjustment on
M2 to M7, before any clock tree, and times it with global-route
parasitics. It answers review row R12 (checkpoint nets through the table
column's faces) ahead of the clock-tree and routing work.

Congestion
==========

The first pass overflowed, and twelve of the router's extra iterations
removed all of it. The final usage per layer:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1078186        469744           43.57%             0 /  0 /  0
   M3             1417431        645817           45.56%             0 /  0 /  0
   M4             1084691        444287           40.96%             0 /  0 /  0
   M5             1176047        443707           37.73%             0 /  0 /  0
   M6              865692        277317           32.03%             0 /  0 /  0
   M7              878228        200122           22.79%             0 /  0 /  0
   Total          6500275       2480994           38.17%             0 /  0 /  0

Total wirelength is 1.66 m. No overflow is left, and M6 and M7 still have
room, so the layer adjustments can move demand up when detailed routing
needs it.

Timing
======

With global-route parasitics and no repair, setup at SS falls from -3.9 ps
(r04, placement estimate) to -173 ps, with TNS -9.9 ns. Hold at FF stays
positive (+1.7 ps).

.. code-block:: text

   u_alloc.u_strand_table.entries[7]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1191.39 1364.83 -173.44 (VIOLATED)
   u_alloc.source_live[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1182.94 1340.66 -157.72 (VIOLATED)
   u_alloc.ckpt_word[876]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1186.15 1339.06 -152.92 (VIOLATED)

Every one of the worst endpoints is in the allocation loop: the strand
table update, the tail-tracking live bits and the checkpoint word. The
routed wires of the table column are longer than the placement estimate,
which the loop has no margin for. The clock-tree stage, with repair at SS
and FF after the tree and again after global routing, has to win this
back, and the loop's wire lengths are the first thing to work on there.

Unchecked
=========

No congestion picture was drawn; the router printed no per-gcell report
because nothing overflowed at the end. No repair was run after the route.
