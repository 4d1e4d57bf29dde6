=====================================================================
r26-grt-repair: our own repair at global route, on the locked outline
=====================================================================

``make orfs-grt FLOW_VARIANT=base CORES=12`` at commit ``4c2e5be``, the
first run of the whole flow on the locked outline (die 284.256 x 179.280 um,
core 279.936 x 174.960 um) and the first with our own repair at global
route (``flow/grt_post.tcl``, described in the specification, section
Floorplan and flow). The step reads the constraints again on the global
route's parasitics, repairs load and slew, then setup, gives useful skew to
the registers still within 50 ps, repairs setup and slew again and finally
hold with a 20 ps margin. The run was stopped in the hold repair and not
routed, because setup was far from met.

Placement and tree
==================

Placement and the tree are the same as run r25's (CI at ``e006479``):
-8.1 ps and -92.3 ps of TNS after detailed placement, -5.6 ps of setup and
+8.6 ps of hold after the tree, with the placement estimate.

Global route
============

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M2              953036        504082           52.89%             0 /  0 /  0
   M3             1330779        644528           48.43%             0 /  0 /  0
   M4             1032105        526787           51.04%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1895776 um
   Took 771 seconds: global_route ...

No overflow, but 13 extra iterations, 4% more wire than run r22 (on a die
2.4% larger) and 771 s against r22's 473 s. Then the repair steps, each
read with both corners by the step's own report line:

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
     - slew misses
   * - global route
     - -536.5
     - -158,321
     - -57.0
     - 1,258
   * - load and slew repair (1,034 buffers)
     - -285.5
     - -54,349
     - -57.0
     - 11
   * - setup repair (986 s, 101 buffers, 2,850 cells resized)
     - -222.1
     - -6,061
     - -57.0
     - 11
   * - useful skew (39 buffers before 213 registers)
     - -202.7
     - -4,900
     - -57.0
     - 11
   * - setup repair again and the late slew repair
     - -182.4
     - -7,408
     - -57.0
     - 11

The setup repair stopped at the strand table's ``entries[456]`` with
``RSZ-0062 Unable to repair all setup violations``. That path starts at a
candidate register and crosses the block: with the placement estimate it
has nets of 33 and 29 fF behind ``BUFx24`` and ``BUFx12f`` repair buffers,
whose wires alone take 45 and 35 ps. The strand table's 704 registers are
spread over the whole core width (standard deviation 61 um in x), as in r13.

The useful skew reached only about 20 ps for each leaf, since the paths out
of the table's registers leave little room above the 60 ps that the step
keeps.

The hold repair then found 6,538 endpoints under its 20 ps margin. Within
90 iterations it brought hold TNS from -877 to -82 ps, but one endpoint,
the scan input of ``u_alloc.replay_records[107]``, stayed at -45.9 ps, and
the repair went on adding buffers (2,522 after 2,120 iterations, with TNS
unchanged) until the run was stopped after 2 h of global route.

What was learnt
===============

* On this outline the flow's own placement reads the loop about 100 ps
  worse at global route than r22's did, and no repair at this stage brings
  it near -60 ps, so detailed routing was not started.
* The step's order works (slew misses 1,258 to 11, and the late slew repair
  holds them there), but the hold repair needs a stop on an endpoint that
  it cannot fix.
* The cause is the table's spread, which run r27 attacks by placement.

Not run: detailed routing, sign-off, the views.
