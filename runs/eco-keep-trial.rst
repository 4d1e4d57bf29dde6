==========================================================
eco-keep-trial: the kept-route ECO on a test database
==========================================================

Run r24 showed that a timing ECO followed by a global route of the whole
design loses its own repair, because every untouched net gets a new route
with no repair after it. The ECO's route now has a second form,
``ECO_ROUTE=keep`` (``scripts/eco_route_keep.tcl``), in which only the nets
that the passes touched lose their wires. This record is a trial of that
route alone, without the ECO's passes, on r23's routed database (variant
``s8``, commit ``01ba2e5``).

The test database was made by hand in a scratch session: the wires of every
300th signal net were removed (314 nets) and the filler cells taken out, as
the passes leave them. ``scripts/eco_route_keep.tcl`` then ran through the
flow at 2 threads, and the flow's detailed route (``orfs-do-5_2_route``) was
started on its result.

What ran
========

.. code-block:: text

   ECO: 0 nets of 0 pins from earlier detailed-route stops unrouted
   ECO: 314 nets without wires routed incrementally
   ECO: 1 nets with guides over 50 um and three times their pins' span
   ECO detour net25451      extra   163.1 um guide   253.1 um span    90.0 um
   ECO detour net31794      extra   116.9 um guide   197.8 um span    80.9 um
   ...
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:04:04, memory = 16419.67 (MB).

After the incremental global route every multi-pin signal net of the
database had guides (95,199), and the 314 without wires kept theirs. The
guide length counts each layer's guide, so a ratio near two is normal. The
detailed router's pin access (2 min 21 s of CPU) and track assignment ran
without a DRT-1231 stop, and its first iteration had covered 10% of the die
after 4 minutes at 4 threads, with no violations.

What was not run
================

The detailed route was stopped there (three starts, at 1, 6 and 4 threads), because it shared the machine
with run r27's detailed route and would have pushed that one into swap (15
to 19 GB in the first iteration). So it is not known how
long the kept route takes to finish, whether it ends clean, or what sign-off
reads on it. The retry on DRT-1231 in ``make flow-eco`` has not been
exercised, since no stop occurred. The guide-length check prints figures
and stops nothing.

Later finding
=============

The trial did not test the incremental global route itself. The 314 nets
kept their old guides, and those were enough for the detailed router, so
nothing had to be routed. On the ECO's own result (run r30, record
``r30-eco-keep-r23.rst``) the incremental route, in a session loaded from
the database, gave none of the ECO's new nets a guide and left the split
nets with their old ones, and the detailed router stopped at once
("Global routing failed"). ``scripts/eco_route_keep.tcl`` now runs the
global router on the whole design, which routes exactly the nets without
wires.
