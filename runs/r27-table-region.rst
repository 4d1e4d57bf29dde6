====================================================
r27-table-region: the strand table in a placement region
====================================================

Run r26 showed the cause of the loop's setup miss on the locked outline:
the strand table's 704 registers lie across the whole core width, since each
entry's bits go to all eight macros, and the loop's nets between the table
and the candidate registers need ``BUFx24`` repair buffers across the block.
This run places the loop in the centre column between the inner macros, as
run r15 did, with the two changes that r15's record proposed, each in a
variant of its own from r26's floorplan (commit ``2679ac4``, 4 threads each):

* ``lw``: the whole loop (the fan-in of every ``u_alloc`` register that no
  other register shares) in the full-height column at 35%;
* ``lt``: the strand table alone (``LOOP_REGION_CELLS`` =
  ``u_alloc.u_strand_table.*``) and the logic that feeds only it, at 50%.

.. code-block:: text

   lw  Regions: loop 56435 cells, 6917 um2, in 102.7 x 175.0 um at (90.5 2.2) (6818 shared cells left free)
   lt  Regions: loop 21661 cells, 2634 um2, in 102.7 x 51.3 um at (90.5 64.0) (6587 shared cells left free)

``lw`` failed in global placement: the column was to hold 64% of the cells
in 37% of the core width, routability inflation reached +52%, and the
placer diverged.

.. code-block:: text

   [INFO GPL-1012] Total routability artificial inflation: 5793.77 (+52.08%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

``lt`` placed and global-routed cleanly. Its layout after detailed
placement is below (``make record RUN=r27-table-region RECORD_STAGE=3_place
FLOW_VARIANT=lt``): the table and its write logic fill the column between
the inner macros at mid-height.

.. image:: r27-table-region/layout.png

.. list-table:: ``lt`` against r26 (no region), same floorplan
   :header-rows: 1

   * - figure
     - r26
     - r27 ``lt``
   * - table registers, standard deviation in x
     - 61 um
     - 39 um
   * - setup after detailed placement (placement estimate)
     - -8.1 ps, TNS -92.3 ps
     - -3.3 ps, TNS -5.6 ps
   * - global route wirelength, usage, time
     - 1,895,776 um, 43.4%, 771 s
     - 1,685,864 um, 38.5%, 244 s
   * - setup before repair at global route
     - -536.5 ps, 1,258 slew misses
     - -34.0 ps, no slew miss
   * - setup after the repair step
     - -182.4 ps
     - -4.0 ps, TNS -6.5 ps (8 skew buffers before 98 registers),
       hold +9.9 ps at FF (434 hold buffers), no slew miss
   * - 10 um bins over 60% (``scripts/bin_density.tcl``, after the tree)
     - 8, worst 71.9%
     - 18, worst 70.5% (region walls at x = 92 and 182 um, y = 102 um)

The first global route of ``lt`` repaired hold with a 20 ps margin: 6,716
endpoints were under it, hold TNS was zero after about 100 iterations and
WNS stayed at +3.2 ps, and after 490 iterations the repair was still adding
about one buffer per iteration. It was stopped, and the step now uses the
flow's 10 ps margin (commit ``eb2947a``).

The second global route (``make orfs-grt FLOW_VARIANT=lt CORES=12``, hold
at 10 ps) ended the repair step at -4.0 ps on three candidate registers:

.. code-block:: text

   GRT after_repair_hold corner WC setup_wns_ps -4.0 setup_tns_ps -6.5 hold_wns_ps 10.0 hold_tns_ps 0.0
   GRT after_repair_hold corner BC setup_wns_ps 193.1 setup_tns_ps 0.0 hold_wns_ps 9.9 hold_tns_ps 0.0
   GRT after_repair_hold slew_violations 0 cap_violations 0
   [INFO RSZ-0032] Inserted 434 hold buffers.
   Took 2066 seconds: source /work/main/flow/grt_post.tcl

   u_alloc.candidate[0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1577.95 1581.96   -4.00 (VIOLATED)
   u_alloc.candidate[4]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL) 1587.34 1588.95   -1.62 (VIOLATED)
   u_alloc.candidate[12]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1589.61 1590.48   -0.87 (VIOLATED)

With no overflow and setup this close, ``lt`` went on to detailed routing
(``make flow-final FLOW_VARIANT=lt CORES=14``).

Detailed routing
================

Detailed routing of ``lt`` started at 14 threads and converged more slowly
than r23's (same flow, no region, 12 threads):

.. code-block:: text

   iteration          0        1        2        3        4
   r27 lt        77,879   42,976   44,026   12,779    6,752
   r23           64,640   29,324   29,283    4,137    1,249
   [INFO DRT-0267] cpu time = 02:25:58, elapsed time = 00:12:45, memory = 34184.66 (MB), peak = 44069.44 (MB)

The route was stopped in its fifth iteration, 2 h 10 min in, when the
session's time for runs was up. Peak memory was 44.1 GB at 14 threads, which
leaves no room beside it on this machine.

The next session started the detailed route again from the kept global-route
database (``make flow-final FLOW_VARIANT=lt CORES=14``, commit ``7a34bc1``,
whose flow inputs are those of ``2758014`` and ``eb2947a``). It repeated the
first five iterations exactly and then slowed down:

.. code-block:: text

   iteration       5      6      7      8      9     10     11     12     13     14     15     16
   violations  3,973  2,869  2,262  1,671  1,382    859    616    459    437    408    344    331
   minutes         8      7      6      7      8      9     13     17     20     24     30     38

(violations as the router counts them at the end of each iteration,
DRT-0199; minutes elapsed, DRT-0267)

From the tenth iteration the router kept about two of its 14 threads busy
(CPU time 1 h 2 min against 30 min elapsed in the fifteenth, and again against 38 min in the sixteenth), since few
workers held violations and each took longer. r23 went from 607 violations
after iteration 5 to none after iteration 14 (record ``r23-route.rst``). At
this rate ``lt`` would need
many more hours, so the route was stopped in iteration 17,
5 h 9 min after it started, and sign-off has not judged ``lt``.

Where the violations stay
=========================

The router's report after iteration 15 (``5_route_drc.rpt-15.rpt``, 344
violations, mostly shorts and spacing on M2 and M3) puts them in two places,
by 10 um square:

.. code-block:: text

   count  x, y (um)
      98  110, 130
      56  130, 70
      42  140, 90
      38  130, 90
      24  140, 70
      20  130, 140

The first is a cluster of 132 cells in 6 x 5 um at (111, 133), just above
the region's top edge (115.3 um): 60 OA22x2, 16 AND4x1 and 8 OA33x2 whose
inputs are strand table entry bits and whose outputs are reduced by the
AND4 and OR3 cells beside them, so logic that reads the table. It is not
in the table's fan-in alone, so the region leaves it free, and global
placement packed it there. The second is the region's own interior, in
the table's write logic. The record's first reading, that the violations sit
at the region's walls where the area bins are fullest, was wrong: the fullest
bins by area are at x = 92 and 182 um, and those routed.

What the two places share is signal pins per area. ``scripts/bin_density.tcl``
now counts them (commit ``bd8948a``); after the tree, in 10 um bins:

.. list-table::
   :header-rows: 1

   * - figure
     - r23 (no region, routed to zero)
     - r27 ``lt``
   * - most signal pins per um\ :sup:`2` of free area
     - 18.6
     - 22.9
   * - bins over 19 pins per um\ :sup:`2`
     - 0
     - 13

Not run on r27: the end of detailed routing, the final report, sign-off,
the views.
