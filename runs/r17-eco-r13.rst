========================================================
r17-eco-r13: why the ECO's fast corner read 1,465 misses
========================================================

Run r16's hold pass on r13 read 1,465 hold misses at FF where sign-off read
23 on the same database, and its repair moved 893 cells. Before the ECO
could be trusted with the last violations, that gap had to be explained.
Flow and scripts at commit ``db45f37`` plus the changes below, on r13's
routed database (``base``).

Diagnosis
=========

We timed r13 at FF in plain OpenROAD sessions with sign-off's libraries
(the clock gates' fall-arc condition dropped) and the functional SDC, and
changed one thing at a time:

.. list-table:: Worst hold at FF on r13, func mode
   :header-rows: 1

   * - parasitics
     - SDC read
     - worst hold (ps)
   * - sign-off's SPEF
     - after the SPEF, with and without sign-off's SDC helper
     - -18.7 (sign-off: -18.7)
   * - sign-off's SPEF
     - before the SPEF
     - -10.1
   * - extracted in the session, not written out
     - after
     - -44.1 (r16: -44.1)

Two things were wrong in the ECO session, and the libraries were not one of
them (the ECO with sign-off's libraries read -44.1 ps again).

* The timer never saw the extraction. ``extract_parasitics`` keeps its
  result in the database, and the timer reads it only from a SPEF, as the
  flow's final report does (write, then read back). Without it the clock
  nets carried their pin loads only, 2.4 fF on the first clock buffer's
  output where the SPEF has 8.6 fF, and the worst path lost about 60 ps of
  its capture clock. Runs r14 and r16 repaired on these figures.
* Port budgets count from the registers' mean clock arrival, which the SDC
  measures when it is read. The ECO read it in ``load_design``, before any
  parasitics, and picked a different reference pin than sign-off, which
  reads its SDC after the SPEF. That alone moved the pass-through inputs by
  8.6 ps.

Fix
===

* ``scripts/eco_extract.tcl`` extracts in a session of its own and writes
  the SPEF that the ECO pass reads. In the first attempt the extraction ran
  inside the ECO session, whose memory reached 43 GB before detailed
  routing had done a tenth of its first pass, beside a layout run on the
  same machine.
* The ECO pass reads the SPEF and then the SDC again, so that the
  reference pin is sign-off's.
* The pass reads sign-off's libraries (``eco_libs`` in ``flow/flow.mk``).
  This made no difference on r13 but keeps the ECO's timer on the same
  arcs as sign-off's.

Result
======

.. code-block:: text

   ECO before corner BC setup_wns_ps 130.7 setup_tns_ps 0.0 hold_wns_ps -18.7 hold_tns_ps -81.9
   [INFO RSZ-0046] Found 416 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 146 hold buffers.
   ECO: 424 cells new, resized or moved
   ECO after_repair corner BC setup_wns_ps 130.7 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0

The ECO now reads exactly sign-off's -18.7 ps. Its 416 endpoints are the
ones under the 10 ps hold margin, 23 of them under zero. The 146 buffers
are fewer than a sixth of r16's 893 moved cells. The incremental global
route completed without congestion this time, with the flow's layers and
adjustments sourced first.

Detailed routing of the ECO had reached 80% of its first pass with 876
violations after 25 minutes, at 40 GB, when it was stopped to leave the
memory to the release layout run's detailed routing. So the ECO has still
not written a routed database, and sign-off has not judged one. Its router
works on the whole block, not on the ECO's nets alone, which is why it
needs as much memory as a full route.
