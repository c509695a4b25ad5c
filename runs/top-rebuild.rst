===========
Top rebuild
===========

Run top-rebuild builds commit 8f1c718, the commit of run top-rcx-5, from an empty build folder at 8 threads with ``make signoff``, and then runs the SRAM margin check of commit 888b8b9 on the same layouts.
No flow file changed between the two commits; the later commits add the check, a picture and records.

Flow
====

Both levels went from the RTL to GDS in about eight minutes of stage time (partition 51 s, top 416 s), and every stage gave the figures of run top-rcx-5:

===========  =========================================  =========================================
stage        pdu_quad (WNS / TNS / hold, ns)            pdu_top (WNS / TNS / hold, ns)
===========  =========================================  =========================================
place        +0.765 / 0 / +0.064                        +0.315 / 0 / +0.040
cts          +0.518 / 0 / +0.100                        -0.035 / -0.08 / +0.022
grt          +0.429 / 0 / +0.106                        -0.052 / -0.05 / +0.102
route        +0.455 / 0 / +0.104                        -0.360 / -4.36 / +0.097
repair       +0.455 / 0 / +0.104                        +0.096 / 0 / +0.071
final        +0.455 / 0 / +0.104                        +0.067 / 0 / +0.071
===========  =========================================  =========================================

The partition's fast timing view gives ``evt_valid`` a clock-to-output of 0.97 to 1.99 ns over its table, against 2.79 to 6.31 ns in the slow view: each view is written in a session that loads its corner alone.

Sign-off
========

* ``signoff run signoff/pdu_quad.toml``: SIGNOFF PASS, 28 checks.
  Setup / hold in ns, func: ss +0.521 / +0.327, tt +1.705 / +0.152, ff +2.130 / +0.078; shift: ss +14.44 / +0.327, tt +17.02 / +0.152, ff +18.11 / +0.078.
  3.88 mW; mutants 90.0% of all and 85.0% of control logic, with two survivors (below).
* ``signoff run signoff/pdu_top.toml``: SIGNOFF PASS, 31 checks.
  Setup +0.119 ns, hold +0.071 ns, 175.0 mW, 22,277 cells at synthesis, the same figures as top-rcx-5; mutants with the three survivors that the README lists.
* Flat timing: func slow +0.053 ns, fast +1.897 ns, hold +0.071 ns; shift +4.534 / +0.071 ns.
* ``make budgets``: every timed pin of every instance within its budget.
* ``make clock-report``: at ss, partition alone 2.079 ns mean insertion, skew 0.163 ns; top registers 5.239 ns, partitions 5.302 to 5.403 ns, spread 0.740 ns; at ff 0.755 ns alone, and 1.918 ns and 1.948 to 1.985 ns in the top.
* Scan shift 23 of 23 chains, latency 16 of 16 (9 cycles), four-state check passed.

SRAM margin
===========

``make sram-margin`` (commit 888b8b9) on these layouts, flat at the slow corner with the SRAMs' delays and setup checks at twice the typical view: +1.007 ns on the worst path from a read port (``u_bin2.u_macro`` to the dispatcher's ``bin_data[89]``) and +0.208 ns on the worst path into an SRAM's pins.
At the constraints' 1.1 times the same sessions read +1.373 and +0.300 ns.
With ``SRAM_FACTOR=5`` the check failed as it should, at -0.330 and -0.101 ns.
The first top layout had read -0.04 ns on the read path at twice the typical delay.

Partition mutant survivors
==========================

On commit 8f1c718 the partition's draw left two survivors:

* ``pdu_window.sv``: the oldest slot's live bits never reset.
  The window's clock gates stay open in reset, and the next live bits come from the raw events, which reset clears, so the register is cleared at the first edge inside the reset; no port can show the mutant while the reset lasts an edge.
* ``pdu_emit_buffer.sv``: the event buffer's ``room_next`` stuck at 0.
  The partition then lowers ``syn_ready`` for one cycle after row 12 although its emit buffer has a free half, which the distributor's own gap between rounds hides at the top's ports.

The specification now states that ``syn_ready`` stays high after row 12 while at most one decided round has yet to leave both output ports whole (Massicot-PDU specification, Row input and window), and the partition's own bench checks it at its ports and fails if the check never arms (commit fd78406).
On a copy of the RTL with ``room_next`` tied to 0 the check failed in the first round that decides a valid round.
The same commit also read the partitions' ports from the top bench by hierarchical names; sign-off's design check refused that (44 places where the bench reaches inside the design), and its gate-level, activity and mutant runs could not build the bench, so the top of that commit gave SIGNOFF FAIL and the partition SIGNOFF FAIL on the design check.
Commit de77bee took the check out of the top bench again.

Sign-off of commit de77bee
==========================

``make signoff`` on the same layouts, which no commit since 8f1c718 changed:

* partition: SIGNOFF PASS, 28 checks, with the figures above.
  Mutants 96.7% of all (29 of 30) and 100% of control logic (20 of 20, one proved equivalent); ``room_next`` stuck at 0 is caught, and the window's live bits never reset is the one survivor.
  By the top bench alone, which binds at a release, 86.7% and 85.0% (bars 85% and 70%): the partition's own bench alone catches four mutants of all (an output queue's data bit, a correction slot's occupied bit, two terms of the correction emitter's last mark) and three of control (the correction emitter's last mark, the rule enables' load at the round end, and ``room_next``).
* top: SIGNOFF PASS, 31 checks, with the figures of top-rcx-5; mutants 93.3% and 95.0%, the same three survivors.
* Flat timing, budgets, clock report, scan shift (5 and 23 chains' checks), latency (16 of 16) and the four-state check as above.

The top bench and the partition's mutants
=========================================

Commit 3a7dbe2 gives test=cancel a last phase in which full emit buffers hold a shift back while the rules are switched off, after the rows of the round to be decided have left the distributor (Massicot-PDU specification, Cancel rule); the round's pairs must still cancel.
The partition mutant that takes the rule enables at every row, not with row 12, is now caught by the top bench; on a copy of the RTL with that change the test failed at every seed from 1 to 6.
The whole sign-off of commit 3a7dbe2 passes at both levels (28 and 31 checks) with the figures above.
Its partition draw is caught 96.7% of all and 100% of control logic (one survivor, below), and 90.0% and 90.0% by the top bench alone, which binds at a release; the top's draw 93.3% and 95.0%, with its three survivors.
The partition mutants that only the partition's own bench catches, in this draw or in that of de77bee, show at no port of the top:

* an output queue's data bit 6, which lies in the zero field of the event record, which the merge does not read;
* a correction slot's occupied bit stuck at 1, which adds an all-zero local record that the XOR and the release drop, at the cost of a cycle;
* terms of the correction emitter's last mark, which can send one more empty beat with the last mark, which the reorder counts the same, a cycle later;
* the event buffer's ``room_next`` stuck at 0, whose one-cycle drop of ``syn_ready`` the distributor's nine-beat refill hides.

The window's live bits never reset survive both benches: the window's clock gates stay open in reset, so the bits are loaded from cleared rounds at the first edge inside the reset, and they are read only for the oldest round, which is invalid after a reset.

While that phase was written, a probe that is not part of the repository showed that the core applies CONTROL in the cycle after the distributor loads row 0 into its row register, which can come long before the partitions take the row when their emit buffers hold the round back; the specification had put the round boundary at the row's taking.
The specification now settles the round boundary as the design has it (Massicot-PDU specification, Distributor): a round that closes at the merge while the partitions hold row 0 back already uses the new escalate-all value, and the rule enables, taken with row 12, are not affected.
No test shows the difference at the ports: the testbench's own guard treats a round that closes near a CONTROL change as uncertain.
