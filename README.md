# Dupnitsa-SSU

Dupnitsa-SSU is the strand steering unit of a clustered out-of-order core.
Every cycle it takes a rename group of eight micro-ops, decides for each one
which dependence chain it joins, and sends it to the FIFO issue queue of that
chain in one of four execution clusters, with register copies where a source
lives in another cluster. Branches checkpoint the steering state in eight
64 x 256 SRAM macros, and a recovery restores it within five cycles. The unit
is one flat block, `ssu`, built for ASAP7 at 800 MHz (1.25 ns) at the SS
corner.

![layout of run r09 after global route](runs/r09-spread/layout_grt.png)

Layout of the frozen design after global route (run r09, variant `pC`, which
run r10 routed): checkpoint macros in grey, registers coloured by unit, other
logic by threshold voltage.

## Status

**Not signed off.** The first whole `signoff run` of both modes (run r10)
ended in SIGNOFF FAIL: 25 checks pass, `slack`, `clocks` and `electrical`
fail. The second (run r12, same database, with the pending list) also ends
in SIGNOFF FAIL: `slack` and `clocks` are open, every failing item on the
pending list, and `electrical` failed on one item that had no row then
(19 unbuffered scan ports), which has one now. Each miss stands in
`signoff/pending` with its figure and cause.

**RTL freeze.** The RTL is frozen at commit `d01618e`. The outline is fixed
with it: die 284.256 x 179.280 um, core 279.936 x 174.960 um (width 1.6 times
height), 46.7% utilization of the frozen netlist's cells and macros at the
floorplan. Coverage runs in CI from the freeze on. A later RTL change needs a
reason from a report, a review or a failing test.

The frozen RTL was placed at density 0.50 with one site of padding in
detailed placement and routed to GDS with no router violation (runs r09 and
r10, commit `cd032ee` settings, flow variant `base`). Sign-off figures below
come from runs r10 and r12 as named; the run table is
`runs/runs.rst` and the sign-off figures are in `runs/signoff.csv`.

| target | measured | from | state |
|---|---|---|---|
| throughput, 1 group a cycle on the workload | 1.00 groups a cycle | sign-off `bench`, r10 | met |
| port latency at most 6 cycles | 4 cycles | sign-off `bench`, r10 | met |
| recovery, next group accepted within 5 cycles | 4 cycles | sign-off `bench`, r10 | met |
| 800 MHz at SS, setup and hold, func and shift | setup -98.9 ps at SS on 715 endpoints (allocation loop), met at TT and FF; hold -9.8 ps at most on three scan paths | sign-off `slack`, r12 | open |
| clock-pin slew at most 60 ps at TT | 204.5 ps, 202 of 8,445 register clock pins over | sign-off `clocks`, r12 | open |
| port registers within 62.5 ps of the mean arrival | 80.9 ps at SS, 15 of 2,619 over | sign-off `clocks`, r12 | open |
| slew and capacitance within Liberty's limits, a buffer at each port | 544 pins over 320 ps at SS, one pin over capacitance, 19 scan ports without a buffer | sign-off `electrical`, r12 | open |
| SLVT share at most 25% of instances | 11.1% of 91,471 cells | own check, r10 | met |
| core 1.6 times as wide as high, 47% utilization at the start | 279.936 x 174.960 um core, 46.7% | own check, r10 | met |
| about 50,000 instances | 78,058 synthesized cells (68,818 without buffers and ties, which sign-off's `size` passes against its ceiling of 150,000), 91,471 placed after repair | sign-off `size`, r10 | open: 1.6 times the plan (see below) |
| detailed routing without violations | 0 after 16 passes; DRC and LVS pass | r10 | met |
| signals on M1 to M7, M8 and M9 power only | no net above M7 | sign-off `routing`, r10 | met |
| static IR drop at most 2.4% per rail | 1.34% VDD, 1.06% VSS at 43.9 mW | sign-off `ir`, r10 | met |
| mutants: 85% of 30, and 70% of 20 in control logic | 100% and 95% | sign-off `mutants`, r10 | met |
| line and branch coverage 90% | 100% lines, 100% branches | sign-off `coverage`, r10 | met, in CI |
| each review fix caught by a bench run when taken out | 17 of 17 cases caught on the frozen RTL | review-fault run | met |
| equivalence, RTL match, crossings, gate-level bench on the final netlist | pass | sign-off, r10 | met |
| own scripts: scan shift through every chain, four-state reset check | pass | `make own-checks`, r10 | met |

Closed: specification, interface, review table, model, all RTL units, the
self-checking bench, constraints for both modes, scan chains stitched by
placement and grouped by clock branch, the clock tree plan and its repair,
placement, global and detailed routing, GDS with DRC and LVS clean, the bump
map and IR drop, the hand-off views (`make views` built them from r10), the
register crossings, `make signoff` and the project's own sign-off scripts
with their fault cases (run own-checks-1).

Open, by class (rows of `signoff/pending`):

- Timing at SS: the allocation loop into the strand table misses setup by up
  to 98.9 ps on 718 endpoints. Its launching registers sit behind a clock
  gate and are clocked 50 ps late, and its wires grew in the spread
  placement. The flow repaired with its own extraction, which read this
  database 200 ps better than sign-off. The timing ECO (`make flow-eco`)
  now runs sign-off's parasitics check on the routed database first and
  repairs with its parasitics and the functional SDC as sign-off reads it.
  Its repair took the SS setup misses from 727 endpoints (-98.9 ps) to 56
  (-62.0 ps, the clock-gate enable below) in its own report, but its
  incremental route stopped on DRT-1231 (a pin without access point, run
  r11), so no routed ECO database and no sign-off figure of it exists. The
  stage now legalizes with the flow's padding and reroutes the cell's nets
  after such a stop.
- One clock-gate enable, `u_alloc.u_holdoff_gate`, comes from
  `rob_recover_valid` at 625 ps and misses by about 62 ps after repair. The
  registers behind the gate keep their value whenever no chain is sent and
  every count is done, so an enable widened to every chain in flight keeps
  their function; it is an RTL change after the freeze, with this report as
  its reason, and has not been made.
- `scan_in[9]` to its falling-edge chain head missed setup at TT and FF in
  r10: the functional SDC gave `scan_in` 500 ps against `core_clk`, which
  leaves 125 ps to a falling-edge head in a mode where `SI` is not selected.
  Functional sign-off now has no setup check from `scan_in[0]` to
  `scan_in[14]`, with its proof in the SDC; the floorplan check fails a
  scan input that reaches anything but its chain head's `SI`. Shift mode
  times these paths at 10 ns (+0.82 ns in r10).
- Clock tree: leaf nets up to 50 um across give register clock pins up to
  205 ps of slew at TT (limit 60), and 16 port registers lie more than
  62.5 ps from the mean arrival. The tree's leaf clusters have to shrink.
- Electrical: 544 data pins over Liberty's 320 ps slew at SS, on long nets
  that the flow's extraction read faster; the ECO's `repair_design` with
  sign-off's parasitics addresses them. 19 scan ports reach a scan flop with
  no buffer, since the stitch connects them after the flow's port
  buffering; the stitch has to insert one.
- Size. Synthesis gives 78,058 cells against the planned 50,000, and
  `CHAINS_PER_CLUSTER` cannot bring it near, because the allocation loop
  sizes with registers and slots (run r02). We keep C = 16. Hold repair adds
  about 4,300 buffers (run r09), half of r08's since the chains follow the
  clock branches.

## Running the checks

The test command, which `.ci/run` calls on a clean checkout:

    make -j2 ci CORES=8 SIGNOFF_CORES=6

It runs, side by side:

- `signoff run signoff/ssu.toml --only lock,design,bench,coverage,mutants`:
  the locked limits, the design description, the twelve bench runs, line and
  branch coverage and the mutants.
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
takes hours. The timing ECO, `make flow-eco` (sign-off's parasitics of the
routed database, repair with them, incremental route, final report and GDS
again as variant `eco`), is a step of its own until it completes: its
route stopped on DRT-1231 in run r11. `make signoff SIGNOFF_VARIANT=eco`
judges its result.

Other targets: `make bench`, `make review-faults` (each review fix taken back
out of the RTL must fail its bench runs, about 15 minutes),
`make own-checks-faults` (each own script fails on its bad inputs),
`make bump-map` (bump pads and feed points into `[power]` of
`signoff/ssu.toml`), `make ir-picture RUN=name` and `make record RUN=name`.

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
