========================================================
r30-eco-keep-r23: the timing ECO with every other wire kept
========================================================

Run r24 repaired r23's routed database to -0.6 ps by the ECO's own reading,
then global-routed and detail-routed every net again, and sign-off read
-207.6 ps. This run is the same ECO with the route of ``ECO_ROUTE=keep``:
only the nets that the passes touched lose their wires, and the detailed
router starts from the routed database with every other wire in place.

``make flow-eco ECO_FROM=s8 ECO_VARIANT=k8 CORES=8`` ran at commit
``58ce52a`` on r23's routed database (variant ``s8``, commit ``01ba2e5``,
on the die 2.4% larger than the locked outline). The passes are r24's, with
the same inputs, and they read the same figures:

.. code-block:: text

   ECO before corner WC mode func setup_wns_ps -89.5 setup_tns_ps -1135.7 hold_wns_ps -3.7 hold_tns_ps -13.3
   ECO after_repair corner WC mode func setup_wns_ps -0.6 setup_tns_ps -0.6 hold_wns_ps -44.5 hold_tns_ps -130.3
   ECO: 642 nets of 228 cells new, resized or moved
   ECO after_repair corner BC mode func setup_wns_ps 179.2 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
   ECO: 1161 nets of 596 cells new, resized or moved
   ECO after_repair corner BC mode shift setup_wns_ps 775.8 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
   ECO: 184 nets of 93 cells new, resized or moved

The route then took three forms, each from what the one before showed. The
route steps were run by hand after the first, with the commands of the
recipe in ``flow/flow.mk`` and the repaired database that the passes left
(``6_0_eco_repaired.odb``), so the passes did not run again.

First form: incremental global route
====================================

The script of ``57d07ce`` marked the ECO's nets for an incremental global
route. The detailed router stopped at once:

.. code-block:: text

   ECO: 1906 nets without wires routed incrementally
   ECO: 91 nets with guides over 50 um and three times their pins' span
   ECO detour net28477    extra   390.5 um guide   392.2 um span     1.7 um
   Error: detail_route.tcl, 8 Global routing failed

In a session loaded from the database, the incremental route had routed
nothing. The 1,957 new nets had no guides, so the router refused the
database, and the nets that the ECO had split kept the guides of their old
route (net28477's reach sinks 40 um away that it no longer has). The trial
of record ``eco-keep-trial.rst`` had not shown this, since its unrouted nets
kept their old guides.

Second form: the nets without wires alone
=========================================

At commit ``2699c3b`` the script ran the global router over the whole
design, which routes exactly the nets without wires (``Routed nets: 1906``)
and counts the old wires against its capacity (M2 keeps 761,985 of r23's
1,466,631 track resources). 23 gcells stayed one track over, so congestion
was allowed. The detailed route stopped once in its third iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_alloc.a_later_plan\[60\]$_DFF_P_/SE does not have access point

The cell is one that the ECO did not touch, on the scan-enable net, which
the router had ripped up to clear a violation nearby. The stage's retry did
what it is for: that net lost its wire as well, and the second try ended
clean.

.. code-block:: text

   iteration       0      1    2    3   4   5   6   7
   violations 19,136  1,610  997  114  28   5   5   0
   Elapsed time: 43:37.60[h:]min:sec. ... Peak memory: 45311828KB.

(10 threads; 44.2 GB peak in the router's own count). Sign-off
(``signoff run signoff/ssu.toml -j 12 -D variant=k8``) then read far worse
timing than r23:

.. code-block:: text

   fail setup/func/SS: -0.93137 ns (at least 0), u_alloc.candidate[9]$_DFFE_PP_/QN to u_alloc.u_strand_table.entries[39]$_SDFFE_PN0P_/D; 1156 of 17802 endpoints miss, by 419.6 ns in all
   fail slew/func/SS: 570 pins over; worst _144694_/B2 2.038 ns (at most 0.32), _145379_/A1 2.036 ns (at most 0.32)
   fail hold/func/FF: -0.088002 ns (at least 0), u_alloc.pick_queue[1]$_DFFE_PN_/QN to u_alloc.ckpt_word[759]$_SDFFE_PN0P_/SI; 72 of 17811 endpoints miss

The worst path has four nets with 0.2 to 0.48 ns of wire delay behind repair
buffers. ``_144694_/B2`` is on net38926, which the ECO split from r23's
net31997: 164 um of wire for 16 pins in r23, 574 um for 15 pins here. With
the old wires taking their tracks and the flow's reserve for pin access on
top, the congested centre had no room left, and the ECO's nets were routed
round it. The detour check had printed 181 nets with guides over 50 um and
three times their pins' span, which was read as the guide count's usual
excess on nets of many pins. It was not. A second global route of the ECO's
nets without the reserve still left 112 such nets (599 um at worst) and was
not routed.

Third form: guides from a global route of the whole design
==========================================================

``scripts/eco_guides.tcl`` now removes every wire in a session of its own,
global-routes the whole design as the flow does (no overflow, 1,830,737 um),
and writes the guides of the ECO's nets to a file. ``scripts/eco_route_keep.tcl``
gives the ECO's nets those guides, and every other net keeps its wire and
guides. Only 45 nets are over the detour line, at 367 um at most (net38909,
14 pins over 126 um, 278 um of guide against 920 um in the second form).

The detailed route started from r23's wires again, with the retry pin of the
second form among the ECO's nets:

.. code-block:: text

   iteration   0      1      2    3    4    5    6   7   8   9  10  11  12  13  14
   violations  17,405 3,041 2,142 580  232  146  100 57  51  43  31  15  14  14   0
   Elapsed time: 1:10:31[h:]min:sec. ... Peak memory: 45829360KB.

(10 threads). net38926 now has 150 um of wire. Sign-off, whole run at 14
threads on the result:

.. code-block:: text

   OPEN  slack        29 of 36 items passed, 445 s
           fail setup/func/SS: -0.18732 ns (at least 0), u_alloc.candidate[11]$_DFFE_PP_/QN to u_alloc.u_strand_table.entries[16]$_SDFFE_PN0P_/D; 264 of 17802 endpoints miss, by 7.99 ns in all
           fail hold/func/FF: -0.009703 ns (at least 0), u_alloc.u_strand_table.entries[638]$_SDFF_PN1_/QN to u_alloc.u_strand_table.entries[377]$_SDFF_PN1_/SI; 3 of 17811 endpoints miss, by 0.02035 ns in all
   OPEN  electrical   7 of 13 items passed, 438 s
           fail slew/func/SS: 84 pins over; worst place31118/A 0.4505 ns (at most 0.32), _083340_/B2 0.4472 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 849 s
   PASS  lvs          7 of 7 items passed, 354 s
   FAIL  clocks       14 of 16 items passed, 1200 s
           fail slew/func/TT: 142.14 ps (at most 60), u_alloc.replay_records[91]$_DFF_P_/CLK; 8 of 8423 pins over
   FAIL  goals        4 of 5 items passed, 0 s
           fail die_area_um2/max: 52202 (at most 50962)
   SIGNOFF FAIL ssu (not signed off): 20 passed; failed: clocks, goals, record; open: bench, coverage, mutants, gatesim, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: r30-eco-keep-r23/layout.png

.. list-table:: sign-off's figures
   :header-rows: 1

   * - figure
     - r23 (``s8``, before the ECO)
     - r24 (ECO, full route)
     - r30 second form
     - r30 (third form)
   * - setup at SS
     - -89.5 ps on 93 endpoints, -1.1 ns
     - -207.6 ps on 764
     - -931.4 ps on 1,156, -419.6 ns
     - -187.3 ps on 264, -8.0 ns
   * - hold at FF
     - -7.7 ps on 19
     - -29.1 ps on 135
     - -88.0 ps on 72
     - -9.7 ps on 3
   * - pins over 320 ps of slew at SS, worst
     - 156, 494.5 ps
     - 455, 545.7 ps
     - 570, 2,038 ps
     - 84, 450.5 ps
   * - clock pins over 60 ps at TT
     - not run
     - 8, 157.7 ps
     - 8, 149.8 ps
     - 8, 142.1 ps
   * - port-register skew at SS
     - not run
     - passed
     - 98.2 ps, 43 over
     - passed
   * - DRC, LVS, IR drop
     - not run
     - pass
     - pass
     - pass

Power was 47.75 mW and the static drop 1.59% (11.2 mV) against 2.4%. The
worst setup path as sign-off printed it is in ``r30-eco-keep-r23/worst_setup.txt``.

The kept route now does what it was built for: the ECO completes with no
router violation, and the nets that it did not touch keep their routes.
Slew came out better than on any routed database so far, hold better than
on r23 (though not than the release's -2.0 ps on one endpoint), and the
port-register skew passes. Setup did not: -187.3 ps against the ECO's own
-0.6 ps and r23's -89.5 ps. The worst path (``u_alloc.candidate[11]`` into
``u_alloc.u_strand_table.entries[16]``) still crosses the long nets behind
the repair buffers, and two of the ECO's own buffers (``rebuffer34611``,
``rebuffer38977``) sit on it with 0.06 to 0.14 ns of wire after them. The
passes estimate a new net from its placement, while its route follows a
global route of the whole design and then the detailed router's first
iteration, which had 17,405 violations to clear against the kept wires; the
nets that it moved to clear them were not timed again. The clock-pin slew
miss at TT is on one leaf of eight registers, as in r24. A later look at the
worst pin found its cause in r23's tree, not in the ECO: the leaf buffer of
``u_alloc.replay_records[91]`` (``clkbuf_4_4__f_u_alloc.replay_gated_clk``,
a ``BUFx12``) sits at (90.8, 70.2) um, 53 um east of its four registers at
x = 36 to 38 um, in r23's routed database as in this one. The other
over-limit pins were not listed.

Not run or not checked: the whole ``make flow-eco`` in one piece (the route
steps of the third form ran by hand after the passes, as described above);
any repair after the route; the hand-off views of ``k8``. The goals check
fails on r23's die, 2.4% larger than the locked outline, so this database
cannot be the one that is signed off whatever its timing.
