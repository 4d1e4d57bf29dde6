=========================================
r03-place-c16: placement with ring events
=========================================

Synthesis through detailed placement with timing repair (``make flow-ci
CORES=8``) at commit ``df4ce1d``: C = 16, counter events registered, flow
and constraints as committed. Figures are at SS with ideal clocks,
placement parasitics, 5% derates and 35 ps setup uncertainty.

.. image:: r03-place-c16/layout.png

Registers are coloured by unit (allocation orange, checkpoint purple,
packing green, rename input blue, ring yellow, pass-through cyan), other
logic by threshold (LVT blue-grey, SLVT red).

Result
======

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r03
   * - cells after placement
     - 93,398
     - 92,082
   * - SLVT share of cells
     - 10.2%
     - 11.7%
   * - setup WNS at SS
     - -267 ps
     - -3.5 ps
   * - setup TNS at SS
     - -60 ns
     - -20.1 ps
   * - hold WNS at FF
     - not kept
     - +1.0 ps

Registering the counter events removed the port-to-counter path. The eight
worst endpoints now lie in the allocation loop and the packing stage, all
within 3.5 ps:

.. code-block:: text

   u_alloc.ckpt_word[1060]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1192.19 1195.67   -3.47 (VIOLATED)
   u_alloc.ckpt_word[795]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1186.22 1189.25   -3.03 (VIOLATED)
   u_alloc.record_live[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1191.33 1193.08   -1.75 (VIOLATED)
   u_alloc.u_holdoff_gate.u_icg/ENA (ICGx1_ASAP7_75t_L) 1176.17 1177.86   -1.69 (VIOLATED)
   u_pack.event_credit_overflow$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L) 1191.57 1192.77   -1.21 (VIOLATED)

The worst path starts at a slot record's live bit in stage A and runs
through the dependence select, the copy decision and the checkpoint word
mux to a checkpoint word register. About 120 ps of it is two long wires
(fan-out buffers of 23 and 31 fF) out to the word registers near the
macros. The full path and the hold endpoints are in
``r03-place-c16/timing.txt``.

The placed WNS is within the 5% target (-62 ps). Clock-tree skew and
routed parasitics are not in these figures.

Unchecked
=========

Global routing was not run, so there is no congestion figure. The ring
node still had its ``ring_in`` to ``ring_out_valid`` path in this run,
which the top-level bench later flagged: a command byte left in the cycle its
hop count arrived, with no register between the ring ports. Run r04 is the
same flow after that fix.
