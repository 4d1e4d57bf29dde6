=======================================================
r21-eco-r18: timing ECO on the release, routed and judged
=======================================================

``make flow-eco ECO_SOURCE=<release build>/flow/results/asap7/ssu/base
CORES=12`` at commit ``5237b92``, with both passes (``ECO_PASSES=WC BC``),
on the routed database of release 1.0 (run r18, commit ``5d86b62``), then
``signoff run signoff/ssu.toml -j 8 -D variant=eco`` and the hand-off views
on the result. The RTL at ``5237b92`` differs from the release only by the
credit counters' flush select (``7924379``), which Yosys proves equal, and
sign-off's ``equiv`` and ``rtl`` checks passed against it. This is the
first ECO that completed a routed database with no router violation and
that sign-off judged. It did not improve setup.

The stage as run
================

Runs r11, r14 and r20 repaired and then routed over the old wires. Each
stopped on a pin without an access point (DRT-1231) at a cell that the ECO
had not touched, or ended with hundreds of violations on clock nets that it
had not touched either. The stage now works in three steps:

1. Each pass (WC for slew and setup, BC for hold) extracts the database in
   a session of its own and repairs with that SPEF in a session with one
   corner loaded. It legalizes only the new and resized cells, removes the
   wires of every net that gained or lost a pin, and keeps the global route
   of the changed nets (``global_route -start_incremental`` and
   ``-end_incremental``). No detailed route runs inside a pass.
2. ``scripts/eco_unroute.tcl`` removes every signal wire and checks that
   each net of two or more pins has a global route.
3. The flow's own detailed route, fill, final report and GDS run on that
   database as variant ``eco``, with the base flow's settings.

The repair session has a placement estimate under the SPEF, so the nets
that repair makes are timed with a wire (run r20 timed them with none).

.. code-block:: text

   ECO before corner WC setup_wns_ps -164.2 setup_tns_ps -9615.4 hold_wns_ps 3.7 hold_tns_ps 0.0
   [INFO RSZ-0038] Inserted 26 buffers in 34 nets.
   ECO after_repair_design corner WC setup_wns_ps -110.3 setup_tns_ps -5834.5 hold_wns_ps 3.7 hold_tns_ps 0.0
   [INFO RSZ-0040] Inserted 8 buffers.
   [INFO RSZ-0051] Resized 170 instances: 16 up, 0 up match, 0 down, 154 VT
   [INFO RSZ-0043] Swapped pins on 30 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   ECO after_repair corner WC setup_wns_ps -25.1 setup_tns_ps -164.5 hold_wns_ps 3.7 hold_tns_ps 0.0
   ECO: 597 nets of 201 cells new, resized or moved
   ECO before corner BC setup_wns_ps 192.4 setup_tns_ps 0.0 hold_wns_ps -1.4 hold_tns_ps -1.4
   [INFO RSZ-0032] Inserted 74 hold buffers.
   ECO after_repair corner BC setup_wns_ps 192.4 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
   ECO: 639 nets of 321 cells new, resized or moved
   ECO: wires of 89772 nets removed

Detailed routing then ran from the kept global route in 1 h 42 min at 12
threads (peak 41.9 GB) and reached 0 violations after 13 passes (64,948,
25,660, 25,099, 3,235, 944, 428, 126, 54, 23, 19, 8, 8, 0). The slow-corner
repair stopped at -25.1 ps by its own reading, on the ``cl_empty`` paths
into the candidate registers, where sizing had nothing left to give.

What sign-off read
==================

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (release)
     - r21 (ECO)
   * - setup at SS, func
     - -164.2 ps on 104 endpoints, -9.6 ns
     - -226.4 ps on 99 endpoints, -15.8 ns
   * - setup at TT and FF
     - +111.2, +184.8 ps
     - +34.6, +171.1 ps
   * - hold at FF, func and shift
     - -2.0 ps on ``scan_in[14]``
     - +5.0 ps, none failing
   * - pins over 320 ps of slew at SS, TT, FF
     - 152, 102, 133 (worst 448.5 ps)
     - 100, 96, 109 (worst 1,036 ps)
   * - detailed routing
     - 0 violations
     - 0 violations

The ECO took the long stage D nets of r18 off the top of the list (rename
input register to the plan: -164.2 to -143.7 ps), closed the loop into the
strand table, the replay paths and the clock-gate enable, and fixed the one
hold miss. It also made new nets that are far worse than anything it
fixed. ``setup_groups.txt`` lists the failing endpoints of both runs by
start and end. The worst path (``worst_paths.txt``) now runs from a strand
table entry through ``wire37979``, a BUFx24 that repair_design put in to
split a long net, to eleven loads 20 to 80 um away. Sign-off's extraction
reads that net at 91.8 fF, and the far loads see 1.04 ns of slew and 524 ps
of wire delay. The net's global route, made incrementally in the ECO pass,
has 367 guide boxes over 638 um on M1 to M7 for loads within an 80 x 30 um
box: it detours around the congested centre of the block, where the flow's
routing was already full, and the detailed route followed the guide. Ten or
so such nets carry most of the new misses and most of the slew pins.

So the repair judged its new nets by the placement estimate, which knows
nothing of the detour that the incremental global route then took. We
tried the global-route estimate under the SPEF instead (a slow-corner pass
alone, stopped before routing). It did not hold: repair_design estimated
every net again from the global route, which wrote over the SPEF, and the
pass read -32.7 ps after repair_design where the placement estimate read
-110.3 ps on the same database, the flow's own optimism of runs r10 to r18.

Cause and what follows
======================

The ECO cannot buffer its way out of stage D's long nets in the congested
centre, since the new segments are routed around the congestion and come
out longer than the nets they replace. That points back to the placement
and the RTL of stage D, where the long nets start: the rename input
register and the strand table entries both fan out across the block into
stage D's plan. The ECO's result is not used by ``make signoff``, which
keeps judging ``base``. The stage itself now works (no DRT-1231, clean
route, sign-off's figures), and its fast-corner pass closed hold, so it
can serve for the last few picoseconds once placement has shortened those
nets.

The project's own checks passed on the ECO database (``make own-checks
FLOW_VARIANT=eco``): scan shift through all 16 chains, 8,423 scan flops on
chains, no unknown control bit after reset, SLVT 13.14% of 89,230 cells,
and the outline. The hand-off views were written from it, and ``make
try-views`` failed on one of 16 rows: at SS the views give the worst
``core_clk`` input setup as -32.0 ps at ``cl_empty[33]``, where sign-off's
port timing gives -18.5 ps at ``cl_empty[9]``, 13.5 ps apart against the
5 ps allowed (every other row within 4.4 ps). Why the timing model reads
that port worse on this database than on the release (within 4.8 ps in
r18) was not looked into, since the database is not the one judged. The
ECO's gain on the ``cl_empty`` paths is left to the RTL change of
``01ba2e5``, which has not been through the flow.

Sign-off's verdict on the ECO database, as printed:

.. code-block:: text

   FAIL  slack        35 of 37 items passed, 870 s
           fail pending/hold/*: nothing fails under the pending row ssu:slack:hold/*: remove the row
           fail setup/func/SS: -0.22643 ns (at least 0), u_alloc.u_strand_table.entries[87]$_SDFFE_PN0P_/QN to u_alloc.a_first_plan[34]$_DFF_P_/D; 99 of 17802 endpoints miss, by 15.77 ns in all
   OPEN  electrical   7 of 13 items passed, 868 s
           fail slew/func/SS: 100 pins over; worst _077272_/A 1.036 ns (at most 0.32), _082215_/A 1.034 ns (at most 0.32)
   FAIL  record       17 of 18 items passed, 0 s
           fail setup_slack_ns: -0.22643, recorded as -0.16422 (within 0.025)
   SIGNOFF FAIL ssu (not signed off): 21 passed; failed: slack, record; open: bench, coverage, mutants, gatesim, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``clocks`` passed (16 of 16), as did DRC, LVS, IR drop (power 45.65 mW),
routing, equivalence and the RTL match. ``record`` compares the figures
with those recorded for the release in ``runs/signoff.csv`` and fails on
the changed setup slack, as it should for a database that is not the
release's. The pending list was not changed for this run, since ``make
signoff`` still judges ``base``, where the hold row stands.
