===========================================
r20-eco-r18: slow-corner ECO on the release
===========================================

``make flow-eco ECO_SOURCE=<release build>/flow/results/asap7/ssu/base
ECO_PASSES=WC CORES=12`` at commit ``4583ad3``: the timing ECO's slow-corner
pass on the routed database of release 1.0 (run r18), with the extraction
in a session of its own and the SDC read after the SPEF (record
*r17-eco-r13*).

Repair
======

.. code-block:: text

   ECO before corner WC setup_wns_ps -164.2 setup_tns_ps -9615.4 hold_wns_ps 3.7 hold_tns_ps 0.0
   [INFO RSZ-0038] Inserted 6 buffers in 13 nets.
   ECO after_repair_design corner WC setup_wns_ps -110.3 setup_tns_ps -5867.9 hold_wns_ps 3.7 hold_tns_ps 0.0
   [INFO RSZ-0094] Found 100 endpoints with setup violations.
   [INFO RSZ-0051] Resized 258 instances: 39 up, 0 up match, 0 down, 219 VT
   [INFO RSZ-0045] Inserted 7 buffers, 7 to split loads.
   ECO after_repair corner WC setup_wns_ps -31.0 setup_tns_ps -218.4 hold_wns_ps 3.7 hold_tns_ps 0.0
   ECO: 240 cells new, resized or moved

The ECO's timer read exactly sign-off's figures before it started (-164.2 ps
and -9.615 ns at SS). Buffering the 13 nets over the slew limit alone took
54 ps off the worst path, since those are the long stage D nets of the
worst setup path, and sizing, mostly to SLVT, took it to -31.0 ps on 15
endpoints, the worst now ``cl_empty`` into ``u_alloc.candidate[6]``. These
figures read the unchanged nets from the SPEF. The session had no
placement estimate (``EST-0027``, wire load models, of which the kit has
none), so the nets that the repair made were timed without any wire, and
only sign-off on the rerouted database can confirm them. Run r21 gives
those nets the placement estimate.

Route
=====

Detailed routing ran over the whole block at 12 threads, up to 43.6 GB.
Its first attempt reached 645 violations after the second pass and then
stopped in the third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pack.buffer_slots\[120\]$_DFF_P_/D does not have access point
   ECO: route attempt 1 stopped at u_pack.buffer_slots\[120\]$_DFF_P_/D; its nets are routed again

The register was not touched by the ECO (scan flops are on the flow's
don't-use list, so repair cannot resize it, and unchanged cells are locked
while the new ones are legalized), so, as in r11 and r14, the router loses
the access point of an untouched pin in a later pass, not at the start. Why it does is still not known. The stage's retry removed the
register's wires and started the route again.

The second attempt went from 5,048 violations after its first pass to 550
after its fifth, and then stayed at 550 through all 64 passes (32 minutes,
up to 44.9 GB):

.. code-block:: text

   238 Metal Spacing
   153 Lef58EolKeepOut
   116 Short
    28 Lef58SpacingEndOfLine
    13 Lef58CutSpacingTable
     2 Cut Short

Many of them put clock nets against the power grid (``clknet_0`` of the
ring counters' gated clocks, of the hold-off gate and of ``ring_clk``, and
``delaynet`` nets of the core clock tree against VDD and VSS), which the
ECO's own repair does not touch, and some sit at a checkpoint macro's pins.
So the route over the whole block disturbs wires that were clean before,
and the ECO as written cannot give a clean database. A route limited to
the nets of the changed cells (and a look at why the clock nets are
rerouted at all) is the next step. The stage still wrote its database
(``6_1_fill.odb`` of variant ``eco``, with the 550 violations), and its final
report and GDS were still running when the session stopped, so they give no
figure. Sign-off has not judged this database, and the fast-corner pass was
not run (the release has one hold miss,
-2.0 ps at FF).
