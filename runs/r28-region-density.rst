=====================================================
r28-region-density: the strand table region at 40%
=====================================================

Run r27's detailed route stalled where signal pins are densest, partly in
the strand table region at 50% (``LOOP_REGION_DENSITY``). This run asked
whether a larger region relieves that at an acceptable cost in timing. It is
variant ``ld``: ``make orfs-grt FLOW_VARIANT=ld CORES=8
LOOP_REGION_DENSITY=0.40`` at commit ``57d07ce``, from ``lt``'s synthesis
and floorplan (copied with their dates, so the flow started at global
placement). Nothing else changed.

.. code-block:: text

   Regions: loop 21661 cells, 2634 um2, in 102.7 x 64.1 um at (90.5 57.6) (6587 shared cells left free)

The region grew from 51.3 to 64.1 um in height. Its layout after the tree
(``make record RUN=r28-region-density RECORD_STAGE=4_cts FLOW_VARIANT=ld``):

.. image:: r28-region-density/layout.png

.. list-table:: ``ld`` against r27's ``lt``, same synthesis and floorplan
   :header-rows: 1

   * - figure
     - r27 ``lt`` (50%)
     - r28 ``ld`` (40%)
   * - setup after detailed placement (placement estimate)
     - -3.3 ps, TNS -5.6 ps
     - -4.2 ps, TNS -11.7 ps
   * - setup after the tree and its repair
     - +8.2 ps
     - -22.2 ps (``u_pack.event_credit_overflow``)
   * - most signal pins per um\ :sup:`2`, bins over 19 (after the tree)
     - 22.9, 13
     - 20.6, 15
   * - global route wirelength, usage, time
     - 1,685,864 um, 38.5%, 4 min 33 s
     - 1,776,999 um, 40.5%, 9 min 8 s
   * - setup before repair at global route
     - -34.0 ps, TNS -1.1 ns, no slew miss
     - -168.0 ps, TNS -39.9 ns, 149 slew misses
   * - setup during the repair step
     - -4.0 ps at the end
     - -46.3 ps after 1,700 iterations, TNS -1.4 ns, still on
       ``u_pack.event_credit_overflow``

The densest bins moved rather than went away. The peak fell from 22.9 to
20.6 pins per um\ :sup:`2`, but more bins are over 19, now along the
region's top (y = 132 to 142 um) and bottom (y = 62 um) edges, where the
logic left outside the region meets it. The taller region also pushed the
pack unit's credit logic further from its registers, and the wire and
timing figures at global route are all worse than ``lt``'s.

The setup repair was stopped at that point, before the useful skew and hold
steps, since the figures already decided the question: the larger region
does not remove the dense spots and costs timing. ``LOOP_REGION_DENSITY``
stays at 0.50. The next placement change has to limit the pin density of
the cells themselves, the table's write logic and the reading cluster that
r27 packed above the region, rather than the region's size. Not run on r28:
the rest of the repair step, detailed routing, sign-off.

