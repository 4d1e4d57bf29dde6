==========================================================
rc-correlation: wire RC of the estimate against sign-off
==========================================================

The global-route estimate of run r13 missed the loop's long nets by up to
145 ps against sign-off. This record compares three parasitic views of r13
(``build/flow/results/asap7/ssu/base``) at SS, net by net and on the worst
setup path.

* (a) the estimate, ``estimate_parasitics -global_routing`` on
  ``5_1_grt.odb``, once with the platform's ``setRC.tcl`` (the view the flow
  repaired with) and once with ``flow/set_rc.tcl`` (the calibrated values)
* (b) the flow's post-route extraction, ``6_final.spef``
* (c) sign-off's extraction, ``build/signoff/eco-parasitics/parasitics/SS.spef``

Command::

   RC_SET_RC="platform=$FLOW_HOME/platforms/asap7/setRC.tcl calibrated=flow/set_rc.tcl" \
   RC_RESULTS=build/flow/results/asap7/ssu/base \
   RC_SIGNOFF_SPEF=build/signoff/eco-parasitics/parasitics/SS.spef \
   RC_OUT=build/rc/correlation \
   openroad -no_splash -no_init -exit scripts/rc_correlation.tcl

It took about 5 minutes at two threads. The tables are
``rc-correlation/platform.txt`` and ``rc-correlation/calibrated.txt``, both
written by ``scripts/rc_correlation.tcl``. The nets are the 20
highest-capacitance nets on the 50 worst setup paths into ``u_alloc`` and
``u_depend`` (the loop nets), and 20 other signal nets outside the loop
modules, of fanout 2 or more and over 20 um of half perimeter, drawn at
random with seed 13. Both groups are chosen in sign-off's view.

Flow extraction
===============

The flow's post-route extraction already equals sign-off's on r13. The two
SPEF files have the same size (252,809,907 bytes) and differ in the date
line only:

.. code-block:: text

   3c3
   < *DATE "21:53:35 Friday December 25, 2026"
   ---
   > *DATE "22:02:17 Friday December 25, 2026"

Every stage's ``set_layer_rc -via`` writes the cut resistances into the
database, so the flow's OpenRCX run sees them too. All 40 nets agree within
5% between (b) and (c), in fact exactly, and the worst path is the same.
The run record *r13-route-split*, section *Sign-off*, says that the flow's
final extraction leaves the cut resistances out. That does not hold. The gap between
the flow and sign-off therefore comes from the global-route estimate alone.

The fit
=======

``scripts/rc_fit.py`` fitted resistance and capacitance per um on each layer
to sign-off's SS extraction of r13, over the routed lengths and vias of
92,437 signal nets in ``6_final.odb``, with the cut resistances held at
sign-off's values (``build/rc/fit/fit.txt``). It wrote
``flow/set_rc.tcl``.

.. list-table::
   :header-rows: 1

   * - layer
     - routed length (um)
     - R fitted (ohm/um)
     - R platform
     - ratio
     - C fitted (fF/um)
     - C platform
     - ratio
   * - M2
     - 219,916
     - 30.80
     - 46.23
     - 0.666
     - 0.2022
     - 0.1845
     - 1.096
   * - M3
     - 365,160
     - 31.69
     - 36.33
     - 0.873
     - 0.1726
     - 0.1540
     - 1.121
   * - M4
     - 290,690
     - 18.47
     - 20.31
     - 0.909
     - 0.2336
     - 0.1894
     - 1.233
   * - M5
     - 227,570
     - 19.06
     - 19.30
     - 0.988
     - 0.1849
     - 0.1716
     - 1.078
   * - M6
     - 226,538
     - 11.98
     - 11.86
     - 1.010
     - 0.2237
     - 0.1761
     - 1.270
   * - M7
     - 138,852
     - 12.55
     - 12.53
     - 1.001
     - 0.1925
     - 0.1470
     - 1.309

The platform's capacitance per um is 8% to 31% low on M2 to M7. Residuals
of the fit, per net against sign-off:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - capacitance rms rel
     - capacitance mean rel
     - capacitance p95
     - resistance rms rel
     - resistance p95
   * - all
     - 92,437
     - 21.29%
     - +3.10%
     - 42.93%
     - 0.89%
     - 1.60%
   * - over 20 um
     - 18,825
     - 17.89%
     - +2.34%
     - 35.72%
     - 0.68%
     - 1.38%
   * - over 100 um
     - 3,596
     - 14.88%
     - +1.52%
     - 29.90%
     - 0.46%
     - 0.94%

Resistance is close to a linear function of length and vias. Capacitance
per net scatters by 15% to 21%, since coupling depends on the neighbours,
which a per-layer figure cannot know.

Getting the global routes back
==============================

``estimate_parasitics -global_routing`` needs the global routes in memory.
ORFS writes them into ``5_1_grt.odb``, and ``read_db`` restores them:
``detail_route.tcl`` loads ``5_1_grt.odb`` and only checks
``grt::have_routes`` before routing, and ``open.tcl`` estimates on the same
test. The script now does the same and stops when the database holds no
routes. The earlier version also ran ``read_guides route.guide`` on top of
the restored routes, which left most nets with no wire at all (zero wire
delay on all 20 loop nets), so its (a) column was void. The guide file is
no longer read.

It also sets the clocks propagated after the SDC, as ORFS does after CTS,
and stops if a clock is not. After the parasitics are loaded or estimated,
it stops if a driver with a load has no parasitic network, if any driver
reaches only some of its loads (a net estimated as open), or if a chosen net
has no wire capacitance. In all four views, 1,403 drivers have no network,
and none of them has a load. They are 235 outputs of CTS dummy loads and
1,168 unused macro outputs (counted in the estimate).

The endpoint at -14,444.9 ps
============================

A separate estimate, of which no log or command was kept, showed
``u_alloc.u_strand_table.entries[307]`` at -14,444.9 ps with an arrival of
15,742 ps. We could not make it again on r13's ``5_1_grt.odb``. Each of the
suspected causes was tried on its own.

.. list-table::
   :header-rows: 1

   * - setup
     - worst core_clk setup (ps)
     - entries[307]
   * - as in the script, platform RC
     - -48.7
     - +82.1 ps, arrival 1,483.9 ps
   * - SDC read without ``::clock_tree_built`` (clocks ideal)
     - -26.9
     - not in the top three
   * - no RC file sourced
     - -48.7
     - not in the top three
   * - estimate on ``6_final.odb`` instead
     - -48.7
     - not in the top three
   * - calibrated RC
     - -84.1
     - not in the top three

None of them comes near. A missing parasitic is ruled out by the annotation
check above, and an open estimate by the count of partly annotated drivers
(0). The cause stays unknown. Each suspected cause is now either set right
by the script or stops it, so such a figure cannot pass silently.

Results
=======

Ratios of the estimate (a) to sign-off (c), per net group. Wire delay is the
worst driver-to-load wire arc, capacitance the net's wire capacitance.

.. list-table::
   :header-rows: 1

   * - RC file
     - nets
     - wire delay a/c, mean (sd)
     - range
     - within 5%
     - capacitance a/c, mean (sd)
     - range
     - within 5%
   * - platform
     - loop
     - 0.780 (0.115)
     - 0.646 to 1.137
     - 1 of 20
     - 0.832 (0.075)
     - 0.731 to 1.062
     - 0 of 20
   * - platform
     - other
     - 0.789 (0.125)
     - 0.597 to 1.162
     - 1 of 20
     - 0.832 (0.081)
     - 0.746 to 1.067
     - 1 of 20
   * - calibrated
     - loop
     - 0.882 (0.085)
     - 0.766 to 1.131
     - 3 of 20
     - 1.006 (0.075)
     - 0.908 to 1.247
     - 13 of 20
   * - calibrated
     - other
     - 0.772 (0.139)
     - 0.571 to 1.190
     - 1 of 20
     - 0.965 (0.102)
     - 0.827 to 1.224
     - 6 of 20

The flow's extraction (b) agrees with (c) within 5% on all 40 nets.

Worst setup path at SS, and sign-off's worst path timed in each view:

.. list-table::
   :header-rows: 1

   * - view
     - worst path
     - slack (ps)
     - sign-off's worst path (ps)
   * - (a) platform RC
     - ``u_alloc.record_live[5]$_DFF_P_/QN`` to
       ``u_alloc.u_strand_table.entries[504]$_SDFFE_PN0P_/D``
     - -48.7
     - -23.1
   * - (a) calibrated RC
     - ``u_alloc.record_live[1]$_DFF_P_/QN`` to
       ``u_alloc.u_strand_table.entries[504]$_SDFFE_PN0P_/D``
     - -84.1
     - -68.3
   * - (b) flow extraction
     - ``u_alloc.record_live[2]$_DFF_P_/QN`` to
       ``u_alloc.u_strand_table.entries[356]$_SDFF_PN0_/D``
     - -105.4
     - -105.4
   * - (c) sign-off
     - the same
     - -105.4
     - -105.4

On the loop's longest net, ``net22017`` (182 um of half perimeter), the
estimate gives 71.6 ps and 44.7 fF with the platform RC, 85.8 ps and
55.6 fF with the calibrated RC, against 90.0 ps and 53.0 fF at sign-off.

What agrees and what does not
=============================

With the calibrated values, the capacitance of the long loop nets agrees:
the mean is 1.006 and 13 of 20 are within 5%, against none with the
platform values, which read them 17% low. Their wire delay does not agree.
It rises from 0.78 to 0.88 of sign-off's, and only 3 of 20 are within 5%.
On sign-off's worst path, the estimate's error falls from 82 ps optimistic
to 37 ps, and the estimate still puts its own worst path at another
endpoint (``entries[504]`` rather than ``entries[356]``).

The capacitance fit does not close the delay gap, so the rest of the error
lies in the resistance or in where it sits along the net. The estimate builds each net from global
route segments between GCell centres. The detailed route adds the pin
access stubs and via stacks at every pin and some jogs, each via at 6 to
17 ohm, and the delay along a long net follows where that resistance sits.
This is our reading and was not measured: the script does not print the
estimate's resistance per net. The ordinary nets are short, so pin access
weighs more there, and their wire delay stays near 0.78 of sign-off's with
either RC file. Capacitance per net scatters with its neighbours (sd 0.075
to 0.10 in the ratio here, 15% to 21% rms in the fit), which no per-layer
value removes.

Failure checks
==============

Both scripts stop with a non-zero exit on a missing input:

.. code-block:: text

   $ RC_RESULTS=build/rc/no-such-run ... openroad -no_splash -no_init -exit scripts/rc_correlation.tcl
   rc_correlation: build/rc/no-such-run/5_1_grt.odb is missing
   exit 1
   $ RC_SPEF=build/rc/no-such.spef ... openroad -python -no_splash -exit scripts/rc_fit.py
   [WARNING ORD-0039] .openroad ignored with -python
   rc_fit: build/rc/no-such.spef is missing
   exit 1

A missing sign-off SPEF stops ``rc_correlation.tcl`` the same way. Any
failed view, a missing table file or an unparsed line in one fails the
whole run.

Running it on another run
=========================

``RC_RESULTS`` names the flow variant's results folder, and
``RC_SIGNOFF_SPEF`` the SS SPEF that sign-off wrote for it. The script reads
``5_1_grt.odb``, ``6_final.odb`` and ``6_final.spef`` from ``RC_RESULTS``,
and the SDC from ``constraints/ssu_func.sdc`` unless ``RC_SDC`` is given.

Not done
========

The estimate's resistance per net was not printed, so the cause given for
the remaining wire-delay gap is unchecked. Only SS was compared. The
calibrated values have not been used in a flow run, so what they change in
repair is not known. The run behind the -14,444.9 ps endpoint was not
found.
