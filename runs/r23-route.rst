==================================================
r23-route: the late cl_empty select, routed
==================================================

``make flow-final FLOW_VARIANT=s8 CORES=12`` on the global-route database of
run r22 (commit ``01ba2e5``, taken to global route at 6 threads), then
``signoff run signoff/ssu.toml -j 4 -D variant=s8 --only timing``. This is
the first routed database of the RTL at ``01ba2e5``: stage A's candidates
formed ahead of ``cl_empty`` and the credit counters' flush select behind
the return adder. The flow is the release flow (run r18) with no change.
Sign-off judged only its timing group, since the timing ECO (run r24)
starts from this database and gets the whole run.

Detailed routing
================

.. code-block:: text

   violations by iteration: 73,592  29,717  29,586  4,153  1,249  607  307  162  68  43  35  34  34  1  0
   [INFO DRT-0267] cpu time = 24:17:15, elapsed time = 02:32:08, memory = 33601.09 (MB), peak = 42499.80 (MB)

The route took 2 h 32 min at 12 threads, 52 minutes more than r18's, and
spent four iterations at 34 to 43 violations before clearing them.

Sign-off timing
===============

.. code-block:: text

   fail setup/func/SS: -0.089515 ns (at least 0), u_alloc.candidate[8]$_DFFE_PP_/QN to u_alloc.u_strand_table.entries[16]$_SDFFE_PN0P_/D; 93 of 17802 endpoints miss, by 1.136 ns in all
   fail hold/func/FF: -0.007678 ns (at least 0), pt_in[727] to u_passthru.pt_out[727]$_DFF_P_/D; 19 of 17811 endpoints miss, by 0.05881 ns in all
   fail slew/func/SS: 156 pins over; worst _088891_/A1 0.4945 ns (at most 0.32), place31881/A 0.494 ns (at most 0.32)
   PASS  corners, parasitics, clocks, sdc, constrained, exceptions

.. list-table:: Sign-off timing against the release (SS setup, FF hold)
   :header-rows: 1

   * - figure
     - r18 (``5d86b62``)
     - r23 (``01ba2e5``)
   * - setup WNS, endpoints, TNS
     - -164.2 ps, 104, -9.6 ns
     - -89.5 ps, 93, -1.1 ns
   * - worst setup path
     - rename input register to stage D's plan register
     - a candidate register into the strand table (the loop)
   * - hold WNS at FF
     - -2.0 ps, 1 scan input
     - -7.7 ps, 19 pass-through inputs (``pt_in`` to ``pt_out``)
   * - pins over 320 ps of slew at SS
     - 152, worst 448.5 ps
     - 156, worst 494.5 ps

The worst path is the loop again: from a candidate register through the
claims, ``leader`` and ``commit`` into a strand table entry, 45 cells with
long nets behind ``BUFx24`` repair buffers (``place23522``, 45.3 fF, and
``place26242``, 35.7 fF; ``r23-route/worst_path.txt``). The failing
endpoints by start and end (``r23-route/setup_groups.txt``, from sign-off's
``sta.tsv``):

.. code-block:: text

     68     -89.5  u_alloc.candidate -> u_alloc.u_strand_table.entries
      2     -22.6  u_rename_in.group_uops -> u_alloc.candidate
      1      -8.3  u_alloc.candidate -> u_alloc.steer_slots
      2      -7.3  u_alloc.u_strand_table.entries -> u_alloc.candidate
     19      -6.9  u_pack.steer_ready -> u_pack.packed_uop
      1      -4.9  cl_empty -> u_alloc.candidate

Stage D's paths into the plan registers, r18's worst, now pass (+5.4 ps
at the worst plan register, timed with sign-off's SPEF), and one ``cl_empty`` path into the candidates
is left of r18's twelve. The pass-through hold misses, which r18's band had
closed, are back at 19 inputs by up to 7.7 ps.

The database is not on the locked outline. The floorplan script sized the
core from the synthesized cells, which grew with the fourth change after the
freeze (10,685.6 um\ :sup:`2` against the release's 10,174.6), so r22 and
r23 ran on a 283.392 x 177.120 um core in a 287.712 x 181.440 um die
(52,202 um\ :sup:`2` against the locked 50,961). Sign-off's goals check
caught it on r24, which started from this database; the flow was fixed in
commit ``e006479``. The timing figures here come from that larger outline.

What was not run on r23: the rest of sign-off (function, layout, decks),
the hand-off views and the own checks. Its layout is below
(``make record RUN=r23-route RECORD_STAGE=6_final FLOW_VARIANT=s8``).

.. image:: r23-route/layout.png
