==========================================================
r12-signoff-sdc: whole sign-off again, with the pending list
==========================================================

``signoff run signoff/ssu.toml -j 10 -D variant=base --record`` at commit
``2b759bf``, on the same routed database and GDS as r10 (variant ``base``),
with two changes since r10: the functional SDC has no setup check from
``scan_in[0]`` to ``scan_in[14]`` (its proof is in the SDC and in the
floorplan check), and ``signoff/pending`` holds the misses of r10. It ran
beside the timing ECO and the CI dry run, so its check times are longer.

``SIGNOFF FAIL``: 25 checks pass, ``slack`` and ``clocks`` are open (every
failing item is on the pending list), and ``electrical`` fails on one item
that had no row: ``port_buffers``, which r10 failed too (it was the
thirteenth item, and the r10 record missed it). Its row is added after this
run, so the next whole run of this database should end ``SIGNOFF OPEN``; it
has not been run.

.. code-block:: text

   FAIL  electrical   0 of 13 items passed, 546 s
           fail port_buffers: 19 ports meet logic with no buffer or pad between: scan_in[10], scan_in[11], scan_in[12], scan_in[13], scan_in[14] and 14 more
           fail slew/func/SS: 544 pins over; worst _084009_/A1 0.5009 ns (at most 0.32), _081242_/B2 0.5004 ns (at most 0.32) [open: ...]
           (slew and capacitance at every corner and mode as in r10, each [open])
   OPEN  slack        29 of 36 items passed, 548 s
           fail setup/func/SS: -0.098948 ns (at least 0), u_alloc.a_outside_target[11]$_DFF_P_/QN to u_alloc.u_strand_table.entries[624]$_SDFFE_PN0P_/D; 715 of 17846 endpoints miss, by 29.43 ns in all [open: ...]
           fail hold/func/SS: -0.009808 ns (at least 0), scan_in[14] to u_alloc.a_uops[152]$_DFF_P_/SI; 1 of 17855 endpoints miss, by 0.009808 ns in all [open: ...]
           (hold at TT and FF, and in shift, as in r10, each [open])
   OPEN  clocks       11 of 16 items passed, 1300 s
           fail port_skew/func/SS/core_clk: 0.080946 ns (at most 0.0625), u_checkpoint.restore_slot[2]$_DFFE_PP_/CLK at 0.4111, mean 0.3301; 15 of 2619 port registers over [open: ...]
           fail slew/func/TT: 204.54 ps (at most 60), u_alloc.replay_records[85]$_DFF_P_/CLK; 202 of 8445 pins over [open: ...]
   PASS  exceptions   3 of 3 items passed, 1300 s
   PASS  constrained  19 of 19 items passed, 1301 s
   PASS  sdc          21 of 21 items passed, 1303 s
   SIGNOFF FAIL ssu (not signed off): 25 passed; failed: electrical; open: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against r10: setup at TT and FF now passes (+77.0 ps and +152.8 ps), since
the scan-input paths are no longer setup-checked in the functional mode;
SS setup and all hold figures are unchanged. The new false path passed
``exceptions``, ``constrained`` and ``sdc``. The 19 unbuffered scan ports
(``scan_in[4]`` to ``[14]`` and eight ``scan_out`` ports) are those on which
the flow's repair added no buffer: the stitch connects ports to flops after
the flow's port buffering.

``runs/signoff.csv`` holds this run's figures (``--record``).
