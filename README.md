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

**Not signed off.** The latest whole `signoff run` of both modes (run r13,
commit `358cb0b`, a new routed database built from scratch) ended in
SIGNOFF FAIL: 25 checks pass, `slack` is open, and `clocks` and
`electrical` failed only on three pending rows under which nothing failed
any more (clock-pin slew, capacitance, scan port buffers). Those rows are
removed, and a run of `slack`, `clocks` and `electrical` on the same
database then ended with all three open. What still misses stands in `signoff/pending` with its figure and
cause: setup at SS in the allocation loop, hold on pass-through inputs, the
skew of the pass-through port registers, and slew on 49 long nets.

**RTL freeze.** The RTL was frozen at commit `d01618e`. The outline is
fixed with it: die 284.256 x 179.280 um, core 279.936 x 174.960 um (width
1.6 times height), 46.7% utilization of the frozen netlist's cells and
macros at the floorplan. One RTL change came after the freeze, with a
report as its reason (commit `5703cfe`, see the specification's outline
section): the hold-off counters' clock gate opens for every chain in flight,
since the sent vector carried `rob_recover_valid` into its enable. The
outline did not move. Coverage runs in CI.

Figures below come from run r13 unless another run is named; the run table
is `runs/runs.rst` and the sign-off figures are in `runs/signoff.csv`.

| target | measured | from | state |
|---|---|---|---|
| throughput, 1 group a cycle on the workload | 1.00 groups a cycle | sign-off `bench`, r13 | met |
| port latency at most 6 cycles | 4 cycles | sign-off `bench`, r13 | met |
| recovery, next group accepted within 5 cycles | 4 cycles | sign-off `bench`, r13 | met |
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
| mutants: 85% of 30, and 70% of 20 in control logic | 96.7% and 95% | sign-off `mutants`, r13 | met |
| line and branch coverage 90% | 100% lines, 100% branches | sign-off `coverage`, r13 | met, in CI |
| each review fix caught by a bench run when taken out | 17 of 17 cases caught on the frozen RTL | review-fault run | met |
| equivalence, RTL match, crossings, gate-level bench on the final netlist | pass | sign-off, r13 | met |
| own scripts: scan shift through every chain, four-state reset check | pass (16 of 16 chains, no unknown control bit after reset) | `make own-checks`, r13 | met |

Closed: specification, interface, review table, model, all RTL units, the
self-checking bench, constraints for both modes, scan chains stitched by
placement and grouped by clock branch with a buffer at each scan port, the
clock tree plan with its leaf split, placement, global and detailed
routing, GDS with DRC and LVS clean, the bump map and IR drop, the hand-off
views (`make views` built them from r13), the register crossings,
`make signoff` and the project's own sign-off scripts with their fault
cases (run own-checks-1).

Open, by class (rows of `signoff/pending`):

- Setup at SS: the allocation loop into the strand table misses by up to
  105.4 ps on 348 endpoints (run r13; 715 endpoints and -29.4 ns in r12,
  now -6.9 ns). The repair margin of 40 ps halved the failing endpoints,
  but long nets behind large repair buffers are up to 145 ps slower in
  sign-off's extraction (OpenRCX with the kit's cut resistances) than in
  the flow's global-route estimate. The timing ECO (`make flow-eco`, sign-off's
  parasitics, repair, incremental route) read -104.0 ps after its repair on
  this database (run r14), so sizing and buffering alone do not close it;
  the loop's long nets have to shorten.
- Hold: 23 pass-through inputs at FF, up to -18.7 ps. Their registers sit
  on a leaf clocked 60 ps after the mean, and the input paths are short.
  The ECO's hold repair with sign-off's parasitics addresses them.
- Port-register skew: 36 pass-through registers up to 93.4 ps from the mean
  arrival (limit 62.5). The wide-leaf split puts one more buffer level in
  front of registers spread across the width; the split groups have to hang
  on the leaf buffer's own input net instead.
- Slew: 49 data pins over Liberty's 320 ps at SS, on long nets (544 in r12
  before the 20% slew margin). The ECO's `repair_design` addresses them.
- Size. The first estimate of 50,000 instances is corrected to the frozen
  netlist's 78,077 synthesized cells (68,797 without buffers and ties) at
  `CHAINS_PER_CLUSTER` = 16, which is the design's full function. The
  allocation loop sizes with registers and slots rather than with the chain
  count, so no value of C in the accepted range comes near 50,000 (run r02),
  and the design is neither padded nor cut to meet the first figure.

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
again as variant `eco`), has not yet completed a run that sign-off judged
(runs r11 and r14), so `make signoff` judges `base`, and
`make signoff SIGNOFF_VARIANT=eco` runs the ECO on `base` and judges its
result.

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
