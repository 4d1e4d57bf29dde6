=============================================================
r15-regions: loop region, pass-through band, fitted wire RC
=============================================================

The second attempt at setup at SS, this time at its cause in placement, and
the first at the pass-through registers' clock. Synthesis and floorplan are
r13's (the RTL did not change). Flow at commit ``68ba1c3``.

Diagnosis on r13
================

We timed r13's routed database with sign-off's SPEF and grouped the worst 50
setup endpoints by start and end (``r15-regions/worst50_r13.txt``):

.. code-block:: text

    45  u_alloc.record_live[*]  ->  u_alloc.u_strand_table.entries[*]
     3  u_alloc.replay_records[*]  ->  u_alloc.u_strand_table.entries[*]
     1  u_alloc.record_live[*]  ->  u_checkpoint.u_checkpoint_gate.u_icg/ENA
     1  rob_recover_valid  ->  u_pack.event_credit_overflow

The worst path, ``record_live[2]`` to ``entries[356]`` at -105.4 ps, has 27
cells, and their positions show the cause. It starts at (145, 46) um, goes
up to (128, 157), down to (193, 36), west to the channel beside the west
macros at (46, 95), and ends in the east channel at (246, 67): about 700 um
of wire, with five nets over 20 fF behind ``BUFx12f`` repair buffers. The
picture (``r15-regions/loop_r13.png``; worst-path cells white, strand table
registers magenta, other ``u_alloc`` registers orange, checkpoint staging
green, pass-through registers cyan) shows the strand table in three groups:
in the west channel, in the east channel between the corner macros, and in
the middle. Each entry's bits go to all eight macros, through the staging
registers on the way out and straight from the macro outputs on restore, so
with ``PLACE_DENSITY`` 0.50 and nothing else to hold it, the table followed
the macros apart. The pass-through registers (cyan) sit along the south edge
where they can, and the bits under the corner macros were pulled into the
channels at mid-height.

.. image:: r15-regions/loop_r13.png

Changes
=======

* Loop region (``flow/regions.tcl``, before global placement): every
  ``u_alloc`` register and every cell whose fan-out reaches only those
  registers, 53,276 cells and 6,668 um2, in the centre column between the
  inner macros at 50% density, 102.7 x 129.8 um from (90.5, 24.7). The
  members come from ``get_fanin`` on their data pins (37 s; a Tcl
  breadth-first search over the database gave the same set in 410 s).
  The region is removed after global placement, because the detailed placer
  crashed on it (signal 11 in ``PlacementDRC::checkPadding`` under
  ``placeGroups``).
* Pass-through band: the 768 registers placed in bit order in 12 rows along
  the south edge, 3.27 um apart, FIRM through global placement. A thin
  region band instead left global placement oscillating (overflow stuck at
  0.24 in the band for 2,800 iterations).
* Wide leaf split as siblings on the net above (see the specification,
  section Clock tree). The first version edited the database directly, and
  the next ``insert_buffer`` stopped on ``[ERROR EST-0104] inconsistent
  parasitics state``; the groups now move with ``disconnect_pin`` and
  ``connect_pin``, the estimate is renewed once, and then the buffers go in.
* Wire RC for every estimate from ``flow/set_rc.tcl`` (run record
  *rc-correlation*).

Two variants shared placement's inputs: ``fa`` with the loop region and
``fb`` without it. A third, ``fc``, repeated ``fa``'s global route with
``TNS_END_PERCENT`` 5 to bound the repair and was stopped when ``fa``'s own
repair ended first.

.. list-table:: Figures from each stage's own report (SS, flow parasitics, ps)
   :header-rows: 1

   * - stage
     - ``fa`` (loop region)
     - ``fb`` (no loop region)
   * - detailed placement: cells, setup WNS / TNS (ideal clocks)
     - 85,533, -5.0 / -42.4
     - 86,275, -8.4 / -95.2
   * - after the tree: wide leaves split, buffers
     - 23, 73
     - 29, 86
   * - after the tree's repair: setup WNS (repair aimed at +40), hold buffers
     - -28.7, 3,351
     - -44.0, 747
   * - global route: setup WNS, before repair
     - -283.4 on 1,401 endpoints
     - -238.5 on 1,563 endpoints
   * - global route: after repair
     - -102.7, 959 endpoints under the margin; 212 hold buffers
     - -103.5 when stopped (1,240 iterations)
   * - global-route overflow
     - 0 (after 9 extra iterations)
     - 0

With the fitted RC the global-route estimate read the loop 255 ps worse
than the placement estimate after the tree (-283.4 against -28.7), where
r13's platform values read it 127 ps worse (-138.1 against -11.4). The
placement estimate is the same simple wire model in both runs, so most of
the larger step is the estimate at global route coming closer to sign-off. The repair at global route then
took 47 minutes on 1,401 endpoints and ended at -102.7 ps. The
worst endpoint moved from the strand table to the checkpoint staging
register ``u_alloc.ckpt_word[756]``.

.. image:: r15-regions/loop_placed.png

``fa`` after detailed placement, colours as above (worst paths from the
placement estimate with ideal clocks, ``loop_paths_placed.tsv``). The loop
stays inside the column. The strand table lines the column's west side and
a stripe in its middle, still drawn toward the macros but no more than
about 100 um from the rest of the loop.

Detailed routing
================

``make flow-final FLOW_VARIANT=fa CORES=14`` from global route. The compact
loop is much harder to route than r13's spread one, and detailed routing
had not converged when this record was written:

.. code-block:: text

   pass        0        1       2       3
   r15         103,709  57,201  59,673  about 40,000 at 70% of the pass
   r13         65,042   25,647  26,025  2,786   (0 after pass 12)

``scripts/bin_density.tcl`` on both global-route databases gives the cause.
The region filled its edges: the worst 10 um bins lie on the column's west
and east walls (x = 92 and 182 um) and at the south band, where r13 had
none over 63%:

.. code-block:: text

                 bins over 60%   worst bin
   r15 (fa)      51              75.9% at (92, 102) um
   r13           12              63.0% at (92, 2) um

Run r08 failed detailed routing in bins of 60% to 76%, so this repeats a
known limit. The global router saw no overflow (usage 45% on M2 to M4), but
it does not see pin access in crowded bins. What this attempt showed and
what it did not:

* The region does keep the loop together: the worst path's cells now lie
  within the 103 x 130 um column, where r13's crossed 280 um of core.
* With the fitted RC the global-route estimate reads the loop far worse
  than r13's flow did, and repair there ended at -102.7 ps on
  the checkpoint staging path. Sign-off has not judged a routed r15.
* The next placement attempt has to spread the region's members: a lower
  density inside a wider region (the channels beside the inner macros
  hold no loop logic today), or the region for the strand table and its
  write logic only. The loop's 1.2 ns of logic at SS stays either way, so
  the RTL is the third attempt for setup.

Not run on r15: the finish stage, sign-off, the views and the ECO.

Correction
==========

This record first read the slack columns of the repair tables as slack
against the 40 ps repair margin, and gave -62.7 ps against zero for the end
of the global-route repair. The tables print the slack itself: in run r18
the tree's repair table ended at -25.5 ps and the hold table at +10.0 ps
(the hold margin), and the report after the stage gave -26.8 ps. So the
figures above are slack against zero, and r15's global route ended at
-102.7 ps, no better than r13's placement.
