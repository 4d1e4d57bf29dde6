=====================================================
r22-candidates: the late cl_empty select at global route
=====================================================

``make orfs-grt FLOW_VARIANT=s8 CORES=6`` on the RTL and flow of commit
``01ba2e5`` (later commits change no input of the flow): the first flow run
of stage A's candidates with the late ``cl_empty`` select, taken from
synthesis to global route only. Nothing was routed, so every figure below is
the flow's own estimate, which read the long stage D nets of r18 much faster
than sign-off did.

.. code-block:: text

   3_place_figures.rpt: cells 88164, slvt_share_pct 11.2, setup_wns_ps -2.0, setup_tns_ps -4.3
   [INFO RSZ-0094] Found 1065 endpoints with setup violations.
          0* | ... |  -177.508 |  -6028.7 | -20663.7 | 1065 | u_alloc.u_strand_table.entries\[316\]$_SDFFE_PN0P_/D
       1520* | ... |   -27.485 |   -367.8 |   -438.1 | 1065 | u_alloc.candidate\[2\]$_DFFE_PP_/D
       final | ... |   -27.536 |    -53.8 |    -84.7 |   72 | u_alloc.u_strand_table.entries\[544\]$_SDFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 453 hold buffers.
   Total overflow 0, 40.71% of the routing resource used

.. list-table:: Against the two runs before it (flow estimates, SS)
   :header-rows: 1

   * - run
     - placement WNS
     - global route, before repair
     - global route, after repair
   * - r18 (``5d86b62``)
     - -39.0 ps
     -
     - -37.6 ps
   * - r19 (``7924379``, credit flush select)
     - -4.4 ps
     - -48.1 ps on 684
     - -17.0 ps on 21, ``cl_empty`` to the candidates
   * - r22 (``01ba2e5``, late ``cl_empty`` select)
     - -2.0 ps
     - -177.5 ps on 1,065
     - -27.5 ps on 72, a candidate and then a strand table entry

Placement is the best of the three, but global route starts far worse, on
the strand table's write paths, and repair stops at -27.5 ps. Synthesis now
maps the candidate registers to enable flops (``$_DFFE_PP_``), so their
paths differ from r19's, and one of them was still the worst during repair.
So the late select alone did not clear the candidate paths at global route.
Why global route read the strand table 130 ps worse than in r19 was not
looked into. The run took 1 h 50 min to global route at 6 threads (repair
at global route 50 min), and its database stays in the build folder as
variant ``s8``; it was not routed or judged by sign-off.
