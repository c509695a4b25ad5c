# Massicot-PDU

Massicot-PDU is the surface-code predecoder and residual-event dispatcher of one distance-23 logical qubit, in sky130hd at 110 MHz.
A round of 528 stabilizer bits arrives on the north port every 1 us.
Four copies of one hardened partition (`pdu_quad`) form detection events over a window of W = 5 rounds and cancel isolated pairs.
The top (`pdu_top`) merges the residual events into eight bin SRAMs, sends clusters to the global decoder on the east port, and releases local and returned corrections in round order on the south port.
A register ring on the west port, on its own 20 MHz clock, sets the cancel rules and reads the status.

![Routed top: the 2 x 2 partition block with its four bin SRAMs beside it, and two rows of three SRAMs below](doc/figures/pdu_top_layout.png)

The picture is the routed top of run top-first-signoff (design inputs of commit add319f), drawn by `scripts/layout_picture.tcl`.

## Status

The partition `pdu_quad` is signed off: `signoff run signoff/pdu_quad.toml` gave SIGNOFF PASS at commit add319f, rebuilt from an empty build folder (28 checks, the record check included; excerpt in `runs/excerpts/pdu_quad-signoff.txt`, figures in `runs/signoff.csv`).
The top `pdu_top`, and so the design, is **not signed off**.
Its whole sign-off run, on the same build, passed 25 checks and failed on setup timing, slew, the clock edge of one gate leaf and the proof that the partition inside is clean (`runs/top-first-signoff.rst`).
Figures below come from the runs named in `runs/table.rst`, which gives the commit of each.

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained round time at 200 residual events | 110 cycles | 103 cycles | testbench, test=workload (sign-off, add319f) |
| isolated residual event to its bin SRAM | 11 cycles | 9 cycles | `tests/latency_check.py` (66d4cb0) |
| partition setup / hold, all corners, both modes | >= 0 ns | +0.535 / +0.093 ns | partition sign-off (add319f) |
| partition static IR drop (share 1.0%) | pass | pass, 3.76 mW | partition sign-off (add319f) |
| partition DRC, LVS, router violations, antenna | 0 | 0, pass, 0, 0 | partition sign-off (add319f) |
| mutants, all / control, partition and top | 85% / 70% | pass at both levels | sign-off (add319f) |
| top setup, slow corner, func | >= 0 ns | -1.127 ns | top-first-signoff (add319f) |
| top hold, fast corner | >= 0 ns | +0.081 ns | top-first-signoff (add319f) |
| top static IR drop (share 2.0%), DRC, routing | pass | pass, 157.7 mW; DRC pass; 0 violations | top-first-signoff (add319f) |
| flat setup across both levels, func, slow / hold, fast | >= 0 ns | -1.025 / +0.051 ns | top-freeze (add319f) |
| partition port budgets in all four placements | within budget | 240 pin figures over | top-freeze (add319f) |
| partition cells at W = 5 | about 21,000 | 8,645 | runs/sizing.rst |
| top cells (synthesis, without SRAMs and partitions) | about 20,000 | 22,207 | top-first-signoff |
| die area | at most 7 mm2 | 6.45 mm2 (2745.74 x 2348.56 um) | top-freeze |
| partition outline, aspect | 1:1 to 1.4:1 | 466.44 x 467.84 um | partition sign-off |
| channels between partitions | at most 25 um | 20.24 um | top-freeze |
| top utilization | 55% at the start | 55.6% at the floorplan, 94.8% after placement (check limit 70%) | top-freeze |

Closed: the specification and interface documents, the protocol models (`make model`), the reference model and the partition's comparison with it at W = 2, 4 and 5, the RTL of both levels, the testbench with its twelve runs and the partition's own bench, the mutation and coverage checks at both levels, the latency bound, the four-state check, the scan shift check of every chain at both levels, the partition's sign-off, and at the top: equivalence with the RTL, routing, antenna, macros, grid, power, IR drop, DRC and gate simulation.

Open, each in `signoff/pending` with its figure: the top's setup timing (the tracker's crossing term and the reorder's release and dirty-bit logic are too deep, and the reset reaches the partitions late), slew on the top's long channel wires, one clock-gate leaf's clock edge, the top's utilization after placement, the partition port budgets seen from the top (the top has logic before its first register on the partition streams), and the proof of the partition inside the top's LVS.
An RTL trial after the first sign-off run (release registers for the reset, a registered crossing term in the tracker, skid registers in front of the reorder) brought placed slack from -7.06 to -0.62 ns but routed slack to -1.28 ns and the top's mutation score to 83%, so it did not land; `runs/top-timing-trial.rst` gives its figures and the causes found for the slew and clock-edge items.
The late ECO on the partition (the hook neighbour of the cancel rule) has not started, so nothing of it is listed yet.
The locked planned sizes (42,000 cells for the partition, 40,000 for the top) are twice the specification's estimates; `signoff/pending` says so under its own key.

RTL freeze is declared at commit 1879bf7, the last RTL change; the outline is fixed in the floorplan scripts from it (partition core 457.24 x 456.96 um at 59.8% starting utilization, top die 2745.74 x 2348.56 um at 55.6% of the placeable area).
Any later RTL change names its reason from a report, a review or a failing test.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the partition against the model, the latency and four-state checks, `signoff run` on both levels for the testbench and mutants, both levels' flow at full size through detailed routing, the early sign-off check and the floorplan check on each placed layout, the scan shift check, equivalence, and the flow gate, and ends with a count of passed and failed steps.

Other targets:

| target | what it makes |
|---|---|
| `make pdu_quad-gds pdu_quad-abstract` | the partition's final layout, GDS and its views (LEF, Liberty per corner) |
| `make pdu_top-route` | the top through detailed routing, the partition first |
| `make LEVEL-STAGE` | one stage: synth, floorplan, place, cts, grt, route, final, gds, equiv |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | both levels to GDS, then the sign-off command at each level and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels in `build/handoff` |
| `make flat-timing budgets clock-report` | flat timing across the levels, the partition budgets in the four placements, clock insertion |

`build/` is a link to a cache folder, made by hand and never committed.
Stages restart from the one whose inputs' content changed.

## Tools

The sign-off command `signoff` judges both levels; only its SIGNOFF PASS is a sign-off.
Synthesis, layout, simulation and equivalence run on the team's tools, whose versions and steps are listed in `tools/README.rst`; everything that names them stands in `tools/`.
The project also uses Verilator, OpenROAD (pictures and timing scripts), KLayout (GDS), Python 3 and, for `make model`, rumur.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL: `common/` wrappers and the window-depth package, `quad/` the partition, `top/` the top |
| `tb/` | the top-level testbench and the SRAM simulation model |
| `model/` | the Python reference model and the protocol models |
| `tests/` | the project's own checks: partition against the model, latency, four-state, scan shift |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow library and each level's setup, floorplan, clock and ECO scripts |
| `scripts/` | CI driver, floorplan check, flow gate, GDS merge, pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan, integration notes, protocol models, design review |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | the tool layer |
