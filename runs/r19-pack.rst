==============================================
r19-pack: credit flush select, to global route
==============================================

``make signoff CORES=8`` on a clean clone of commit ``7924379``, which adds
the credit counters' flush select behind the return adder (the
specification, section Outline) to the release's RTL. It ran beside the
release run and was stopped in the third pass of detailed routing (after
57,633 and 25,630 violations), because detailed routing of this design needs
about 40 GB and the memory went to the timing ECO on the release database
(record *r18-release*). So it has no sign-off figure. Its global-route
database stays in the clone's build folder.

.. list-table:: Each stage's own figures, SS with the flow's parasitics (ps)
   :header-rows: 1

   * - stage
     - r18 (``5d86b62``)
     - r19 (``7924379``)
   * - detailed placement, ideal clocks: cells, setup WNS / TNS
     - 82,528, -39.0 / -54.5 (``u_pack.event_credit_overflow``)
     - 83,685, -4.4 / -33.3 (the candidate registers)
   * - after the tree's repair: setup WNS, hold buffers
     - -26.8, 4,379
     - -8.1, 3,185
   * - global route: setup before and after repair
     - -67.2 on 403 endpoints, then -37.6 on 24
     - -48.1 on 684 endpoints, then -17.0 on 21 (``cl_empty`` into
       ``u_alloc.candidate[15]``)
   * - global-route overflow
     - 0
     - 0

The flush select took ``rob_recover_valid`` off the top of the list at
every stage, as intended. The endpoints left at global route are the
``cl_empty`` paths into the candidate registers. Run r18 showed that
sign-off reads stage D's worst path at least 126 ps worse than the flow's
global-route estimate does, so these figures do not say how r19 would have
fared at sign-off.
