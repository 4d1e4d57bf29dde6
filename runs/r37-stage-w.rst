=====================================================================
r37-stage-w: the flow on the RTL with stage W and the event placement
=====================================================================

Commit ``e4ba369`` takes the strand and chain table write one edge after the
commit (stage W), lets stage D take that write by register match, and sorts
the picks as events with keys fixed by the loads instead of walking the
slots. The unit's own synthesis at SS reads +120.7 ps on 35 cells, where the
RTL before it (``1ed9092``, run r36) reads -722.1 ps on 62. This run takes
the RTL through the flow to see how much of that survives wires, scan flops
and the clock tree. The head's RTL (``5f52505`` and after) is the same as
this commit's.

Before the commit, uncommitted forms of the RTL were judged by the unit's
synthesis and by trial flows to placement (scratch clones, not kept): the
first form, with the loads summed from chain numbers, read -563.3 ps in the
unit (LVT only); the second, with one-hot clusters from the write record,
read -256.3 ps (LVT) and +15.0 ps (LVT and SLVT) in the unit and -155.0 ps
at placement; a third, forming every slot's second-pick key beside the sort,
read -423.9 and -154.5 ps in the unit and was dropped. This commit read
+120.7 ps, and its trial placement equals r37's below.

Run
===

``make signoff CORES=8 SIGNOFF_CORES=8`` on a clean clone of ``e4ba369``,
started at 18:25 on 29 December 2026, with the flow inputs of r36 (loop
region off, locked outline). From 18:45 run r38 shared the machine, and from
20:50 the landing checks did.

.. list-table:: Each stage's own figures, SS with the flow's parasitics (ps)
   :header-rows: 1

   * - stage
     - r37
     - r36 (``ca8faf0``, placement by room in series with the table write)
   * - synthesis
     - 82,813 cells; 7 min
     - 80,421 cells
   * - floorplan
     - 46.3% of the frozen core
     - 47.2%
   * - detailed placement, ideal clocks
     - 94,005 cells, setup -136.2, TNS -14,676; 13.0% SLVT
     - 92,011 cells, setup -1,118.7; 15.4% SLVT
   * - clock tree
     - setup -165.7 after repair, 3,886 hold buffers; 57 min, 55 of them
       in the repair
     - setup -1,138.8, 4,010 hold buffers
   * - global route
     - 0 overflow after 10 extra iterations, 1,767,829 um, 40.2% of the
       tracks; setup -352.2 before repair, -212.2 after the load and slew
       repair, -184.2 after the setup repair (TNS -31,926), unchanged by useful skew on 96 registers; the second setup pass after it read -180.9 ps (TNS -57.0 ns by its own count) after 600 iterations at 22:32, when the session ended the run, before the hold repair; hold at FF -40.7 before the hold repair
     - 0 overflow after 15 extra iterations, 1,801,320 um; setup -1,301.9
       after repair

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              952815        492580           51.70%             0 /  0 /  0
   M3             1330779        638899           48.01%             0 /  0 /  0
   M4             1032105        480825           46.59%             0 /  0 /  0
   M5             1125793        409814           36.40%             0 /  0 /  0
   M6             1073402        403451           37.59%             0 /  0 /  0
   M7             1091279        230785           21.15%             0 /  0 /  0
   Total          6606173       2656354           40.21%             0 /  0 /  0

Diagnosis
=========

The loop is now about 40 cells long and stays inside the allocation logic:
the worst placed path runs from a candidate register through the tail test
and claims, the leader ranks and loads, the event sort and the take into
the steer register's copy fields (``r37-stage-w/timing.txt``):

.. code-block:: text

   Startpoint: u_alloc.candidate[0]$_DFFE_PP_
   Endpoint: u_alloc.steer_slots[262]$_DFF_P_
     62.7   u_alloc.candidate[0]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
    500.3   _077717_/Y (OR3x2_ASAP7_75t_SL)        outside extensions and leaders
    914.4   _079381_/Y (AO221x2_ASAP7_75t_SL)      event positions
   1108.9   _081920_/Y (AOI211x1_ASAP7_75t_SL)     take
   1305.0 ^ u_alloc.steer_slots[262]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -46.2    library setup time (scan flop, 135.7 ps slew at D)
   -136.2   slack (VIOLATED)

At placement the copy fields of the steer register are the worst endpoints
(-136.2 ps), then the write record (-84.7), the candidates (-81.3) and the
picks (-76.2). The strand table is at +82.4 ps and the chain table at
+50.5, so the table write is off the loop as intended. About 275 ps separate
the unit figure from the placed one: the scan flop's setup with a slow edge
at D (46 ps against 7 to 14 for the unit's flops), repair buffers on the
high-fanout nets of the candidates and the ranks, and the wire to the steer
register. The clock tree and the global route's wires take another 50 to
80 ps. An attempt to take the copy fields off the loop (r38) moved their
logic into stage P's cut and came out worse, and was withdrawn.

Open
====

The loop misses the cycle by about 180 ps after repair at global route, so
setup is not closed. Closing it needs about five more gate levels out of
the loop, or placement that keeps the allocation logic and the steer
register together. Not run: detailed route (the run goes on into it after this record), sign-off, the
hand-off views and the project's own scripts on this layout. The layout
picture and the timing excerpt are from the placement.
