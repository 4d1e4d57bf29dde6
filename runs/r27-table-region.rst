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
session's time for runs was up, so sign-off has not judged ``lt``. Peak
memory was 44.1 GB at 14 threads, which leaves no room beside it on this
machine. The extra violations sit where the bin count says: the region's
walls hold 18 bins over 60% against 8 without the region. The database of
global route is kept, and the next run starts detailed routing from it.

Not run on r27: the end of detailed routing, the final report, sign-off,
the views.
