==================================================
r31-grt-room: less global-route room on M4 and M5
==================================================

Detailed routing of r27 (the strand table region) was stopped with 331
violations after 17 iterations. Its own reports put most of them in two
places from the fifth iteration on, counted here from
``5_route_drc.rpt-5.rpt``, ``-10`` and ``-15``:

.. list-table::
   :header-rows: 1

   * - place
     - iteration 5
     - iteration 10
     - iteration 15
   * - the region's middle, x 125 to 150 um, y 60 to 100 um
     - 2,037
     - 531
     - 191
   * - above the region, x 105 to 120 um, y 125 to 145 um
     - 548
     - 128
     - 98
   * - the region's east part, x 155 to 190 um, y 65 to 95 um
     - 34
     - 15
     - 1
   * - elsewhere
     - 1,354
     - 185
     - 54

The east part routed, although it has more signal pins per area (19.0 per
um\ :sup:`2` against 17.0 in the middle, in 10 um bins; ``AO32x1`` is the
commonest cell in both). What sets the two failing places apart is the
global route's load on the layers above the pins. Counting r27's guides on
a 1 um raster in 5 um squares (a scratch script, not kept), M4 holds 549
and 525 per square in the two places against 356 in the east part, and M5
412 and 452 against 362. In the middle sit the leaf buffers of the table's
write broadcasts (``place32219`` and others, with 12 to 27 pins each in one
8 x 14 um square) among the table's write logic, and the place above the region holds the read multiplexers that load
``u_alloc.a_source_entries`` from every table entry.

So this run gave the detailed router more room on M4 and M5 in the global
route, to move wires that only pass through. The local form,
``set_global_routing_region_adjustment`` on the region and 25 um around it,
failed in this OpenROAD: it wrapped the capacity round, and the resource
table read 17,319,052 tracks on M3 against 1,790,858 before any adjustment
(perhaps on edges that the grid's via stacks already narrow; the cause was
not looked into). It was stopped. A hook ahead of the global route then set the layers for the whole
core, with placement's congestion estimate left at the floorplan's values
(variant ``ra``, from r27's tree database, 7 threads):

.. code-block:: tcl

   foreach {layers adjustment} $::env(GRT_LAYER_ADJUST) {
     set_global_routing_layer_adjustment $layers $adjustment
   }

   GRT_LAYER_ADJUST = M2 0.30 M3 0.25 M4-M5 0.30 M6-M7 0.10   (floorplan: M4-M5 0.20)

A second variant with M3 at 0.30, M4 and M5 at 0.35 and M6 and M7 at 0.15
still had 2,249 overflowing edges after five of the global router's extra
iterations and was stopped.

.. list-table:: ``ra`` against r27's ``lt``, same tree database
   :header-rows: 1

   * - figure
     - r27 ``lt``
     - r31 ``ra``
   * - global route time, wirelength
     - 273 s at 12 threads, 1,685,864 um
     - 778 s at 7 threads, 1,734,013 um
   * - demand M2 / M3 / M4 / M5 / M6 / M7 (thousand)
     - 437 / 563 / 466 / 415 / 426 / 235
     - 459 / 586 / 439 / 399 / 444 / 268
   * - setup before repair, TNS
     - -34.0 ps, -1.1 ns
     - -310.3 ps, -111.6 ns, 281 slew misses
   * - after the load and slew repair
     - -34.0 ps
     - -154.0 ps, -49.1 ns
   * - after the setup repair
     - -4.0 ps, -5.7 ps
     - -50.8 ps, -848.3 ps (``u_pack.event_credit_overflow``)

The global route moved demand off M4 and M5 as asked, but mostly down to M2
and M3, which are the most resistive layers, and out to longer routes. The
setup repair spent 1,231 s and ended 47 ps short of r27, on a credit path
from the cluster ports. With timing this far from met, ``ra`` was stopped
in the setup repair that follows useful skew (-50.8 ps after it), before
the hold repair, and not routed. The hook was not kept.

Not run: detailed routing and sign-off of ``ra``.

The capacity wrap, found later
==============================

The wrap was reproduced on r27's tree database (``lt/4_cts.odb``) with a
global route in a session of its own and the flow's layer adjustments
(``flow/fastroute.tcl``), reading the resource table that the global router
prints first (GRT-0053):

.. code-block:: text

   box (um)                        layer  adjustment  M3 derated tracks
   none                            -      -            1,330,779
   122 57 153 103                  M3     0.45         1,299,397
   65.8 39.0 218.3 140.3           M3     0.45        27,805,558  (-1452.64%)

The small box, between the inner macros, takes M3 down as asked (and M2, M4
and M5 each alone, and two layers in one run, did the same). The large box,
the table's extent and 25 um round it, reaches the checkpoint macros, where
the edges have no M3 tracks left, and the reduction wraps round there. So
the command serves in boxes clear of the macros, and ``flow/grt_pre.tcl``
now takes such boxes (``GRT_REGION_ADJUST``) and refuses one that reaches a
macro (FLW-0984, seen to fail on the large box above).
