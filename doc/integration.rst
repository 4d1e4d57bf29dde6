==============================
Dupnitsa-SSU integration notes
==============================

The strand steering unit is one flat block, ``ssu``, of 284.256 x 179.280 um.
It sits between rename to the north, the four execution clusters to the
south and the reorder buffer to the east. The register ring, scan, clocks and
resets enter from the west, and the supply comes from bumps above the block.
These notes give what the chip must provide and what it can expect from the
block. Port meanings and the register map are in *Dupnitsa-SSU interface*,
and the reasons behind the numbers are in *Dupnitsa-SSU strand steering
unit*, sections *Derived sizes and margins* and *Floorplan*.

Figures come from the routed database of run r18, the database of release
1.0 (commit ``5d86b62``, ``build/flow/results/asap7/ssu/base`` of a clean
checkout), its hand-off views and sign-off's whole run on it
(``build/signoff/ssu``), and each table names its source. The block is not
signed off (see *Open at release*). Every table that depends on the
database is printed by ``scripts/integration_figures.py``, and its output
for r18 is ``runs/integration-figures/figures.txt``. For a later database,
run it with that run's name (and ``--followup`` only if a partial sign-off
run was made on the same database) and carry the tables over:

.. code-block:: text

   python3 scripts/integration_figures.py --run r18 > runs/integration-figures/figures.txt

It takes about four minutes, most of it in three OpenROAD sessions on the
routed database (the scan chains, the SS corner and the FF corner).

Pins
====

Every signal pin is a rectangle 0.192 um deep on the die edge, 0.024 um wide
on M4 and M5 and 0.032 um wide on M7. M5 and M7 carry the north and south
pins, and M4 the east and west pins. Positions are pin centres, measured from
the block's lower left corner along the edge. Pins run west to east on the
north and south edges and south to north on the east and west edges, and a
range ``name[a:b]`` runs from bit a to bit b in that direction.

.. list-table:: Pins by edge and layer, run r18 (``ssu.lef``)
   :header-rows: 1

   * - edge
     - layer
     - pins
     - first (um)
     - last (um)
     - pitch (um)
     - order
   * - north
     - M5
     - 322
     - 126.684
     - 157.500
     - 0.096
     - ``rn_valid``, ``rn_ready``, ``rn_uop[0:319]``
   * - north
     - M7
     - 768
     - 2.320
     - 281.936
     - 0.320 or 0.384, 0.3646 on average
     - ``pt_in[0:767]``
   * - south
     - M5
     - 900
     - 98.940
     - 185.244
     - 0.096
     - clusters 0 to 3, see below
   * - south
     - M7
     - 768
     - 2.320
     - 281.936
     - as ``pt_in``
     - ``pt_out[0:767]``
   * - east
     - M4
     - 10
     - 88.668
     - 90.396
     - 0.192
     - ``rob_recover_valid``, ``rob_recover_tag[0:5]``,
       ``rob_recover_slot[0:2]``
   * - west
     - M4
     - 55
     - 84.348
     - 94.716
     - 0.192
     - ``ring_in_valid``, ``ring_in_data[0:7]``, ``ring_out_valid``,
       ``ring_out_data[0:7]``, ``rst_ring_n``, ``ring_clk``, ``core_clk``,
       ``rst_core_n``, ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``

The cluster pins form one block of 225 pins per cluster, cluster 0 at the
west end. Inside a block come the four micro-op lanes, each as its valid bit
followed by the lane's 44 bits, then the two copy lanes, each as its valid
bit followed by its 11 bits, then the cluster's 3 micro-op credit bits, its
2 copy credit bits and its 16 empty bits. Cluster 0 thus starts with
``cl_uop_valid[0]``, ``cl_uop[0:43]``, ``cl_uop_valid[1]`` and ends with
``cl_copy_credit[0:1]``, ``cl_empty[0:15]``. The output of the figures
script lists all 60 groups with their positions.

.. list-table:: Cluster pin blocks on the south edge, M5, run r18
   :header-rows: 1

   * - cluster
     - first (um)
     - last (um)
   * - 0
     - 98.940
     - 120.444
   * - 1
     - 120.540
     - 142.044
   * - 2
     - 142.140
     - 163.644
   * - 3
     - 163.740
     - 185.244

``pt_in[i]`` and ``pt_out[i]`` have the same x for all 768 bits, so the buses
above and below the block can run straight through. The pins are spread over
the core width at 0.3646 um on average and sit on M7 tracks, which puts
neighbours 5 or 6 tracks (0.320 or 0.384 um) apart.

The LEF obstructs every layer from M1 to M9 over the whole outline, so the
chip routes nothing across the block. The supply pins are the block's M8 and
M9 straps (see *Power*).

Clocks
======

.. list-table:: Clock periods, from the SDC of each mode
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
   * - ``core_clk``
     - 1.25 ns (800 MHz)
     - 10 ns
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns

The two clocks need no phase or frequency relation. Every crossing between
them goes through a toggle handshake and two-stage synchronizers inside the
block, and the constraints bound those paths to one core period.

``core_clk`` must have a 50% duty cycle in the functional mode. The
checkpoint macros' address, enables and word launch on its falling edge, and
sign-off times those paths at exactly half the period, so any distortion of
the duty cycle comes out of their slack. The hand-off Liberty models carry
no arc for these paths, so the chip's own timing cannot see it.

The block's own tree adds the insertion delay below between the clock port
and the register clock pins. Every port budget counts from the mean arrival
at the block's registers, so the chip's tree must deliver ``core_clk`` to
the port early enough that this mean lines up with the clock at the
registers of rename, the clusters and the reorder buffer. The figures are at
nominal delay, from the routed database with its own SPEF (``ssu.spef``),
one corner per session. The SDC's on-chip derate of 5% (10% on the macros)
comes on top.

.. list-table:: Clock insertion delay, port to clock pin, run r18 (routed database and ``ssu.spef``, no derate)
   :header-rows: 1

   * - clock
     - corner
     - clock pins
     - min (ps)
     - mean (ps)
     - max (ps)
   * - ``core_clk``
     - SS
     - 8,360 registers
     - 308.5
     - 364.0
     - 398.8
   * - ``core_clk``
     - SS
     - 8 macros
     - 392.0
     - 404.5
     - 419.7
   * - ``core_clk``
     - FF
     - 8,360 registers
     - 204.9
     - 239.6
     - 269.7
   * - ``core_clk``
     - FF
     - 8 macros
     - 254.4
     - 264.3
     - 282.2
   * - ``ring_clk``
     - SS
     - 63 registers
     - 60.0
     - 60.6
     - 61.2
   * - ``ring_clk``
     - FF
     - 63 registers
     - 37.7
     - 38.5
     - 39.1

The earliest ``core_clk`` pins are checkpoint staging registers
(``u_checkpoint.staged_word[761]``) and the latest are stage A registers
(``u_alloc.a_uops[97]``), 90 ps apart at SS. Every port register lies
within 62.5 ps of the mean (see *Ports*). The eight macro clock pins each
hang on a buffer of their own and sit about 40 ps after the register mean
at SS.

``ring_clk`` is asynchronous to ``core_clk`` and drives only the ring node
in the west gap, 63 registers on a small tree. It needs to be balanced only
against the ``ring_clk`` of the ring neighbours, and the ring's 4 ns port
budgets leave ample room for that.

Resets
======

.. list-table:: Resets (from the specification, confirmed in the RTL)
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``rst_core_n``
     - 80 ns
     - the pipeline, the tables (every chain free, every register held in
       every cluster, no tails), picks, credits (back to their pools),
       recovery, checkpoint staging, configuration and counters, and the
       core half of the ring handshake
     - checkpoint memory, the ring node
   * - ``rst_ring_n``
     - 80 ns
     - the ring node and any frame in it, and both halves of the ring
       handshake
     - configuration and counters, the rest of the core domain

Both resets are active low and asynchronous at the port. Each may be
asserted and released at any time and in any order, alone or together, with
no relation to either clock. Inside the block each reset enters each clock
domain through its own two-stage synchronizer (``ssu_sync``), and every
flop resets synchronously, because the ASAP7 scan flops have no
asynchronous reset. A reset therefore acts, and ends, up to three cycles of
each domain after the port changes, and both clocks must run while either
reset is low. The 80 ns minimum is eight ``ring_clk`` cycles. It covers the
synchronizers of both domains and both handshake halves, which are held in
reset while either reset is low. The constraints bound each reset port to
its first synchronizer stages by one core period without clock latency and
cut hold, so the chip only has to deliver the resets as asynchronous
signals.

While the core is in reset, ``rn_ready`` and every output valid are low, and
a ring frame for this node is answered with status 2 (*not ready*) and its
data unchanged. The ring master should send such a frame again after the
reset. Checkpoint memory keeps its contents across a core reset, so the
reorder buffer must not request a recovery to a branch from before the
reset. The pass-through register has no reset, and ``pt_out`` is unknown
until the first ``core_clk`` edge.

Scan
====

Scan is full. Every one of the 8,423 flops is a scan flop (``SDFH`` for the
rising edge, ``SDFL`` for the falling edge) on one of 16 chains, stitched
after global placement. Chain c runs from ``scan_in[c]`` to ``scan_out[c]``,
both on the west edge, with a buffer at each port. Chains 0 to 14 hold the
``core_clk`` flops in 15 horizontal bands of equal count, chain 0 at the
bottom, and chain 15 holds every ``ring_clk`` flop. Each chain holds flops
of one clock domain only, and its ports are timed against that clock.

.. list-table:: Scan chains traced in the routed database, run r18
   :header-rows: 1

   * - chain
     - clock
     - flops
     - falling-edge flops
     - bit at ``scan_out``
   * - 0
     - ``core_clk``
     - 557
     - 0
     - inverted
   * - 1
     - ``core_clk``
     - 557
     - 0
     - inverted
   * - 2
     - ``core_clk``
     - 557
     - 0
     - inverted
   * - 3
     - ``core_clk``
     - 557
     - 0
     - inverted
   * - 4
     - ``core_clk``
     - 557
     - 44
     - inverted
   * - 5
     - ``core_clk``
     - 557
     - 37
     - inverted
   * - 6
     - ``core_clk``
     - 557
     - 105
     - inverted
   * - 7
     - ``core_clk``
     - 558
     - 129
     - true
   * - 8
     - ``core_clk``
     - 557
     - 93
     - inverted
   * - 9
     - ``core_clk``
     - 560
     - 51
     - true
   * - 10
     - ``core_clk``
     - 557
     - 105
     - inverted
   * - 11
     - ``core_clk``
     - 557
     - 210
     - inverted
   * - 12
     - ``core_clk``
     - 557
     - 122
     - inverted
   * - 13
     - ``core_clk``
     - 557
     - 0
     - inverted
   * - 14
     - ``core_clk``
     - 558
     - 0
     - true
   * - 15
     - ``ring_clk``
     - 63
     - 0
     - inverted

The scan flops have only a ``QN`` output and no inverter sits on a link, so
a bit leaves a chain inverted once for each flop in it. A chain of odd length
delivers it inverted and a chain of even length true. The falling-edge flops
stand at the head of their chains. The longest chain has 561 flops, so a full
load takes 561 shift cycles, 5.61 us at 100 MHz.

To shift, the tester stops both clocks, raises ``scan_en`` and then runs
both clocks at 10 ns. The rising-edge flops behind the falling-edge head of a
chain take their bits half a cycle after the falling edge, with no lockup
latch. Sign-off timed the shift with clocks of 50% duty cycle, and the
tester's clocks should keep that shape. ``scan_en`` also opens every clock
gate, so it must be held low in functional operation. Capture runs with
``scan_en`` low and is timed by the functional mode.

``scan_en`` is a constant in both sign-off modes (0 in the functional mode, 1
in the shift mode), so it must change only while the clocks stand. From the
port it reaches the last of its 8,442 pins (8,423 flops and 19 clock gates)
after 1,416 ps at SS and 878 ps at FF (at ``u_alloc.a_same_register[135]``,
run r18, at nominal delay). The flow times it as an input 500 ps
after the mean clock edge with eight core cycles (10 ns) for setup, so one
shift period between a change of ``scan_en`` and the next clock edge is
enough.

The scan ports are timed against the clock of their chain, with the budgets
of *Ports*. Sign-off's shift mode passed setup in r18 with 0.77 ns of slack
at SS (from ``scan_in[10]`` to the head of chain 10). Its one hold miss, at
FF, is the scan input of chain 14 by 2.0 ps (see *Open at release*).

Ports
=====

Budgets
-------

Every budget is the time that the outside takes, counted from the mean
clock arrival at the block's registers. Minimum input and output delays are
0. Inputs are driven by ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.

.. list-table:: Port budgets, functional mode (``constraints/ssu_func.sdc``)
   :header-rows: 1

   * - ports
     - clock
     - outside delay, in and out (ps)
   * - ``rn_valid``, ``rn_uop``, ``rn_ready``
     - ``core_clk``
     - 500
   * - ``cl_uop_valid``, ``cl_uop``, ``cl_copy_valid``, ``cl_copy``,
       ``cl_uop_credit``, ``cl_copy_credit``, ``cl_empty``
     - ``core_clk``
     - 680
   * - ``rob_recover_valid``, ``rob_recover_tag``, ``rob_recover_slot``
     - ``core_clk``
     - 625
   * - ``pt_in``, ``pt_out``
     - ``core_clk``
     - 560
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4,000
   * - ``scan_in[0:14]``, ``scan_out[0:14]``
     - ``core_clk``
     - 500
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 4,000
   * - ``rst_core_n``, ``rst_ring_n``
     - none
     - asynchronous (see *Resets*)

In the shift mode every port, the scan ports included, has 4,000 ps
against the 10 ns clock of its domain.

Latencies
---------

.. list-table:: Port to port latencies
   :header-rows: 1

   * - from
     - to
     - latency
     - source
   * - a group accepted on ``rn_uop``
     - its micro-ops and copies on ``cl_*``
     - 4 ``core_clk`` cycles without stalls (at most 6)
     - sign-off ``bench``, run r18
   * - ``rob_recover_valid`` (cycle R1)
     - the next group accepted
     - 4 edges, from the one that ends R1 to the accepting one (at most 5)
     - sign-off ``bench``, run r18
   * - ``pt_in``
     - ``pt_out``
     - exactly 1 ``core_clk`` cycle
     - *Dupnitsa-SSU interface*, *Ports*, and the RTL
   * - last byte of a frame for this node
     - first byte of its response
     - 3 or 4 ``ring_clk`` cycles
     - *Dupnitsa-SSU strand steering unit*, *Ring frames and the
       handshake*
   * - a byte of a frame for another node
     - the same byte on ``ring_out_*``
     - 1 or 2 ``ring_clk`` cycles
     - *Dupnitsa-SSU interface*, *Register ring*

``rn_ready`` and every output come straight from a register, and no path
runs from ``ring_in_*`` to ``ring_out_*`` without a register. Sign-off of
r18 measured 1.00 groups a cycle on the peak workload.

Rename
------

A group is accepted at a rising edge at which ``rn_valid`` and ``rn_ready``
are both high. Rename must keep a group and ``rn_valid`` steady until the
group is accepted. A group with no valid slot is accepted and sends nothing.

There is one exception. A recovery request cancels a group that is on
``rn_uop`` and not yet accepted. Rename must withdraw it and may lower
``rn_valid`` although ``rn_ready`` was never high. ``rn_ready`` stays low from
the end of the request cycle (R1) to the end of R4, and whatever is offered in
R5 is taken as the first group after the recovery.

Clusters
--------

Each cluster takes up to four micro-ops and two copies a cycle. It keeps a
pool of 32 micro-op entries and 8 copy entries that all its queues share,
and any one queue must be able to hold the whole pool. A cluster must:

- Return one credit on ``cl_uop_credit`` or ``cl_copy_credit`` for each
  entry that leaves its pool, at most 7 micro-op and 3 copy credits a cycle,
  and never more than it has received.
- Lower ``cl_empty`` for a queue in the cycle after a micro-op for that queue
  is on ``cl_uop``, and keep it low until the queue is empty.
- Execute a copy by reading the register as it stands just before the
  micro-op in the copy's ordering slot and sending it to the destination
  cluster.
- On a recovery, flush every micro-op and copy younger than the branch,
  including those on the ports in the request cycle, and return their
  credits.

A credit returned above the pool sets bit 0 of ``STATUS``, which points to a
cluster that returns too much. ``cl_empty`` feeds the free list directly and
has the same 680 ps budget as the other cluster inputs.

Reorder buffer
--------------

``rob_recover_valid`` is high for one cycle for each request, with the
checkpoint tag of the branch's group on ``rob_recover_tag`` and the slot of
the branch in that group on ``rob_recover_slot``. Every branch of a group
carries the same tag, and the slot picks the branch. The reorder buffer may
only name a branch that has been on the cluster ports, in the request cycle
or before, which guarantees that its checkpoint has been written. Where the
rest of its group is still inside the unit, that rest is discarded.

At most one request can be made a cycle. A request during the restore
(R2 to R4) starts the restore again with its own tag and slot. Such a
request must name a branch older than the one being restored, because a
younger one has already been flushed. When several branches resolve close
together, sending only the oldest is enough.

Register ring
-------------

The block is one node of the chip's register ring. ``ring_in_*`` and
``ring_out_*`` connect to the previous and next nodes. A ring of N nodes
adds at most 2N cycles to a frame. The master must leave at least 16
``ring_clk`` cycles between the last byte of one frame and the first byte of
the next, which keeps every frame clear of a response still leaving a node.
A frame cut short by a ring reset is lost, and the master should send it
again.

Pass-through bus
----------------

``pt_in`` enters on the north edge and ``pt_out`` leaves on the south edge,
768 bits each on M7, bit ``i`` at the same x on both edges. The bus goes
through exactly one flop stage, which has no reset and no clock gate, so
``pt_out`` is ``pt_in`` of the previous cycle. With 560 ps outside the block
on each side, the path from ``pt_in`` to the register and the path from the
register to ``pt_out`` each have 624 ps at nominal delay inside the block.

Power
=====

Supply reaches the block only through bumps on M9 above it. With the chip's
50 um bump grid centred on the block, 15 pads of 16 x 16 um fall on it, 8 VDD
and 7 VSS in a checkerboard with VDD at the lower left. The chip must place
the block so that its bump grid lines up with these positions. Each pad
feeds the M9 straps of its own net that lie wholly under it, at points every
2 um along their centre lines. Sign-off's static IR analysis takes these
points as ideal sources.

.. list-table:: Bump pads over the block, from the lower left corner (bump map in ``signoff/ssu.toml``, checked against the LEF of run r18)
   :header-rows: 1

   * - row (pad centre y)
     - VDD pad centres x (um)
     - VSS pad centres x (um)
   * - 39.640
     - 42.128, 142.128, 242.128
     - 92.128, 192.128
   * - 89.640
     - 92.128, 192.128
     - 42.128, 142.128, 242.128
   * - 139.640
     - 42.128, 142.128, 242.128
     - 92.128, 192.128

A VDD pad covers one VDD strap (the one 2.768 um left of its centre) and a
VSS pad two VSS straps (5.968 um left and 4.032 um right of its centre). The
bump map is generated by ``scripts/bump_map.tcl`` from the floorplan, and
the figures script checks every feed point against the M9 supply pins of the
LEF.

.. list-table:: Power grid (``flow/pdn.tcl``)
   :header-rows: 1

   * - layer
     - direction
     - use
     - width (um)
     - spacing (um)
     - pitch (um)
     - offset (um)
   * - M1, M2
     - horizontal
     - rails on the cell rows
     - 0.018
     -
     - 0.54
     - 0
   * - M5
     - vertical
     - straps
     - 0.12
     - 0.072
     - 5.4
     - 0.3
   * - M6
     - horizontal
     - straps
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - vertical
     - straps
     - 0.544
     - 0.384
     - 10.8
     - 1.5
   * - M8
     - horizontal
     - mesh between the M9 straps
     - 1.6
     - 1.6
     - 10.8
     - 4.0
   * - M9
     - vertical
     - mesh, bump landing and supply pins
     - 1.6
     - 1.6
     - 10.0
     - 4.0

Each strap layer carries a VDD and a VSS strap in every pitch. The
checkpoint macros have their supply on M4 rails, which take vias from every
M5 strap that crosses them. In the LEF the supply pins are the M9 and M8
straps, 44 of each net, all 1.6 um wide. The 28 M9 straps of a net run from
y = 2.151 to 177.129 um, VDD with left edges at 8.56 + 10k um and VSS at
5.36 + 10k um (k = 0 to 27). The 16 M8 straps run across the core, VDD
from x = 4.316 to 278.560 um with lower edges at y = 8.56 + 10.8k um and
VSS from x = 3.388 to 275.360 um at y = 5.36 + 10.8k um (k = 0 to 15).

.. list-table:: Power and static IR drop at the peak workload, sign-off of run r18 (``power`` and ``ir``)
   :header-rows: 1

   * - figure
     - value
   * - power, ``workload`` bench run, functional mode, TT
     - 45.59 mW
   * - of which the eight macros (2.0 mW each, an estimate)
     - 16.00 mW
   * - of which standard cells (clock tree 7.58, registers 8.92, other
       logic 13.08)
     - 29.59 mW, 0.29 mW of it leakage
   * - static drop, VDD, at 0.7 V
     - 10.8 mV (1.55%), worst at ``clkbuf_leaf_77_core_clk_regs``
       (177.93, 4.05 um)
   * - static drop, VSS
     - 8.81 mV (1.26%), worst at ``clkbuf_leaf_83_core_clk_regs``
       (144.99, 3.78 um)

The peak workload sends a full group every cycle, writes a checkpoint every
cycle and keeps all four cluster ports busy. The block's share of the static
drop is at most 2.4% per rail at that power (3% at 1.25 times it), from the
pads down to the cells. The drop in the bumps and the package above the pads
is the chip's. The drop map of r18 is ``runs/r18-release/ir_map.png``.

Checkpoint macros
=================

The eight checkpoint memories are the kit's ``fakeram7_64x256`` macros,
33.25 x 46.8 um each, placed as in *Dupnitsa-SSU strand steering unit*,
section *Macros*. The kit gives them only a typical Liberty view
(operating conditions ``tt_1.0_25.0``, nominal 0.7 V and 25 C) and no
layout. Every corner times them with that view and twice the usual derate
(0.90 early, 1.10 late), and the GDS leaves them as empty cells.

These figures rest on the typical view and are estimates:

- Setup and hold of every path into and out of the macros, at every corner.
- The macros' minimum period, met with 1.093 ns to spare at every corner.
- The insertion delay to the macro clock pins in *Clocks*, which uses the
  typical pin capacitance.
- The macros' power, 2.0 mW each as set in the sign-off limits rather than
  from the model, and with it 16 of the 45.59 mW and the static drop.

The port arcs of the Liberty views do not rest on it. In the routed database
of r18, no input port reaches a macro pin and no macro pin reaches an output
port without a register in between (the figures script searched 8,178 nets
from the inputs and 4,933 from the outputs, clock ports aside), since the
address and the word are launched from falling-edge registers beside the
macros and the read word is captured in the tables.

Hand-off views
==============

``make views`` writes the views from the routed database into
``build/views``, and ``make try-views`` reads them back as the level above
would (run record *views-1*).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - built from
   * - GDS
     - ``ssu.gds``
     - the routed layout with filler, decap and tap cells, merged with the
       kit's cell layouts; the kit has no metal fill, and the checkpoint
       macros are empty cells
   * - LEF
     - ``ssu.lef``
     - an abstract with every signal pin on its edge and layer as placed,
       M1 to M7 and their cuts obstructed over the block, and VDD and VSS as
       the M8 and M9 straps; ``scripts/check_lef.tcl`` checks it before it
       is kept
   * - Liberty, SS
     - ``ssu_ss.lib`` (late), ``ssu_ss_early.lib`` (early)
     - a timing model of the final netlist with sign-off's extraction, mode
       ``func``, written in a session with the SS corner alone; the header
       names mode, corner and the clock arrival the port budgets count from
   * - Liberty, FF
     - ``ssu_ff.lib``, ``ssu_ff_early.lib``
     - the same at the FF corner
   * - netlist
     - ``ssu.v``
     - the final netlist with the scan chains, without filler, decap and tap
       cells
   * - SPEF
     - ``ssu_ss.spef``, ``ssu_ff.spef``
     - sign-off's extraction of the final layout (the kit has one rule set,
       so both hold the same values)
   * - SDC
     - ``ssu_func.sdc``, ``ssu_shift.sdc``
     - each mode written out in full for the level above, in ps and fF
   * - static drop
     - ``ssu_ir.png``, ``ssu_ir.txt``, ``ssu_ir_run.txt``
     - sign-off's IR analysis at the peak workload's power, with the power
       and the run it assumes

Each Liberty model is written with the clock tree built and propagated, so
the insertion delay of *Clocks* lies inside its arcs and must not be added
again at the level above. The models carry the 5% OCV of the constraints
(the writer drops derates, so the delays are derated before the model is
written), and the macros come from their typical view with the 10% derate.
The tool writes one clock-to-output table per output from the late arrival,
so the early file is the one to read with ``read_liberty -min`` for hold.
The models are written without the board-side driving cell, which the
writer would otherwise count into every arc, so the level above adds its
own drivers. On r18 the views' worst port slacks agreed with sign-off's
within 4.8 ps in every row (``runs/r18-release/try_views.txt``). The reset ports' ``set_max_delay`` bound is not
in the models.

Open at release
===============

Release 1.0 is not signed off. Sign-off's whole run on the r18 database
passed 20 checks and ended SIGNOFF FAIL: ``gatesim`` failed on the exact
commit-edge runs that also fail on the RTL, ``clocks`` failed only on the
port-skew row of ``signoff/pending``, under which nothing failed any more,
and ``slack``, ``electrical``, ``bench``, ``coverage`` and ``mutants``
stayed open on their rows. The pending list was renewed after the run. What
still misses is summarized below.

.. list-table:: Misses of release 1.0, run r18
   :header-rows: 1

   * - check
     - figure
     - cause and fix
     - meaning for the chip
   * - setup at SS
     - -164.2 ps on 104 endpoints, -9.6 ns in all
     - Stage D, from the rename input register to stage D's pick plan and
       cluster order, through two long nets right behind the register
       (232 and 237 ps), with the launch clock 63 ps later than the
       capture. The allocation loop itself is at -32.7 ps, and 12 paths
       from ``cl_empty`` into the candidate registers miss by up to
       26 ps. The flow's global-route estimate read these nets much faster.
     - The block does not yet run at 1.25 ns at SS. TT and FF meet it, with
       +111.2 and +184.8 ps. ``cl_empty`` needs about 26 ps more than its
       680 ps budget at SS.
   * - hold at FF
     - -2.0 ps on one endpoint, ``scan_in[14]`` to the head of chain 14,
       in both modes
     - The chain head's scan input from the port. The timing ECO's
       fast-corner pass closed it on its own database (run r21, +5.0 ps),
       which is not the release, since its setup came out worse.
     - ``scan_in[14]`` must hold for 2 ps after the mean clock edge at FF.
   * - slew
     - 152 data pins over Liberty's 320 ps at SS, worst 448.5 ps, 102 at TT
       and 133 at FF
     - Long nets of stage D, the worst on the nets of the worst setup path.
     - The delays on these nets are extrapolated beyond the Liberty
       tables, so the timing of their paths is less certain.
   * - exact commit edges and the rate with one cluster nearly full
       (release RTL)
     - 9 of 12 bench runs fail the exact commit-edge check on release
       1.0's RTL and netlists, and with 15 of one cluster's 16 queues busy
       it steers 0.57 groups a cycle against 1.0
     - Stage A's first plan counts every pick as valid, so a group with
       enough valid picks can wait a cycle or two for the replan (design
       review row B3). The RTL at the head of the repository meets the
       rule, but its layout does not yet meet timing (below).
     - A group can reach the cluster ports up to two cycles later than
       the specification says after a pick wait, and a long-full cluster
       halves the rate. The handshake and the workload's figures
       (1.00 groups a cycle, latency 4, recovery 4) are unaffected.

The RTL at the head of the repository differs from the release's in
stage A and stage P: new chains are placed by room, a group waits only
while it has more leaders than valid picks, a returned credit counts for
the next load, and the table write follows the commit by one edge (stage
W). All twelve bench runs pass on it with exact commit edges. No layout of
it has been judged by sign-off: placed in stage A's loop region it reads
about -113 ps at global route but does not route (run r45), and placed
without the region, as the flow does by default, it reads -286.8 ps at
global route (run r46), slower than the release (design review row B4).
So the views and figures above stay those of release 1.0.

Port-register skew, which was open in r13, passes in r18 at every corner
(28.1 ps at SS against 62.5 ps), as do r13's pass-through hold misses.
