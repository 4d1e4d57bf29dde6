====
Runs
====

Every flow run that decided something, newest last. Setup figures are at SS
with ideal clocks and placement parasitics, hold at FF. Routing figures
(overflow, DRC) are blank until a run reaches global or detailed routing.
Area is standard cells and macros together.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um\ :sup:`2`)
     - record
   * - r01-place-first
     - before ``f70fdbf``
     - detailed placement
     - 93,398
     - -267
     - -60,000
     - not kept
     -
     -
     - not kept
     - ``r01-place-first.rst``
   * - r02-synth-size
     - ``6660cb0`` and before
     - synthesis
     - 85,907 (C = 14), 85,845 (C = 16)
     -
     -
     -
     -
     -
     -
     - ``r02-synth-size.rst``
   * - r03-place-c16
     - ``df4ce1d``
     - detailed placement
     - 92,082
     - -3.5
     - -20.1
     - +1.0
     -
     -
     - 24,911
     - ``r03-place-c16.rst``
   * - r04-place-ring
     - ``69e4350``
     - detailed placement
     - 90,260
     - -3.9
     - -12.0
     - +1.3
     -
     -
     - 24,769
     - ``r04-place-ring.rst``
   * - r05-grt-probe
     - ``69e4350``
     - global route (probe of r04, no clock tree)
     - 90,260
     - -173
     - -9,887
     - +1.7
     - 0 (after 12 extra iterations)
     -
     - 24,769
     - ``r05-grt-probe.rst``

   * - r06-cts-trial
     - ``cca205c``
     - clock tree (variant ``trial``, RTL before the freeze)
     - 102,530
     - -58.8 (propagated clocks)
     -
     - -38.5
     -
     -
     -
     - ``r06-cts-trial.rst``
   * - r07-grt-first-pass
     - ``d01618e`` RTL, ``d788bba`` flow
     - global route (detailed route stopped)
     - 98,209
     - -24.4
     - -40.4
     - +7.8
     - 0
     -
     - 24,475
     - ``r07-grt-first-pass.rst``

   * - r08-route-frozen
     - ``79ff868``
     - detailed route, stopped unconverged (3,726 violations after iteration 7)
     - 98,528 (global route)
     - -22.0 (global route)
     - -22.0
     - +10.0
     - 0
     - 3,726
     -
     - ``r08-route-frozen.rst``
   * - r09-spread
     - ``53112af``
     - global route (three placements; ``pC`` went on)
     - 96,703 (``pC``, global route)
     - -67.7 (``pC``, global route)
     - -67.7
     - +10.0
     - 0
     -
     -
     - ``r09-spread.rst``
   * - r10-route-base
     - ``cd032ee``
     - GDS and the whole sign-off run (SIGNOFF FAIL: slack, clocks, electrical)
     - 91,471 placed (sign-off)
     - -98.9 (sign-off, SS, extracted)
     - -29,490
     - -9.8 (sign-off, SS)
     - 0
     - 0
     - 24,229
     - ``r10-route-base.rst``
   * - r11-eco-first
     - ``8ee58e3``
     - timing ECO on r10: repair done, incremental route stopped (DRT-1231)
     - 
     - -62.0 (own report with sign-off's parasitics, before routing)
     - -1,468
     - +10.0
     -
     - 4,333 after pass 1
     -
     - ``r11-eco-first.rst``
   * - r12-signoff-sdc
     - ``2b759bf``
     - whole sign-off of r10's database again (SIGNOFF FAIL: electrical; open: slack, clocks)
     - 91,471 placed (sign-off)
     - -98.9 (sign-off, SS)
     - -29,430
     - -9.8 (sign-off, SS)
     - 0
     - 0
     - 24,229
     - ``r12-signoff-sdc.rst``
   * - r13-route-split
     - ``358cb0b``
     - GDS and whole sign-off on a new machine (SIGNOFF FAIL on three stale pending rows; open: slack, port skew, slew)
     - 91,403 after global-route repair
     - -105.4 (sign-off, SS)
     - -6,919
     - -18.7 (sign-off, FF)
     - 0
     - 0
     - 24,319
     - ``r13-route-split.rst``
   * - r14-eco-r13
     - ``358cb0b``
     - timing ECO on r13: repair done, incremental route stopped in pass 2 (DRT-1231; the retry's name lookup failed, fixed)
     -
     - -104.0 (own report with sign-off's parasitics, before routing)
     - -3,243
     - +10.0 (own report, FF)
     -
     - 1,238 in pass 2
     -
     - ``r14-eco-r13.rst``
   * - r15-regions
     - ``68ba1c3``
     - detailed route not converged (about 40,000 violations in pass 3; 51 bins over 60% at the region's walls); variant ``fa``, with ``fb`` (no loop region) to global route and ``fc`` stopped
     - 90,221
     - -102.7 (first recorded as -62.7 against zero, which misread the repair table), global-route estimate with the fitted RC
     - -6,700
     - -0.6 (repair aimed at +10)
     - 0
     - about 40,000 in pass 3
     -
     - ``r15-regions.rst``
   * - r16-eco-hold
     - ``715c080``
     - timing ECO on r13, fast-corner pass only: hold repaired to -16.3 ps, aimed at +10 ps (893 cells), incremental global route stopped on congestion (GRT-0116)
     -
     -
     -
     - -16.3 (own report, FF, timed without the routed extraction, see r17)
     - stopped
     -
     -
     - ``r16-eco-hold.rst``
   * - r17-eco-r13
     - ``bbb2418``
     - timing ECO on r13, fast-corner pass: reads sign-off's -18.7 ps once the extraction is read back and the SDC read after it; 146 hold buffers, 424 cells; detailed route stopped in its first pass for memory
     -
     -
     -
     - -18.7 before, +10.0 after repair (own report, FF)
     - 0 (incremental)
     - 876 at 80% of pass 0, stopped
     -
     - ``r17-eco-r13.rst``
   * - r18-release
     - ``5d86b62``
     - release 1.0: GDS and whole sign-off from a clean checkout (SIGNOFF FAIL: gatesim on the exact-edge runs, a stale port-skew row; open: slack, slew, bench, coverage, mutants); loop -32.7 ps, stage D -164.2 ps
     - 88,875
     - -164.2 (sign-off, SS)
     - -9,615
     - -2.0 (sign-off, FF)
     - 0
     - 0
     - 24,175
     - ``r18-release.rst``, ``release-1.0.rst``
   * - r19-pack
     - ``7924379``
     - global route (credit flush select); detailed route stopped in pass 3 for memory
     - 83,685 placed
     - -17.0 (global-route estimate, ``cl_empty`` to the candidates)
     - -115
     - +10.0 at global route (repair aimed at +10)
     - 0
     - stopped
     -
     - ``r19-pack.rst``
   * - r20-eco-r18
     - ``4583ad3``
     - timing ECO, slow-corner pass, on the release database: repair from -164.2 to -31.0 ps by its own reading (240 cells); detailed route stopped on DRT-1231 at an untouched register, and the retry stayed at 550 violations for 60 passes (many on clock nets against the grid)
     -
     - -31.0 (own report after repair, SS)
     - -218
     - +3.7 (own report, SS)
     -
     - 550 after 64 passes of attempt 2
     -
     - ``r20-eco-r18.rst``
   * - r21-eco-r18
     - ``5237b92``
     - timing ECO on the release database, both passes, every signal wire routed again: GDS and whole sign-off (SIGNOFF FAIL: slack, a record figure; open: bench, coverage, mutants, gatesim, electrical); hold closed, setup worse on nets that the ECO made and the incremental global route detoured
     - 89,230
     - -226.4 (sign-off, SS)
     - -15,770
     - +5.0 (sign-off, FF)
     - 0
     - 0
     - 24,211
     - ``r21-eco-r18.rst``
   * - r22-candidates
     - ``01ba2e5`` (later commits change no input of the flow)
     - global route, 6 threads (``make orfs-grt FLOW_VARIANT=s8``), the first flow run of the candidates' late ``cl_empty`` select: placement -2.0 ps (r18 -39.0, r19 -4.4); global route read -177.5 ps on 1,065 endpoints before repair (r19 -48.1 on 684) and -27.5 ps on 72 endpoints after it (r19 -17.0 on 21), the worst first ``u_alloc.candidate[2]`` and then a strand table entry; not routed
     - 88,164 placed
     - -27.5 (global-route estimate, SS)
     - -85
     - +10.0 at global route (repair aimed at +10)
     - 0
     - not run
     -
     - ``r22-candidates.rst``
   * - r23-route
     - ``01ba2e5``
     - detailed route of r22's global route at 12 threads (2 h 32 min, peak 42.5 GB), sign-off's timing group only: setup -89.5 ps on 93 endpoints, the loop from the candidate registers into the strand table (stage D's plan registers pass); 19 pass-through hold misses; 156 pins over the slew limit at SS
     - 88,164 placed (r22)
     - -89.5 (sign-off, SS)
     - -1,136
     - -7.7 (sign-off, FF)
     - 0
     - 0
     - die 52,202 (287.712 x 181.440 um, off the locked outline)
     - ``r23-route.rst``
   * - r24-eco-r23
     - ``6c7b5a0`` (design of ``01ba2e5``)
     - timing ECO on r23 with useful skew (16 buffers before 130 registers), hold passes in both modes and a full global route, routed at 12 threads (2 h 31 min, 44.8 GB) and judged by sign-off: every timing class worse than r23 (setup -207.6 ps on 764 endpoints, replay records and the loop into the strand table; 135 hold misses; 455 slew pins), because the full global route gave untouched nets new routes with no repair after it
     - not counted
     - -207.6 (sign-off, SS)
     - -26,150
     - -29.1 (sign-off, FF)
     - 0
     - 0
     - die 52,202 (287.712 x 181.440 um, off the locked outline)
     - ``r24-eco-r23.rst``
   * - r25-ci-outline
     - ``e006479``
     - detailed placement in a clean-checkout CI run, the first on the outline fixed at RTL freeze (die 284.256 x 179.280 um, 47.23% at the floorplan); not routed
     - 88,484 placed
     - -8.1
     - -92.3
     - not reported
     -
     -
     - die 50,961
     - ``r25-ci-outline.rst``
   * - r26-grt-repair
     - ``4c2e5be``
     - global route at 12 threads with our own repair step (constraints read again, useful skew after setup repair, late slew repair, hold at 20 ps); the strand table spread over the core width; setup -536.5 ps before repair and -182.4 ps after it (39 skew buffers before 213 registers), slew misses 1,258 to 11; the hold repair stuck on one scan input at -45.9 ps and was stopped; not routed
     - 88,484 placed
     - -182.4 (global-route estimate, SS)
     - -7,408
     - -45.9 at global route (stopped)
     - 0
     - not run
     - die 50,961
     - ``r26-grt-repair.rst``
   * - r27-table-region
     - ``2679ac4`` (variants ``lw`` and ``lt``; defaults set in ``2758014``)
     - placement regions for the loop: the whole loop in the centre column at 35% (``lw``) diverged in global placement (GPL-0305); the strand table and the logic that feeds only it, 21,661 cells in 102.7 x 51.3 um at 50% (``lt``), placed at -3.3 ps and global-routed with 11% less wire, -34.0 ps before repair and -4.0 ps after it; detailed routing at 14 threads did not converge (restarted from the kept global route: 331 violations after 17 iterations and 5 h 9 min, each iteration slower) and was stopped, so sign-off has not judged it
     - 88,454 placed
     - -4.0 (global-route estimate, SS)
     - -6.5 (global-route estimate)
     - +9.9 (global route, FF)
     - 0
     - 331 after 17 of the router's iterations; stopped
     - die 50,961
     - ``r27-table-region.rst``
   * - r28-region-density
     - ``57d07ce`` (variant ``ld``, ``LOOP_REGION_DENSITY=0.40``)
     - the strand table region at 40% instead of 50%, from r27's synthesis and floorplan: placed at -4.2 ps, -22.2 ps after the tree, and -168.0 ps before repair at global route (r27: -34.0 ps) with 5.4% more wire; the densest signal-pin bins moved to the region's edges (20.6 pins per um\ :sup:`2` at most, 15 bins over 19); repair stopped at -46.3 ps; the density stays at 50%
     - 89,179 after placement
     - -168.0 (global-route estimate before repair, SS)
     - -39,909.7 (same)
     - -55.3 (before repair, FF)
     - 0
     -
     - die 50,961
     - ``r28-region-density.rst``
   * - r29-gpl-padding
     - this record's commit (variants ``pa`` and ``pb``, ``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1``)
     - one site of padding in global placement, the region sized on the padded area, from r27's synthesis and floorplan: no bin over 19 signal pins per um\ :sup:`2` (17.9 at most), but 11% more wire than r27 at global route and -301.0 ps before repair (r27: -34.0 ps); after the tree the checkpoint clock gate's enable missed by 86.8 ps; stopped during the repair at global route; padding inside r27's region (``pb``) left the pin density as it was; padding stays off
     - 91,630 after placement
     - -301.0 (global-route estimate before repair, SS)
     - -56,534.3 (same)
     - -27.1 (before repair, FF)
     - 0
     -
     - die 50,961
     - ``r29-gpl-padding.rst``
   * - r30-eco-keep-r23
     - ``58ce52a`` passes, route of ``e556a67`` (variant ``k8``, from r23's ``s8``)
     - the timing ECO on r23 with every untouched wire kept: 1,907 nets routed again on guides from a global route of the whole design, 0 violations after 15 iterations (1 h 11 min, 45.8 GB at 10 threads, one DRT-1231 retry); sign-off: setup -187.3 ps at SS on 264 endpoints, hold -9.7 ps at FF on 3, 84 pins over the slew limit, 8 clock pins over 60 ps at TT, DRC, LVS and IR pass, die 2.4% over the outline; two earlier route forms failed (no guides; detours to -931.4 ps)
     - as r23 plus the ECO's 917 new, resized or moved cells
     - -187.3 (sign-off, SS)
     - -7,990 (sign-off, SS)
     - -9.7 (sign-off, FF)
     - 0
     - 0
     - die 52,202
     - ``r30-eco-keep-r23.rst``
   * - r31-grt-room
     - ``5bc2da0`` with a global-route hook that was not kept (variant ``ra``, from r27's tree database)
     - M4 and M5 at 0.30 in the global route instead of 0.20, to move wires that only cross r27's two unroutable places: no overflow, 2.9% more wire, demand moved down to M2 and M3; -310.3 ps before repair and -50.8 ps after the setup repair (r27: -34.0 and -4.0 ps); stopped before the hold repair, not routed; the local form (``set_global_routing_region_adjustment``) wrapped M3's capacity round to 17.3 million tracks, since its box reached the macros (found later, record r31)
     - as r27
     - -50.8 (global-route estimate after setup repair, SS)
     - -848.3 (same)
     - -28.4 (before hold repair, FF)
     - 0
     -
     - die 50,961
     - ``r31-grt-room.rst``
   * - r32-table-padding
     - ``1dc47ca`` (variant ``sr``, ``TABLE_PAD_SITES=2``, from r27's tree database)
     - two sites of padding for the 42,226 cells in and 25 um around the strand table, ahead of the global route: 2.3% more wire, -73.1 ps before repair, -31.5 ps after it on ``u_pack.event_credit_overflow`` (loop -10.0 ps), hold -11.9 ps at FF with the repair bounded; detailed routing behind r27's (93,304, 47,635, 49,647 and 13,701 violations after iterations 0 to 3, r27 88,471, 43,414, 44,232 and 12,805), stopped; padding set off
     - 94,146 (placement check after the repair at global route)
     - -31.5 (global-route estimate after repair, SS)
     - -61.0 (same)
     - -11.9 (same, FF)
     - 0
     - 13,701 after 3 of the router's iterations; stopped
     - die 50,961
     - ``r32-table-padding.rst``
   * - r33-read-region
     - ``1dc47ca`` (variant ``rc``, ``LOOP_REGION_CELLS="u_alloc.u_strand_table.* u_alloc.a_source_entries*"``)
     - the table's read multiplexers into stage A's source entries joined the region, from r27's synthesis and floorplan: 3,067 um\ :sup:`2` in 102.7 x 59.7 um, placed at -6.2 ps, 29 bins over 19 signal pins per um\ :sup:`2` (r27: 13), global route with 14 extra iterations and 5.9% more wire, -152.8 ps before repair; the setup repair then went to -701.8 ps (not looked into); stopped
     - 88,839 after placement
     - -152.8 (global-route estimate before repair, SS)
     - -52,586.0 (same)
     - -21.8 (before repair, FF)
     - 0
     -
     - die 50,961
     - ``r33-read-region.rst``
   * - r34-head
     - ``5aa4de7`` (clean checkout, ``make signoff``, region off by default)
     - the head of the repository from synthesis to GDS: placement, tree and global route repeat r25 and r26 exactly; -182.4 ps after the repair at global route (the loop into the strand table), hold +6.6 ps at FF with 615 buffers; detailed route 0 violations after 40 passes (3 h 18 min, 45.4 GB at 14 threads), the last two on M3 beside the grid's via stacks under an M5 strap; sign-off: setup -220.5 ps at SS on 278 endpoints (the loop into the strand table), hold -5.9 ps at FF on 3 scan links, 93 pins over the slew limit, 23 clock pins over 60 ps at TT (366.0 ps on ``replay_records``), DRC, LVS, IR drop and routing pass
     - 88,484 after placement
     - -182.4 (global-route estimate after repair, SS)
     - -7,409.9 (same)
     - +6.6 (same, FF)
     - 0
     - 0 (router)
     - die 50,961
     - ``r34-head.rst``
   * - r35-grt-local-room
     - ``783a97d`` (variant ``la``, ``GRT_REGION_ADJUST`` in two boxes, from r27's tree database)
     - less global-route room in r27's two unroutable places alone (M2 0.45, M3 0.40, M4 and M5 0.45 in the boxes): overflow did not clear in 30 extra iterations (1,850 gcells over after the 25th), and only 50 of the 4,788 nets through the overflowing gcells in the boxes have no pin there, so the demand is the places' own cells'; stopped at 1 h 53 min, not repaired or routed
     - as r27
     -
     -
     -
     - 1,850 gcells after 25 extra iterations; stopped
     -
     - die 50,961
     - ``r35-grt-local-room.rst``
   * - r36-room-rule
     - ``ca8faf0`` (leaders placed by room in stage A, clean clone)
     - global route (detailed route stopped with the machine in its first iteration): the placement of new chains puts the allocation loop a cycle over, 70-cell paths from ``record_chain`` to the strand table
     - 92,011
     - -1,118.7 (placement); -1,301.9 after repair at global route
     - -1,065,769 (placement)
     - -19.7 after repair at global route
     - 0 after 15 extra iterations
     -
     - die 50,961
     - ``r36-room-rule.rst``
   * - r37-stage-w
     - ``e4ba369`` (stage W and the event placement, clean clone)
     - global route, its repair still running at the time of the record: the loop
       about 40 cells inside the allocation logic, the table write off it;
       -165.7 ps after the clock tree repair, -184.2 ps after the setup repair
       at global route, -180.9 ps in the second pass when the run was ended
     - 94,005
     - -136.2
     - -14,676
     - +13.7 (placement, FF -40.7 before repair at global route)
     - 0 after 10 extra iterations
     -
     - die 50,961
     - ``r37-stage-w.rst``
   * - r38-copies
     - ``ab49c65`` (copies behind the steer register, clean clone)
     - global route, stopped in the setup repair: -211.7 ps after the clock
       tree repair (r37: -165.7), the copy logic in stage P's cut; withdrawn
       (``5f52505``)
     - 96,897
     - -131.9
     - -21,955
     - +13.3 (placement)
     - 0
     -
     - die 50,961
     - ``r38-copies.rst``
   * - r39-one-hot
     - ``1e96c95`` RTL (one-hot event positions, clusters by rank; work-tree copy)
     - clock tree, stopped in its repair at -101.0 ps on the cut buffer's gate
       enable; the loop's registers at the east edge, the steer register at
       the south
     - 96,393
     - -46.4
     - -1,171
     - 
     -
     -
     - die 50,961
     - ``r39-one-hot.rst``
   * - r40-stage-a-region
     - ``1e96c95`` RTL with stage A's loop region (settings of ``21ae5db``; work-tree copy)
     - clock tree, stopped in its repair at -88.8 ps on the same gate enable
     - 95,209
     - -36.6
     - -1,215
     -
     -
     -
     - die 50,961
     - ``r40-stage-a-region.rst``
   * - r41-stage-a-loop
     - ``ba56b9f`` RTL, flow ``21ae5db`` with stage A's loop region (work-tree copy)
     - global route, stopped in its hold repair: -58.2 ps after the clock
       tree, -136.6 ps after the setup repair at global route (r37: -184.2)
       and -114.7 ps after the second pass; skew of 50 to 70 ps between the
       ungated and gated registers of the loop
     - 91,998
     - -24.9
     - -194
     - -104.0 (FF, before repair at global route)
     - 0 after 10 extra iterations
     -
     - die 50,961
     - ``r41-stage-a-loop.rst``
   * - r42-no-region
     - ``ba56b9f`` RTL without the region (work-tree copy)
     - detailed placement: the loop spread from the east edge to the south
     - 92,730
     - -201.0
     - -33,255
     -
     -
     -
     - die 50,961
     - ``r42-no-region.rst``
   * - r43-restart-compare
     - ``f3eb548`` (branch ``stage-d-restart-compare``, trial; work-tree copy)
     - clock tree, stopped in its hold repair after the setup repair ended
       at -100.4 ps in stage P: the candidates at +27.3 ps, but a region
       7,000 cells larger pushes stage P's port paths and counters over
     - 98,391
     - -54.6
     - -2,599
     -
     -
     -
     - die 50,961
     - ``r43-restart-compare.rst``
   * - r44-resistance-aware
     - ``82ea145`` to the clock tree, ``809577d`` from the global route
     - global route, stopped in its second setup pass: resistance-aware
       route -109.4 ps before repair against -282.5 with the old route on
       the same clock-tree database; -113.8 ps after the setup repair
       and useful skew; stopped in the second setup pass
     - 91,998 at placement
     - -24.9
     - -194
     - -27.4 at global route
     - 0
     -
     - die 50,961
     - ``r44-resistance-aware.rst``
   * - r45-head-layout
     - ``f303218``, ``442730b`` from the clock tree (clean clone, loop
       region on)
     - detailed route, stopped by the machine in its eighth iteration at
       6,583 violations, most at the strand table's read multiplexers north
       and south of the loop region; clock tree -63.7 ps; global route
       without setup repair -113.3 ps after the slew and hold repairs, hold
       at FF +10.0 ps
     - 91,998 at placement
     - -113.3 (global-route estimate after repair, SS)
     - -11,162 (same)
     - +10.0 (same, FF)
     - 0
     - 6,583 (router, iteration 7)
     - die 50,961
     - ``r45-head-layout.rst``
   * - r46-no-region
     - ``b410e33`` (clean clone, ``make signoff``, loop region off by
       default)
     - detailed route (running when recorded): the head's RTL without the
       loop region places as r42 (-201.0 ps), -304.5 ps after the clock
       tree, -286.8 ps at global route with no overflow; hold at FF +10.0
       ps and no slew miss after the repairs there; detailed route 72,085
       violations after the first iteration, 164 after the 14th and 161
       after the 16th and 17th, 160 of them at the strand table's read
       multiplexers
     - 92,730 at placement
     - -286.8 (global-route estimate after repair, SS)
     - -47,195 (same)
     - +10.0 (same, FF)
     - 0
     - 161 (router, iterations 16 and 17)
     - die 50,961
     - ``r46-no-region.rst``

Other records
=============

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - what it holds
   * - ``function-1.rst``
     - ``41570db``
     - bench, mutants (26 of 30, 19 of 20), coverage (100% lines and
       branches) and gate-level runs on the r04 synthesized netlist
   * - ``review-faults-1``
     - ``7880927``
     - first run of the review-fault cases: 15 of 18 caught
   * - ``review-faults-2``
     - ``41570db``
     - review-fault cases after the bench additions: 17 of 18 caught, S2
       passes the bench
   * - ``function-2.rst``
     - ``d7f6020``
     - bench with the exact free model and mutants (27 of 30, 19 of 20),
       run by ``.ci/run`` on a clean clone
   * - ``review-faults-3``
     - ``d7f6020``
     - review-fault cases with the exact free model
   * - ``review-faults-4``
     - ``5f964e3``
     - review-fault cases on the RTL that places leaders by room and the
       bench with exact commit edges: 18 of 18 caught
   * - ``review-faults-5``
     - ``b3a5380``
     - review-fault cases on the RTL with stage W, with the R5, R6 and S3
       patches moved to its ports: 17 of 17 caught, the unpatched design passing
   * - ``function-3.rst``
     - ``e5aea8e``
     - CI on a clean clone after the freeze: coverage in CI, mutants 30 of
       30 and 19 of 20, early sign-off failed on the scan ports (fixed)
   * - ``own-checks-1.rst``
     - ``3d41627``
     - each own sign-off script fails on its bad inputs
   * - ``function-4.rst``
     - ``5703cfe``
     - bench, coverage and mutants after the hold-off gate change (29 of
       30, 19 of 20); survivors 23 and 105 shown equivalent, and the
       balance run extended to every cluster
   * - ``rc-correlation.rst``
     - ``945bdb7``
     - wire RC fitted to sign-off's extraction of r13 and the estimate
       against both extractions on 40 nets: capacitance of the long loop
       nets within 5% on 13 of 20, wire delay still 12% optimistic
   * - ``integration-figures/record.rst``
     - ``a9d8dd1``
     - the integration notes' figures printed from r13 by
       ``scripts/integration_figures.py``, and its bad-input cases
   * - ``views-1.rst``
     - ``115d57d``
     - the hand-off views of r13 read back in a register wrapper: worst
       port slacks within 4.3 ps of sign-off's at SS and FF, and the checks
       failing on bad views
   * - ``function-5.rst``
     - ``6e1f17a``
     - ring frames during an access defined and tested, mutants 30 of 30
       and 20 of 20 (mutant 23 also proved with eqy); exact commit edges
       in the bench model, whose timing check fails 9 of 12 runs on stage
       A's pick plan (listed)
   * - ``function-6.rst``
     - ``fcac509``
     - bench with exact commit edges: 3 of 12 runs pass, figures 1.00, 4
       and 4; coverage and mutants not measured; OPEN with the pending rows
   * - ``function-7.rst``
     - ``df82d4b``
     - directed bench cases for review rows U6 to U8 in ``ring`` and
       ``recovery``, each seen to fail on a bad input; RTL unchanged, bench
       otherwise as before (3 of 12 runs pass, figures 1.00, 4 and 4)
   * - ``function-8.rst``
     - ``5f964e3``
     - bench with exact commit edges, coverage and mutants after the
       allocation and stage P changes: 12 of 12 runs pass, figures 1.00, 4
       and 4, no group late or early; 100% of lines and branches; mutants
       29 of 30 and 20 of 20
   * - ``function-9.rst``
     - ``a7c7faa``
     - the held-bit sweep through source 0 as well: mutants 30 of 30 and
       20 of 20, coverage 100%, 12 of 12 runs exact
   * - ``function-10.rst``
     - ``e4ba369`` to ``ee78a28``
     - bench, coverage and mutants on the RTL with stage W: 30 of 30 on
       ``e4ba369``; survivor 29 on ``ab49c65`` and the bench case that kills
       it; survivor 14 on ``b3a5380`` and the bench case that kills it;
       30 of 30 and 20 of 20 on ``ee78a28``
   * - ``function-11.rst``
     - ``ba56b9f`` and ``fbbfa4c``
     - bench, coverage and mutants on the shortened loop: survivor 31 (a
       tail clear forced for one slot and field) on ``ba56b9f`` and the
       bench sweep that kills it; 30 of 30 and 20 of 20 on ``fbbfa4c``
   * - ``alloc-equiv.rst``
     - ``5d86b62``
     - stage A from registered candidates, run beside the frozen RTL on
       2,000,000 random cycles without a mismatch; the bench gives the same
       logs; S2 and R8 rewritten and failing
   * - ``edge-study.rst``
     - ``5d86b62``
     - why waiting groups commit late, and what the exact rule would cost
       the loop; rule Z' met with no added levels in a scratch copy, then
       drafted in full (12 of 12 bench runs, coverage 100%, mutants 30 of
       30 and 20 of 20 on the draft) and stopped by its design review
       (rows W1 to W6); nothing applied
   * - ``r18-stage-d.rst``
     - ``5d86b62``
     - the 100 worst setup paths of r18 on the layout: stage D's plan
       registers sit at the east edge beside the picks, about 230 um from
       the rename input register
   * - ``wait-rule.rst``
     - ``6c7b5a0`` and ``1d550f2``
     - the third attempt at exact commit edges, a rule with sure picks and
       held frees, drafted in full: 12 of 12 bench runs, coverage 100%,
       mutants 29 of 30 and 20 of 20 on the first draft; stopped by its two
       design reviews (rows T1 to T8 and U1 to U8); not applied
   * - ``eco-keep-trial.rst``
     - ``01ba2e5`` database, script of this commit
     - the kept-route ECO's global route on r23's database with 314 nets
       unrouted on purpose, and the start of its detailed route (pin
       access, track assignment, 10% of the first iteration with no
       violations); stopped for memory, not judged
