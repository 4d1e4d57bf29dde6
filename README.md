# Dupnitsa-SSU

Dupnitsa-SSU is the strand steering unit of a clustered out-of-order core.
Every cycle it takes a rename group of eight micro-ops, decides for each one
which dependence chain it joins, and sends it to the FIFO issue queue of that
chain in one of four execution clusters, with register copies where a source
lives in another cluster. Branches checkpoint the steering state in eight
64 x 256 SRAM macros, and a recovery restores it within five cycles. The unit
is one flat block, `ssu`, built for ASAP7 at 800 MHz (1.25 ns) at the SS
corner.

![routed layout of run r13](runs/r13-route-split/layout.png)

Routed layout of run r13 with filler: checkpoint macros in grey, registers
coloured by unit, other logic by threshold voltage (filler counts as LVT).

## Status

**Not signed off.** The latest whole `signoff run` of both modes is still
that of run r13 (commit `358cb0b`): SIGNOFF FAIL, with 25 checks passing,
`slack` open, and `clocks` and `electrical` failing only on three pending
rows under which nothing failed any more (those rows were removed, and a
run of `slack`, `clocks` and `electrical` on the same database then ended
with all three open). Run r15 (commit `68ba1c3`) rebuilt the layout from
r13's floorplan with the loop held in the centre column, the pass-through
registers placed in a band next to `pt_out`, clock leaves split without an
extra level and the flow's wire RC fitted to sign-off's extraction. Its
detailed routing did not converge (about 40,000 violations in the fourth
pass, against r13's 2,786): the region piled the loop against its walls, up
to 76% cell area in 10 um bins. So r15 has no sign-off figure, and the flow
now runs with the loop region off (run record `runs/r15-regions.rst`).

Since r13 the bench predicts every group's commit edge exactly, as the
specification fixes it, and nine of its twelve runs now fail that check on
the frozen RTL: stage A's first plan counts every pick as valid, so a group
that has enough valid picks can still wait a cycle or two for the replan
(run record `runs/function-5.rst`). That miss stays in the bench. While
those runs fail, sign-off cannot measure coverage or mutants, so both stand
open with their last figures. Everything that misses is in
`signoff/pending` with its figure and cause.

**RTL freeze.** The RTL was frozen at commit `d01618e`. The outline is
fixed with it: die 284.256 x 179.280 um, core 279.936 x 174.960 um (width
1.6 times height), 46.7% utilization of the frozen netlist's cells and
macros at the floorplan. One RTL change came after the freeze, with a
report as its reason (commit `5703cfe`, see the specification's outline
section): the hold-off counters' clock gate opens for every chain in flight,
since the sent vector carried `rob_recover_valid` into its enable. The
outline did not move.

Figures below come from run r13 (commit `358cb0b`) unless another run is
named; the run table is `runs/runs.rst` and the sign-off figures are in
`runs/signoff.csv`.

| target | measured | from | state |
|---|---|---|---|
| throughput, 1 group a cycle on the workload | 1.00 groups a cycle | sign-off `bench`, run function-6 (commit `fcac509`) | met |
| port latency at most 6 cycles | 4 cycles | sign-off `bench`, run function-6 (commit `fcac509`) | met |
| recovery, next group accepted within 5 cycles | 4 cycles | sign-off `bench`, run function-6 (commit `fcac509`) | met |
| every group at the edge the specification gives it | 9 of 12 bench runs fail (groups up to 2 cycles late after a pick wait) | sign-off `bench`, run function-6 (commit `fcac509`) | open |
| 800 MHz at SS, setup and hold, func and shift | setup -105.4 ps at SS on 348 endpoints (allocation loop), met at TT (+70.6 ps) and FF; hold -18.7 ps at FF on 23 pass-through inputs | sign-off `slack`, r13 | open |
| clock-pin slew at most 60 ps at TT | 40.2 ps, none over | sign-off `clocks`, r13 | met |
| port registers within 62.5 ps of the mean arrival | 93.4 ps at SS, 36 of 2,619 over (pass-through registers) | sign-off `clocks`, r13 | open |
| slew and capacitance within Liberty's limits, a buffer at each port | 49 pins over 320 ps at SS (worst 412.7 ps); capacitance and port buffers pass | sign-off `electrical`, r13 | open |
| SLVT share at most 25% of instances | 13.95% of 91,403 cells | own check, r13 | met |
| core 1.6 times as wide as high, 47% utilization at the start | 279.936 x 174.960 um core, 46.7% | own check, r13 | met |
| about 50,000 instances (first estimate, corrected below) | 78,077 synthesized cells (68,797 without buffers and ties, which sign-off's `size` passes), 91,403 after global-route repair | sign-off `size`, r13 | corrected estimate: the design's full function at C = 16 |
| detailed routing without violations | 0 after 13 passes; DRC and LVS pass | r13 | met |
| signals on M1 to M7, M8 and M9 power only | no net above M7 | sign-off `routing`, r13 | met |
| static IR drop at most 2.4% per rail | 1.42% VDD, 1.13% VSS at 46.4 mW | sign-off `ir`, r13 | met |
| mutants: 85% of 30, and 70% of 20 in control logic | not measured while bench runs fail; last 30 of 30 and 20 of 20 (bench with the ring additions, before the exact edge check) | sign-off `mutants`, run function-5 (commit `6e1f17a`) | open |
| line and branch coverage 90% | not measured while bench runs fail; last 100% of lines and branches | sign-off `coverage`, r13 | open |
| each review fix caught by a bench run when taken out | 17 of 17 cases caught on the frozen RTL (before the exact edge check) | review-fault run | met, not rerun |
| equivalence, RTL match, crossings, gate-level bench on the final netlist | pass | sign-off, r13 | met for r13 |
| own scripts: scan shift through every chain, four-state reset check | pass (16 of 16 chains, no unknown control bit after reset) | `make own-checks`, r13 | met |
| hand-off views agree with sign-off's port timing within 5 ps | within 4.3 ps at SS and FF, every row | `make try-views` on r13, run views-1 (commit `115d57d`) | met |

Closed: specification, interface (ring frames during an access now
defined), review table, model, all RTL units, the self-checking bench,
constraints for both modes, scan chains stitched by placement, the clock
tree plan with its leaf split, GDS with DRC and LVS clean (r13), the bump
map and IR drop, the hand-off views and their trial (`make views`,
`make try-views`), the integration notes (figures of r13), the register
crossings, `make signoff` and the project's own sign-off scripts with their
fault cases.

Open, by class (rows of `signoff/pending`):

- Setup at SS (r13: -105.4 ps on 348 endpoints). The allocation loop into
  the strand table. In r13 the table followed the eight macros apart and the
  worst path crossed the core five times (run record r15-regions). Attempts
  so far: repair and ECO on one placement (r10, r13, r14), and the loop held
  in the centre column with the fitted wire RC (r15), whose global route
  ended at -62.7 ps against zero after repair, the worst endpoint now the
  checkpoint staging register, and whose detailed routing did not converge. The loop has about 1.2 ns of logic at SS, so
  a third attempt needs the RTL (the loop's decode moved from stage A to
  stage D, or its high-fanout state duplicated).
- Hold at FF (r13: -18.7 ps on 23 pass-through inputs) and port-register
  skew (r13: 93.4 ps, 36 pass-through registers over 62.5 ps). r15 places
  the pass-through registers in order next to `pt_out`, so their input
  paths are long, and splits wide leaves without adding a level; sign-off
  has not yet judged it. The ECO now repairs hold with the fast corner
  alone, as sign-off times it.
- Slew (r13: 49 pins over 320 ps at SS). r15's repair works with the fitted
  RC; not yet judged.
- Exact commit edges, coverage and mutants, as above.
- The timing ECO (`make flow-eco`) has not yet completed a routed run. Its
  fast-corner hold pass on r13 (run r16) repaired 893 cells and stopped on
  congestion in the incremental global route, and its fast-corner timing
  read 1,465 hold misses where sign-off reads 23, so the flow's and
  sign-off's fast corner still differ in more than the reference pin.

The flow's post-route extraction was found equal to sign-off's on r13 (the
stages' cut resistances are already in the database), so the gap between
the flow and sign-off was the global-route estimate alone; earlier records
say otherwise, and run record *rc-correlation* corrects them.

- Size. The first estimate of 50,000 instances is corrected to the frozen
  netlist's 78,077 synthesized cells (68,797 without buffers and ties) at
  `CHAINS_PER_CLUSTER` = 16, which is the design's full function. The
  allocation loop sizes with registers and slots rather than with the chain
  count, so no value of C in the accepted range comes near 50,000 (run r02),
  and the design is neither padded nor cut to meet the first figure.

## Release 1.0

Not cut. The release asks for `make signoff` from a clean checkout of the
release commit, which rebuilds the layout (about five hours with the
views), and the block's last routed run (r15) had not finished routing. The
views, their trial and the integration notes are in place for it. Until
then the views of r13 are the latest: `make views` writes GDS, LEF, Liberty
at SS and FF (late and early), the netlist, SPEF at SS and FF, both SDC
files and the IR map into `build/views`, and `make try-views` reads them
back in a register wrapper.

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
takes hours, and ends with `make try-views` against its own timing. The
timing ECO, `make flow-eco` (a pass for each corner in `ECO_PASSES`: the
routed extraction, repair at that corner alone, incremental route, then
the final report and GDS again as variant `eco`), has not yet completed a
run that sign-off judged (runs r11, r14 and r16), so `make signoff` judges
`base`, and `make signoff SIGNOFF_VARIANT=eco` runs the ECO on `base` and
judges its result.

Other targets: `make bench`, `make review-faults` (each review fix taken back
out of the RTL must fail its bench runs, about 15 minutes),
`make own-checks-faults` (each own script fails on its bad inputs),
`make bump-map` (bump pads and feed points into `[power]` of
`signoff/ssu.toml`), `make ir-picture RUN=name`, `make record RUN=name`,
`make loop-picture RUN=name` (the allocation loop and its worst paths on
the layout), `make views-faults` (the LEF check and the view trial fail on
bad views), and `scripts/rc_fit.py` and `scripts/rc_correlation.tcl` (the
wire RC fit and its check against sign-off's extraction).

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
