=========================================================
r14-eco-r13: the timing ECO on r13's routed database
=========================================================

``make flow-eco ECO_FROM=base CORES=8`` on r13's routed database, at commit
``358cb0b`` (the ECO's first try on this database stopped at once: the
parasitics check needs the macro's power view, which ``flow-eco`` now
builds first). Sign-off's ``parasitics`` check wrote the SS and FF SPEF of
``base``, and the stage repaired with them and the functional SDC as
sign-off reads it.

Its own report (``6_0_eco.log``), in ps:

.. code-block:: text

   ECO before corner WC setup_wns_ps -105.4 setup_tns_ps -7125.4 hold_wns_ps 23.2 hold_tns_ps 0.0
   ECO before corner BC setup_wns_ps 130.7 setup_tns_ps 0.0 hold_wns_ps -3.0 hold_tns_ps -87.0
   [INFO RSZ-0034] Found 16 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 16 nets.
       final |       0 |     963 |       13 |      0 |     0 |    +0.1% | -104.006 |    -3243.3 |    -1016.6 |     60 | u_alloc.u_strand_table.entries\[356\]$_SDFF_PN0_/D
   [INFO RSZ-0051] Resized 963 instances: 459 up, 0 up match, 0 down, 504 VT
       final |       0 |    1321 |            0 |    +0.4% |  10.000 |   0.000 | pt_out[601]
   [INFO RSZ-0032] Inserted 1321 hold buffers.
   ECO: 2021 cells new, resized or moved

The first report equals sign-off's SS setup (-105.4 ps). Setup repair
(sizing, Vt swap and buffering only, since pin swaps, clones and removed
buffers would change nets of cells that stay put) took the total from
-7.1 ns to -3.2 ns and the failing endpoints from 423 to 60, but left the
worst path at -104.0 ps: its delay is in long wires that sizing and
buffering in place do not shorten.

The ECO's hold figure at FF (-3.0 ps) is milder than sign-off's -18.7 ps on
the same pass-through inputs. The stage loads SS and FF in one session, so
the reference pin that the SDC's mean clock arrival picks for the port
delays is the best over both corners, while sign-off picks it at FF alone.
A hold repair in a session of its own with the fast corner only would see
sign-off's figure.

The incremental route found 18,315 violations after its first pass (r11:
34,216) and 1,545 after its second, at 8 threads beside the sign-off runs
of r13 (about 40 minutes for the two, 39 GB). Seven minutes into its third
pass, at 1,238 violations, the router stopped as in r11, on a pin of a cell
that the repair had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_pack.cl_uop\[114\]$_DFF_P_/SI does not have access point
   [ERROR FLW-0972] ECO: no instance u_pack.cl_uop\[114\]$_DFF_P_ after DRT-1231

The stage's retry, which takes the wires off that cell's nets and routes
again, did not start: it looked the cell up with the backslashes taken out
of the name, but the router gives the database's own name, with its
brackets escaped. A lookup in the routed database found the cell under the
name as printed and none under the stripped name, so the stage now uses the
name as printed. The ECO wrote no database and has no sign-off figure. It
has not been run again since this fix, because the next run takes about an
hour and a half.
