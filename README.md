# Dupnitsa-SSU

Dupnitsa-SSU is the strand steering unit of a clustered out-of-order core.
Every cycle it takes a rename group of eight micro-ops, decides for each one
which dependence chain it joins, and sends it to the FIFO issue queue of that
chain in one of four execution clusters, with register copies where a source
lives in another cluster. Branches checkpoint the steering state in eight
64 x 256 SRAM macros, and a recovery restores it within five cycles. The unit
is one flat block, `ssu`, built for ASAP7 at 800 MHz (1.25 ns) at the SS
corner.

![routed layout of run r18](runs/r18-release/layout.png)

Routed layout of run r18, the database of release 1.0, with filler:
checkpoint macros in grey, registers coloured by unit, other logic by
threshold voltage (filler counts as LVT).

## Status

**Not signed off.** Two states of the design matter:

- **Release 1.0** is commit `5d86b62` with the routed database of run r18,
  built and judged by one `make signoff` from a clean checkout (record
  `runs/release-1.0.rst`). Its hand-off views and the integration notes
  describe it. Sign-off ended SIGNOFF FAIL with 20 checks passing. Its RTL
  lets a group wait for a replan although enough picks are valid (9 of 12
  bench runs miss the exact commit edges on it), steers 0.57 groups a cycle
  while one cluster is nearly full, and places new chains without counting
  room.
- **The head of the repository** meets those rules of the specification
  (leaders placed by room, waits only for missing picks, a returned credit
  used the next cycle) and shortens the allocation loop: the table write
  follows the commit by one edge (stage W), stage D takes it by register
  match, the placement sorts the picks as events with keys fixed by the
  loads (`rtl/ssu_place.sv`), and the seventh change after the freeze
  shortens those paths with the function kept (proved equal by
  `tests/unit/place_equiv.sh` and `tests/unit/alloc_equiv.sh`). All twelve
  bench runs pass with exact commit edges, with 100% line and branch
  coverage and 30 of 30 and 20 of 20 mutants (run record function-11,
  commit `fbbfa4c`). The unit's own synthesis at SS passes at +185.9 ps
  (`make alloc-timing`, in CI). Its layouts:
  - In stage A's loop region (runs r41, r44 and r45, records in `runs/`)
    it places at -24.9 ps and reads -58.2 to -63.7 ps after the clock
    tree and -113.3 to -114.7 ps at global route, whatever the repairs
    there. Run r45, from a clean checkout of `f303218` with the flow of
    `442730b`, reached the detailed route, which did not converge: 6,583
    violations after seven iterations, most at the strand table's read
    multiplexers north and south of the region, as the regions of r15 and
    r27 did not route either.
  - From commit `b410e33` the flow places without the region. Run r46
    (`make signoff` on a clean checkout of `b410e33`, record
    `runs/r46-no-region.rst`) places at -201.0 ps and reads -304.5 ps after
    the clock tree and -286.8 ps at global route (hold at FF +10.0 ps, no
    slew miss), slower than the release's -164.2 ps. Its detailed route
    went as r23's and r34's did to the fourth iteration (72,085 violations
    after the first, 4,167 after the fourth) and reached 164 after the
    14th, and 161 after the 16th and the 17th, 160 of them at the pins of the strand
    table's read multiplexers (`AO32x1` trees), the logic where r45
    stalled; each late iteration takes over 20 minutes, and the route had
    not finished when this was written.

  So no layout of the head has been judged by sign-off, and the last
  finished layout is still release 1.0's (`5d86b62`, run r18), whose RTL
  breaks the rules above.

What is open, with its figure and cause (`signoff/pending`):

- Setup at SS, as above. In every layout of the head the worst paths run
  from the candidate registers through the placement into the steer
  register's copy fields, the write record and the checkpoint word, and
  the clock tree gives the ungated candidates their clock later than the
  gated steer register and write record (50 to 70 ps in the region, 94 ps
  in r46). Without the region (r46) the loop spreads over the core, those
  paths run through about 40 cells and long wires, and the paths into the
  candidates from the replay records read -226 ps as well, so the clock
  skew alone does not explain the miss. In the region the setup repair at
  global route gained nothing that lasted (r44), and the region did not
  route (r45).
- A trial that matches stage W's table write in stage D by compare (run
  r43, commit `f3eb548` on branch `stage-d-restart-compare`) takes the candidates off that
  path but grows the region by 7,000 cells into the packing logic and
  places worse (-54.6 ps), so it is not on the main line.
- Detailed routing of the head: in the loop region (r45) it did not
  converge (6,583 violations after seven iterations, most at the strand
  table's read multiplexers north and south of the region), as r15's and
  r27's regions had not, so the flow places without it by default; without
  the region (r46) about 160 violations at the same multiplexers' pins
  stood from the 14th iteration to the 17th. The mend to try is more room
  between the pins of those trees (padding or a wider cell for `AO32x1`).
- Hold at FF, slew and clock-pin slew: the release's and run r34's figures
  stand (-2.0 ps on one scan input; 152 data pins over 320 ps at SS; 23
  clock pins of one `replay_records` leaf over 60 ps at TT in r34). No
  layout of the head has reached sign-off to judge them again; the flow's
  own estimate at r46's global route reads hold at FF +10.0 ps after its
  hold repair and no slew miss after its load and slew repair, and from
  commit `442730b` the clock tree hook moves each split leaf's kept driver
  to its register group.

**RTL freeze.** The RTL was frozen at commit `d01618e` with the outline: die
284.256 x 179.280 um, core 279.936 x 174.960 um (width 1.6 times height).
Seven changes came after the freeze, each with its reason in the
specification, section Outline: the hold-off counters' clock gate
(`5703cfe`), the registered candidates of stage A (`5d86b62`), the credit
counters' flush select (`7924379`), the candidates' late `cl_empty` select
(`01ba2e5`), the allocation and stage P rules (`ac0e29c`, `0ba3953`),
stage W with the event placement (`e4ba369`) and the shortened loop
(`1e96c95`, `cfa9e30`, `ba56b9f`). The flow sets the frozen core from its
settings (commit `e006479`), where the head's netlist fills 45.8%.

Figures below come from run r18 (commit `5d86b62`) unless another run is
named; the run table is `runs/runs.rst` and the release run's sign-off
figures are in `runs/signoff.csv`.

| target | measured | from | state |
|---|---|---|---|
| throughput, 1 group a cycle on the workload | 1.00 groups a cycle | sign-off `bench`, r18 and function-11 | met |
| port latency at most 6 cycles | 4 cycles | sign-off `bench`, r18 and function-11 | met |
| recovery, next group accepted within 5 cycles | 4 cycles | sign-off `bench`, r18 and function-11 | met |
| every group at the edge the specification gives it | head RTL: 12 of 12 bench runs, no group late or early; release: 9 of 12 runs fail | sign-off `bench`, function-11; r18 | met at the head, not laid out |
| 800 MHz at SS, setup and hold, func and shift | head RTL: setup -286.8 ps at global route without the loop region (r46, the flow's default), -113.3 ps in the region (r45, which did not route); release: setup -164.2 ps at SS on 104 endpoints, met at TT (+111.2 ps) and FF (+184.8 ps), hold -2.0 ps at FF on one scan input; best routed setup: -89.5 ps (r23, `01ba2e5`) | r46 and r45 flow logs; sign-off `slack`, r18 | open |
| clock-pin slew at most 60 ps at TT | 43.5 ps, none over (r34: 23 pins over) | sign-off `clocks`, r18 | met in the release |
| port registers within 62.5 ps of the mean arrival | 28.1 ps at SS, none over | sign-off `clocks`, r18 | met |
| slew and capacitance within Liberty's limits, a buffer at each port | 152 pins over 320 ps at SS (worst 448.5 ps); capacitance and port buffers pass | sign-off `electrical`, r18 | open |
| SLVT share at most 25% of instances | 13.03% of 88,875 cells (r41 at placement: 13.3%) | own check, r18 | met |
| core 1.6 times as wide as high, 47% utilization at the start | 279.936 x 174.960 um core, 46.19% (r41: 45.8%) | own check, r18 | met |
| about 50,000 instances (first estimate, corrected below) | 75,684 synthesized cells, 88,875 in the final netlist (r41: 80,815 synthesized) | sign-off `size`, r18 | corrected estimate: the design's full function at C = 16 |
| detailed routing without violations | 0 after 17 passes; DRC and LVS pass | r18 | met in the release |
| signals on M1 to M7, M8 and M9 power only | pass | sign-off `routing`, r18 | met |
| static IR drop at most 2.4% per rail | 1.55% VDD, 1.26% VSS at 45.59 mW | sign-off `ir`, r18 | met |
| mutants: 85% of 30, and 70% of 20 in control logic | 30 of 30 and 20 of 20 | sign-off `mutants`, function-11 (commit `fbbfa4c`) | met |
| line and branch coverage 90% | 100% of lines and branches | sign-off `coverage`, function-11 | met |
| each review fix caught by a bench run when taken out | 17 of 17 cases caught, each failing the runs its patch names, with the unpatched design passing them | `make review-faults`, run review-faults-5 | met |
| equivalence, RTL match, crossings | pass | sign-off, r18 | met |
| own scripts: scan shift through every chain, four-state reset check | pass (16 of 16 chains, no unknown control bit after reset) | `make own-checks`, r18 | met |
| hand-off views agree with sign-off's port timing within 5 ps | within 4.8 ps at SS and FF, every row | `make try-views`, r18 | met |

- Size. The first estimate of 50,000 instances is corrected to the frozen
  netlist's full function at `CHAINS_PER_CLUSTER` = 16: 75,684 synthesized
  cells in r18 (78,077 at the freeze). The allocation loop sizes with
  registers and slots rather than with the chain count, so no value of C in
  the accepted range comes near 50,000 (run r02), and the design is neither
  padded nor cut to meet the first figure.

## Release 1.0

Release 1.0 is commit `5d86b62` and the routed database of run r18.
`make signoff` from a clean checkout of that commit rebuilt it, and
`make views` writes its hand-off views into `build/views`:

- `ssu.gds`, the routed layout with filler (the kit has no metal fill, and
  the checkpoint macros are empty cells);
- `ssu.lef`, the abstract with every signal pin as placed, M1 to M7
  obstructed, VDD and VSS on the M8 and M9 straps;
- `ssu_ss.lib`, `ssu_ss_early.lib`, `ssu_ff.lib`, `ssu_ff_early.lib`, timing
  models in `func` at SS and FF, late and early;
- `ssu.v`, the final netlist with the scan chains, without physical-only
  cells, and `ssu_ss.spef`, `ssu_ff.spef`;
- `ssu_func.sdc`, `ssu_shift.sdc`, each mode as written for the level above;
- `ssu_ir.png`, `ssu_ir.txt`, `ssu_ir_run.txt`, the static drop at the peak
  workload with its power and the run it assumes.

`doc/integration.rst` describes the block for the level above from this
database. **The block is not signed off**: each miss stands in
`signoff/pending` and in the integration notes, section Open at release,
with its figure and cause.

## Running the checks

The test command, which `.ci/run` calls on a clean checkout:

    make -j3 ci CORES=8 SIGNOFF_CORES=6

It runs, side by side:

- `signoff run signoff/ssu.toml --only lock,design,bench,coverage,mutants`:
  the locked limits, the design description, the twelve bench runs, line and
  branch coverage and the mutants. It ends SIGNOFF PARTIAL (exit 0), since
  the other checks need a routed database.
- The flow from synthesis to detailed placement with the scan chains
  (`make flow-ci`). Hooks stop it on an SDC warning, an unconstrained
  endpoint, an illegal macro or an unconnected supply. Then
  `signoff run --early` on the placed database and `make check-floorplan`,
  which holds the placement and flow settings to the floorplan and scan
  targets (utilization, keep-outs, pin sides, macro orientation, every scan
  chain traced from port to port, routing layers).
- `make check-floorplan-faults`, `make flow-faults` and the elaboration check
  at 14, 16, 20 and 240 chains per cluster.
- `make alloc-timing` (`tests/unit/alloc_timing.sh`): the allocation unit's
  own synthesis at SS, mapped to LVT and SLVT as the flow maps it, and its
  timing with the specification's 35 ps of uncertainty and no wires. It
  fails when any path of the unit, the allocation loop among them, misses
  the 1.25 ns cycle (about 25 minutes, one thread).
- `make pack-cycle` (`tests/unit/pack_cycle.sh`): stage P beside its copy
  from before the cut buffer's clock-gate change (`ba56b9f^`), with the
  clock-gate model in place, on 200,000 cycles of random legal inputs
  (flushes, resets, credits run out and returned). Every output is compared
  every cycle, and the run fails when it drives too few cuts. About a
  minute.

`make signoff` rebuilds everything from a clean checkout: the flow to GDS
(`make flow-final`), the hand-off views (`make views`: GDS, LEF abstract,
Liberty at SS and at FF, final netlist, SPEF and both SDC files in
`build/views`), the whole `signoff run` on the routed variant `base` and the
project's own scripts (`make own-checks`: scan shift simulation through all
16 chains, four-state reset check in Icarus, SLVT share and outline). It
takes hours, and ends with `make try-views` against its own timing. From
commit `b410e33` it places without stage A's loop region (run r46;
`LOOP_REGION=1` gives the region of runs r41 to r45, which did not route
in r45), and from commit `809577d` its global route weighs the layers'
resistance for the worst tenth of the nets (`ENABLE_RESISTANCE_AWARE=0`
gives the old route); the repair at global route fixes load, slew and hold,
and setup only with `PREROUTE_SETUP_REPAIR=1`. The
timing ECO, `make flow-eco`, runs a pass for each corner and mode in
`ECO_PASSES` (the routed extraction in a session of its own, then repair
with that SPEF and the SDC read as sign-off reads them, and legalization of
the changed cells). The slow-corner pass repairs slew and capacitance,
delays the clock of registers that fail setup at D while the paths out of
them have slack (useful skew, `ECO_SKEW_MARGIN` kept on the paths out), and
then repairs setup; the fast-corner passes in `func` and `shift` repair
hold, the scan links into the delayed registers included. By default
(`ECO_ROUTE=keep`) only the nets that the passes touched lose their wires.
They take their guides from a global route of the whole design in a
session of its own (`scripts/eco_guides.tcl`), every other net keeps its
wire and guides (`scripts/eco_route_keep.tcl`, which prints the worst
detours), and the detailed router's first iteration routes only the ECO's
nets. Where it stops on a pin without an
access point (DRT-1231), that pin's net loses its wire as well and the route
is tried again, up to `ECO_ROUTE_TRIES` times. `ECO_ROUTE=full` removes
every signal wire and global-routes the whole design again, as run r24 did.
The flow's own detailed route, final report and GDS then run as variant
`eco` (`ECO_VARIANT`). `make signoff` judges `base`, and `make signoff
SIGNOFF_VARIANT=eco` runs the ECO on `base` and judges its result. The full
route takes as long and as much memory as the flow's (1 h 42 min at 12
threads, 42 GB, in run r21). The kept route took 1 h 11 min at 10 threads
and 45.8 GB in run r30, with one retry after a DRT-1231 stop. The ECO last
ran at commit `e556a67` (r30, on r23's database); no layout of the head's
RTL has been through it.

Other targets: `make bench`, `make review-faults` (each review fix taken back
out of the RTL must fail its bench runs, about 15 minutes),
`make own-checks-faults` (each own script fails on its bad inputs),
`make bump-map` (bump pads and feed points into `[power]` of
`signoff/ssu.toml`), `make ir-picture RUN=name`, `make record RUN=name`,
`make loop-picture RUN=name` (the allocation loop and its worst paths on
the layout), `make views-faults` (the LEF check and the view trial fail on
bad views), `tests/unit/alloc_equiv_run.sh` (the allocation unit beside
its copy at an earlier commit on random inputs), `tests/unit/alloc_equiv.sh`,
`tests/unit/place_equiv.sh` and `tests/unit/pack_equiv.sh` (the allocation
unit, the placement and stage P proved equal to their copies at an earlier
commit with Yosys),
`tests/unit/alloc_run.sh` (the allocation unit against its reference
tables cycle by cycle), `tests/unit/alloc_rate_run.sh` (the allocation
unit's rate with one cluster nearly full), `tests/unit/place_run.sh` (the
placement judged by the specification's room rule in every group of up to
eight micro-ops, 853,136 cases, and 20,000 random groups), and
`scripts/rc_fit.py` and `scripts/rc_correlation.tcl` (the wire RC fit and
its check against sign-off's extraction).

## Tools

- `signoff`, the sign-off command installed on the build machine. Only its
  SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7) with OpenROAD, Yosys
  (`read_slang` built in) and KLayout.
- Verilator 5 for the bench, Icarus Verilog for the scan shift and reset
  checks, Python 3 with NumPy for the pictures, GNU make.

## Layout of the repository

| path | content |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | RTL, one module per file |
| `tb/` | top-level bench, behavioural model, simulation models of the ICG and the macro |
| `tests/unit/` | unit benches and their scripts |
| `tests/cases/` | fault cases for the floorplan check, the flow guards, the review fixes and the own scripts |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings, hooks and make fragments |
| `scripts/` | floorplan check, own sign-off scripts, bump map, ECO, views, run-record scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |
