==============================================
r18-release: registered candidates, routed
==============================================

The release run: ``make signoff CORES=12 SIGNOFF_CORES=8
SIGNOFF_RECORD=--record`` on a clean clone of commit ``5d86b62`` with an
empty build folder, from synthesis to the hand-off views, the whole
``signoff run``, the own checks and the view trial (record *release-1.0*).
It is the third attempt at setup at SS, this time at its cause in the RTL:
stage A starts from registered candidate bits (record *alloc-equiv*). The
flow is r15's without the loop region, so it also carries the first routed
try of the pass-through band, the sibling leaf split and the fitted wire RC.

Flow
====

.. list-table:: Each stage's own figures, SS with the flow's parasitics (ps)
   :header-rows: 1

   * - stage
     - r18
   * - synthesis
     - 75,684 cells, 10 min
   * - detailed placement, ideal clocks
     - 82,528 cells, setup -39.0 (``rob_recover_valid`` to
       ``u_pack.event_credit_overflow``); the loop into the strand table
       +1.6
   * - clock tree
     - 22 wide leaves split with 76 buffers; setup -26.8 after repair;
       4,379 hold buffers on 2,177 endpoints
   * - global route
     - 0 overflow, 37.1% of the tracks; 183 buffers for 112 slew and 3
       capacitance violations; setup from -67.2 on 403 endpoints to -37.6
       on 24; 571 hold buffers; 24 minutes
   * - detailed route
     - 56,522 violations after the first pass, 0 after the 17th; 1 h 40 min
       at 12 threads, 41.4 GB

The worst paths at global route were the late ports (``rob_recover_valid``
into the credit overflow and ``cl_empty`` into the candidate registers),
and the loop itself no longer led. The 4,950 hold buffers of the final
netlist sit in chains (1,607 of them drive the next one). Their ends are
1,067 data pins and 806 scan inputs directly, and 936 inverters and 341
buffers of the scan links and about 570 gates in front of data pins. The
flow leaves ``scan_en`` free, so the short links between neighbouring flops
of a chain are hold-repaired for the shift mode there, as the specification
intends.

Sign-off
========

.. code-block:: text

   SIGNOFF FAIL ssu (not signed off): 20 passed; failed: gatesim, clocks; open: bench, coverage, mutants, slack, electrical
   fail setup/func/SS: -0.16422 ns (at least 0), u_rename_in.group_uops[136]$_DFF_P_/QN to u_alloc.a_first_plan[40]$_DFF_P_/D; 104 of 17802 endpoints miss, by 9.615 ns in all
   fail hold/func/FF: -0.001984 ns (at least 0), scan_in[14] to u_alloc.a_uops[73]$_DFF_P_/SI; 1 of 17811 endpoints miss
   fail slew/func/SS: 152 pins over; worst _089461_/A 0.4485 ns (at most 0.32)
   fail pending/port_skew/func/*: nothing fails under the pending row ssu:clocks:port_skew/func/*: remove the row

.. list-table:: Sign-off against r13
   :header-rows: 1

   * - figure
     - r13 (``358cb0b``)
     - r18 (``5d86b62``)
   * - setup at SS
     - -105.4 ps on 348 endpoints, -6.9 ns
     - -164.2 ps on 104 endpoints, -9.6 ns
   * - the loop into the strand table
     - -105.4 ps
     - -32.7 ps
   * - hold at FF
     - -18.7 ps on 23 pass-through inputs
     - -2.0 ps on one scan input
   * - port-register skew at SS
     - 93.4 ps, 36 registers over 62.5 ps
     - within 62.5 ps (pending row now stale)
   * - pins over 320 ps slew at SS
     - 49, worst 412.7 ps
     - 152, worst 448.5 ps
   * - static IR drop, VDD and VSS
     - 1.42% and 1.13% at 46.4 mW
     - 1.55% and 1.26% at 45.6 mW
   * - SLVT share
     - 13.95% of 91,403
     - 13.03% of 88,875
   * - DRC, LVS, routing layers, equivalence, crossings
     - pass
     - pass
   * - gate-level bench
     - pass
     - fails the exact commit-edge check as the RTL bench does (9 runs on
       each netlist)

The pass-through band closed both of r13's pass-through classes. Port skew
now passes everywhere, so sign-off failed its pending row, and the hold
misses fell from 23 pass-through inputs to one scan input by 2 ps.

The loop's worst path went from -105.4 to -32.7 ps with the registered
candidates, but stage D now fails
instead (``worst_paths.txt``): 64 endpoints from the rename input register
``u_rename_in.group_uops`` to stage D's pick plan ``a_first_plan``, 12 to the
cluster order, 14 into the candidate registers (12 of them from
``cl_empty``), 7 on the loop, and one each on the credit overflow and the
cut buffer's clock gate. The worst path has two long nets right behind the
input register: ``place27752`` (BUFx3) with 43.3 fF and ``place27751``
(BUFx5) with 54.5 fF and 18 loads, 232 ps and 237 ps of delay between
them, and the worst slew pins of the run sit on the same nets. Its launch
clock also passes six delay buffers of the tree and arrives 63 ps after the
capture clock of ``a_first_plan``. The flow's global-route estimate had this
path well above its worst of -37.6 ps, so the estimate still reads some
long nets fast, as record *rc-correlation* found for wire delay (12%
optimistic). The loop region of r15 would not have helped here, since the
rename register sits at the north edge by the pin plan.

Layout
======

.. image:: r18-release/layout.png

Checkpoint macros in grey, registers coloured by unit, other logic by
threshold voltage, as in r13's picture. The pass-through registers lie in
the band along the south edge. The static drop map is ``r18-release/ir_map.png``. Global route ended
without overflow at 37.1% of the tracks, with its last hot spots in the
fifth extra iteration just west of the centre column
(``congestion.txt``).

Own checks and views
====================

Every own check passes (``own_checks.txt``): 16 scan chains shifted through,
no unknown control bit after reset, SLVT 13.03%, the outline and 46.19%
starting utilization. The view trial agrees with sign-off's port slacks
within 4.8 ps in all 16 rows (``try_views.txt``).

What failed or was not run
==========================

* Setup at SS, slew at SS, TT and FF, and one hold endpoint at FF stand
  open, with their rows in ``signoff/pending``.
* The timing ECO was not run on this database.
* ``gatesim`` failed because the nine bench runs that fail the exact
  commit-edge check fail on both netlists too, and ``clocks`` failed on the
  stale port-skew row. Both rows are renewed in ``signoff/pending`` after the
  run; no sign-off run has read the renewed list yet.
