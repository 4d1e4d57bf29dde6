=====================================
r01-place-first: first placed netlist
=====================================

The first pass of the full RTL through synthesis and placement, on the tree
just before commit ``f70fdbf``, at C = 16 with the flow settings of commit
``ead9fb8``. The database, logs and reports of this run were on a build
machine that has since been replaced, so only the figures noted while it
ran are kept here. There is no layout picture for it.

Result
======

The placed netlist had 93,398 cells with 10.2% SLVT. Setup at SS missed
by 267 ps (TNS -427 ns). Most of the TNS came from the ``scan_en`` fan-out,
which the flow timed at the full core period. With the 8-cycle shift
multicycle on ``scan_en`` that the flow constraints now carry, TNS fell to
-60 ns.

The worst path ran from the ``rob_recover_valid`` port through the ring
node's event inputs into the carry chain of a 32-bit event counter, ending
at the counter's most significant bit. The port arrives at 625 ps, so a
32-bit increment cannot follow it in the same cycle.

Fix
===

Commit ``f70fdbf`` registers every counter event before the counters, so a
count lands one cycle after its event (the interface description says so).
No port-to-counter path is left. Run r03 shows the effect.
