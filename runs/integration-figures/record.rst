=====================================================
integration-figures: the integration tables from r13
=====================================================

``figures.txt`` in this folder is generated, not edited. It is the output of
``scripts/integration_figures.py`` (which runs ``scripts/integration_figures.tcl``
in OpenROAD) on run r13: the routed database
``build/flow/results/asap7/ssu/base/6_final.odb`` with its SPEF, sign-off's
whole run on it (``build/signoff/ssu``), the follow-up run
(``build/signoff/r13-pending``) and r13's ``ssu.lef``. The tables of the
integration notes are taken from it.

.. code-block:: text

   python3 scripts/integration_figures.py --run r13 --followup build/signoff/r13-pending \
     --lef <copy of r13's build/views/ssu.lef> > runs/integration-figures/figures.txt

The LEF was read from a copy of the r13 view (sha256 ``737a2ad8...``, printed
in ``figures.txt``), because ``build/views`` has since been written again.
Every other input is the default. A full run took 3 min 40 s and 1.9 GB at its
peak, nearly all of it in the three OpenROAD sessions (scan chains, SS, FF),
each on 2 threads. The scan chains traced in the database match the stitch
report of the flow (``scan_chains.rpt``) in length, falling-edge count and
end flops for all 16 chains.

Bad inputs
==========

Each bad input was made by command from r13's files in a scratch folder
under ``build/``, and each run ended with exit 1 and the line shown.

.. list-table::
   :header-rows: 1

   * - bad input
     - sections
     - what the script printed
   * - ``pt_out[5]`` moved one M7 track east in a copy of the LEF
     - ``pins``
     - ``pt_in[i] and pt_out[i] are up to 0.064 um apart in x``
   * - ``rn_valid`` moved 1 um inside the north edge in a copy of the LEF
     - ``pins``
     - ``pin rn_valid at 126.672 178.088 126.696 178.28 is on 0 edges``
   * - the first VDD feed point of the bump map moved onto the VSS strap
       beside it, in a copy of ``signoff/ssu.toml``
     - ``power``
     - ``feed point M9 36.16 32.64 of a VDD pad lies on no VDD pin of the LEF``
   * - ``5_route.odb`` named as the database, which sign-off did not judge
     - ``latency``
     - ``build/signoff/ssu/report.json did not judge build/flow/results/asap7/ssu/base/5_route.odb``
   * - the RTL-only run ``build/signoff/function`` named as the follow-up
     - ``pending``
     - ``build/signoff/function/report.json judged another database than build/flow/results/asap7/ssu/base/6_final.odb``
   * - a LEF that does not exist (``build/no-such.lef``)
     - ``pins``
     - ``[Errno 2] No such file or directory: 'build/no-such.lef'``
   * - the ``SI`` pin of ``u_pack.packed_uop[192]``, the tail of chain 3,
       disconnected in a copy of the database
     - ``scan``
     - ``net _004230_ leads to 0 scan stages, not one``
   * - the ``D_NET`` of ``clknet_leaf_114_core_clk_regs`` (the leaf of
       ``u_passthru.pt_out[16]``) removed from a copy of the SPEF
     - ``clocks``
     - ``clkbuf_leaf_114_core_clk_regs/Y drives loads and has no parasitics in ...``
   * - ``addr_in[0]`` of ``g_ram[0]`` moved onto the net of
       ``rob_recover_tag[0]`` in a copy of the database
     - ``scan``
     - ``Macro pins reached from an input port with no register between: 1``,
       then exit 1 because sign-off did not judge that database

Not covered
===========

The script does not print the port budgets, the resets or the protocol
rules of the notes. Those come from the functional SDC, the specification
and the RTL and were copied by hand. The insertion delay and the ``scan_en``
delay use the flow's SPEF at nominal delay, not sign-off's extraction, and
no TT session was run. The Liberty views were not read.
