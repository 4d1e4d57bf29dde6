===============================================
r25-ci-outline: the frozen outline at placement
===============================================

``.ci/run`` on a clean clone of commit ``e006479`` with an empty HOME (31
minutes, exit 0): the CI flow from synthesis to detailed placement, the
first run with the core set to the outline fixed at RTL freeze after runs
r22 to r24 had sized it from the synthesized cells.

.. code-block:: text

   Floorplan: cells 10685.6 um2 with scan flops, macros 12448.8 um2, target 47%
   Floorplan: core 279.936 x 174.960 um, utilization 47.23%, die 0 0 284.256 179.280
   utilization at the floorplan 47.34% (target 47%, band 1.5)
   check_floorplan: PASS

.. list-table:: Detailed placement, SS, ideal clocks, placement estimate
   :header-rows: 1

   * - figure
     - r22 (``01ba2e5``, die 287.712 x 181.440 um)
     - r25 (``e006479``, die 284.256 x 179.280 um)
   * - cells
     - 88,164
     - 88,484
   * - SLVT share
     - 11.2%
     - 11.1%
   * - setup WNS, TNS
     - -2.0 ps, -4.3 ps
     - -8.1 ps, -92.3 ps

The locked outline costs a few picoseconds at placement on the same RTL.
The bench, coverage and mutant checks of the same CI run ended OPEN on
their pending rows, as before. Nothing was routed on this outline, so no
sign-off figure exists for it. ``r25-ci-outline/figures.txt`` is the flow's
own placement report.
