=======================================================
r10-route-base: first routed GDS and whole sign-off run
=======================================================

Flow variant ``pC`` of run r09 (placement density 0.50, one site of padding
in detailed placement, chains grouped by clock branch), taken from global
route to GDS with 12 threads (``make orfs-finish FLOW_VARIANT=pC CORES=12``
with the settings of commit ``cd032ee``) and then renamed ``base``, which is
what ``make flow-final`` builds from the committed settings. The whole
``signoff run signoff/ssu.toml -j 10 -D variant=base --record`` ran on its
``6_final`` database and GDS. ``make views`` and ``make own-checks`` ran on
it too.

.. image:: r10-route-base/layout.png

Routed layout with filler; colours as in r04 (filler counts as LVT logic).
The placement is pictured in r09.

Detailed routing
================

The router's violations by pass:

.. code-block:: text

   pass        0      1      2      3     4     5    6    7    8    9   10  11  12  13  14  15  16
   violations  65926  26702  26789  3804  1230  495  276  187  101  48  14  6   6   1   1   1   0

Passes 0 to 2 took 18, 21 and 18 minutes, the rest 1 to 11. The whole step
took 1 h 29 min at 12 threads, 43 GB at its peak. The antenna check after
routing found no violation. Against r08 (83,710 after pass 0, 3,726 after
pass 7 and stopped), the spread placement of r09 converged.

Sign-off
========

``SIGNOFF FAIL``: 25 checks pass, three fail (``slack``, ``clocks``,
``electrical``). ``runs/signoff.csv`` holds the figures of this run.

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, crossings, macros,
         equiv, bench, coverage, lvs, rtl, parasitics, corners, power,
         gatesim, ir, drc, routing, mutants, exceptions, constrained, sdc, goals
   N/A   levels, faults, record
   FAIL  electrical   0 of 13 items passed, 735 s
           fail slew/func/SS: 544 pins over; worst _084009_/A1 0.5009 ns (at most 0.32), _081242_/B2 0.5004 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _076761_/Y 24.71 fF (at most 23.04)
           fail slew/func/TT: 109 pins over; worst _084009_/A1 0.4845 ns (at most 0.32)
           fail slew/func/FF: 107 pins over; worst _084009_/A1 0.4803 ns (at most 0.32)
           (the same in shift, and capacitance at TT and FF)
   FAIL  slack        27 of 36 items passed, 736 s
           fail setup/func/SS: -0.098948 ns (at least 0), u_alloc.a_outside_target[11]$_DFF_P_/QN to u_alloc.u_strand_table.entries[624]$_SDFFE_PN0P_/D; 718 of 17861 endpoints miss, by 29.49 ns in all
           fail hold/func/SS: -0.009808 ns (at least 0), scan_in[14] to u_alloc.a_uops[152]$_DFF_P_/SI; 1 of 17855 endpoints miss
           fail setup/func/TT: -0.025314 ns (at least 0), scan_in[9] to u_checkpoint.launch_address[3]$_DFF_N_/SI; 1 of 17861 endpoints miss
           fail hold/func/TT: -0.00118 ns (at least 0), scan_in[14] to u_alloc.a_uops[152]$_DFF_P_/SI; 1 of 17855 endpoints miss
           fail setup/func/FF: -0.007496 ns (at least 0), scan_in[9] to u_checkpoint.launch_address[3]$_DFF_N_/SI; 1 of 17861 endpoints miss
           fail hold/func/FF: -0.004278 ns (at least 0), u_alloc.ckpt_word[706]$_SDFFE_PN0P_/QN to u_alloc.ckpt_word[746]$_SDFFE_PN0P_/SI; 2 of 17855 endpoints miss
           fail hold/shift/SS, TT, FF: the same hold paths, -7.7, -1.1 and -4.3 ps
   FAIL  clocks       11 of 16 items passed, 1582 s
           fail port_skew/func/SS/core_clk: 0.090828 ns (at most 0.0625), u_checkpoint.launch_address[3]$_DFF_N_/CLK at 0.421, mean 0.3301; 16 of 2630 port registers over
           fail slew/func/TT: 204.54 ps (at most 60), u_alloc.replay_records[85]$_DFF_P_/CLK; 202 of 8445 pins over
           fail port_skew/func/TT/core_clk: 0.080203 ns (at most 0.0625), 12 of 2630 port registers over
           fail port_skew/func/FF/core_clk: 0.077617 ns (at most 0.0625), u_checkpoint.restore_slot[2]$_DFFE_PP_/CLK; 7 of 2630 port registers over
           fail slew/shift/TT: as in func

Figures from the run: 78,058 synthesized cells, 91,471 placed cells,
cell area 11,780 um2 and 49.8% utilization, 1.509 m of wire and 1,448,599
vias, no router violation, no DRC marker that the deck judges (96,210
markers in 16 rules that stock blocks break too, which it does not judge;
the deck ran on 105 of 522 windows), LVS clean on 94,551 nets, 43.9 mW on
the workload at TT (16.0 mW of it the macros), static drop 1.34% on VDD
and 1.06% on VSS.

Worst setup path at SS (``timing/func/SS/setup.rpt`` of the run):

.. code-block:: text


   Startpoint: u_alloc.a_outside_target[11]$_DFF_P_
               (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_alloc.u_strand_table.entries[624]$_SDFFE_PN0P_
             (rising edge-triggered flip-flop clocked by core_clk)
   Path Group: core_clk
   Path Type: max

   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock core_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        2   14.8459    0.0567    0.0323    0.0323 ^ core_clk (in)
        2    9.3453    0.0210    0.0351    0.0674 ^ clkbuf_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
        2   10.1611    0.0192    0.0302    0.0976 ^ clkbuf_1_1_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
        3    8.7935    0.0172    0.0311    0.1287 ^ clkbuf_leaf_2_core_clk/Y (BUFx12_ASAP7_75t_SL)
        2   10.5451    0.0189    0.0271    0.1558 ^ delaybuf_4_core_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.5908    0.0232    0.0257    0.1815 ^ u_alloc.u_a_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
        2   11.9984    0.0206    0.0277    0.2091 ^ clkbuf_0_u_alloc.a_gated_clk/Y (BUFx12_ASAP7_75t_SL)
        2   15.1230    0.0239    0.0334    0.2426 ^ clkbuf_1_1_0_u_alloc.a_gated_clk/Y (BUFx12_ASAP7_75t_SL)
       12   51.9064    0.0599    0.0411    0.2836 ^ clkbuf_2_2__f_u_alloc.a_gated_clk/Y (BUFx12_ASAP7_75t_SL)
       31   33.7495    0.0418    0.0652    0.3488 ^ clkbuf_leaf_17_u_alloc.a_gated_clk/Y (BUFx12_ASAP7_75t_SL)
                       0.0714    0.0197    0.3685 ^ u_alloc.a_outside_target[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    8.2266    0.1118    0.1158    0.4842 ^ u_alloc.a_outside_target[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1   19.3416    0.0512    0.0432    0.5274 ^ place29904/Y (BUFx6f_ASAP7_75t_L)
        2    2.7286    0.0613    0.0629    0.5904 v _070892_/Y (AOI221x1_ASAP7_75t_L)
        1    1.3119    0.0180    0.0345    0.6249 v _070893_/Y (AND3x1_ASAP7_75t_L)
        2   18.5380    0.0370    0.0276    0.6525 v place25894/Y (BUFx6f_ASAP7_75t_L)
        2    1.4654    0.0151    0.0572    0.7096 v place25893/Y (BUFx2_ASAP7_75t_L)
        1   28.6957    0.1331    0.0774    0.7871 v _070894_/Y (AO33x2_ASAP7_75t_SL)
        3   13.7817    0.0331    0.0794    0.8665 v place25715/Y (BUFx6f_ASAP7_75t_SL)
        1    1.2364    0.0121    0.0287    0.8952 v rebuffer38235/Y (BUFx2_ASAP7_75t_SL)
       20   38.2166    0.0563    0.0265    0.9217 v place25714/Y (BUFx6f_ASAP7_75t_SL)
        1    1.2516    0.0439    0.0557    0.9774 ^ _088072_/Y (NAND2x1_ASAP7_75t_SL)
        1    8.1357    0.0239    0.0305    1.0080 ^ place25267/Y (BUFx6f_ASAP7_75t_L)
        3    5.3496    0.0404    0.0433    1.0513 ^ _088073_/Y (OA21x2_ASAP7_75t_L)
        2    2.4607    0.0437    0.0230    1.0743 v _097827_/Y (NAND2x1_ASAP7_75t_L)
        3   37.7503    0.0553    0.0387    1.1130 v place24292/Y (BUFx6f_ASAP7_75t_L)
       24   48.0006    0.0237    0.0484    1.1614 v place24288/Y (BUFx10_ASAP7_75t_L)
        1    1.9659    0.0296    0.1769    1.3382 v _108704_/Y (OA211x2_ASAP7_75t_L)
        1    1.9457    0.0247    0.0518    1.3901 v _108706_/Y (OA211x2_ASAP7_75t_L)
        1   10.9806    0.1442    0.0693    1.4594 ^ _108707_/Y (NAND2x1_ASAP7_75t_L)
        1   12.0636    0.0885    0.0805    1.5399 ^ _108708_/Y (OA211x2_ASAP7_75t_L)
        1    1.7770    0.0289    0.0430    1.5828 ^ _108709_/Y (AO21x1_ASAP7_75t_L)
        1    0.7370    0.0136    0.0267    1.6095 ^ _108710_/Y (AND2x2_ASAP7_75t_L)
                       0.0136    0.0001    1.6096 ^ u_alloc.u_strand_table.entries[624]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
                                           1.6096   data arrival time

                                 1.2500    1.2500   clock core_clk (rise edge)
                                 0.0000    1.2500   clock source latency
        2   14.2786    0.0548    0.0209    1.2709 ^ core_clk (in)
        1    4.2891    0.0164    0.0280    1.2990 ^ delaybuf_19_core_clk/Y (BUFx12_ASAP7_75t_SL)
        1    4.7657    0.0135    0.0227    1.3216 ^ delaybuf_20_core_clk/Y (BUFx12_ASAP7_75t_SL)
        1    5.8682    0.0143    0.0234    1.3450 ^ delaybuf_21_core_clk/Y (BUFx12_ASAP7_75t_SL)
        1    5.5983    0.0141    0.0238    1.3689 ^ delaybuf_22_core_clk/Y (BUFx12_ASAP7_75t_SL)
        1    1.7175    0.0112    0.0219    1.3907 ^ clkbuf_regs_0_core_clk/Y (BUFx12_ASAP7_75t_SL)
        2   14.0205    0.0220    0.0235    1.4142 ^ clkbuf_0_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2    7.1193    0.0161    0.0275    1.4417 ^ clkbuf_1_0_0_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
        2   13.1091    0.0217    0.0258    1.4675 ^ clkbuf_2_1_0_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       13   47.2383    0.0518    0.0302    1.4977 ^ clkbuf_3_2_0_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
       30   21.7891    0.0340    0.0671    1.5647 ^ clkbuf_leaf_13_core_clk_regs/Y (BUFx12_ASAP7_75t_SL)
                       0.0352    0.0033    1.5680 ^ u_alloc.u_strand_table.entries[624]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0350    1.5330   clock uncertainty
                                 0.0000    1.5330   clock reconvergence pessimism
                                -0.0223    1.5107   library setup time
                                           1.5107   data required time
   -------------------------------------------------------------------------------------
                                           1.5107   data required time
                                          -1.6096   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0989   slack (VIOLATED)


   Startpoint: u_alloc.a_outside_target[11]$_DFF_P_

Causes, by class:

- Setup at SS: the allocation loop into the strand table, 718 endpoints.
  The launching registers sit behind a clock gate (``u_alloc.u_a_gate``)
  and are clocked 50 ps after the capturing ones, and the loop's wires are
  longer in the spread placement (r09). The flow's own extraction read this
  database 200 ps better than sign-off (the timing ECO's first report with
  the flow's extraction: +97 ps), so repair during the flow never saw these
  paths. The ECO now repairs with sign-off's parasitics (run r11).
- ``scan_in[9]`` to its chain head, a falling-edge register: the functional
  SDC gives ``scan_in`` 500 ps against ``core_clk``, which leaves 125 ps to a
  falling-edge head. It fails at TT and FF only, where the tree's latency,
  and with it the port budget, is shorter. In this mode the scan input is
  not selected; shift mode times it at 10 ns and passes.
- Hold: three scan-input paths of a few picoseconds (the flow repaired hold
  with its own extraction).
- Clock slew at TT: 202 register clock pins over 60 ps, on 20 leaf nets of
  the tree, each driven by a ``BUFx12``. The worst are the leaves of
  ``u_alloc.replay_gated_clk`` (up to 205 ps) and the register tree of
  ``core_clk`` (up to 126 ps). The leaves are up to 50 um across (the
  tree's cluster diameter) in a placement spread to 0.50, with sign-off's
  wire and cut resistance; the leaves need smaller clusters or to be split.
- Port skew: 16 port registers more than 62.5 ps from the mean arrival at
  SS, the worst the falling-edge chain head ``u_checkpoint.launch_address[3]``.
- Slew and capacitance: 544 data pins over Liberty's 320 ps at SS, on
  long nets of the spread placement, which the flow's extraction also read
  faster.

IR map
======

.. image:: r10-route-base/ir_map.png

``make ir-picture RUN=r10-route-base`` from sign-off's ``ir`` folder of this
run: VDD on the left, VSS on the right, bump pads drawn as squares (white:
the rail's own pads). Worst 9.35 mV (1.34% of 0.7 V) on VDD, at
``clkbuf_leaf_15_u_pack.output_clk`` by the bottom edge, and 7.42 mV
(1.06%) on VSS; limit 2.4%. The bottom strip between the lowest pad row and
the die edge is furthest from any pad and densest in switching cells.

Own checks and views
====================

``make own-checks FLOW_VARIANT=base``: all pass (``own_checks.txt``): every
scan chain shifts in Icarus, no control output is unknown after reset, SLVT
11.1% of 91,471 cells, outline and starting utilization as frozen.
``make views FLOW_VARIANT=base`` built the GDS, LEF abstract, Liberty at SS
and at FF (clock-to-output 495 ps and 311 ps at the smallest load), final
netlist, SPEF and both SDC files into ``build/views``.
