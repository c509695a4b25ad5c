===================================
Both levels: second whole sign-off
===================================

``make signoff`` first at commit 49cdb71, then again at 6e17f01 on the same layouts (6 threads for the sign-off runs; the layouts were those of runs top-reorder and its partition, built at 8 threads), on the RTL with the reset release registers, the delayed row handshake and the reorder's one-hot lookup.
Excerpts of both runs are in ``runs/excerpts/``; figures of the partition in ``runs/signoff.csv``.

Partition
=========

SIGNOFF PASS, 28 checks: setup +0.455 ns and hold +0.098 ns at the worst corners in both modes, 3.80 mW, IR drop 0.02%, no DRC or router violation, mutants 96.7% / 95%, lines 99.3%, branches 99.0%.

Top
===

SIGNOFF FAIL, 25 checks passed.

* lvs and levels failed only on their pending rows: the proof of the partition inside the top's LVS and the levels check now pass, because the partition's own run lay in the same build folder.
  The rows are removed.
* record failed on figures that the RTL change moved (setup slack, power, cell area, timed and excepted endpoints); they were renewed with ``--record`` on the same build.
* slack: setup -1.685 ns at ss in func, 224 of 14,698 endpoints, 34.58 ns in all; hold +0.053 ns at ff.
  The worst path launches from ``u_bin_writer4.pointer[0]`` on a leaf that the routed tree reaches 1.2 ns after the SRAM's clock pin, and its last driver, a small inverter, takes 1.84 ns on the long wire to the chip select of ``u_bin4``.
* electrical: 454 pins over the 0.5 ns slew limit at ss (86 at tt, 32 at ff), worst 1.846 ns on that same wire; no load miss.
* clocks: clock-pin slew 171 ps at tt on 10 of 6,034 register pins (limit 150 ps).

Setup slack per corner, func / shift, ns: ss -1.685 / +2.282, tt +1.111 / +5.591, ff +1.808 / +7.031.
Hold slack, both modes: ss +0.328, tt +0.142, ff +0.053.
Power 173.4 mW (126.2 mW of it in the SRAMs), static IR drop 0.39%, DRC 0, router violations 0, wire 5.23 m.

Project checks of the same run
==============================

* Flat timing across both levels (each level's final netlist and SPEF): func slow setup -1.408 ns, TNS -52.29 ns, 293 endpoints; func fast hold -0.006 ns on one input path (``n_syn_data[58]`` into ``u_distributor.beat_data[58]``); shift slow +2.184 ns, shift fast hold -0.006 ns on the same path.
* Partition budgets in the four placements: 250 pin figures over, worst ``u_quad_sw/scan_in[1]`` 7.13 ns against 3.0 ns.
* Clock insertion at ss (``make clock-report``): top registers 4.95 to 5.95 ns (mean 5.18), partition registers 4.71 to 4.98 ns, SRAM clock pins 5.01 to 5.95 ns; skew over all 17,261 register pins 1.233 ns.
  At ff: 1.72 to 2.12 ns, skew 0.404 ns.
* Scan shift on the final netlists: every chain of both levels passes (21 chains at the top, 4 in the partition).
* Latency 9 cycles (bound 11), four-state check pass.

Mutant survivors
================

The top's default draw left four survivors at this commit (27 of 30 caught after the two new tests below, 20 of 20 in control logic; the run above counted 90% / 95% before them).
The testbench then gained two tests: isolated pairs on both diagonals at every offset, which set each correction bit of all four partitions and catch ``read_data[63]`` stuck at 0 in the NE correction emitter's buffer, and rounds of local records from three partitions without returns, which catch the inverted constant of the arbiter's rotate pointer after a SW grant.
Three survive, with no test at the ports that can show them:

* ``pdu_bin_writer.sv``: the third-lane term of the next mask stuck at 0.
  It matters only with three events for one bin in one cycle, and the merge gives a bin at most two a cycle.
* ``pdu_quad.sv``: ``~slot_valid[0]`` stuck at 0 in the room term.
  ``slot_valid[0]`` is low only in the first W rounds after a reset, when the emit buffers are empty and both rooms are 1.
* ``pdu_reorder_local.sv``: ``skid_valid`` never reset.
  The unit's reset stays low for at least two clock edges, at which ``landing_valid`` is held at 0, so the next state clears ``skid_valid`` anyway; a test with a reset while the skid is full passes with the mutant.

A draw with ``--seed 2`` (before the new tests) gave 28 of 30 and 17 of 20; its survivors are of the same kinds (registers that the next edge inside a reset clears, a presence signal bounded only loosely by the interface, and timing-only changes), and it was not run again after the tests.

Repeated at 6e17f01
===================

``make signoff`` was run again on the same build at commit 6e17f01, after the testbench's new tests, the renewed record figures, the corrected pending rows and the flat-timing target's verdict.
The partition gave SIGNOFF PASS again with the same figures (mutants 96.7% / 95%; its survivors this time a window register that is never reset and an emit buffer's room term stuck at 0, both inside the 4 of 30 and 6 of 20 that the bars allow).
The top gave SIGNOFF OPEN: 28 checks passed, and slack, electrical and clocks are open on their pending rows with the figures above; mutants 93.3% (the two survivors above) and 100% in control logic.
Flat timing, budgets and the clock report gave the figures above; the flat-timing target now fails on its miss, which ``signoff/pending`` lists under ``flat_timing``.
The excerpts in ``runs/excerpts/`` are of this run.
