# Massicot-PDU

Massicot-PDU is the surface-code predecoder and residual-event dispatcher of one distance-23 logical qubit, in sky130hd at 110 MHz.
A round of 528 stabilizer bits arrives on the north port every 1 us.
Four copies of one hardened partition (`pdu_quad`) form detection events over a window of W = 5 rounds and cancel isolated pairs.
The top (`pdu_top`) merges the residual events into eight bin SRAMs, sends clusters to the global decoder on the east port, and releases local and returned corrections in round order on the south port.
A register ring on the west port, on its own 20 MHz clock, sets the cancel rules and reads the status.

![Routed top: the 2 x 2 partition block with its four bin SRAMs beside it, and two rows of three SRAMs below](doc/figures/pdu_top_layout.png)

The picture is the routed top of run top-rcx-5 (commit 8f1c718), drawn by `scripts/layout_picture.tcl`.

## Status

On the build of commit 8f1c718 (run top-rcx-5), `signoff run signoff/pdu_quad.toml` gives SIGNOFF PASS (28 checks) and `signoff run signoff/pdu_top.toml` gives SIGNOFF PASS (31 checks); the partition's layout, and its GDS byte for byte, are those of its own passing run on commit 664d7c1 (run top-rcx-3), which the top's levels and LVS checks find.
Since run top-skew the flow extracts routed wires with an open extractor that reads them as the sign-off does, the routed repair's useful skew also serves recovery ends and the partitions' output budgets while holding port registers near the mean, and one partition input is routed on met4 and met5 for the antenna rule (commits d6599ec to 8f1c718, `runs/top-rcx.rst`).
Run top-rebuild built the same commit again from an empty build folder and gave the same figures at every stage and in both sign-offs (`runs/top-rebuild.rst`); it also measured the SRAM margin below, whose check landed in commit 888b8b9.
On the same layouts, `make signoff` at commit 3a7dbe2, whose changes since 8f1c718 are checks, tests, documents and records only, gives SIGNOFF PASS at both levels again (28 and 31 checks); later commits change documents and records only.
The late ECO on the partition has not started.
Figures below come from the runs named in `runs/table.rst`, which gives the commit of each; excerpts of the sign-off reports are in `runs/excerpts/`, recorded figures in `runs/signoff.csv`.

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained round time at 200 residual events | 110 cycles | 102 cycles | testbench, test=workload (top-rcx-5, 8f1c718) |
| isolated residual event to its bin SRAM | 11 cycles | 9 cycles | `tests/latency_check.py` (top-rcx-5) |
| partition setup / hold, all corners, both modes | >= 0 ns | +0.521 / +0.078 ns | partition sign-off (top-rcx-3, 664d7c1; same GDS in top-rcx-5) |
| partition static IR drop (share 1.0%) | pass | pass, 3.88 mW | partition sign-off (top-rcx-3) |
| partition DRC, LVS, router violations, antenna | 0 | 0, pass, 0, 0 | partition sign-off (top-rcx-3) |
| mutants, all / control | 85% / 70% | pass at both levels: partition 96.7% / 100% (90.0% / 90.0% by the top bench alone, which binds at a release), top 93.3% / 95.0%; survivors listed below | sign-off (top-rebuild, 3a7dbe2) |
| placed setup at ss, partition / top | within 5% of the period (-0.45 ns) | +0.870 / +0.125 ns | quad-place-fix, top-strips |
| top setup / hold, all corners, both modes | >= 0 ns | +0.119 / +0.071 ns (recovery met) | top sign-off (top-rcx-5, 8f1c718) |
| top slew, load, clock-pin slew, port-register skew | sign-off limits | pass | top sign-off (top-rcx-5) |
| top static IR drop (share 2.0%), DRC, LVS, antenna, routing | pass | IR pass, 175.0 mW (SRAM power estimated); DRC, LVS, antenna and routing pass | top sign-off (top-rcx-5) |
| flat setup across both levels, func, slow / hold, fast | >= 0 ns | +0.053 / +0.071 ns | top-rcx-5 (8f1c718) |
| SRAM paths at twice the typical macro delay, from / into the SRAMs (estimate) | >= 0 ns | +1.007 / +0.208 ns | `make sram-margin` (top-rebuild, 8f1c718) |
| top tree balanced to the partitions' insertion delay | one mean arrival | partitions 5.30 to 5.40 ns, top 5.24 ns (ss, mid of early and late); spread 0.74 ns, part of it the routed repair's useful skew | `make clock-report` (top-rcx-5) |
| partition port budgets in all four placements | within budget | every timed pin within | top-rcx-5 (8f1c718) |
| partition cells at W = 5 | about 8,700, corrected estimate (first estimate about 21,000) | 8,645 | runs/sizing.rst |
| design cells (four partitions and the top, without SRAMs) | about 57,000, corrected estimate (first estimate about 104,000) | 56,857 (4 x 8,645 + 22,277) | runs/sizing.rst, top-rcx-5 |
| top cells (synthesis, without SRAMs and partitions) | about 20,000 | 22,277 | top-rcx-5 (8f1c718) |
| die area | at most 7 mm2 | 6.45 mm2 (2745.74 x 2348.56 um) | top-balance |
| partition outline, aspect | 1:1 to 1.4:1 | 466.44 x 467.84 um | partition sign-off |
| channels between partitions | at most 25 um | 20.24 um | top-freeze |
| top utilization at the start | 55% | not met: 22.1% of the placeable rows at the floorplan, 35.2% after placement (floorplan check, limit 70%). The die is set by the SRAMs, partitions and channels. The rows sized for 55% at freeze were filled to 94.8% and 93.7% by repair (`runs/top-at-freeze.rst`, `runs/top-strips.rst`), so every strip now holds rows over its whole height; the north strip in its old rows and a region for the reorder's registers were tried and not kept. Listed in `signoff/pending` | top-rebuild (8f1c718) |

Closed: the specification and interface documents, the protocol models (`make model`), the reference model and the partition's comparison with it at W = 2, 4 and 5, the RTL of both levels, the testbench with its twelve runs, the reset and test-mode bench with three, and the partition's own bench, the mutation and coverage checks at both levels, the latency bound, the four-state check, the SRAM model's check of a read in the cycle of a masked write (the macro itself stays a known limitation), the scan shift check of every chain at both levels, equivalence of both final netlists with the RTL, placed timing at both levels within the specification's 5% of the period, the floorplan check at both levels, the sign-off of both levels (SIGNOFF PASS), flat timing across both levels in both modes at both corners, the SRAM paths at twice the typical macro delay, and the partition budgets in all four placements.

Open: the late ECO on the partition, which has not started.
`signoff/pending` holds one row of the project's own, `top_start_utilization`, which no sign-off check reads: the top starts at 22.1% of its placeable rows, against the 55% from which its outline was derived at RTL freeze.
The top's figures were first recorded by a whole run from a second working tree of the repository, where the lock check was not applicable; the whole run from the main tree then passed all 31 checks, lock and record among them (`runs/top-rcx.rst`).
The top's timing margins are thin: +0.119 ns setup at sign-off and +0.053 ns flat, both on the east return's skid and landing registers, whose input budget leaves about 1.7 ns for the input buffer, logic and wire.
`runs/top-margins.rst` splits the worst paths of run top-rebuild and names where more margin would come from, mainly the hold delay cells on the worst path and the input buffering and row decode on the next ones.

Mutants that survive, each a listed weakness of the tests:

- in the top's draw, three with no port that can show them (`runs/top-signoff-2.rst`, `runs/top-reorder.rst`), each tried again with a directed case and explained in its unit's section of the specification:
  - bin 2's writer placing the bytes of lanes 1 and 2 in the second byte of the next word, which needs three events of one bin in one cycle, while the merge gives a bin at most two (Bins and bin writers). The wrap run already carries two bin-2 events in lanes 0 and 2, 1 and 2, and 2 and 3 at every pointer offset, and a round of one NW and one bin-2 event a row added nothing.
  - NE's room term `~slot_valid[0]` stuck at 0, which the shared reset of window and emit buffer keeps from mattering (Row input and window). Three core resets while NE's emit halves were full left it alive.
  - bit 2 of the arbiter's pointer after a SW grant, which makes the arbiter fall back to the lowest waiting stream, while the order between streams is free (Reorder). 300 returned records against the local records of all four partitions left it alive.
- in the partition's draw, one: the window's oldest live bits never reset, which the first edge inside a reset clears anyway. The event emit buffer's `room_next` stuck at 0 survived up to commit 8f1c718; the partition's own bench now checks that `syn_ready` stays high after a round while the emit buffer has room, and catches it. Four of the partition's mutants are caught by its own bench and by no port of the top (`runs/top-rebuild.rst`).

Other weaknesses, found by reading and probing the benches:

- the core applies CONTROL when the distributor loads a round's first row, which can be long before the partitions take it while their emit buffers hold the shift back (Massicot-PDU specification, Distributor). The ring run now closes a round at the merge in that time, after a CONTROL write that turns escalate-all on, and finds it escalated; a copy of the distributor that applied CONTROL when the partitions take the row fails it. The case rests on this design's latencies: the round closes four cycles after the row is loaded and six before it is taken, the write lands about two ring cycles after the node takes it (the interface allows ten after the response), and the ports show where the write landed, through two time-like pairs, but not where the close fell;

- the testbench's package states W = 5 apart from the RTL's window-depth package; they agree, and a change of W must change both;
- the top bench passes in a four-state simulation only from known start values: the generation register has no reset (Massicot-PDU specification, Resets), so every job carries an unknown generation, every return reads as stale, and the rounds are never released. The four-state check covers the control outputs after reset over ten frames, which end before the first release.

The top's starting utilization is 22.1%, not the 55% from which the freeze derived its strips, because the die is set by the SRAMs, partitions and channels, and the strips' routing bands now hold rows too. The outline is unchanged; the floorplan document names the parts of the die that a smaller one would have to take area from (Massicot-PDU floorplan, Strips and utilization).
`runs/top-strips.rst` records the floorplan change, the routed repair stage and the router's own repair in the final stage, with the trials that were not kept; `runs/top-placed-timing.rst` the RTL changes that brought placed timing within the target.
The planned size was corrected by the partition's first synthesis: the window costs only about 180 flops and 170 gates a round, so no W comes near the first estimate, and the partition is planned at about 8,700 cells at W = 5 and the design at about 57,000 (Massicot-PDU specification, Sizing parameter W).
The locked limits plan 17,500 cells for the partition, twice its first synthesis, and 40,000 for the top, and give each level a goal on die area at the outline fixed at RTL freeze (218,220 um2 for the partition, 6,448,540 um2 for the top).

RTL freeze was declared at commit 1879bf7; the outline is fixed in the floorplan scripts from it (partition core 457.24 x 456.96 um at 59.8% starting utilization, top die 2745.74 x 2348.56 um).
Later RTL changes, each with its reason from a timing or budget report: the core reset's release registers (42f9139), the distributor's delayed readies (14e8163), the reorder's one-hot lookup and parallel release scan (3fb9c4e, 0717995), the reorder's release from its own copy of the dirty bits (801cef8), and the top's scan stage registers (afa99a6). No RTL changed in runs top-rcx to top-rcx-5.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the partition against the model, the latency and four-state checks, the SRAM model's check, `signoff run` on both levels for the testbench and mutants, both levels' flow at full size through detailed routing and the routed repair, the top's final stage, the early sign-off check and the floorplan check on each placed layout, the scan shift check, equivalence, and the flow gate.
Beside the top's flow it builds the ECO's partition through its routed stage and runs on it the early sign-off check, equivalence with the patched RTL, the frozen-layout check and the scan shift check, and `signoff run` on both ECO configurations for the testbench and mutants.
It ends with a count of passed and failed steps.

Other targets:

| target | what it makes |
|---|---|
| `make pdu_quad-gds pdu_quad-abstract` | the partition's final layout, GDS and its views (LEF, Liberty per corner) |
| `make pdu_top-route` | the top through detailed routing, the partition first |
| `make LEVEL-STAGE` | one stage: synth, floorplan, place, cts, grt, route, repair, final, gds, equiv |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | both levels to GDS, then the sign-off command at each level and the project's own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, the partition budgets and flat timing, for the frozen design in `build/handoff/frozen` and with the ECO in `build/handoff/eco` |
| `make flat-timing budgets clock-report` | flat timing across the levels, the partition budgets in the four placements, clock insertion |
| `make sram-margin` | flat timing at the slow corner with the SRAMs at twice their typical delay (`SRAM_FACTOR`) |

`build/` is a link to a cache folder, made by hand and never committed.
Stages restart from the one whose inputs' content changed.

## Tools

The sign-off command `signoff` judges both levels; only its SIGNOFF PASS is a sign-off.
Synthesis, layout, simulation and equivalence run on the team's tools, whose versions and steps are listed in `tools/README.rst`; everything that names them stands in `tools/`.
The project also uses Verilator, OpenROAD (the extraction of routed wires, pictures), KLayout (GDS), Python 3 and, for `make model`, rumur.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL: `common/` wrappers and the window-depth package, `quad/` the partition, `top/` the top |
| `tb/` | the top-level testbench and the SRAM simulation model |
| `model/` | the Python reference model and the protocol models |
| `tests/` | the project's own checks: partition against the model, latency, four-state, scan shift, the SRAM model's read of a word written in the same cycle |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow library and each level's setup, floorplan, clock and ECO scripts |
| `scripts/` | CI driver, floorplan check, flow gate, GDS merge, pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan, integration notes, protocol models, design review |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | the tool layer |
