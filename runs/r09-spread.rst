=========================================================
r09-spread: three spread placements, judged at global route
=========================================================

Commit ``53112af`` (scan chains grouped by clock branch), the frozen RTL and
outline. Synthesis and floorplan were copied from r08 (variant ``frozen``);
the flow ran from global placement to global route in three variants side
by side, 5 threads each, with placement settings given on make's command
line (``make orfs-grt FLOW_VARIANT=pX CORES=5 ...``):

.. list-table::
   :header-rows: 1

   * - variant
     - placement settings
   * - ``pA``
     - ``PLACE_DENSITY=0.50``
   * - ``pB``
     - ``PLACE_DENSITY=0.55``, one site of padding on each side in global
       and in detailed placement
   * - ``pC``
     - ``PLACE_DENSITY=0.50``, one site of padding on each side in detailed
       placement

``pC`` went on to detailed routing and GDS as run r10; ``pA``
and ``pB`` were stopped during their repair after global route, to give the
router the cores.

.. image:: r09-spread/layout_grt.png

``pC`` after global route, colours as in r04.

Cell density
============

``scripts/bin_density.tcl``: cell area over free area in 10 um bins
(macros and their 2 um halos are not free).

.. list-table::
   :header-rows: 1

   * - database
     - bins over 60%
     - densest bin
   * - r08 (``frozen``), placed
     - 44
     - 74.1% (x = 162, y = 2 um)
   * - r08 (``frozen``), global route
     - 57
     - 90.2% (x = 162, y = 2 um)
   * - ``pA``, placed
     - 0
     - 60.0%
   * - ``pB``, placed
     - 0
     - 56.7%
   * - ``pC``, placed
     - 1
     - 60.5%
   * - ``pC``, global route
     - 10
     - 71.5% (x = 122, y = 162 um, beside the rename inputs)

Timing and repair
=================

.. list-table::
   :header-rows: 1

   * - variant
     - placed (ideal clocks)
     - after the tree
     - hold buffers, tree / global route
     - global route
   * - r08 ``frozen``
     - -31.3 ps
     - -52.0 ps
     - 7,199 / 1,521
     - -22.0 ps, 1 endpoint
   * - ``pA``
     - -46.4 ps
     - -80.6 ps
     - 3,267 / (stopped)
     - -81.7 ps when stopped
   * - ``pB``
     - -31.3 ps
     - -58.3 ps
     - 3,271 / (stopped)
     - -41.7 ps when stopped
   * - ``pC``
     - -46.0 ps
     - -72.2 ps
     - 3,632 / 643
     - -67.7 ps, 1 endpoint

Grouping the chains by clock branch halved the hold buffers after the tree
(7,199 to 3,267 to 3,632) and cut those after global route from 1,521 to
643. The wider spread lengthens the wires of the allocation loop: global
route starts at -186 to -251 ps over 900 to 1,350 endpoints (r08: -59 ps
over 190), and repair brings ``pC`` to one endpoint. Wire length is
1.70 m in ``pC`` against 1.48 m in r08, with no overflow.

The one miss of ``pC`` at global route (own report of the
global-route database, SS):

.. code-block:: text

   Startpoint: rob_recover_valid (input port clocked by core_clk)
   Endpoint: u_alloc.u_holdoff_gate.u_icg
             (rising clock gating-check end-point clocked by core_clk)
                         374.7  374.7   clock network delay (propagated)
                         625.0  999.7 ^ input external delay
        3   18.1   18.9   18.5 1025.3 ^ input2368/Y (BUFx12f_ASAP7_75t_SL)
        2   13.9   17.1   46.1 1071.4 ^ place33359/Y (BUFx12f_ASAP7_75t_SL)
        2    6.0   13.5   38.9 1110.3 ^ place33358/Y (BUFx12f_ASAP7_75t_SL)
        3    8.6   14.0   20.8 1131.2 ^ place33357/Y (BUFx12f_ASAP7_75t_SL)
        5   23.7   25.1   19.0 1150.2 ^ place33356/Y (BUFx12f_ASAP7_75t_SL)
        2   13.3   78.9   68.9 1219.1 v _112514_/Y (NOR2x2_ASAP7_75t_SL)
        1    1.5   28.3   67.3 1286.4 v _139810_/Y (OR5x1_ASAP7_75t_SL)
        1   11.9   23.1   26.0 1312.4 v place25014/Y (BUFx6f_ASAP7_75t_SL)
        1    1.6   23.4   46.7 1359.0 v _139815_/Y (OR4x1_ASAP7_75t_SL)
        1   12.5   23.0   25.6 1384.6 v place23766/Y (BUFx6f_ASAP7_75t_SL)
        1    8.0   47.9   66.3 1450.9 v _139816_/Y (OR4x2_ASAP7_75t_SL)
                   48.8    3.8 1454.7 v u_alloc.u_holdoff_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                         216.9 1466.9   clock network delay (propagated)
                         -35.0 1431.9   clock uncertainty
                         -44.9 1387.0   library setup time
                               -67.7   slack (VIOLATED)

Cause: the gate's enable, ``(|sent_chains) | ~(&holdoff_done)``, depends
on ``rob_recover_valid`` (which cancels sends), arriving at 625 ps; the
gate's clock pin is 158 ps ahead of the registers' at the top of its
branch, and the port is 125 ps of buffers away. The registers behind the gate
hold their value whenever no chain is sent and every count is done, so a
wider enable that leaves out the recovery cancel would keep their function.
That is an RTL change after the freeze; its reason is this report.

Netlist checks on the global-route database
===========================================

``signoff run`` on a copy of the configuration under ``build/`` with
``files.odb`` at ``pC``'s ``5_1_grt.odb``, ``--only
design,size,structure,crossings,equiv,gatesim``:

.. code-block:: text

   PASS  size         2 of 2 items passed, 23 s
   PASS  design       14 of 14 items passed, 23 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  equiv        6 of 6 items passed, 61 s
   PASS  crossings    6 of 6 items passed, 64 s
   PASS  gatesim      24 of 24 items passed, 465 s

So the grouped chains keep the crossings rules (no chain ends on a
synchronizer's first stage).
