=====================================================================
r39-one-hot: the placement with one-hot event positions (trial)
=====================================================================

Run r37 lost about 275 ps between the allocation unit's own synthesis and
its placement, and its worst endpoints were the steer register's copy
fields, a few gates behind the slot clusters. This trial takes the RTL of
commit ``1e96c95`` (one-hot event positions, slot and producer clusters
selected by root rank, picks taken by rank presence; proved equal to
``e4ba369``) through the flow of ``650afa4`` to placement, and a second
form of the same change to compare.

Run
===

``make flow-ci CORES=6`` on a copy of the working tree whose RTL is that of
``1e96c95``, started at 02:46 on 30 December 2026 and placed by 03:13, then the
clock-tree stage at six threads from 03:14, stopped at 03:34 in its repair. The second form (keys,
loads and sizes as thermometer codes as well, not committed) ran beside it
to placement.

.. list-table:: Figures at SS with the flow's parasitics (ps)
   :header-rows: 1

   * - stage
     - r39 (``1e96c95`` RTL)
     - thermometer form (not kept)
     - r37 (``e4ba369``)
   * - synthesis
     - 83,225 cells
     - 82,838 cells
     - 82,813 cells
   * - detailed placement
     - 96,393 cells, setup -46.4, TNS -1,171; 12.8% SLVT
     - 95,265 cells, setup -78.2, TNS -5,577; 13.5% SLVT
     - 94,005 cells, setup -136.2, TNS -14,676; 13.0% SLVT
   * - clock tree repair
     - -101.0 after 950 iterations, stopped; worst at the cut buffer's gate
       enable (``u_pack.u_buffer_gate``) and the steer register
     - not run
     - -165.7, worst at the same gate enable

The thermometer form read +136.9 ps in the unit's synthesis against
+169.2 ps for this one, and 32 ps worse at placement, so it was dropped.

Diagnosis
=========

At placement the worst endpoints are the steer register's copy fields
(-46.4 ps, ``steer_slots[212]``), the candidates (-34.6 ps) and the steer
register's chain fields (-24.8 ps, named ``ckpt_word`` in the netlist, since
they feed the checkpoint's slot records), then the write record (-22.4 ps)
(``r39-one-hot/timing.txt``). The candidates' worst path now starts at the
port: ``cl_empty[9]`` reaches them through 14 cells, because synthesis maps
the port's bits at the bottom of the table-read cone, not knowing that they
arrive at 680 ps. The loop's registers sit at the east edge beside the
``rob`` pins (candidates at x 231 to 262 um, picks at 266 to 278 um), while
the steer register's median is at y 30 um beside the packing logic, so the
copy and chain fields end on wires of up to 100 um.

Both findings led to the next changes: the candidates' select kept apart in
synthesis (``cfa9e30``) and a placement region for stage A's loop (run r40).
Not run: global route, detailed route, sign-off. The layout picture and
timing excerpt are from the placement.
