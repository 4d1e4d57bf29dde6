====================================================
r29-gpl-padding: one site of padding in global place
====================================================

Runs r27 and r28 left the strand table region with too many signal pins per
area for detailed routing (22.9 and 20.6 per um\ :sup:`2` at most, against
18.6 in r23, which routed clean). Global placement had no padding, while
detailed placement pads every cell by one site on each side, so the global
placer packed the small cells, which carry the most pins for their area,
tighter than legalization then leaves them. Its log also shows that the
region is closed to the other cells:

.. code-block:: text

   [INFO GPL-0014] Region name: top-level.
   [INFO GPL-0017] Fixed instances area:        21594.453 um^2
   [INFO GPL-0014] Region name: loop.
   [INFO GPL-0019] Utilization:                    54.651 %

(the top level counts the region's area as fixed, which is why the shared
logic gathers along the region's edges in r27 and r28).

Per-instance padding (``set_placement_padding -instances``) does not reach
the global placer: a trial at four sites on every strand table cell left
its movable area at 11,960.581 um\ :sup:`2`, exactly as without. So this run
pads every cell by one site in global placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT=1``), and ``flow/regions.tcl`` now
sizes the region on the padded area, as the placer counts it (a no-op at the
default of no padding).

Two variants ran from r27's synthesis and floorplan (copied with their
dates) at this commit's flow inputs, with ``make orfs-place`` and then
``make orfs-grt``:

- ``pa``: padding, region at 50% of the padded area, 102.7 x 63.6 um (the
  height of r28's region);
- ``pb``: padding, region at 62% of the padded area, 102.7 x 51.3 um (r27's
  region), placement only.

.. image:: r29-gpl-padding/layout.png

(``pa`` after the tree, ``make record RUN=r29-gpl-padding RECORD_STAGE=4_cts
FLOW_VARIANT=pa``)

.. list-table:: against r27's ``lt`` and r28's ``ld``, same synthesis and floorplan
   :header-rows: 1

   * - figure
     - r27 ``lt``
     - r28 ``ld``
     - ``pb``
     - ``pa``
   * - most signal pins per um\ :sup:`2`, bins over 19 (after detailed
       placement)
     - 22.9, 13
     - 20.6, 15 (after the tree)
     - 22.9, 11
     - 17.9, 0
   * - setup after detailed placement (placement estimate), TNS
     - -3.3 ps, -5.6 ps
     - -4.2 ps, -11.7 ps
     - -4.3 ps, -23.5 ps
     - -4.0 ps, -38.2 ps
   * - setup after the tree and its repair
     - +8.2 ps
     - -22.2 ps
     - not run
     - -86.8 ps (``u_checkpoint.u_checkpoint_gate.u_icg/ENA``)
   * - global route wirelength, usage
     - 1,685,864 um, 38.5%
     - 1,776,999 um, 40.5%
     - not run
     - 1,870,531 um, 43.0%
   * - setup before repair at global route, TNS
     - -34.0 ps, -1.1 ns
     - -168.0 ps, -39.9 ns
     - not run
     - -301.0 ps, -56.5 ns, 74 slew misses

Padding inside r27's region (``pb``) changes nothing, because the region's
members already fill it: their pins per area are set by the region's size.
With the region sized on the padded area (``pa``), no 10 um bin is over 19
pins per um\ :sup:`2` any more, lower than in r23. But the cells then spread
over 11% more wire than in ``lt``, and the timing is lost with it. After the
tree the worst path is the checkpoint clock gate's enable, whose last gate
(``_146289_``, an OAI21x1, the largest size the flow may use) sits 132 um
from the gate and drives 26.9 fF at 282 ps of slew. In ``lt`` the same gate
drove 14.5 fF and the path met by 42.7 ps. The repair after the tree did not
move it in 2,600 iterations. At global route, setup before repair was
-301.0 ps, nine times ``lt``'s, and the repair step reached -235.9 ps after
load and slew repair.

The run was stopped there, during the setup repair at global route, to give
the memory to the ECO's detailed route beside it. Together with r27 and r28
this is the third form of the loop region that routability and timing do
not both accept: at r27's size the table's write logic is too dense to
route, and every way of giving it more room so far (a larger region in r28,
padding here) costs the loop more than the repair recovers. Padding stays
off (``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` at the flow's default of 0).

Not run: the rest of the repair at global route, detailed routing and
sign-off of ``pa``, and anything after placement for ``pb``.
