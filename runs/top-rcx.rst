====================================================
Extraction, recovery, partition budgets at the top
====================================================

Runs top-rcx to top-rcx-5 of the run table, on commits d6599ec to 8f1c718.
Setup slack is at the slow corner as the flow reads it unless a line names sign-off or flat timing.
Flow runs are at 8 threads but top-rcx-4 (6); the top's partial sign-off checks ran at 4 to 8 and its whole runs at 8 to 12.

What run top-skew left open
===========================

The top's sign-off missed setup by 0.013 ns (``e_job_ready`` to ``u_dispatcher.e_job_valid``) and recovery by 0.032 ns (``u_core_reset.stage2`` to the release register of ``g_unit_reset[17]``), while the flow's own final report read +0.098 ns; flat timing missed by 0.006 ns; lvs and levels found no passing run of the partition's GDS.

Causes found
============

* Extraction.
  The same layout, timed in the flow's session with the sign-off's SPEF in place of the flow's, read -0.03 ns on the recovery path, against +0.10 ns with the flow's own SPEF: the difference was the wires, not the timer.
  The layout tool's extraction read the clock trunk's nets 9 to 19% lighter than the sign-off's (``clknet_0_core_clk`` 0.140 against 0.166 pF, ``clknet_1_0_0_core_clk`` 0.196 against 0.214 pF), while signal nets agreed within a few per cent; so the launch clock of the recovery path came 0.2 ns later at sign-off and its capture clock 0.12 ns later.
  Giving the cut layers their resistance in the layout tool changed nothing, and neither did its options for exact extraction, coupling reach or context depth.
  OpenROAD's extractor, run on the final DEF with the same rules and the kit's per-cut resistances, gave a SPEF equal to the sign-off's net for net, in 52 s for both corners.
* lvs and levels.
  A sign-off run records the files that it read, with their checksums, only where they lie inside the project.
  The partition's run of top-skew had been given the build folder by its absolute path under the cache, so its GDS was not among its recorded inputs, and the top's run could not find it.
  Given ``build`` (the link inside the project), the partition's run records ``build/pdu_quad/6_final.gds``, and the top finds it.
  ``make signoff`` now stops when the build folder lies outside the project.

Changes
=======

* Flow (d6599ec, tools in f0c0a62): every stage that times a routed layout extracts it with OpenROAD's extractor (``flow/lib/extract.tcl``, run by ``extract_corners`` through ``EXTRACTOR``); the routed repair's useful skew also takes registers that miss recovery, and a register may get a second skew buffer in a later round.
* Top flow (fdb645f): useful skew for registers whose launched paths keep 0.3 ns, in place of 0.4 (a skew buffer adds 0.20 to 0.25 ns at ss).
* Flow (664d7c1): the top's routed repair reads the partition's output budgets from its constraints and gives the later clock to the capture registers of paths from the partitions' outputs that take more than the budget less 0.05 ns; stage stamps name the build folder's files from the folder, and the GDS is written without its time of writing, so that a rebuilt GDS keeps its checksum.

Runs
====

===============  ===================================================================  ================================================
run              change                                                               result
===============  ===================================================================  ================================================
top-rcx          commit d6599ec: the extraction and the recovery ends                 partition as before (final +0.455 as now read);
                                                                                      top final -0.042 (both corners loaded); top
                                                                                      sign-off slack +0.010 / hold +0.073, recovery
                                                                                      met; flat -0.057 on the returns' landing
                                                                                      registers; budgets 2 pins over (cor_data[23]
                                                                                      6.851 against 6.8, scan_out[2] 5.065 against 5.0)
top-rcx-2        commit fdb645f: skew room 0.3 ns                                     repair +0.105, final +0.047; sign-off slack
                                                                                      +0.099 / hold +0.073; flat +0.033; budgets the
                                                                                      same 2 pins over (6.851, 5.067)
top-rcx-3        commit 664d7c1: budgets steer the skew                               repair +0.015, final +0.021 / hold +0.073; flat
                                                                                      +0.007 / +0.073; every pin within its budget;
                                                                                      sign-off: see below
top-rcx-4        useful skew keeps port registers within 0.45 ns of the mean arrival  repair +0.096, final +0.067 / hold +0.071; flat
                 (trial of the working tree, landed with top-rcx-5)                   +0.053 / +0.071; budgets within; sign-off
                                                                                      clocks, slack (+0.120 / +0.071) and electrical
                                                                                      pass, antenna fails on the same net as top-rcx-3
top-rcx-5        commit 8f1c718: as top-rcx-4, and one partition input                repair +0.096, final +0.067 / hold +0.071; flat
                 (``u_quad_ne/syn_data[3]``) routed on met4 and met5                  +0.053 / +0.071; budgets within; sign-off: see
                                                                                      below
===============  ===================================================================  ================================================

The partition's layout did not change in these runs: its stages up to the final database gave the same figures, and its views changed only by the new extraction.
On top-rcx the top's placement came out at +0.315 ns, against -0.683 ns in top-skew, with the partition's views of the new extraction; the routed repair then met the same returns' landing paths as before.
The top of top-rcx-2 was begun again by ``make signoff`` after the flow's scripts had changed in the working tree; that run was stopped before any sign-off check, and its layout is not the one recorded above, which came from the build of commit fdb645f alone.
The flow reads the port paths with both corners loaded, which chose another reference register than the sign-off at one corner: on top-rcx the returns' landing path read -0.042 ns in the flow's final report, +0.021 ns in a session with the slow corner alone, and +0.010 ns at sign-off.

Sign-off of top-rcx-3
=====================

``make signoff`` on the build of commit 664d7c1:

* partition: SIGNOFF PASS, 28 checks, with the figures of run top-skew unchanged (setup +0.521 ns, hold +0.078 ns, 3.88 mW); its GDS is the same, byte for byte, in every later run of this record.
* top: 28 checks passed, among them slack (setup +0.073 ns, hold +0.073 ns, recovery met), lvs (the partition taken as passed in its own run) and levels; three failed:

  - clocks: port skew 0.585 ns against at most 0.5, ``u_reorder_logic.u_return.skid_beat[2]`` at 5.823 ns against a mean of 5.238 ns, 13 of 296 port registers over: the useful skew of the routed repair had moved port registers' clocks past the limit;
  - antenna: one net, into ``u_quad_ne/syn_data[3]``, 618.8 times the gate area on met3 against 400. The partition's abstract gives that input's gate area on met4, where its own wiring reaches the gate; the router's check counts the gate there alone and passed the net, while sign-off's check counts it on met3 as well;
  - record: synthesis now gives 22,277 cells (the partition's views, written from the new extraction, time the top's synthesis differently) and the power 175.1 mW, against 22,856 and 159.2 recorded.

* flat timing: func slow +0.007 ns, fast +1.902; hold +0.073 ns; shift +4.534 / +0.073 ns.
* ``make budgets``: every timed pin of every instance within its budget.
* The clean-clone run of ``.ci/run`` on commit 664d7c1 passed 20 of 20 steps in 1,895 s, with this sign-off running beside it.

The port-skew miss led to top-rcx-4, whose useful skew leaves a port register alone once one more buffer (0.25 ns) would take its clock past 0.45 ns after the mean; the antenna miss to top-rcx-5.

Sign-off of top-rcx-5
=====================

On the build of commit 8f1c718, with the partition's run of top-rcx-3 beside it (the partition's GDS is the same file, byte for byte):

* top, ``signoff run signoff/pdu_top.toml --record`` from a second working tree of the repository: SIGNOFF PASS, 29 checks; lock was not applicable there, since that tree had no locked files beside it to compare, and the record took this run's figures (``runs/signoff.csv``).
  Setup +0.119 ns, hold +0.071 ns, 175.0 mW, cell area 477,700 um2, 22,277 cells at synthesis; clocks, antenna, lvs (the partition taken as passed in its own run), levels and drc pass.
  ``signoff lock`` passed in the main tree on the same commit.
* flat timing: func slow +0.053 ns, fast +1.897; hold +0.071 ns; shift +4.534 / +0.071 ns.
* ``make budgets``: every timed pin of every instance within its budget.
* ``make clock-report``: at ss, top registers 5.239 ns mean (5.014 to 5.754), partitions' registers 5.302 to 5.403 ns means, spread over all registers 0.740 ns; at ff 1.918 ns, 1.948 to 1.985 ns, spread 0.273 ns; ``ring_clk`` 0.748 / 0.285 ns.
* scan shift: 23 of 23 chains; latency check 16 of 16; four-state check passed.
* top, the same whole run from the main tree, after the record: SIGNOFF PASS, 31 checks (lock and record pass); setup +0.119 ns, hold +0.071 ns (func: ss +0.119 / +0.309, tt +1.241 / +0.162, ff +1.925 / +0.071; shift: ss +4.534 / +0.448, ff +7.689 / +0.071), static IR drop 0.37% (6.6 mV), 0 DRC and 0 router violations, port skew 0.437 ns, 43,101 placed cells, sign-off's utilisation figure 67.4%, die 6,448,535 um2, core 6,291,353 um2.
