=====================================================================
r46-no-region: the head's RTL laid out without the loop region
=====================================================================

Run r45's detailed route did not converge in stage A's loop region, as the
regions of r15 and r27 had not, while the placements without a region (r23,
r34) routed. So from commit ``b410e33`` the flow places without the region
(``LOOP_REGION=0``), and this run lays out the head's RTL that way, to
reach a finished, signed-off layout of the RTL that meets the allocation
and stage P rules.

Run
===

``make signoff CORES=12 SIGNOFF_RECORD=--record`` on a clean clone of
``b410e33`` (RTL of ``82ea145``), synthesis and floorplan started at 06:25
on 1 January 2027, the rest at 06:36.

.. list-table:: Stages at SS with the flow's parasitics (ps)
   :header-rows: 1

   * - stage
     - figures
   * - synthesis to detailed placement (38 min with synthesis)
     - 92,730 cells, setup -201.0 (TNS -33,255), 13.4% SLVT: run r42
       exactly; 3 bins of 10 um over 60% cell area (all in the
       pass-through band) and 1 over 19 signal pins per um\ :sup:`2`
       (``scripts/bin_density.tcl``), where r41's region placement had 19
       and 17
   * - clock tree (about 20 min)
     - 18 wide leaves split with 58 buffers, each kept driver moved to its
       group's centre, the farthest by 76.7 um; setup repair (400
       iterations, 492 s) from -333.7 (with the ENA pin of ``u_a_gate``)
       to -304.2, 61 buffers and 800 cells resized; 3,287 hold buffers;
       after the step setup -304.5, hold at FF -16.2
   * - global route (28.6 min, the route 955 s)
     - no overflow after the extra iterations, 1,776,770 um, 40.7% of the
       tracks (M2 49.7%, M3 44.2%, M4 45.4%, M5 33.6%, M6 46.0%, M7
       26.2%); before repair setup -287.0 (TNS -47,246), hold at FF -2.1,
       61 slew misses; load and slew repair 225 buffers on 122 nets:
       -286.8, no slew miss; hold repair 241 endpoints, 248 buffers: hold
       at FF +10.0, at SS +12.4
   * - detailed route (12 threads, from 07:43)
     - violations after each iteration: 72,085 (38 min), 28,524, 28,310,
       4,167 (10:09), 1,934, 1,016, 886, 770, 638, 582, 353, 244, 182
       (11:29), 164, 164 (12:16), 161 (13:03), 161 (13:40); the first four as r23's (73,592,
       29,717, 29,586, 4,153) and r34's (75,438, 30,422, 29,947, 4,699),
       where r45's in the region read 89,372, 44,268, 44,274 and 14,550;
       the 15th changed no wire (1,578,388 um), and each late
       iteration took 22 to 25 minutes on about one thread

The global route's excerpt is ``r46-no-region/grt.txt``; the layout
picture (``make record RUN=r46-no-region RECORD_STAGE=5_1_grt``) and the
timing excerpt (the same database with the global route's parasitics,
``REPORT_ROUTED=1``) are in ``r46-no-region/``. ``figures.txt`` there is the
placement's.

.. image:: r46-no-region/layout.png

Detailed route
==============

The router's report after its 11th iteration (``5_route_drc.rpt-10``, 353
violations) puts 224 of them in x 90 to 120 um, y 140 to 160 um, 86 in
x 140 to 150, y 130 to 140, and 30 at x 80 to 90, y 30 to 50 beside the
inner west macro ``u_checkpoint.g_ram[1]`` (its ``read_data`` nets among
the sources). The first box holds 1,966 cells at 39.7% cell area, 608 of
them ``AO32x1`` with 139 ``OR4x1``, 144 ``XNOR2x2`` and 175 ``BUFx2``
(read on the global-route database); the second 276 cells, 96 of them
``AO32x1``. Those are the strand table's read multiplexers, the same logic
where r45's route stalled, and ``AO32x1`` puts six pins in eight sites.
The 164 left after the 14th iteration are by type and layer:

.. code-block:: text

   Viol/Layer          M2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      5      0      2      0
   EOL                 13      4      0      4      0      1
   Metal Spacing        1     15      0      1      0      1
   Short               32      5      0      2      0      0
   eolKeepOut          42     18      0     15      0      3

After the 16th iteration (``5_route_drc.rpt-15``) 161 were left, 127 of
them in the first box, 29 in the second and 4 of the other 5 beside the
second, at x 145 um, y 140 um; the ones beside the macro had cleared.
So without the region the router clears all but a core of the read
multiplexers' pin access, and with it (r45) it cleared far less. The next
step is at those cells: more room between the pins of the multiplexer
trees (padding by master for ``AO32x1``, or a wider cell), judged by the
router's reports after its fifth and tenth iterations.

Placement
=========

The placement has far fewer dense bins than the region's, but the strand
table's read multiplexer trees are no looser.
``scripts/read_mux_spread.tcl`` counts, for each of stage D's 16 source
reads, the logic within six cells of its ``u_alloc.a_source_entries``
bits. The largest number of those cells in one 5 um bin is 73 here and 73
in the region's placement (r45's, repeated to placement in a copy of this
run's floorplan with ``LOOP_REGION=1``, 3 threads). So r45's diagnosis,
that the region crowded the read multiplexers, is not borne out at
placement by this count; what made r45's detailed route stall where r34's
converged is open until this run's detailed route is compared with it.

Setup
=====

Without the region the loop spreads as in r42: the candidates and picks
at the east edge beside the ``rob`` pins, the steer register beside the
packing logic. The worst path at global route runs from
``u_alloc.candidate[6]`` through the placement into the steer register's
copy field ``u_alloc.steer_slots[317]``: 1,377 ps of data path through about 40 cells
and buffers, launched at 422.4 ps and captured at 328.8 ps (read on the
global-route database with a scratch script through the flow's
``orfs-run``). Of the 300 worst core_clk endpoints, 46 are
``record_chain``, 45 ``ckpt_word``, 44 ``steer_slots`` and 29
``record_cluster``, all from the candidates, with 74.5 ps of launch clock
after capture on average. The candidates' clock comes late because the
ungated register tree starts behind five delay buffers (144 ps at SS) that
balance it against the gated trees, while the steer register's gated tree
ends 94 ps earlier. An earlier clock at the candidates would not
close the loop either: the paths into them, from ``replay_records``
through stage D, read -226.2 ps with the capture clock at 319.6 ps. So the
miss is the loop's length in logic and wire once it is spread over the
core, about 200 ps without the region's placement and with the skew on
top, not a repair that stopped short.

Not run
=======

When this was recorded the detailed route was in its 18th iteration, so
the run has no routed database yet. Not run: the rest of the detailed
route, the final report and GDS, the hand-off views, sign-off and the
project's own checks. The make target goes on into them if the route
ends; a stop of the machine ends the run, and the route then starts again
from the global route's database.

Commit ``061a9d7`` (this run's flow, with documents changed after it)
passed the landing checks' test command (``make -j3 ci``, at 6 and 4
threads in place of 8 and 6) on a clean clone beside this run: bench 16 of 16, coverage, mutants, the allocation
unit's timing (+185.9 ps), stage P's cycle comparison and the flow checks
to placement with the region off.
