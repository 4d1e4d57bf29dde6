==========================================================
r35-grt-local-room: less global-route room in two places
==========================================================

Run r27's detailed route stalled in two places (record
``r27-table-region.rst``): the middle of the strand table's region and the
read multiplexers just above it. Record ``r31-grt-room.rst`` found the global
route's M4 and M5 load there about half as high again as in the region's
east part, which routed clean, and took room away on every layer of the
whole core, which cost the loop's wire. This run took the room away in the
two places alone, to see whether the global router sends other wires round
them and leaves the detailed router more tracks there.

Run
===

Commit ``783a97d``, variant ``la``, from r27's tree database
(``lt/4_cts.odb`` and the files before it, copied), 2 threads:

.. code-block:: text

   make orfs-do-5_1_grt FLOW_VARIANT=la LOOP_REGION=1 CORES=2 GRT_REGION_ADJUST="
     122 57 153 103 M2 0.45  122 57 153 103 M3 0.40  122 57 153 103 M4 0.45  122 57 153 103 M5 0.45
     102 122 123 148 M2 0.45 102 122 123 148 M3 0.40 102 122 123 148 M4 0.45 102 122 123 148 M5 0.45"

The boxes are r27's two places with 2 to 3 um round them, clear of the
macros (``flow/grt_pre.tcl`` refuses a box that reaches one, see record
r31). The flow's adjustments elsewhere are M2 0.30, M3 0.25 and M4 and M5
0.20, so M4 and M5 keep 55% of their tracks in the boxes against 80%
elsewhere, about the ratio of the east part's guide load to the two places'
(356 against 525 and 549 per 5 um square on M4). M2 and M3, where most of
r27's violations were, lose 15 points each.

.. code-block:: text

   [INFO GRT-0053] Routing resources analysis:
   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal    1419762        924402          34.89%   (r27: 952980)
   M3         Vertical      1790858       1300345          27.39%   (r27: 1330779)
   M4         Horizontal    1371027       1001914          26.92%   (r27: 1032105)
   M5         Vertical      1525272       1097413          28.05%   (r27: 1125793)

Result
======

r27's own global route needed five of the router's extra iterations and
ended without overflow. Here the overflow did not clear. Gcells over
capacity, counted from the router's congestion reports:

.. code-block:: text

   extra iteration   10      15      20      25
   gcells over    2,380   1,892   1,947   1,850

After the 30th the router took the non-default rule off the clock nets
(GRT-0273) and began a second round of extra iterations, with 3,451 gcells
over after its fifth. The run was stopped there, 1 h 53 min in (03:01 to 04:54), to leave
the memory to run r34's detailed route. Neither the repair nor the detailed
route ran.

Most overflow stayed in and round the two boxes (in 10 um squares:
125 at (110, 120), 112 at (110, 130), 70 at (120, 80), 63 at (110, 140),
62 at (130, 90)). The nets through the overflowing gcells inside the boxes
after the 25th iteration were looked up on the tree database (a scratch
script over the congestion report, not kept):

.. code-block:: text

   nets 4788: all pins in the boxes 1595, some pins in 3034, no pin in 50, not found 109

(The 109 names were not found in the database as written in the report,
and were not counted either way.)

What was learnt
===============

Only 50 of those nets merely cross the boxes. The demand there is the boxes'
own cells' wiring, so the global router has nowhere to send it, and room for
the detailed router can only come from where the cells are placed. That is
what runs r29 and r32 did with padding, at a cost of 30 to 60 ps in the
loop at global route. The local adjustment is kept in the flow, off by
default, for boxes clear of the macros.

Not run: the repair at global route, detailed routing, sign-off.
