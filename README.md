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

**Not signed off.** Release 1.0 is commit `5d86b62`, built and judged by one
`make signoff` from a clean checkout (run r18, 3 h 51 min, record
`runs/release-1.0.rst`). Sign-off ended SIGNOFF FAIL with 20 checks
passing. `gatesim` failed on the exact commit-edge runs, which fail on the
RTL too, and `clocks` failed only because port-register skew now passes
under its old pending row. `slack`, `electrical`, `bench`, `coverage` and
`mutants` stayed open on their rows. The pending list was renewed after the
run (`signoff/pending`).

What r18 closed against r13: port-register skew (28.1 ps against 62.5 ps,
r13 93.4 ps) and the pass-through hold misses, with the pass-through band
and the sibling leaf split, and 73 ps of the allocation loop, with stage A
starting from registered candidates (the loop is at -32.7 ps). What is
open, with its cause:

- Setup at SS, -164.2 ps on 104 endpoints in the release. Stage D limits
  there, from the rename input register to stage D's pick plan, through two
  long nets of 232 and 237 ps that the flow's global-route estimate read
  much faster. The best routed figure since is run r23's, -89.5 ps on 93
  endpoints at commit `01ba2e5` (below, on a die 2.4% larger than the
  locked outline), where the loop from the candidate
  registers into the strand table limits and stage D passes. Attempts, each
  carried to sign-off: repair and ECO on one placement (r10, r13, r14), the
  registered candidates (r18), the timing ECO with sign-off's parasitics
  (r21), the late `cl_empty` select (r23), the timing ECO with useful
  skew and a full global route (r24), and the same ECO with every untouched
  wire kept (r30, -187.3 ps on r23's database). The loop in a placement
  region (r15, r27 to r29, r31 to r33) was not routed to the end.
- Hold at FF, -2.0 ps on one scan input (`scan_in[14]`) in the release;
  r23 reads -7.7 ps on 19 pass-through inputs. The ECO's fast-corner
  passes closed hold by their own readings in r21 and r24, but r24's full
  global route re-opened it; with the kept route (r30) sign-off reads
  -9.7 ps on 3 scan links.
- Slew, 152 pins over 320 ps at SS in the release (r23: 156, r30: 84), the
  worst on the same long nets.
- Exact commit edges: 9 of 12 bench runs fail on the RTL and on both
  netlists, so coverage and mutants cannot be measured. Three attempts
  have not closed it. Meeting the specification's wait rule exactly would
  add 7 or more gate levels to the loop (run record `runs/edge-study.rst`).
  Two cheaper rules were drafted in full with their RTL and model, and each
  passed all twelve runs, but each design review found high faults (rule
  Z': a group with picks to spare can wait many cycles; the sure-pick rule
  of run record `runs/wait-rule.rst`: common code such as two loads from
  one pointer, or a read of a register whose chain freed long ago, drops to
  0.33 groups a cycle), so neither was adopted (`doc/design_review.rst`,
  rows W1 to W6, T1 to T8 and U1 to U8). The bench now also defines and
  sweeps a ring write across a core reset (row W5).
- Throughput with one cluster nearly full: with 15 of one cluster's 16
  queues held and one-leader groups, the RTL (`01ba2e5`) commits 0.57 groups a cycle
  where the specification's rule gives 1.0 (`tests/unit/alloc_rate_run.sh`
  fails; design review row B3). The workload run does not hold a cluster
  nearly full, so its 1.00 does not show this. The sure-pick rule's drafts
  ran this probe at 1.000, but were not adopted.
- The three faults in the specification that the second review of the
  sure-pick rule found (design review rows U6 to U8) are closed in the
  documents with the RTL unchanged: a *not ready* answer cuts a response
  still leaving, clusters drop flushed micro-ops by the end of cycle R9,
  and a replayed chain clears stale tail bits naming it. The `ring` and
  `recovery` runs check each case on purpose.

The timing ECO (`make flow-eco`) completed for the first time in run r21
(commit `5237b92`, record `runs/r21-eco-r18.rst`), on the release
database, but the nets that it made were routed around the congested centre
of the block by the incremental global route, and setup came out at
-226.4 ps with 100 pins over the slew limit (worst 1.04 ns). Run r24
(commit `6c7b5a0`, record `runs/r24-eco-r23.rst`) ran the reworked ECO on
r23: useful skew on the loop's endpoints (16 buffers in front of 130
registers), a hold pass in each mode, and a global route of the whole design
before detailed routing. The ECO read -0.6 ps on r23's routes, but the full
global route gave every net a new route with no repair after it, and
sign-off read every timing class worse than r23: setup -207.6 ps on 764
endpoints (replay records and the loop into the strand table), 135 hold
misses at FF (-29.1 ps) and 455 pins over the slew limit. Run r30 (commit
`e556a67`, record `runs/r30-eco-keep-r23.rst`) ran the same ECO on r23 with
the kept route: only the 1,907 nets that the passes touched were routed
again, on guides from a global route of the whole design, and every other
wire stayed. Its detailed route ended with no violation after 15 iterations
(1 h 11 min at 10 threads, 45.8 GB), and sign-off read setup at SS as
-187.3 ps on 264 endpoints, hold at FF as -9.7 ps on 3 scan links inside the
strand table, and 84 pins over the slew limit (worst 450.5 ps); DRC, LVS and
IR drop pass. Eight clock pins on one leaf were over 60 ps of slew at TT
(142.1 ps), as in r24, where the release's tree had none. The worst of them
is a leaf of r23's own tree whose buffer sits 53 um from its four registers
(`u_alloc.replay_records`, on the gated replay clock). The slew figure is the best of any routed database so far and
hold is near the release's -2.0 ps, but setup is worse than r23's own
-89.5 ps, because the rerouted nets and the neighbours
that the router moved to fit them came out longer than the ECO's estimate
(-0.6 ps). Two earlier forms of this route failed on the same run, and are
in the record. So `make signoff` keeps judging `base`.

After the release, commit `7924379` moves the flush select of the credit
counters behind the return adder (the worst path at placement in r18), and
commit `01ba2e5` forms stage A's candidate next values ahead of `cl_empty`,
which then only selects between them (14 to 9 cells after the port in the
unit's own synthesis at SS). Yosys proves both units equal to the ones
before. Run r22 (commit `01ba2e5`, record
`runs/r22-candidates.rst`) took them to global route: -2.0 ps
at placement (r18 -39.0 ps), but -27.5 ps on 72 endpoints after repair at
global route (r19, with the credit change alone, -17.0 ps on 21), so the
late select did not by itself clear the candidate paths there. Run r23
then routed r22's database (record `runs/r23-route.rst`), and sign-off's
timing group read setup at SS as -89.5 ps on 93 endpoints (r18: -164.2 ps
on 104), now the loop from the candidate registers into the strand table,
with stage D passing; 19 pass-through inputs miss hold at FF by up to
7.7 ps, and 156 pins are over the slew limit at SS. The rest of sign-off
was not run on r23.

**RTL freeze.** The RTL was frozen at commit `d01618e` with the outline: die
284.256 x 179.280 um, core 279.936 x 174.960 um (width 1.6 times height),
46.7% utilization of the frozen netlist's cells and macros at the
floorplan. Four changes came after the freeze, each with a report as its
reason (the specification, section Outline): the hold-off counters' clock
gate (`5703cfe`), the registered candidates of stage A (`5d86b62`), the
credit counters' flush select (`7924379`) and the candidates' late
`cl_empty` select (`01ba2e5`). The flow still sized the core from the
synthesized cells, so runs r22 to r24 ran on a die of 287.712 x 181.440 um
(2.4% larger than the locked outline, which sign-off's goals check caught on
r24). Commit `e006479` sets the frozen core in the flow settings, where the
current netlist fills 47.2%. A clean-checkout run of the CI flow at that
commit (run r25, record `runs/r25-ci-outline.rst`) placed it at -8.1 ps
(88,484 cells, ideal clocks), where r22 read
-2.0 ps on the larger die.

On that outline the loop's cause is plain: the strand table's 704
registers spread over the whole core width, since each entry's bits go to
all eight macros. Run r26 (commit `4c2e5be`, record
`runs/r26-grt-repair.rst`) replaced the flow's repair at global route by
our own step (`flow/grt_post.tcl`: the constraints read again on the global
route's parasitics, then load and slew, setup, useful skew, a late slew
repair and hold), and still ended at -182.4 ps there. Run r27 (commits `2679ac4` and `eb2947a`, record
`runs/r27-table-region.rst`) keeps the strand table and the logic that
feeds only it in a region between the inner macros: the global route has
11% less wire, reads -34.0 ps before repair instead of -536.5 ps, and the
repair step ends at -4.0 ps with hold at +9.9 ps and no slew miss. The
region was on by default from commit `2758014` until `5aa4de7` set it off
again (below). The whole loop in the same
column at 35% made global placement diverge. Detailed routing of r27 did
not converge: from the kept global route (flow inputs of `2758014` and
`eb2947a`) it reached 331 violations after 17
iterations and 5 h 9 min, each iteration slower than the one before, and it
was stopped (r23 went from 607 after iteration 5 to none after iteration
14). Sign-off has not judged it. The violations stay where signal pins are
densest, in the region's write logic and in a packed cluster of the logic
that reads the table just above the region (22.9 signal pins per um² at
most in 10 um bins, against 18.6 in r23 at `01ba2e5`, by
`scripts/bin_density.tcl`).
A larger region (40%, run r28 at commit `57d07ce`, record
`runs/r28-region-density.rst`) only
moved the dense bins to the region's edges and read -168.0 ps before repair
at global route, so the region stays at 50%. One site of padding in global
placement with the region sized on the padded area (run r29 at commit
`9358b3c`, record `runs/r29-gpl-padding.rst`) took every bin below 19 pins
per um² (17.9 at most), but spread the loop over 11% more wire than r27 and
read -301.0 ps before repair at global route, so padding stays off.
Runs r31 to r33 (flow inputs of commit `1dc47ca`, r31 with a global-route
hook that was not kept) went after the two places where r27's
detailed route stalled, which its own reports show from the fifth iteration
on: the middle of the region, among the table's write logic and the leaf
buffers of its write broadcasts, and the read multiplexers of stage A's
source entries just above the region. Neither place is the fullest by area
or by signal pins, and the east part of the region, with more pins per
area, routed. Less global-route room on M4 and M5 (r31, record
`runs/r31-grt-room.rst`) moved wires down to M2 and M3 and left the repair
at -50.8 ps; the read multiplexers inside the region (r33, record
`runs/r33-read-region.rst`) made it denser and read -152.8 ps before
repair; two sites of padding for every cell in and 25 um around the table,
ahead of the global route (r32, record `runs/r32-table-padding.rst`), cost
2.3% of wire and ended the repair at -31.5 ps, and its detailed route ran
behind r27's (13,701 violations after the third iteration against 12,805),
so it was stopped. None of the three is kept. Taking the room away in the
two places alone (run r35, commit `783a97d`, record `runs/r35-grt-local-room.rst`; the
region adjustment serves in boxes clear of the macros, and wrapped the
capacity round in r31 because its box reached them) left 1,850 gcells over
capacity after 25 of the global router's extra iterations, and only 50 of
the 4,788 nets through them have no pin there: the demand in those places
is their own cells' wiring, so room there can only come from placement,
which cost the loop 30 to 60 ps in r29 and r32.

So commit `5aa4de7` sets the region off by default, and run r34 (record
`runs/r34-head.rst`) is `make signoff` from a clean checkout of it.
Placement, tree and global route repeated r25 and r26 exactly, with the
repair at global route ending at -182.4 ps on the loop into the strand
table and hold at +6.6 ps at FF; the detailed route ended with no violation
after 40 passes (3 h 18 min at 14 threads, 45.4 GB).
Sign-off on r34 (the whole `signoff run`, started beside `make signoff`'s
views step) reads SIGNOFF FAIL: setup -220.5 ps at SS on 278 endpoints (the
loop into the strand table), hold -5.9 ps at FF on 3 scan links, 93 pins
over the slew limit, and 23 clock pins of the `replay_records` leaf at
366.0 ps of slew at TT, where the release read 43.5 ps; DRC, LVS, IR drop
and routing pass. The clock-pin slew miss has its own row in
`signoff/pending`: the leaf buffer of those registers sits up to 59.3 um
from them. `record` also failed, since `runs/signoff.csv` holds the
release's figures and was not renewed for r34. `make signoff`'s own checks
and view trial on r34 did not finish in the session and have no result. It
is worse than the release on setup, so the release database stays r18.

Figures below come from run r18 (commit `5d86b62`) unless another run is
named; the run table is `runs/runs.rst` and the release run's sign-off
figures are in `runs/signoff.csv`.

| target | measured | from | state |
|---|---|---|---|
| throughput, 1 group a cycle on the workload | 1.00 groups a cycle | sign-off `bench`, r18 | met |
| port latency at most 6 cycles | 4 cycles | sign-off `bench`, r18 | met |
| recovery, next group accepted within 5 cycles | 4 cycles | sign-off `bench`, r18 | met |
| every group at the edge the specification gives it | 9 of 12 bench runs fail (groups up to 2 cycles late after a pick wait), on the RTL and both netlists | sign-off `bench` and `gatesim`, r18 | open |
| 800 MHz at SS, setup and hold, func and shift | setup -164.2 ps at SS on 104 endpoints (stage D), met at TT (+111.2 ps) and FF (+184.8 ps); hold -2.0 ps at FF on one scan input, met at SS and TT; best routed setup since: -89.5 ps on 93 endpoints (r23, commit `01ba2e5`, timing group only) | sign-off `slack`, r18 | open |
| clock-pin slew at most 60 ps at TT | 43.5 ps, none over | sign-off `clocks`, r18 | met |
| port registers within 62.5 ps of the mean arrival | 28.1 ps at SS, none over | sign-off `clocks`, r18 | met |
| slew and capacitance within Liberty's limits, a buffer at each port | 152 pins over 320 ps at SS (worst 448.5 ps); capacitance and port buffers pass; r23: 156 pins (worst 494.5 ps); r30: 84 pins (worst 450.5 ps) | sign-off `electrical`, r18 | open |
| SLVT share at most 25% of instances | 13.03% of 88,875 cells | own check, r18 | met |
| core 1.6 times as wide as high, 47% utilization at the start | 279.936 x 174.960 um core, 46.19% | own check, r18 | met |
| about 50,000 instances (first estimate, corrected below) | 75,684 synthesized cells, 88,875 in the final netlist | sign-off `size`, r18 | corrected estimate: the design's full function at C = 16 |
| detailed routing without violations | 0 after 17 passes; DRC and LVS pass | r18 | met |
| signals on M1 to M7, M8 and M9 power only | pass | sign-off `routing`, r18 | met |
| static IR drop at most 2.4% per rail | 1.55% VDD, 1.26% VSS at 45.59 mW | sign-off `ir`, r18 | met |
| mutants: 85% of 30, and 70% of 20 in control logic | not measured while bench runs fail; last 30 of 30 and 20 of 20 (before the exact edge check) | sign-off `mutants`, run function-5 (commit `6e1f17a`) | open |
| line and branch coverage 90% | not measured while bench runs fail; last 100% of lines and branches | sign-off `coverage`, run function-4 | open |
| each review fix caught by a bench run when taken out | 17 of 17 on the frozen RTL; S2, R8, R4 and R4c rewritten for the later changes and caught again | review-fault runs (records `alloc-equiv` and the specification) | met, not rerun in full |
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

    make -j2 ci CORES=8 SIGNOFF_CORES=6

It runs, side by side:

- `signoff run signoff/ssu.toml --only lock,design,bench,coverage,mutants`:
  the locked limits, the design description, the twelve bench runs, line and
  branch coverage and the mutants. It ends SIGNOFF OPEN (exit 0) while the
  nine runs that fail the exact commit-edge check stand in `signoff/pending`
  with coverage and mutants.
- The flow from synthesis to detailed placement with the scan chains
  (`make flow-ci`). Hooks stop it on an SDC warning, an unconstrained
  endpoint, an illegal macro or an unconnected supply. Then
  `signoff run --early` on the placed database and `make check-floorplan`,
  which holds the placement and flow settings to the floorplan and scan
  targets (utilization, keep-outs, pin sides, macro orientation, every scan
  chain traced from port to port, routing layers).
- `make check-floorplan-faults`, `make flow-faults` and the elaboration check
  at 14, 16, 20 and 240 chains per cluster.

`make signoff` rebuilds everything from a clean checkout: the flow to GDS
(`make flow-final`), the hand-off views (`make views`: GDS, LEF abstract,
Liberty at SS and at FF, final netlist, SPEF and both SDC files in
`build/views`), the whole `signoff run` on the routed variant `base` and the
project's own scripts (`make own-checks`: scan shift simulation through all
16 chains, four-state reset check in Icarus, SLVT share and outline). It
takes hours, and ends with `make try-views` against its own timing. From
commit `5aa4de7` it builds `base` without the strand table region
(`LOOP_REGION=1` gives run r27's placement, whose detailed route did not
converge), so that the database routes; run r34 is its run from a clean
checkout (record `runs/r34-head.rst`). The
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
and 45.8 GB in run r30, with one retry after a DRT-1231 stop.

Other targets: `make bench`, `make review-faults` (each review fix taken back
out of the RTL must fail its bench runs, about 15 minutes),
`make own-checks-faults` (each own script fails on its bad inputs),
`make bump-map` (bump pads and feed points into `[power]` of
`signoff/ssu.toml`), `make ir-picture RUN=name`, `make record RUN=name`,
`make loop-picture RUN=name` (the allocation loop and its worst paths on
the layout), `make views-faults` (the LEF check and the view trial fail on
bad views), `tests/unit/alloc_equiv_run.sh` (the allocation unit beside
its copy at an earlier commit on random inputs), `tests/unit/alloc_equiv.sh`
and `tests/unit/pack_equiv.sh` (the allocation unit and stage P proved
equal to their copies at an earlier commit with Yosys),
`tests/unit/alloc_synth.tcl` and `alloc_sta.tcl` (the allocation unit's
own synthesis and timing at SS), `tests/unit/alloc_rate_run.sh` (the
allocation unit's rate with one cluster nearly full, a listed miss), and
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
