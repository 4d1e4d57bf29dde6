===========
release-1.0
===========

Release 1.0 is commit ``5d86b62`` and the routed database that one
``make signoff`` built from a clean checkout of it (run r18, record
*r18-release*).

Commands
========

.. code-block:: text

   git clone <repository> ssu && cd ssu && git checkout 5d86b62
   ln -s <empty folder> build
   make signoff CORES=12 SIGNOFF_CORES=8 SIGNOFF_RECORD=--record
   signoff run signoff/ssu.toml -j 8 --release --out build/signoff/release

``make signoff`` ran from 06:43 to 10:34 on 26 December 2026, 13,857 s
(3 h 51 min) of wall time: synthesis 10 min, floorplan and placement
14 min, clock tree 9 min, global route 24 min, detailed route 1 h 40 min
at 12 threads, the final report 6 min, the views 40 min, the whole
``signoff run`` 31 min, then the own checks and the view trial. It ended
with exit status 2, because sign-off failed. The release bars ran on the
same build afterwards, in 2,206 s. They fail every open item, so the five
checks that the whole run left open fail there too, and ``record`` passed
(18 of 18 figures as recorded by the whole run).

Verdicts
========

As printed by the whole run of ``make signoff``:

.. code-block:: text

   SIGNOFF FAIL ssu (not signed off): 20 passed; failed: gatesim, clocks; open: bench, coverage, mutants, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

As printed by ``signoff run signoff/ssu.toml --release``:

.. code-block:: text

   SIGNOFF FAIL ssu (not signed off): 21 passed; failed: bench, coverage, mutants, gatesim, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable in the clone, since no lock folder stood beside
it ("nothing was compared"), and ``signoff/ssu.limits.toml`` is the
committed copy. The own checks all
passed (``r18-release/own_checks.txt``), and the view trial agreed with
sign-off within 4.8 ps in all 16 rows (``r18-release/try_views.txt``).

README against the run
======================

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - release run
   * - throughput, latency, recovery
     - 1.00, 4, 4
     - ``bench_groups_per_cycle`` 1, ``bench_port_latency_cycles`` 4,
       ``bench_recovery_cycles`` 4
   * - bench runs failing the exact commit-edge check
     - 9 of 12, RTL and both netlists
     - ``bench`` 7 of 16 items, ``gatesim`` 6 of 24
   * - setup at SS
     - -164.2 ps on 104 endpoints
     - ``setup_slack_ns`` -0.164224, 104 of 17,802 endpoints
   * - setup at TT and FF
     - +111.2 and +184.8 ps
     - setup/func/TT 0.11115 ns, setup/func/FF 0.18479 ns
   * - hold at FF
     - -2.0 ps on one endpoint
     - ``hold_slack_ns`` -0.001984, 1 of 17,811
   * - clock-pin slew at TT
     - 43.5 ps
     - ``clock_slew_ps`` 43.52
   * - port-register skew at SS
     - 28.1 ps, none over
     - port_skew/func/SS/core_clk 0.028075 ns, 0 of 2,610
   * - slew at SS
     - 152 pins, worst 448.5 ps
     - slew/func/SS 152 pins, 0.4485 ns
   * - SLVT share
     - 13.03% of 88,875
     - own check ``slvt_share_pct`` 13.03
   * - starting utilization
     - 46.19%
     - own check ``start_utilization_pct`` 46.19
   * - synthesized cells
     - 75,684
     - ``synth_cells`` 75684
   * - static IR drop
     - 1.55% VDD, 1.26% VSS at 45.59 mW
     - ir 1.5473% and 1.2584%, ``power_mw`` 45.5858
   * - detailed route
     - 0 violations after 17 passes
     - routing, drc and lvs pass
   * - views against sign-off
     - within 4.8 ps
     - ``TRY views_against_signoff 16 of 16 PASS``

No figure of the README differs from the run. The figures of the whole
run are in ``signoff.csv``.

What the release is not
=======================

The block is not signed off. The misses stand in ``signoff/pending``, renewed
after the run, and in the integration notes, section Open at release. No
sign-off run has read the renewed pending list, so the verdict above is the
release's own and not an OPEN. The timing ECO did not run on this database.
Commits after ``5d86b62`` (the credit counters' flush select at ``7924379``,
the ECO's extraction and SDC order, the records) are not part of the
release.
