# Massicot-PDU

Massicot-PDU is the surface-code predecoder and residual-event dispatcher of one distance-23 logical qubit, in sky130hd at 110 MHz.
A round of 528 stabilizer bits arrives on the north port every 1 us.
Four copies of one hardened partition (`pdu_quad`) form detection events over a window of W = 5 rounds and cancel isolated pairs.
The top (`pdu_top`) merges the residual events into eight bin SRAMs, sends clusters to the global decoder on the east port, and releases local and returned corrections in round order on the south port.
A register ring on the west port, on its own 20 MHz clock, sets the cancel rules and reads the status.

![Routed top: the 2 x 2 partition block with its four bin SRAMs beside it, and two rows of three SRAMs below](doc/figures/pdu_top_layout.png)

The picture is the routed top of run top-return-2 (commit fe3321e), drawn by `scripts/layout_picture.tcl`; the ECO has the same top layout.

## Status

The frozen design is signed off at commit fe3321e.
In run top-return-2, `make signoff` on a clean clone of that commit rebuilt both levels and the hook ECO to GDS, ran the sign-off command on the four configurations and ran the project's own checks.

Each configuration was then run again with `--release` on the same build, from the project's working tree at commit ce3050a with only documents changed beside it, so that the lock check could compare the locked files (run top-return-3).

| configuration | run top-return-2 (`make signoff`) | run top-return-3 (`--release`) |
|---|---|---|
| `signoff/pdu_quad.toml`, the frozen partition | SIGNOFF PASS, 28 checks (lock n/a) | SIGNOFF PASS, 29 checks |
| `signoff/pdu_top.toml`, the frozen top | SIGNOFF PASS, 30 checks (lock n/a) | SIGNOFF PASS, 31 checks |
| `signoff/pdu_quad_eco.toml`, the partition after the hook ECO | SIGNOFF PASS, 29 checks (lock n/a) | SIGNOFF PASS, 30 checks |
| `signoff/pdu_top_eco.toml`, the top with the ECO's partitions | SIGNOFF OPEN, 30 passed, frozen open (the command's fault, row `pdu_top_eco:frozen`) | SIGNOFF FAIL, 31 passed, frozen failed: under `--release` no item may be open |

The ECO's top is open on its frozen check alone, which is a fault of the command (row `pdu_top_eco:frozen`): the ECO's top layout is the frozen one, byte for byte, and the check stops with 'frozen.start is the final layout itself'. The ECO is therefore not signed off by the command. `make eco-checks` stands in for that check with a byte comparison of the two top DEFs and `scripts/check_frozen_layout.py` (pins and the placement of all 14 macros), and every other check of the ECO's top passed.
Release 1.2 (commit eb945b3, tag release-1.2 where tags are kept) was the last signed-off state before these commits (`runs/release-1.2.rst`); releases 1.0 (commit bb13823) and 1.1 (commit cbfefa8) also still build from their commits.

The commits after release 1.2 mend the reorder, so that the top takes one round every 110 cycles with local and returned records up to the specification's bound (`runs/top-rate.rst`), and close the relaid top's timing (`runs/top-return.rst`).

- Records to dirty words always take the reorder's read port, where the release took an edge after three held edges and lost an issue cycle whenever every waiting record went to a dirty word.
- A release ends at the edge of its last read, its round-end record follows the last word down the read pipeline, and the next slot's view is ready to take over at that edge, where the read port idled about five edges between two releases.
- The bound for the sustained rate is 109 local and returned records a round, because each record needs an edge of the write port and one of the read port and 110 would need every edge of both (Massicot-PDU specification, Budgets, Throughput).
- `tests/rate_check.py` draws the events anew every round, measures at the north port on seeds 1 to 8 of records spread over all 92 reorder words and confined to 8, and fails above 110 cycles: 113.6 / 111.7 cycles on the RTL of release 1.2, 109.77 / 109.03 now. The protocol models hold the new release (`make model`).
- Every return beat lands in an input register beside the east pins, with no logic in front of it, and moves to a landing register or one of two skid registers behind it at the next edge (Massicot-PDU specification, Reorder). The relaid top had missed setup at ss by 0.224 ns on the east return's inputs alone, which ran through the skid select into enable flops with 0.85 ns of setup and carried hold delay; it now meets +0.136 ns at sign-off.
- The final stage fills metal holes under the kit's minimum hole area, since the router has that rule for met1 and met2 alone and left one on met4 (m4.7) on the first layout with the input register.

The top was laid out again by new runs on the frozen outline, since synthesis restructures far beyond the reorder; no ECO of the top's routed database was written.
The partition is unchanged since release 1.2.
No level draws metal fill; fill and the density check are left to chip integration.

| figure | release 1.2, frozen | now, frozen (run top-return-2) | now, ECO |
|---|---|---|---|
| top die, aspect | 2745.74 x 2348.56 um (6.449 mm2), 1.17 | the same | the same |
| top starting / placed utilization | 22.1% / 34.7% | 23.0% / 36.6% | the same |
| top cells at synthesis / after routing | 22,485 / 44,322 | 23,844 / 45,976 | the same |
| partition setup / hold | +0.521 / +0.078 ns | +0.521 / +0.078 ns | +0.114 / +0.083 ns |
| top setup / hold | +0.190 / +0.056 ns | +0.136 / +0.050 ns | +0.136 / +0.050 ns |
| flat setup / hold | +0.075 / +0.056 ns | +0.136 / +0.061 ns | +0.113 / +0.066 ns |
| clock insertion at ss, top / partition registers (mean) | 4.752 / 4.912 to 4.926 ns | 4.755 / 4.798 to 4.811 ns | 4.755 / 4.829 to 4.842 ns |
| power, partition / top | 3.88 / 173.3 mW | 3.88 / 175.6 mW | 3.90 / 175.5 mW (hook rule on) |
| workload round time | 103 cycles | 104 cycles | 104 cycles (hook rule on) |

The hook ECO adds the diagonal space-time pair to the partition's cancel rule (Massicot-PDU specification, Cancel rule), enabled by CONTROL bit 2, which is off at reset.
It is a scripted stage on the frozen partition's routed database (`flow/pdu_quad/eco.tcl`, `scripts/eco_patch.py`): the patched RTL is synthesized, its changed cones are brought into the database, and the new cells are placed among the locked frozen cells and routed incrementally.
It added 1,665 cells, 1,530 of them from the patch with one scan flop among them, the rest repair buffers, a diode and the input buffer of `rule_enable[2]`, and removed, resized or moved no frozen cell; 720 register pins of the emit buffers and the window's live bits were reconnected.
Pins, pin order, outline and the placement of all SRAMs and partitions are unchanged (`scripts/check_frozen_layout.py`), and the ECO's netlist is proved equal to the patched RTL.
The touched cells are listed by name in `build/eco/pdu_quad/eco_changes.txt`, made by `scripts/eco_changes.py`.
The ECO's top is the frozen top, byte for byte, with the ECO partition in its four placements.

| ECO change to the partition | cells |
|---|---|
| added, logic (patch, repair buffers, a diode, the input buffer of `rule_enable[2]`) | 1,664 |
| added, scan flop `u_row_input.incoming_rules[2]` | 1 |
| removed, resized or moved frozen cells | 0 |
| fill cells replaced | 2,081 removed, 1,060 added |
| top instances with the new partition (`u_quad_nw`, `u_quad_ne`, `u_quad_sw`, `u_quad_se`) | 4 |

Figures below come from run top-return-2; `runs/table.rst` gives the commit of each run, excerpts of the sign-off reports are in `runs/excerpts/`, recorded figures in `runs/signoff.csv`.

| target (specification) | limit | frozen | ECO |
|---|---|---|---|
| sustained round time at 200 residual events | 110 cycles | 104 cycles | 104 cycles (hook rule on) |
| the same with 109 returned records a round, spread over all reorder words / in 8 words, largest of 8 seeds (`tests/rate_check.py`) | 110 cycles | 109.77 / 109.03 cycles | the same, on the ECO's sources |
| isolated residual event to its bin SRAM | 11 cycles | 9 cycles | 9 cycles |
| partition setup / hold, all corners, both modes | >= 0 ns | +0.521 / +0.078 ns | +0.114 / +0.083 ns |
| partition static IR drop (share 1.0%), power | pass | pass, 3.88 mW | pass, 3.90 mW (hook rule on) |
| partition DRC, LVS, router violations, antenna | 0 | 0, pass, 0, 0 | 0, pass, 0, 0 |
| top setup / hold, all corners, both modes | >= 0 ns | +0.136 / +0.050 ns | +0.136 / +0.050 ns |
| top static IR drop (share 2.0%), DRC, LVS, antenna, routing | pass | pass, 175.6 mW (SRAM power estimated) | pass, 175.5 mW (hook rule on) |
| flat setup across both levels, func, slow / hold, fast | >= 0 ns | +0.136 / +0.061 ns | +0.113 / +0.066 ns |
| partition port budgets in all four placements | within budget | every timed pin within | every timed pin within |
| mutants, all / control (each level's own bench, binding at a release) | 85% / 70% | partition 86.7% / 85.0%, top 90.0% / 95.0% | partition 90.0% / 85.0%, top 90.0% / 95.0% |
| scan shift through every chain | all chains | 23 of 23 | 23 of 23 (partition chain 1 one flop longer) |
| placed setup at ss, partition / top | within 5% of the period (-0.45 ns) | partition +0.765 ns, top +0.420 ns | the ECO's own global route, see below |
| SRAM paths at twice the typical macro delay, from / into the SRAMs (estimate) | >= 0 ns | +1.212 / +0.033 ns (`make sram-margin` on run top-return-2's build) | the same top |
| partition cells at synthesis, W = 5 | 17,500 (limit; corrected estimate about 8,700, first estimate about 21,000) | 8,632 | 9,554 |
| design cells (four partitions and the top, without SRAMs) | about 57,000, corrected estimate (first estimate about 104,000) | 58,372 (4 x 8,632 + 23,844) | 62,060 (4 x 9,554 + 23,844) |
| top cells (synthesis, without SRAMs and partitions) | 40,000 (limit; estimate about 20,000) | 23,844 | 23,844 |
| die area, partition / top | 218,220 / 6,448,540 um2 (goal) | 218,219 / 6,448,535 um2 | the same |
| die area | at most 7 mm2 | 6.45 mm2 (2745.74 x 2348.56 um) | the same |
| partition outline, aspect | 1:1 to 1.4:1 | 466.44 x 467.84 um | the same |
| channels between partitions | at most 25 um | 20.24 um | the same |
| partition utilization after routing, taps included | sign-off limits | 67.4% | 72.0% |
| top utilization at the start | 55% | not met: 23.0% of the placeable rows at the floorplan, 36.6% after placement (floorplan check, limit 70%). Three outlines derived from 55% (49.4%, 55.0%, 54.9%) did not close (`runs/top-outline.rst`); the frozen outline is the best one that closed. Listed in `signoff/pending` | the same |

The ECO is judged at its global route like any other run: there its new cells are still at their synthesized sizes and its wires estimated, and setup reads -1.551 ns with an overflow of 355 (the frozen partition's own global route read 609); the routed ECO meets timing after one repair round (`runs/eco-placed.rst`).

Closed: the specification and interface documents, the protocol models (`make model`), the reference model and the partition's comparison with it at W = 2, 4 and 5 with the hook rule on and off, the RTL of both levels and the hook patch, the testbench with its twelve runs, the reset and test-mode bench with three, and the partition's own bench, each with the hook cases after the ECO, the mutation and coverage checks at both levels, frozen and ECO, the latency bound, the four-state check, the SRAM model's check of a read in the cycle of a masked write (the macro itself stays a known limitation), the scan shift check of every chain, equivalence of every final netlist with its RTL, the floorplan check at both levels, the sign-off of the frozen partition, the frozen top and the ECO's partition (SIGNOFF PASS in runs top-return-2 and top-return-3), the ECO's top apart from the command's frozen check, flat setup and hold in both modes across both levels, frozen and ECO, the SRAM paths at twice the typical macro delay, the partition budgets in all four placements, the review of the hook change (Massicot-PDU design review, H1 to H6), the ECO testbench's workload with the hook rule on and its held-shift case in both directions, the mends of the top's RTL in release 1.2 and the reorder's rate at the record bound with their checks, the placed setup targets of both levels, the hand-off views of both levels, frozen and ECO (`make handoff` on run top-return-2's build), the derivation of an outline from 55% with its three attempts recorded (not closed, listed as open).

Open:

- the ECO top's frozen check, a fault of the command: the ECO's top layout is the frozen one, and the check stops with 'frozen.start is the final layout itself' (row `pdu_top_eco:frozen`, tried again with command version 1.6d on this layout with the same result); `make eco-checks` stands in with a byte comparison and `scripts/check_frozen_layout.py top`;
- `top_start_utilization` in `signoff/pending`, a project row that no sign-off check reads: the top starts at 23.0% of its placeable rows, against 55%; three outlines derived from 55% did not close, and the routed repair's run-away on the first of them (49.4%) was not mended (`runs/top-outline.rst`);
- the SRAM write paths keep only +0.033 ns at twice the typical macro delay (release 1.2: +0.214 ns); they pass, but the figure rests on the SRAMs' typical view and is an estimate;
- the hook rule assumes a syndrome schedule that integration must confirm before enabling it (Massicot-PDU specification, Known limitations);
- the router has no minimum hole area for met3 and met4, and the final stage fills such holes after routing (one on the current top); a hole that the fill cannot close stops the stage.

Mutants that survive, each a listed weakness of the tests:

- in the top's draw, four, none of them given a new test in this change:
  - bin 2's writer placing the bytes of lanes 1 and 2 in the second byte of the next word, which needs three events of one bin in one cycle, while the merge gives a bin at most two (Bins and bin writers). The wrap run already carries two bin-2 events in lanes 0 and 2, 1 and 2, and 2 and 3 at every pointer offset, and a round of one NW and one bin-2 event a row added nothing (`runs/top-signoff-2.rst`, `runs/top-reorder.rst`).
  - NE's room term `~slot_valid[0]` stuck at 0, which the shared reset of window and emit buffer keeps from mattering (Row input and window). Three core resets while NE's emit halves were full left it alive.
  - bit 2 of the arbiter's pointer after a SW grant, which makes the arbiter fall back to the lowest waiting stream, while the order between streams is free (Reorder). 300 returned records against the local records of all four partitions left it alive.
  - the skid-valid bit of the reorder's local stream 0 without its reset, which the first edge inside a reset clears anyway (Resets). The mutant keeps the bit's next-state logic, which loads 0 while the landing register is held empty, and the reorder's reset always spans clock edges, since it is released at the third edge after `core_rst_n` rises. A probe on a scratch copy built as the draw builds it found the skid full at 12 of 14 core resets placed in a burst of local records from all four partitions, and cleared at the first edge inside each; the same resets failed a copy whose skid keeps its beat through the reset. The case was not added, because the top testbench is locked.
- in the partition's draw, frozen and ECO, one: the window's oldest live bits never reset, which the first edge inside a reset clears anyway. By the top bench alone, which binds at a release, the frozen partition scores 86.7% / 85.0% (all / control) and the ECO partition 90.0% / 85.0%; the partition's own bench catches the others. In the frozen draw the top bench misses one more mutant than in release 1.2's, the correction emitter's more-than-one test stuck true, which sends an extra beat without a record and shows only in the partition bench's beat check. In the ECO's draw both cancel-stage mutants are caught by the top bench's hook cases.

Other weaknesses, found by reading and probing the benches:

- the round-time check (`tests/rate_check.py`) runs one decoder that answers jobs in order as fast as it can, with 109 returned records a round and no local records, no back-pressure on the east job or south ports, no ring traffic and no reset; its 200 events a round are drawn anew each round so that no pair is cancelled, and at that density every bin-round crosses, so no contained job is sent; at 110 records a round the reorder's read port needs every edge and the figure moves with the backlog, so 109 records are judged; the figure is the mean at the north port over rounds 15 to 45, the largest of seeds 1 to 8 for each spread, and its margin is 0.23 cycles on the spread load; each of its 16 simulations compiles the RTL in a build folder of its own (about 3.7 GB in all);
- the early-return check judges that a return waits in the reorder from `e_cor_ready` at the port, covers one contained job in bin 0, and needs the reorder to hold returns back under local records for about three edges; a much faster return path would fail its cases as not set up rather than test the rule;
- the ring-reset check joins the ring node and the control core in its own bench, not at `pdu_top`, models the crossing by wire delays without metastability, and does not check the order of the values that the core takes;
- of the interface's bounds added in release 1.2, the default CONTROL within 10 ring cycles of a ring reset is measured by the ring-reset check (6.9 ring cycles at most), and the low `n_syn_ready` after a faulty beat 8 and the ring's answer within 8 ring cycles were read in the RTL; the bounds on `syn_ready`, the round boundary and close, and the counters' delay were neither read through in full nor measured by any test;

- the core applies CONTROL when the distributor loads a round's first row, which can be long before the partitions take it while their emit buffers hold the shift back (Massicot-PDU specification, Distributor). The ring run now closes a round at the merge in that time, after a CONTROL write that turns escalate-all on, and finds it escalated; a copy of the distributor that applied CONTROL when the partitions take the row fails it. The case rests on this design's latencies: the round closes four cycles after the row is loaded and six before it is taken, the write lands about two ring cycles after the node takes it (the interface allows ten after the response), and the ports show where the write landed, through two time-like pairs, but not where the close fell;
- the partition's own bench counts the hook guards by round but not by site, and asserts its edge and corner cases only through its sweep; its counts of held shifts in which the hook enable rose and fell run in the coverage and mutant groups only, since the bench group runs the top bench;
- the ECO's workload runs with the hook rule on, but at its error rates the rule changed none of its 164 decisions, so the ECO's power holds the hook logic's switching and no cancelled hook pair; the ECO configurations no longer run the workload with the hook rule off (the frozen ones do);
- the ECO's patch generator joins the frozen pairs' results to the layout's register inputs by simulation; the equivalence check of the ECO's netlist with the patched RTL, not the generator, is what proves the join;
- the testbench's package states W = 5 apart from the RTL's window-depth package; they agree, and a change of W must change both;
- the top bench passes in a four-state simulation only from known start values: the generation register has no reset (Massicot-PDU specification, Resets), so every job carries an unknown generation, every return reads as stale, and the rounds are never released. The four-state check covers the control outputs after reset over ten frames, which end before the first release.

The top's starting utilization is 23.0%, not 55%, because the die is set by the SRAMs, partitions and channels, and the strips' routing bands hold rows too. The floorplan document derives an outline from 55% and gives the placed utilization that repair is allowed (Massicot-PDU floorplan, Placed utilization and Outline from 55%); `runs/top-outline.rst` records the three outlines that were built from it, where the area that placement adds goes, and why none closed.
`runs/top-strips.rst` records the floorplan change, the routed repair stage and the router's own repair in the final stage, with the trials that were not kept; `runs/top-placed-timing.rst` the RTL changes that brought placed timing within the target.
The planned size was corrected by the partition's first synthesis: the window costs only about 180 flops and 170 gates a round, so no W comes near the first estimate, and the partition is planned at about 8,700 cells at W = 5 and the design at about 57,000 (Massicot-PDU specification, Sizing parameter W).
The locked limits plan 17,500 cells for the partition, twice its first synthesis, and 40,000 for the top, and give each level a goal on die area at the outline fixed at RTL freeze; the ECO's configurations have the same limits.

RTL freeze was declared at commit 1879bf7; the outline is fixed in the floorplan scripts from it (partition core 457.24 x 456.96 um at 59.8% starting utilization, top die 2745.74 x 2348.56 um).
Later RTL changes, each with its reason from a timing or budget report: the core reset's release registers (42f9139), the distributor's delayed readies (14e8163), the reorder's one-hot lookup and parallel release scan (3fb9c4e, 0717995), the reorder's release from its own copy of the dirty bits (801cef8), and the top's scan stage registers (afa99a6).
Release 1.2 mends three faults of the top (b9d96c1, e7c97de), which the frozen design and the ECO share, so the top was laid out again; the reorder's rate at the record bound (406ad1e, bce7c11, b4f71e1, 2b9bddc) and the east return's input register (a3c8dad) laid it out again after that. The partition's RTL has not changed in either. The hook change stands in `eco/hook_rtl.patch`, with the bench, model and check changes in the other patches of `eco/`.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the reference model's self-test, the partition against the model, the latency and four-state checks, the SRAM model's check, the top's round time with returned records, early returns and ring reset at CONTROL's capture (the first two also on the ECO's sources), `signoff run` on both levels for the testbench and mutants, both levels' flow at full size through detailed routing and the routed repair, the top's final stage, the early sign-off check and the floorplan check on each placed layout, the scan shift check, equivalence, and the flow gate.
Beside the top's flow it builds the ECO's partition through its routed stage and runs on it the early sign-off check, equivalence with the patched RTL, the frozen-layout check and the scan shift check, and `signoff run` on both ECO configurations for the testbench and mutants.
It ends with a count of passed and failed steps.
On a clean clone of commit 3a3b4ea it took about 18 minutes with the machine's 15 cores and left about 17 GB under `build/`, so it needs at least that much free disk; a full disk stops the layout steps.

Other targets:

| target | what it makes |
|---|---|
| `make pdu_quad-gds pdu_quad-abstract` | the partition's final layout, GDS and its views (LEF, Liberty per corner) |
| `make pdu_top-route` | the top through detailed routing, the partition first |
| `make LEVEL-STAGE` | one stage: synth, floorplan, place, cts, grt, route, repair, final, gds, equiv |
| `make model` | the protocol models (outside CI; needs the `rumur` package) |
| `make signoff` | both levels and the ECO to GDS, then the sign-off command on all four configurations and the project's own checks |
| `make eco` | the hook ECO: the patches of `eco/` on a copy of the sources, the ECO's partition from the frozen routed database, and the top with it, in `build/eco` (`ECO_TARGETS` narrows it) |
| `make eco-checks` | the project's checks on the ECO: equivalence, flat timing, budgets, clock report, frozen-layout check, changed-cell list, scan shift, latency, four-state, round-time, early-return and ring-reset checks |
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
| `tests/` | the project's own checks: partition against the model, latency, four-state, scan shift, the SRAM model's read of a word written in the same cycle, the top's round time with returned records, early returns, a ring reset at CONTROL's capture |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow library and each level's setup, floorplan, clock and ECO scripts |
| `scripts/` | CI driver, floorplan check, flow gate, GDS merge, pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, floorplan, integration notes, protocol models, design review |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | the tool layer |
