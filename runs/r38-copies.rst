=====================================================================
r38-copies: the copies formed behind the steer register (withdrawn)
=====================================================================

At placement, run r37 (commit ``e4ba369``) ended its worst paths at the copy
fields of the steer register: the copy bits and their source clusters come a
few gates after the slot clusters, so they were the last of the loop's
endpoints (-136.2 ps at ``steer_slots[262]``, where the write record's worst
was -84.7 ps and the picks' -76.2 ps, read on a trial flow to placement of
the same RTL, whose placement equals r37's). Commit ``ab49c65`` registered
what each source reads instead (held clusters, outside read, in-group
producer) and formed the copy fields from the steer register's outputs, in
stage P's cycle. The bench and the alloc unit bench passed unchanged, and
the unit's own synthesis read +139.7 ps on 31 cells (r37's RTL: +120.7 ps on
35).

Run
===

``make signoff CORES=6 SIGNOFF_CORES=6`` on a clean clone of ``ab49c65``,
started at 18:45 on 29 December 2026 beside r37, and stopped by hand at
about 20:15 in the setup repair at global route, once the comparison below was
clear.

.. list-table:: Figures at SS with the flow's parasitics (ps)
   :header-rows: 1

   * - stage
     - r38 (``ab49c65``)
     - r37 (``e4ba369``)
   * - synthesis
     - 82,295 cells
     - 82,813 cells
   * - detailed placement
     - 96,897 cells, setup -131.9, TNS -21,955; 12.3% SLVT
     - 94,005 cells, setup -136.2, TNS -14,676; 13.0% SLVT
   * - clock tree, after repair
     - setup -211.7, 4,268 hold buffers
     - setup -165.7, 3,886 hold buffers
   * - global route, before repair
     - setup -301.1; hold at FF -167.2
     - setup -352.2; hold at FF -30.5
   * - global route, after the load and slew repair
     - setup -269.0; hold at FF -166.6
     - setup -212.2; hold at FF -40.7

Diagnosis
=========

The copy logic now sits at the start of stage P, ahead of the per-slot
counts and the cut, so the worst paths after the clock tree ran from the
steer register through it into ``u_pack.u_buffer_gate`` (the cut buffer's
clock gate enable) and the write record. An independent review of the
change found the same path from the unit figures: the steer register to the
copy bits takes 469 ps in the unit synthesis, and ``pack_sta.tcl`` charges
the steer register 60 ps, so neither unit check timed the joined path
(design review row V1). The global route's hold at FF was also far worse.

Fix
===

Commit ``5f52505`` reverts ``ab49c65``; the copies are registered in stage
A again, and r37 is the layout of the head's RTL. Not checked: r38 was not
routed, and its layout picture and timing excerpt (``r38-copies/``) are
from its placement.
