===============================================
r04-place-ring: placement with a registered ring
===============================================

The same flow as r03 (``make flow-ci CORES=6``) at commit ``69e4350``,
where every ring output comes from a register (review row B2). Figures are
at SS with ideal clocks, placement parasitics, 5% derates and 35 ps setup
uncertainty; hold is at FF with 8 ps.

.. image:: r04-place-ring/layout.png

Colours as in r03: registers by unit (allocation orange, checkpoint purple,
packing green, rename input blue, ring yellow, pass-through cyan), other
logic by threshold (LVT blue-grey, SLVT red), macros grey.

Result
======

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - cells after placement
     - 92,082
     - 90,260
   * - SLVT share of cells
     - 11.7%
     - 11.0%
   * - setup WNS at SS
     - -3.5 ps
     - -3.9 ps
   * - setup TNS at SS
     - -20.1 ps
     - -12.0 ps
   * - hold WNS at FF
     - +1.0 ps
     - +1.3 ps
   * - cell and macro area
     - 24,911 um\ :sup:`2`
     - 24,769 um\ :sup:`2`

The ring change moved no core path. The cell count differs by 1,800
because synthesis and repair start from a different netlist; most of the
difference is repair buffers. The worst endpoints are the live bits of the
stage-A tail tracking and the credit overflow event:

.. code-block:: text

   u_alloc.source_live[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1183.42 1187.32   -3.90 (VIOLATED)
   u_pack.event_credit_overflow$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1191.32 1193.59   -2.26 (VIOLATED)
   u_alloc.record_live[7]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L) 1191.36 1192.71   -1.34 (VIOLATED)

The worst path starts at ``cl_empty[39]`` (680 ps budget) and runs through
the chain-free term into the registered live bit of a source, which is the
free-list register side of the tail test. It takes 507 ps after the port,
about 180 ps of which is the fan-out tree and its long wires of the free term. The tail test
itself reads only the registered bit. The placed WNS is well within the 5%
target (-62 ps), so no RTL change is made for it now.

Unchecked
=========

No global routing, so no congestion figure and no overflow count. Clock
skew, routed parasitics and the ``shift`` mode are not in these figures.
The ring-clock paths all have more than 1.6 ns of slack.

Checks on this run
==================

``signoff run --early`` on the placed database passes its lock, placement
taps, exceptions, constrained-endpoint and SDC checks
(``r04-place-ring/early.txt``). ``make check-floorplan`` passes, and
``make check-floorplan-faults`` and ``make flow-faults`` show each check
and flow guard failing on a single fault made from this run's results
(``r04-place-ring/faults.txt``).
