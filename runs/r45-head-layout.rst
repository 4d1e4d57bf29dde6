=====================================================================
r45-head-layout: the head's RTL in the loop region, to detailed route
=====================================================================

The first run of the whole flow on the RTL that meets the allocation and
stage P rules (``82ea145``) after the two flow changes that r44 called
for: the setup repair and useful skew at global route off
(``PREROUTE_SETUP_REPAIR=0``, ``f303218``), and the driver that each split
clock leaf keeps moved to the centre of its own register group
(``442730b``). Stage A's loop region was on, as the flow's default was then.

Run
===

``make signoff CORES=12`` on a clean clone of ``f303218``, started at 06:30
on 31 December 2026; ``442730b`` was pulled into the clone at 06:32, before
the clock tree began. The machine stopped with the run in its detailed
route at about 10:10, so the run has no routed database, sign-off or views.
Its databases, reports and layout picture were on that machine's cache and
did not survive it; the figures below are those read from the run's logs
and reports while it ran.

.. list-table:: Stages at SS with the flow's parasitics (ps)
   :header-rows: 1

   * - stage
     - figures
   * - synthesis to detailed placement (27 min)
     - 91,998 cells, setup -24.9, TNS -194.2, 13.3% SLVT: r41 and r44
       exactly
   * - clock tree (18.6 min)
     - 19 wide leaves split with 52 buffers; each kept driver moved to its
       group's centre, the farthest by 77.1 um; setup repair (400
       iterations, 956 s) from -199.0 (with the ENA pin of ``u_a_gate``)
       to -55.0 by its own reading; 3,838 hold buffers; after the step
       setup -63.7 (TNS -3,480), hold at FF -41.3
       (``u_checkpoint.launch_word[850]`` SI); worst path
       ``u_alloc.candidate[2]`` to ``u_alloc.steer_slots[317]``
   * - global route (24.6 min, the route 716 s)
     - no overflow, 1,865,380 um, 42.75% of the tracks (M2 48.4%, M3
       47.2%, M4 48.7%, M5 38.9%, M6 45.7%, M7 27.9%); before repair setup
       -113.3 (TNS -11,242), hold at FF -26.0, 137 slew misses; load and
       slew repair 318 buffers on 199 nets and 7 cells resized: setup
       -113.3 (TNS -11,162), no slew miss; hold repair 353 endpoints, 383
       buffers: hold at FF +10.0, at SS +11.4, setup unchanged at -113.3
   * - detailed route (12 threads, 45.1 GB peak)
     - violations after each iteration: 89,372 (23 min), 44,268 (27 min),
       44,274 (24 min), 14,550 (21 min), 9,624 (15 min), 7,584 (about
       13 min), 6,583 after the seventh (about 10 min); stopped by the
       machine in the eighth

So the clock tree's setup repair reached -63.7 ps where r41's and r44's
reached -58.2 ps, and the global route without the setup repair read
-113.3 ps, within half a picosecond of r44's -113.8 ps after 99 minutes of
repair. Hold at FF closed at global route by the flow's estimate.

Detailed route
==============

The router's report after its sixth iteration (``5_route_drc.rpt-5``) held
7,584 violations: end-of-line keep-out 3,491, shorts 2,024, end-of-line
spacing 803 and metal spacing 717; 2,922 on M2, 1,906 on M3 and 1,510 on
M4. Only 82 lay inside the loop region (x 90.5 to 193.2 um, y 53.0 to
91.2 um). Counted in 20 um bins, 4,258 lay in one, x 100 to 120 and
y 120 to 140 um, most of them within x 108 to 116 and y 124 to 136 um. That
bin holds 853 cells at 46.6% cell area, so it is not full by area; the
cells are 244 ``AO32x1`` and their buffers, the read multiplexer of one
slot's source in stage D: ``u_rename_in.group_uops[56:61]``, decoded into
select nets of 27 to 40 pins, chooses among ``u_alloc.u_strand_table``'s
entries for ``u_alloc.a_source_entries[33..43]``. The next bins, at
(180, 20) um with 833, (160, 120) with 512, (200, 20) with 367 and
(160, 140) with 252, are ``AO32`` and ``AO221`` trees of the other read
ports with select nets of 10 to 36 pins.

Diagnosis
=========

Few violations were in the loop region itself; most were at the table's
read multiplexers, which the region leaves free and which sat in the rest
of the centre column north and south of it. Each read port gathers 704 table bits into 11 outputs,
so its cells pull together into a few square microns of pins and wires.
Run r27's region stalled in the same logic just above it, and r32's wider
padding there ran behind r27, while the placements without a region (r23,
r34) routed in 15 and 40 iterations. From ``b410e33`` the flow leaves the
region off by default, at the cost of the loop's placement (r42: -201.0 ps
without the region where r41 read -24.9 ps).

Not run: the rest of the detailed route, the final report, sign-off and the
hand-off views. No layout picture or report excerpt of this run is kept.
