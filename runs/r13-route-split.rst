===================================================================
r13-route-split: second routed GDS, split clock leaves, repair margins
===================================================================

The whole flow again from synthesis, on a new build machine, with the
changes of commits ``5703cfe`` and ``358cb0b``: the hold-off gate's wider
enable (an RTL change after the freeze, with its reason in the
specification), a buffer at each scan port, CTS leaves of 20 sinks within
25 um, repair margins (setup +40 ps, slew 20%, load 10%), and after the tree
the split of wide leaves and a buffer for each macro clock pin. Then
``make signoff SIGNOFF_RECORD=--record`` on the routed variant ``base``
(views, the whole ``signoff run`` of both modes, and the own scripts).

.. image:: r13-route-split/layout.png

Routed layout with filler; colours as in r04 (filler counts as LVT logic).

Variants
========

Three variants shared the synthesis. ``lean`` had no repair margins, and
the variant without the leaf split (``b0``) had the margins; the third,
with margins and split, became ``base``. Figures from each stage's own
report (ps, SS, flow parasitics):

.. list-table::
   :header-rows: 1

   * - stage
     - ``lean``
     - ``b0``
     - ``base`` (margins and split)
   * - placement, setup WNS / TNS
     - -7.0 / -96.5
     - -7.0 / -99.7
     - as ``b0``
   * - after the tree and its repair, setup WNS
     - -29.9
     - -10.3
     - -11.4
   * - after the tree, hold buffers
     - 3,414
     - 3,070
     - 3,132
   * - register clock-pin slew at SS after the tree (placement parasitics)
     - 102 ps, 66 pins over 60
     - 102 ps, 62 pins over 60
     - 46 ps, none over
   * - global route, setup WNS after repair
     - -48 during repair (stopped)
     - -8.5, hold met
     - -14.4, hold met
   * - global-route overflow
     - 0
     - 0
     - 0

The worst endpoint after the tree and at global route was
``u_pack.event_credit_overflow`` in every variant, a path from the credit
returns (680 ps at the port). Without margins the allocation loop stayed
30 to 40 ps worse. The tree's own leaves were not the cause of the slew:
the builder gave the small gated trees (hold-off counters, replay records)
leaf nets up to 97 um across with their driver, whatever the cluster
settings, and the macros' clock pins slowed the leaves they hung on. The
split (36 nets, 150 buffers) and the macro buffers took the worst register
clock pin from 102 ps to 46 ps.

Global route after repair, from the stage's log (no overflow on any layer):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              952755        467526           49.07%             0 /  0 /  0
   M3             1330779        626772           47.10%             0 /  0 /  0
   M4             1032105        442933           42.92%             0 /  0 /  0
   M5             1125793        386005           34.29%             0 /  0 /  0
   M6             1073402        382461           35.63%             0 /  0 /  0
   M7             1091279        238518           21.86%             0 /  0 /  0
   Total          6606113       2544215           38.51%             0 /  0 /  0

Detailed routing
================

``make orfs-route FLOW_VARIANT=base CORES=14`` converged in 13 passes
(1 h 32 min, 44.9 GB at its peak):

.. code-block:: text

   pass        0      1      2      3     4    5    6    7    8   9   10  11  12
   violations  65042  25647  26025  2786  597  225  148  106  52  32  14  14  0

Sign-off
========

``SIGNOFF FAIL`` from the whole run: 25 checks pass, ``slack`` is open, and
``clocks`` and ``electrical`` fail only on three pending rows under which
nothing fails any more (clock slew, capacitance, port buffers). Those rows
are now removed. ``runs/signoff.csv`` holds this run's figures.

With the renewed pending list, ``signoff run signoff/ssu.toml -j 6 --only
clocks,electrical,slack --out build/signoff/r13-pending`` on the same
database ended with all three checks open, so a whole run of this database
would end ``SIGNOFF OPEN``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 430 s
   OPEN  slack        31 of 36 items passed, 430 s
   OPEN  clocks       13 of 16 items passed, 1181 s
   SIGNOFF PARTIAL ssu (not signed off): 0 passed; open: slack, clocks, electrical

.. code-block:: text

   FAIL  electrical   7 of 15 items passed, 742 s
           fail pending/capacitance/*: nothing fails under the pending row ssu:electrical:capacitance/*: remove the row
           fail pending/port_buffers: nothing fails under the pending row ssu:electrical:port_buffers: remove the row
           fail slew/func/SS: 49 pins over; worst _102689_/A 0.4127 ns (at most 0.32), _105612_/A 0.3917 ns (at most 0.32) [open: ...]
   OPEN  slack        31 of 36 items passed, 748 s
           fail setup/func/SS: -0.1054 ns (at least 0), u_alloc.record_live[2]$_DFF_P_/QN to u_alloc.u_strand_table.entries[356]$_SDFF_PN0_/D; 348 of 17846 endpoints miss, by 6.919 ns in all [open: ...]
           fail hold/func/FF: -0.018666 ns (at least 0), pt_in[3] to u_passthru.pt_out[3]$_DFF_P_/D; 23 of 17855 endpoints miss, by 0.08191 ns in all [open: ...]
   FAIL  clocks       13 of 17 items passed, 1707 s
           fail pending/slew/*: nothing fails under the pending row ssu:clocks:slew/*: remove the row
           fail port_skew/func/SS/core_clk: 0.09342 ns (at most 0.0625), u_passthru.pt_out[718]$_DFF_P_/CLK at 0.4355, mean 0.3421; 36 of 2619 port registers over [open: ...]
   SIGNOFF FAIL ssu (not signed off): 25 passed; failed: clocks, electrical; open: slack

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (r10's database)
     - r13
   * - setup at SS
     - -98.9 ps, 715 endpoints, -29.4 ns
     - -105.4 ps, 348 endpoints, -6.9 ns
   * - setup at TT and FF
     - +77.0 and +152.8 ps
     - +70.6 and +130.7 ps
   * - hold, worst corner
     - -9.8 ps (SS, scan input)
     - -18.7 ps (FF, 23 pass-through inputs)
   * - register clock-pin slew at TT
     - 204.5 ps, 202 pins over 60
     - 40.2 ps, none over
   * - port-register skew at SS
     - 80.9 ps, 15 over
     - 93.4 ps, 36 over
   * - pins over the slew limit at SS
     - 544, worst 500.9 ps
     - 49, worst 412.7 ps
   * - pins over the load limit
     - 1
     - 0
   * - scan ports without a buffer
     - 19
     - 0
   * - power on the workload at TT, static drop
     - 43.9 mW, 1.34% / 1.06%
     - 46.4 mW, 1.42% / 1.13%

Worst setup path at SS (``timing/func/SS/setup.rpt`` of the run), cut to
its largest steps. Two long nets behind large repair buffers add about
90 ps each at the next gate, which the global-route estimate read far
smaller:

.. code-block:: text

   0.3699 ^ u_alloc.record_live[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
      4   28.9242  0.0174  0.0569  1.1435 v place24417/Y (BUFx12f_ASAP7_75t_SL)
      1    0.6830  0.0253  0.1194  1.2629 v _120843_/Y (OR5x1_ASAP7_75t_SL)
      1   40.3644  0.0184  0.0559  1.4372 v place22204/Y (BUFx12f_ASAP7_75t_SL)
      1    0.4524  0.0244  0.1423  1.5794 v _120869_/Y (AO32x1_ASAP7_75t_SL)
                                    1.6491   data arrival time
   1.5772 ^ u_alloc.u_strand_table.entries[356]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                   -0.1054   slack (VIOLATED)

Sign-off's extraction (read from its ``parasitics`` script) is OpenRCX with
the platform's rules plus the cut resistances of the kit, V1 to V3 at 17.2
ohm each. The flow's own final extraction leaves the cut resistances out,
and its global-route estimate missed these paths by up to 145 ps even after
repair with a 40 ps margin. The hold misses are pass-through inputs whose
registers sit on a leaf clocked 60 ps after the mean at FF, and the port
skew misses are pass-through registers too: the split puts one more buffer
level in front of the registers spread across the width.

Own scripts (``make own-checks``) on the same database all pass
(``r13-route-split/own_checks.txt``): scan shift through all 16 chains,
no unknown control bit after reset, 13.95% SLVT of 91,403 cells, and the
outline at 46.71% starting utilization.

The IR map at the workload's power is ``r13-route-split/ir_map.png``
(``make ir-picture``): worst static drop 9.93 mV (1.42%) on VDD and 7.93 mV
(1.13%) on VSS, against 2.4%.

Not done in this run: the timing ECO on this database (run r14).
