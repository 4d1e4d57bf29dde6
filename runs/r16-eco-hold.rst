=====================================================
r16-eco-hold: hold ECO on r13 with the fast corner alone
=====================================================

``make flow-eco ECO_FROM=base ECO_PASSES=BC CORES=10`` on r13's routed
database, at commit ``715c080`` with the corner list read from ``CORNERS``
(the first start stopped at once on ``sta::corners``, which this OpenROAD
does not have). The pass loads the fast corner only, extracts the routed
layout itself, repairs hold and routes again.

.. code-block:: text

   ECO before corner BC setup_wns_ps 316.4 setup_tns_ps 0.0 hold_wns_ps -44.1 hold_tns_ps -18049.4
   [INFO RSZ-0046] Found 1465 endpoints with hold violations.
       final |  ... |  +0.3% | -16.337 | -23.165 | u_ring.g_counter[1].value[20]$_SDFF_PP0_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   ECO: 893 cells new, resized or moved
   [ERROR GRT-0116] Global routing finished with congestion.

The fast-corner session did not read what sign-off read either. Sign-off's
fast-corner run of the same database found 23 hold misses, the worst
-18.7 ps on ``pt_in[3]``; this session found 1,465 endpoints, the worst
-44.1 ps on a scan input of the ring counters, and 18 ns in all. Run r14,
with both corners loaded, had read -3.0 ps. So the reference pin is not the
only difference between the flow's timing and sign-off's at FF. The views
trial (run record *views-1*) matched sign-off only after pinning the kit's
library files to the ones sign-off reads and dropping a condition on the
clock gates' arcs as sign-off does, and the flow's ``BC`` corner reads the
platform's own list. That is the next thing to check, with
``scripts/eco_timing.tcl`` reporting the 23 endpoints that sign-off lists.

Repair left the worst endpoint at -16.3 ps (it aimed at +10 ps) and
moved 893 cells. The incremental global route then stopped on congestion
(GRT-0116), before detailed routing, so the ECO wrote no database and
sign-off judged nothing. The session set neither the flow's routing layers
nor its layer adjustments (``flow/fastroute.tcl``), which r14's pass had
not needed. The script now sources them before the incremental route; that
version has not been run.

Not run: the slow-corner pass, detailed routing, sign-off.

Later finding (run r17): this session never timed with the routed
extraction. The timer sees an in-session extraction only through a SPEF
written and read back, so the 1,465 misses came from wires without their
parasitics, not from the libraries or the reference pin. Read with sign-off's
SPEF, the same database gives -18.7 ps, as sign-off does.
