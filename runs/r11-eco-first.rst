==================================================
r11-eco-first: the timing ECO on r10, first tries
==================================================

``make flow-eco ECO_FROM=base CORES=8`` on r10's routed database, at commit
``8ee58e3`` (sign-off's parasitics and the functional SDC as sign-off reads
it). It stopped in its incremental route, so it wrote no database and has
no sign-off figure.

First try, with the flow's own extraction
=========================================

An earlier form of the stage read the routed database with the flow's own
extraction (``extract_parasitics`` with the platform's rules). Its first
report read setup +97.2 ps at SS where sign-off read -98.9 ps, and hold
-46.8 ps where sign-off read -9.8 ps:

.. code-block:: text

   ECO before corner WC setup_wns_ps 97.2 setup_tns_ps 0.0 hold_wns_ps -46.8 hold_tns_ps -11788.7
   ECO before corner BC setup_wns_ps 297.1 setup_tns_ps 0.0 hold_wns_ps -33.2 hold_tns_ps -15522.7

It was stopped during its hold repair. The stage now runs sign-off's
``parasitics`` check on the routed database first and reads its SS and FF
SPEF per corner.

Second try, with sign-off's parasitics
======================================

Its own reports (``6_0_eco.log``), in ps:

.. code-block:: text

   ECO before corner WC setup_wns_ps -98.9 setup_tns_ps -29413.5 hold_wns_ps -14.7 hold_tns_ps -14.7
   ECO before corner BC setup_wns_ps -0.7 setup_tns_ps -0.7 hold_wns_ps -4.3 hold_tns_ps -10.5
   [INFO RSZ-0034] Found 122 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0038] Inserted 119 buffers in 124 nets.
   [INFO RSZ-0094] Found 727 endpoints with setup violations.
       final |       0 |    2074 |       37 |      0 |     0 |    +0.1% |  -61.974 |    -1467.8 |     -611.6 |     56 | u_alloc.u_holdoff_gate.u_icg/ENA
   [INFO RSZ-0051] Resized 2074 instances: 826 up, 0 up match, 0 down, 1248 VT
   [INFO RSZ-0032] Inserted 216 hold buffers.
   ECO: 1814 cells new, resized or moved

So the first report now equals sign-off's setup figure at SS (-98.9 ps on
727 endpoints), and repair ends at -62.0 ps on 56 endpoints, the worst the
clock-gate enable ``u_alloc.u_holdoff_gate`` that r09 already showed. The
incremental route then found 34,216 violations in its first pass and 4,333
in its second (19 minutes each, 44 GB), and stopped four minutes into the
third:

.. code-block:: text

   [ERROR DRT-1231] Pin u_alloc.a_root\[8\]$_DFF_P_/SI does not have access point

The stage legalized the new cells without the flow's one site of padding,
so they could abut a neighbour's pins. It now sets the flow's padding before
legalizing, and when the router stops on DRT-1231 it takes the wires off
that cell's nets too and routes again, up to four times. The third try
runs with these changes.
