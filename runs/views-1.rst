=============================================
views-1: the hand-off views tried as the chip
=============================================

The hand-off views of ``ssu`` were written by ``make views`` from the routed
database of run r13 (variant ``base``, ``6_final.odb`` with SHA-256 prefix
``b7c156acaef6``), at commit ``6e1f17a`` with the new views scripts on top.
``make try-views`` then read the abstract, both Liberty corners and the
functional SDC into a fresh OpenROAD session, placed the block in a wrapper
with a register before every input and after every output, and compared
the worst port slacks with sign-off's timing run on the same database.
Every one of the 16 figures agreed within 5 ps.

.. code-block:: text

   make views                  # its parts took about 40 minutes here
   make try-views              # seconds, after sign-off's timing run
   make views-faults           # about 4 minutes

The views
=========

.. list-table::
   :header-rows: 1

   * - view
     - file in ``build/views``
     - made from
   * - GDS
     - ``ssu.gds``
     - ``6_final.gds`` as the flow wrote it
   * - abstract
     - ``ssu.lef``
     - the database, by ``scripts/write_views.tcl``, then checked by
       ``scripts/check_lef.tcl``
   * - netlist
     - ``ssu.v``
     - the database without filler, decap and tap cells
   * - parasitics
     - ``ssu_ss.spef``, ``ssu_ff.spef``
     - sign-off's extraction (``--only parasitics``)
   * - timing, SS
     - ``ssu_ss.lib``, ``ssu_ss_early.lib``
     - the database with sign-off's SS parasitics, mode ``func``
   * - timing, FF
     - ``ssu_ff.lib``, ``ssu_ff_early.lib``
     - the same at FF
   * - constraints
     - ``ssu_func.sdc``, ``ssu_shift.sdc``
     - the committed SDC of each mode as sign-off reads it, written out
       whole at SS
   * - static drop
     - ``ssu_ir.png``, ``ssu_ir.txt``, ``ssu_ir_run.txt``
     - sign-off's ``power`` and ``ir`` checks (``--only power,ir``)

The GDS holds the cells that the flow placed after routing: 88,514 filler
and 99,347 decap cells beside the 5,232 taps (counted in the GDS with
KLayout). It holds no metal fill. The kit's platform sets no fill
configuration, so the flow's fill step copied the routed database
unchanged, and the kit's KLayout deck has no density rule. The kit's design
rule manual was not read.

The abstract has every signal pin on the layer and at the place that the
database gives it, VDD and VSS as the 16 M8 and 28 M9 straps of each net
(the layers where the chip's grid and the bumps land), and obstructions
over the whole block on M1 to M7 and the cuts between them. The check reads
the abstract back into OpenROAD beside the database
(``views-1/check_lef.txt``):

.. code-block:: text

   LEF outline 1 of 1 PASS
   LEF signal_pins 2823 of 2823 PASS
   LEF supply_pins 2 of 2 PASS
   LEF obstructions 13 of 13 PASS

The self-contained SDC files need no ``SIGNOFF_MODE`` and no sign-off
helper. Each port delay names the register nearest the mean clock arrival
at SS, the same register as sign-off's SS run (``launch_word[261]`` for
``core_clk``). The IR map is at the peak workload's own power, 46.36 mW
with 16.0 mW for the macros (run ``test=workload``, mode ``func``, corner
TT), and reads 1.42% on VDD and 1.13% on VSS against the 2.4% limit
(``views-1/ir_map.png``, ``views-1/ir_run.txt``).

How the timing model is written
===============================

Each corner is written in its own session from the committed functional
SDC, with sign-off's libraries (the ICG fall-arc condition dropped as
sign-off drops it) and sign-off's parasitics. The clock ports get no driving
cell, since ``write_timing_model`` would count it into every arc, and the
data inputs keep ``BUFx4_ASAP7_75t_L``. Four things had to be fixed on the
way.

``write_timing_model`` leaves out every derate. A small test design gave
the same model with and without a 50% derate. The delays therefore go
through SDF: the session writes them, scales them by 0.95 and 1.05 (0.90
and 1.10 on the macros) and reads them back before the model is written.

The SDF reader matches none of the kit's conditional arcs (STA-0191 on
the ``COND`` entries), so every arc between two pins took the single
unconditional value, and setup at SS read -104.43 ps against sign-off's
-105.40 ps. The derating step now writes one entry per pin pair with the
envelope of all its conditions, and the session reads -105.40 ps again.

The model has one clock-to-output table per output, built from the late
arrival. Output hold taken from it was 52.5 ps optimistic at SS
(``views-1/fault_late_only.txt``). A second file per corner carries the
early clock-to-output and is read with ``read_liberty -min``.

Port budgets count from the clock arrival at the reference register, late
for every ``-max`` delay and early for every ``-min`` one, at outputs as
well as inputs. Each Liberty file states these arrivals in its header
(``views-1/lib_header.txt``). The wrapper first clocked its capture
registers the usual way, early for setup, and output setup and hold came
out 42 and 44 ps pessimistic. Its capture registers now hang on a stand-in
tree with the two arrivals swapped.

Views against sign-off
======================

Sign-off's figures come from ``signoff run signoff/ssu.toml --only timing
-D variant=base --out build/signoff/views-timing``: the worst path at each
endpoint in ``timing/func/CORNER/sta.tsv``, split by the clock of the port
delay, and checked against the ``output_setup`` and ``output_hold`` items of
``report.json``. The views' figures are the worst slack at each port of the
block in the wrapper. The reset ports are left out (below). The script's
own table is ``views-1/compare.txt``.

.. list-table:: Worst port slack (ps)
   :header-rows: 1

   * - corner
     - clock
     - check
     - views
     - sign-off
     - difference
     - port
   * - SS
     - ``core_clk``
     - input setup
     - -4.8
     - -7.2
     - 2.4
     - ``rob_recover_valid``
   * - SS
     - ``core_clk``
     - input hold
     - 13.0
     - 8.7
     - 4.3
     - ``pt_in[3]``
   * - SS
     - ``core_clk``
     - output setup
     - 300.6
     - 299.7
     - 0.9
     - ``pt_out[764]``
   * - SS
     - ``core_clk``
     - output hold
     - 73.1
     - 74.2
     - -1.1
     - ``cl_uop[506]``
   * - SS
     - ``ring_clk``
     - input setup
     - 5,560.1
     - 5,558.5
     - 1.6
     - ``ring_in_valid``
   * - SS
     - ``ring_clk``
     - input hold
     - 43.6
     - 40.7
     - 2.8
     - ``ring_in_data[7]``
   * - SS
     - ``ring_clk``
     - output setup
     - 5,829.4
     - 5,828.5
     - 0.9
     - ``ring_out_valid``
   * - SS
     - ``ring_clk``
     - output hold
     - 95.7
     - 96.1
     - -0.4
     - ``ring_out_data[4]``
   * - FF
     - ``core_clk``
     - input setup
     - 204.4
     - 202.6
     - 1.8
     - ``rob_recover_valid``
   * - FF
     - ``core_clk``
     - input hold
     - -16.6
     - -18.7
     - 2.1
     - ``pt_in[3]``
   * - FF
     - ``core_clk``
     - output setup
     - 423.4
     - 423.1
     - 0.3
     - ``pt_out[760]``
   * - FF
     - ``core_clk``
     - output hold
     - 26.2
     - 27.4
     - -1.2
     - ``cl_uop[492]``
   * - FF
     - ``ring_clk``
     - input setup
     - 5,744.0
     - 5,743.4
     - 0.7
     - ``ring_in_valid``
   * - FF
     - ``ring_clk``
     - input hold
     - 17.2
     - 16.2
     - 1.0
     - ``ring_in_data[7]``
   * - FF
     - ``ring_clk``
     - output setup
     - 5,895.9
     - 5,895.4
     - 0.5
     - ``scan_out[15]``
   * - FF
     - ``ring_clk``
     - output hold
     - 46.4
     - 47.0
     - -0.5
     - ``ring_out_data[4]``

The worst port is the same port on both sides in every row. The input
figures are 0.7 to 4.3 ps optimistic, most at SS. Sign-off drives the clock
ports through ``BUFx4_ASAP7_75t_L`` (about 14 ps at SS) and takes it late
for the reference register and early for the capturing one, with no
reconvergence credit between them, which costs it about 2.4 ps at SS. The
views leave that driver out, as the level above drives the clock pins with
its own tree. The data inputs' own driver sits inside the model at its
nominal delay, which adds up to 0.7 ps.

The check fails on a bad view
=============================

``make views-faults`` makes each bad view from the good ones and expects
the check to fail (``views-1/faults.txt``). The Liberty cases run at SS
only.

.. list-table::
   :header-rows: 1

   * - case
     - bad view
     - result
   * - ``lef_supply_m9_only``
     - supply pins on M9 alone
     - ``LEF supply_pins 2 of 2 FAIL``
   * - ``lef_pin_layer``
     - ``cl_copy[0]`` moved from M5 to M6
     - ``LEF signal_pins 1 of 2823 FAIL``
   * - ``lef_open_m7``
     - no obstruction on M7
     - ``LEF obstructions 1 of 13 FAIL``
   * - ``lef_tool_abstract``
     - ``write_abstract_lef -bloat_occupied_layers``, the previous recipe
     - ``LEF supply_pins 2 of 2 FAIL``, obstructions 8 of 13
   * - ``no_signoff_figures``
     - no sign-off timing run to compare with
     - ``TRY views_against_signoff error FAIL``
   * - ``lib_no_parasitics``
     - Liberty written without the SPEF
     - ``TRY views_against_signoff 0 of 8 FAIL``, input setup 150.5 ps off
   * - ``lib_late_only``
     - the late file read for early analysis too
     - ``TRY views_against_signoff 6 of 8 FAIL``, output hold 52.5 ps off

What was not checked
====================

The reset ports are not compared. Sign-off bounds them with
``set_max_delay -ignore_clock_latency``, which a Liberty model cannot carry,
and the model gives them plain setup arcs against both clocks. The wrapper
read 848.3 ps on ``rst_core_n`` at SS, sign-off 821.2 ps.

Sign-off's table keeps the worst path at each endpoint only. A port path
that ends on a register whose worst path is internal is missing from it
(``cl_uop_credit`` has no setup entry at SS). None of the 16 rows was
decided by such a port.

There is no model of the shift mode and none at TT. The abstract was not
tried in a router at the level above, and the obstructions on M4, M5 and M7
cover the signal pins on those layers as ``write_abstract_lef`` also does.
Neither DRC nor LVS was run on the GDS copy, which sign-off judges as
``6_final.gds``. The netlist equals the flow's ``6_final.v`` apart from its
header, and the scan chains in it were not traced again. The SPEF files
were read once against ``ssu.v``. Every loaded net was annotated, and the
1,403 drivers without parasitics drive nothing. They are the macros'
unused read outputs (1,168) and the clock tree's dummy loads (235).
