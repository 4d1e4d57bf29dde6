====================================================
r32-table-padding: pin access room around the table
====================================================

Record r31 found the two places where r27's detailed route stalled: the
middle of the strand table region, among the table's write logic and the
leaf buffers of its write broadcasts, and the read multiplexers of the
source entries just above the region. Most of the 344 violations left after
iteration 15 were end-of-line keep-out (168) and spacing or shorts (118),
mostly on M2 and M3, between the pins of neighbouring cells and next to the
grid's via stacks:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_032416_ net:VSS
       bbox = (137.5050, 90.7030) - (137.5200, 90.7370) on Layer M3
   violation type: Short
       srcs: net:net31685 net:_032803_
       bbox = (139.8910, 91.4400) - (139.8910, 91.4400) on Layer M2

Neither place was the fullest by area or by signal pins (the region's east
part, with more pins per area, routed), so this run gives every cell there
more room between its pins and its neighbours' rather than more area: two
sites of padding on each side instead of the flow's one, for the cells
inside the strand table's bounding box and 25 um around it
(``flow/grt_spread.tcl``), then detailed placement again.

Where the padding goes in the flow mattered. At the end of the repair step,
after the global route (variant ``sq``), the padded cells' nets were routed
again incrementally around every wire still in place, and setup fell from
-34.0 to -117.3 ps before any repair; it was stopped. A session of its own
that routed r27's repaired database afresh and then padded it (variant
``sp``) read +6.0 ps before and -56.2 ps after the padding, with no repair. Ahead of the global
route (``flow/grt_pre.tcl``, variant ``sr``, from r27's tree database), the
global route sees the padded placement from the start.

.. code-block:: text

   Pin access: 42226 cells padded by 2 sites in (65.8 39.0) to (218.3 140.3)
   average displacement        0.2 u
   max displacement           17.8 u
   [INFO GRT-0018] Total wirelength: 1724572 um

.. list-table:: ``sr`` against r27's ``lt``, same tree database
   :header-rows: 1

   * - figure
     - r27 ``lt``
     - r32 ``sr``
   * - global route wirelength
     - 1,685,864 um
     - 1,724,572 um (+2.3%)
   * - setup before repair at global route, TNS
     - -34.0 ps, -1.1 ns, no slew miss
     - -73.1 ps, -9.6 ns, 56 slew misses
   * - after the load and slew repair
     - -34.0 ps
     - -63.2 ps, no slew miss
   * - after the setup repair
     - -4.0 ps
     - -31.4 ps, TNS -69.7 ps (``u_pack.event_credit_overflow``)
   * - after useful skew and the setup repair again
     - -4.0 ps, TNS -6.5 ps
     - -31.5 ps, TNS -61.0 ps
   * - after the hold repair (FF), slew misses
     - +9.9 ps, none
     - -11.9 ps (``u_checkpoint.staged_word[584]/SI``), 11

The layout after the global route and its repair is below (``make record
RUN=r32-table-padding RECORD_STAGE=5_1_grt FLOW_VARIANT=sr``; its
``timing.txt`` is timed with placement parasitics, so it reads +25.4 ps
where the global-route estimate above reads -31.5 ps, and ``figures.txt`` is
r27's placement, which this run started from).

.. image:: r32-table-padding/layout.png

The worst path is not in the loop: ``u_pack.event_credit_overflow`` is
captured at (45.6, 54.5) um, 140 um west of the credit logic at x = 185 um
that feeds it from ``cl_uop_credit``, in r27's placement as well, and the
global route of that last net came out slower here. The loop's candidate
registers end at -10.0 ps. The first run of this variant (7 threads) showed
that the hold repair at global route has no stop of its own: it held
``u_checkpoint.staged_word[707]`` at -15.5 ps from its 30th iteration to its
620th while it went on adding buffers, and it was stopped there. The repair
is now bounded at 600 iterations (``PREROUTE_HOLD_ITERATIONS``), and the run
was repeated at 14 threads, with the same global route (1,724,572 um) and
the same figures up to the hold repair.

Detailed routing
================

Detailed routing started from this database at 14 threads
(``make flow-final FLOW_VARIANT=sr CORES=14``, with
``DETAILED_ROUTE_ARGS="-droute_end_iter 64 -verbose 1 -drc_report_iter_step 1"``
so that every iteration writes its report; the arguments are the flow's own
otherwise). It ran behind r27 from the first iteration (violations as the
router counts them at the end of each iteration, DRT-0199):

.. code-block:: text

   violations after iteration    0        1        2        3
   r23 (no region)          73,592   29,717   29,586    4,153
   r27 lt                   88,471   43,414   44,232   12,805
   r32 sr                   93,304   47,635   49,647   13,701

(r27's second route, record ``r27-table-region.rst``; r23 from
``r23-route.rst``.) After the third iteration the two places of r27 still
held 3,332 (the region's middle, x 125 to 150 um, y 60 to 100 um) and 1,504
(above the region) of the 13,701 violations in ``5_route_drc.rpt-3.rpt``,
and the region's east part 590. The route was stopped there, 1 h 31 min in,
since each iteration so far had ended above r27's.

So padding ahead of the global route does not give the router what it
lacks there, and costs 27 ps of setup after repair (6 ps on the loop's own
candidate registers) and 2.3% of wire. The flow keeps the
step but sets it off (``TABLE_PAD_SITES`` = 0).

Not run: the rest of detailed routing, the final report and sign-off of
``sr``.
