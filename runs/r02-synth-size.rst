=======================================================
r02-synth-size: synthesis at C = 14 and C = 16
=======================================================

Two syntheses of the same RTL through the flow's Yosys step (LVT and SLVT at
SS, no ABC), one with ``CHAINS_PER_CLUSTER`` at 16 (tree before commit
``6660cb0``) and one at 14 (commit ``6660cb0``). The synthesis reports of
these runs were on a build machine that has since been replaced, so only the
cell counts noted while they ran are kept.

.. list-table::
   :header-rows: 1

   * - C
     - cells after synthesis
     - chain budget 8 x (5 + r) + 16 <= 4C
   * - 14
     - 85,907
     - r = 0
   * - 16
     - 85,845
     - r = 1

The count does not follow C, because the allocation loop sizes with the 64
registers and 8 slots, and its unit synthesis alone gave 57,700 cells. No
value from 14 to 20 comes near the planned 50,000 instances. Commit
``df4ce1d`` sets C back to 16, as near the plan as 14 and with a cycle of
queue-wait margin in the chain budget. The size against the plan stays open
in the README.
