=================================================================
r34-head: make signoff from a clean checkout, without the region
=================================================================

``make signoff CORES=14 SIGNOFF_CORES=8`` on a clean clone of commit
``5aa4de7`` with an empty build folder, started at 02:51 on 28 December
2026. The commit sets the loop region off by default (``LOOP_REGION = 0``),
since r27's detailed route did not converge and none of the forms after it
was routed, so that ``make signoff`` at the head of the repository builds a
database that routes. The RTL is that of ``01ba2e5`` (the candidates' late
``cl_empty`` select), on the locked outline.

Flow
====

Synthesis, placement and the tree repeated runs r25 and r26 exactly (same
flow inputs through the tree): the same cell count and the same slack at
each stage. The global route and its repair also repeated r26, up to the
hold repair, which r26 did not finish and which is now bounded and at a
10 ps margin.

.. list-table:: Each stage's own figures, SS with the flow's parasitics (ps)
   :header-rows: 1

   * - stage
     - r34
   * - synthesis
     - 7 min
   * - detailed placement, ideal clocks
     - 88,484 cells, setup -8.1, TNS -92.3; 11.1% SLVT; 12 min
   * - clock tree
     - setup -5.6, hold +8.6 after repair; 12 min
   * - global route
     - 0 overflow after 13 extra iterations, 1,895,776 um, 43.4% of the
       tracks; setup -536.5 before repair (TNS -158.3 ns, 1,258 slew
       misses); -285.5 after the load and slew repair (1,034 buffers);
       -222.1 after the setup repair; -202.7 after useful skew; -182.4 after
       the second setup repair and the late slew repair (11 slew misses);
       hold at FF from -57.0 to +6.6 (515 endpoints, 615 buffers); 1 h 14 min
   * - detailed route
     - 75,438 violations after the first pass, 1,003 after the sixth, 4
       after the 15th, then 2 and 1 for 24 passes, 0 after the 40th;
       3 h 18 min at 14 threads, 45.4 GB (46.5 GB for the process)

The setup repair stopped on the loop into the strand table
(``RSZ-0062 Unable to repair all setup violations``), as in r26, whose
record reads the cause: without the region the strand table's 704 registers
spread over the whole core width, and the loop's nets behind the repair
buffers cross it.

Detailed route
==============

.. code-block:: text

   violations by pass: 75,438  30,422  29,947  4,699  1,793  1,003  729  586  531  462
                       276  115  89  67  4  4  2 (13 passes)  1 (10 passes)  0
   [INFO DRT-0267] cpu time = 24:04:47, elapsed time = 03:17:34, memory = 34745.91 (MB), peak = 45396.96 (MB)

r23 (same flow on the larger die) went from 607 after the sixth pass to
none after the 15th in 2 h 32 min at 12 threads. Here the last two
violations, from the 17th pass on, were M3 spacing between a signal wire
and VDD at x = 186.297 um (y = 140.1 and 144.4 um). The router's report
after the 20th pass (``5_route_drc.rpt-20.rpt``):

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:VDD net:net27518
   	bbox = (186.2970, 140.1130) - (186.3000, 140.1470) on Layer M3
   violation type: Metal Spacing
   	srcs: net:_022282_ net:VDD
   	bbox = (186.2970, 144.4330) - (186.3000, 144.4670) on Layer M3

The VDD shapes there are the M3 landings of the grid's via stacks from each
M2 rail up to the M5 strap at x = 186.25 um (``VIA23_1_3_36_36``,
``VIA34_1_2_58_52``, one a row), and the cells beside them are the packed
read logic of the strand table (``OA22x2``, ``AND4x1``, ``OA211x2``) and
two repair buffers (``place27519``, ``wire37648``), read on the
global-route database with a scratch script. The router cleared them only
in its 40th pass, which took an hour of the route.

Sign-off
========

The final report, the views and the whole ``signoff run`` were still
running when this section was written; their figures follow below once
they are in.
