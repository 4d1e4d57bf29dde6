====================================================
r18-stage-d: where stage D's worst paths run on r18
====================================================

``make loop-picture RUN=r18-stage-d RECORD_STAGE=6_final LOOP_PATHS=100``
on the routed database of release 1.0 (run r18, commit ``5d86b62``) with
sign-off's SS parasitics, and a count of register positions from the same
database. Nothing was changed; this is the reading for the next setup
attempt after the timing ECO of run r21 could not buffer these paths.

.. image:: r18-stage-d/loop.png

White cells lie on the 100 worst setup paths at SS (``loop_paths.tsv``),
magenta cells are the strand table, orange the rest of the allocation unit,
green the checkpoint word and cyan the pass-through registers.

.. list-table:: Register positions on r18 (cell origin, um; die 284.3 x 179.3)
   :header-rows: 1

   * - registers
     - count
     - centre
     - spread
   * - ``u_rename_in.group_uops``
     - 320
     - (133.8, 168.9)
     - x 95 to 166, y 162 to 174, under the ``rn_`` pins
   * - ``u_alloc.u_strand_table.entries``
     - 704
     - (112.6, 103.3)
     - x 32 to 174, y 37 to 166
   * - ``u_alloc.candidate``
     - 16
     - (183.8, 85.4)
     - x 174 to 189, y 56 to 127
   * - picks and free list (``u_alloc.pick*``, ``u_alloc.free*``)
     - 40
     - (250.4, 72.8)
     - by the east checkpoint macros and the ``rob_`` pins
   * - ``u_alloc.a_first_plan``
     - 64
     - (256.2, 62.2)
     - x 233 to 269, y 58 to 66
   * - ``u_alloc.a_cluster_order``
     - 12
     - (265.8, 57.7)
     - x 262 to 269, y 57 to 61

Stage D's pick plan is formed from the rename input register, at the north
edge, and from the strand table reads, spread over the middle of the block,
but it is registered beside the picks and the free list at the east edge,
about 230 um (Manhattan) from the rename register and 150 um from the
table's centre. The placer pulls the plan registers to the picks that read
them, and those sit by the east macros that restore the free list. So every
plan path crosses most of the block, and r18's worst nets, behind the
rename register, are long for that reason. r21's worst net is another
case: behind a table entry, its loads lie within 80 um, but the ECO's
global route took it around the congested centre.

Options for the next attempt, none tried yet: a placement region that
keeps the plan registers, their logic and the picks between the table and
the rename register; or registering the plan's inputs (leader estimate,
cluster order and extended clusters) next to the table and moving the plan
itself into stage A's cycle beside the picks, if stage A's slack allows it,
which has to be measured first.
