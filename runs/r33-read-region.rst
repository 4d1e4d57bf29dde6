================================================================
r33-read-region: the table's read multiplexers in the loop region
================================================================

The second place where r27's detailed route stalled (record
``r31-grt-room.rst``) lies just above the region: a cluster of ``OA22x2``,
``AND4x1`` and ``OA33x2`` cells that read every table entry into the source
entries of stage A (``u_alloc.a_source_entries``). The region left them free,
since it held only the fan-in of the table's own registers, and global
placement packed them against the region's edge. This run added the source
entries to the region's registers, so that their read logic joins it
(``LOOP_REGION_CELLS="u_alloc.u_strand_table.* u_alloc.a_source_entries*"``,
which ``flow/regions.tcl`` now takes as a list of patterns), variant ``rc``
from r27's synthesis and floorplan at 8 threads.

.. code-block:: text

   r27 lt  Regions: loop 21661 cells, 2634 um2, in 102.7 x 51.3 um at (90.5 64.0) (6587 shared cells left free)
   r33 rc  Regions: loop 24679 cells, 3067 um2, in 102.7 x 59.7 um at (90.5 59.8) (14307 shared cells left free)

.. list-table:: ``rc`` against r27's ``lt``
   :header-rows: 1

   * - figure
     - r27 ``lt``
     - r33 ``rc``
   * - setup after detailed placement, TNS
     - -3.3 ps, -5.6 ps
     - -6.2 ps, -22.0 ps
   * - routability inflation in global placement
     - +4.76%
     - +12.37%
   * - most signal pins per um\ :sup:`2`, 10 um bins over 19 (after detailed placement)
     - 22.9, 13
     - 25.4, 29
   * - global route: time, extra iterations, wirelength
     - 273 s, 4, 1,685,864 um
     - 752 s, 14, 1,784,892 um
   * - setup before repair at global route, TNS
     - -34.0 ps, -1.1 ns
     - -152.8 ps, -52.6 ns, 252 slew misses

The read logic did move into the region, but it made the region's
contents denser in signal pins than r27's (29 bins over 19 pins per
um\ :sup:`2` against 13), the global route needed three times the extra
iterations, and the loop lost 119 ps before repair. The setup repair then
went wrong (-701.8 ps after it, with 150 slew misses, and -185.8 ps at the
fast corner), which was not looked into. The run was stopped during the next
repair pass, and the default list stays the strand table alone.

Not run: the rest of the repair at global route, detailed routing and
sign-off of ``rc``; the cause of the failed setup repair.
