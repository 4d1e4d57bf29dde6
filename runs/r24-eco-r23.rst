=====================================================
r24-eco-r23: useful skew and a full global route
=====================================================

``make flow-eco ECO_FROM=s8 CORES=12`` at commit ``6c7b5a0`` on the routed
database of run r23 (commit ``01ba2e5``; later commits change no input of
the flow or the ECO), then ``signoff run signoff/ssu.toml -j 12 -D
variant=eco`` on the result. It is the second timing ECO that sign-off
judged, after r21, and it differs from r21's in three ways, each from what
r21 and r23 showed:

- The slow-corner pass delays the clock of registers that fail setup at D
  while every path out of them has slack (useful skew). On r18 with
  sign-off's SPEF, stage D's plan registers missed by 164.2 ps at D with
  193 ps to spare behind them, and a trial of the step there took them to
  -31.6 ps before any repair. A whole leaf is delayed where every register
  on it has the room, with the buffers in front of its driver, so that the
  scan links inside the leaf keep their hold slack.
- The fast corner gets a pass in each mode, since the scan links into the
  delayed registers lose hold slack and sign-off times SI in both.
- The ECO's nets are no longer added to the old global route. r21's were
  routed incrementally around the congested centre (a guide of 638 um for
  loads within 80 um), and its setup came out 200 ps worse than its own
  reading. Every signal wire is removed and the whole design is global-routed
  again before the flow's detailed route. A trial of that route alone on
  r21's repaired netlist cleared its overflow after 10 extra iterations and
  read -81.3 ps by the global-route estimate, on stage D's paths, where
  r21's incremental route had given -226.4 ps at sign-off; it was not
  routed further.

The passes
==========

.. code-block:: text

   ECO before corner WC mode func setup_wns_ps -89.5 setup_tns_ps -1135.7 hold_wns_ps -3.7 hold_tns_ps -13.3
   [INFO RSZ-0038] Inserted 46 buffers in 67 nets.
   ECO after_repair_design corner WC mode func setup_wns_ps -89.5 setup_tns_ps -1132.0 hold_wns_ps -3.7 hold_tns_ps -13.3
   ECO skew: 20 registers on clknet_leaf_21_core_clk_regs delayed by 73.8 ps (needed 79.4, room 77.8)
   ECO skew: 20 registers on clknet_leaf_29_core_clk_regs delayed by 22.2 ps (needed 35.0, room 97.0)
   ...
   ECO skew: 16 buffers in front of 130 registers
   [INFO RSZ-0040] Inserted 38 buffers.
   [INFO RSZ-0051] Resized 147 instances: 52 up, 0 up match, 0 down, 95 VT
   [INFO RSZ-0043] Swapped pins on 66 instances.
   ECO after_repair corner WC mode func setup_wns_ps -0.6 setup_tns_ps -0.6 hold_wns_ps -44.5 hold_tns_ps -130.3
   ECO before corner BC mode func setup_wns_ps 179.2 setup_tns_ps 0.0 hold_wns_ps -36.5 hold_tns_ps -695.3
   [INFO RSZ-0032] Inserted 283 hold buffers.
   ECO after_repair corner BC mode func setup_wns_ps 179.2 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
   ECO before corner BC mode shift setup_wns_ps 775.8 setup_tns_ps 0.0 hold_wns_ps -23.4 hold_tns_ps -828.6
   [INFO RSZ-0032] Inserted 8 hold buffers.
   ECO after_repair corner BC mode shift setup_wns_ps 775.8 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0

The skew went to six whole leaves of strand table entries (the loop's
endpoints in r23), seven smaller groups of entries and one candidate
register. The line that the pass prints right after the skew step
(``setup_wns_ps -999.4``) is not a figure: in the trial on r18 the first
query after the insertions read -1,036 ps and every later query in the same
session, with nothing changed, read -65.3 ps.

The global route needed 9 extra iterations to clear its overflow (r22's
needed 9 too), and its estimate read -175.4 ps, on a path from a replay
record register into the strand table. The same estimate had read r22 at
-177.5 ps on the strand table's write paths before the flow's repair at
global route, and sign-off found none of the replay paths failing on r23,
so the reading was taken for the estimate's pessimism there and detailed
routing went ahead. That was wrong, as sign-off showed.

Detailed routing took 2 h 31 min at 12 threads (peak 44.8 GB) and reached 0
violations after 17 iterations (75,886, 30,707, 30,860, 4,515, 1,452, 537,
288, 191, 101, 78, 59, 54, 54, 2, 2, 2, 0).

What sign-off read
==================

.. code-block:: text

   fail setup/func/SS: -0.20755 ns (at least 0), u_alloc.replay_records[11]$_DFF_P_/QN to u_alloc.u_strand_table.entries[566]$_SDFFE_PN0P_/D; 764 of 17802 endpoints miss, by 26.15 ns in all
   fail hold/func/FF: -0.029055 ns (at least 0), pt_in[189] to u_passthru.pt_out[189]$_DFF_P_/D; 135 of 17811 endpoints miss, by 1.13 ns in all
   fail slew/func/SS: 455 pins over; worst _108885_/A2 0.5457 ns (at most 0.32), _102520_/B 0.5457 ns (at most 0.32)
   PASS  equiv, rtl, lvs, parasitics, corners, size, placement, structure, grid, macros, crossings

.. list-table:: Sign-off against the database that the ECO started from
   :header-rows: 1

   * - figure
     - r23 (timing group only)
     - r24 (ECO on r23)
   * - setup WNS, endpoints, TNS at SS
     - -89.5 ps, 93, -1.1 ns
     - -207.6 ps, 764, -26.2 ns
   * - the loop, candidates into the strand table
     - -89.5 ps, 68 endpoints
     - -144.8 ps, 163 endpoints
   * - replay records into the strand table
     - none failing (``entries[566]`` at +27.2 ps)
     - -207.5 ps, 333 endpoints
   * - hold WNS at FF
     - -7.7 ps, 19 pass-through inputs
     - -29.1 ps, 135 endpoints, pass-through inputs first
   * - pins over 320 ps of slew at SS
     - 156, worst 494.5 ps
     - 455, worst 545.7 ps

Every class is worse. The ECO's own reading (-0.6 ps) was made on r23's
routes, and the full global route then gave every net a new one with no
timing repair after it: the net behind ``place22717`` (one load) now
carries 48.7 fF and 266 ps, and the pass-through inputs, whose hold the
flow had repaired on their old routes, miss again. The step that r21's
detours asked for, routing the ECO's nets fairly among all others, moved
the untouched nets too. So the fix for r21 traded its fault for a larger
one. An ECO that keeps the routes of untouched nets and routes only its own
nets, detour-checked, or one that repairs again on the new global route
before detailed routing, is the next form to try; neither was run.

The useful skew step itself did what it was meant to do on r23's routes:
the loop's endpoints had the room behind them, and the pass read -0.6 ps
after it. Whether it holds on routed wires was not measured, since the
routes changed under it. The failing endpoints by start and end are in
``r24-eco-r23/setup_groups.txt`` and the worst path in
``r24-eco-r23/worst_path.txt``.

.. image:: r24-eco-r23/layout.png

The whole run ended:

.. code-block:: text

   FAIL  goals        4 of 5 items passed
           fail die_area_um2/max: 52202 (at most 50962)
   FAIL  record       10 of 18 items passed (figures against the release's runs/signoff.csv)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 157.69 ps (at most 60), u_passthru.pt_out[229]$_DFF_P_/CLK; 8 of 8423 pins over
   SIGNOFF FAIL ssu (not signed off): 20 passed; failed: clocks, goals, record; open: bench, coverage, mutants, gatesim, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The die area shows that r22 to r24 were not on the locked outline: the
floorplan script sized the core from the synthesized cells, which grew with
commit ``01ba2e5``, to 283.392 x 177.120 um (die 287.712 x 181.440 um). The
flow sets the frozen core since commit ``e006479``. ``clocks`` failed on
the clock-pin slew at TT: 8 pass-through registers at up to 157.7 ps
against 60 ps, on leaf nets that the full global route gave new routes.
DRC, LVS, IR drop (power 47.85 mW), equivalence and the RTL match
passed.

``make signoff`` keeps judging ``base``. r24's database stays in the build
folder as variant ``eco``; its hand-off views and own checks were not run.
