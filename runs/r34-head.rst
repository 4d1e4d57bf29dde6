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

The whole ``signoff run`` was started by hand on the routed database as
soon as the final report, the GDS and the macro Liberty copy were written
(``signoff run signoff/ssu.toml -j 8 -D variant=base --out
build/signoff/r34``, 08:09 to 08:56), beside ``make signoff``'s own views
step. ``make signoff``'s own sign-off, own checks and view trial came after
its views and had not ended when this record was written, so they are not
reported here.

.. code-block:: text

   SIGNOFF FAIL ssu (not signed off): 20 passed; failed: clocks, record; open: bench, coverage, mutants, gatesim, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail setup/func/SS: -0.22053 ns (at least 0), u_alloc.candidate[0]$_DFFE_PP_/QN to u_alloc.u_strand_table.entries[456]$_SDFFE_PN0P_/D; 278 of 17802 endpoints miss, by 11.15 ns in all
   fail hold/func/FF: -0.005921 ns (at least 0), u_alloc.steer_slots[15]$_DFF_P_/QN to u_checkpoint.staged_word[480]$_DFF_P_/SI; 3 of 17811 endpoints miss, by 0.01007 ns in all
   fail slew/func/SS: 93 pins over; worst u_alloc.replay_records[67]$_DFF_P_/CLK 0.3668 ns (at most 0.32)
   fail slew/func/TT: 366.04 ps (at most 60), u_alloc.replay_records[67]$_DFF_P_/CLK; 23 of 8423 pins over   (clocks)
   fail cell_area_um2: 12400, recorded as 11726 (within 235)                                                  (record)

.. list-table:: Sign-off against the release (r18)
   :header-rows: 1

   * - figure
     - r18 (``5d86b62``)
     - r34 (``5aa4de7``)
   * - setup at SS
     - -164.2 ps on 104 endpoints, -9.6 ns (stage D)
     - -220.5 ps on 278 endpoints, -11.2 ns (the loop into the strand
       table, from ``candidate[0]`` to ``entries[456]``, as at global route)
   * - hold at FF
     - -2.0 ps on one scan input
     - -5.9 ps on 3 scan links into ``u_checkpoint.staged_word``
   * - pins over 320 ps slew at SS
     - 152, worst 448.5 ps
     - 93, worst 366.8 ps, on clock pins of ``u_alloc.replay_records``
   * - clock-pin slew at TT
     - 43.5 ps, none over 60
     - 366.0 ps, 23 pins over, the same ``replay_records`` leaf
   * - DRC, LVS, routing layers, IR drop, equivalence, crossings, power
     - pass
     - pass

The worst clock pins are the registers of ``u_alloc.replay_records`` on the
gated replay clock, the same leaf that was worst in r30 (record
``r30-eco-keep-r23.rst``), now at 366 ps. Read on the final database
afterwards (a scratch script): the leaf ``clkbuf_4_5__f_u_alloc.replay_gated_clk``
(BUFx12) sits at (91.7, 68.4) um and drives 11 of those registers up to
59.3 um away, the same pattern as r30's 53 um. It has its own row in
``signoff/pending``; no fix was tried. ``record`` fails because ``runs/signoff.csv``
holds the release's figures, which this database does not repeat (cell
area, power, setup, synthesized cells and wire length differ, since the RTL
and the flow moved on after the release); the file was not renewed.

What was learnt
===============

* The head of the repository builds a routed database again, and every
  physical check but the clock-pin slew passes on it.
* Without the region, setup at SS is where r26's global route put it: the
  loop into the strand table misses by 220.5 ps at sign-off (-182.4 ps at
  global route), worse than the release's -164.2 ps and r23's -89.5 ps.
  The release database stays r18.

Not run here: ``make signoff``'s own checks and view trial on this database
(started, not waited for), the ECO.

Files
=====

``r34-head/layout.png`` (the routed layout, coloured as r18's),
``r34-head/worst_path.txt`` (sign-off's worst setup path at SS) and
``r34-head/max_slew.txt`` (the head of sign-off's slew report at SS).
