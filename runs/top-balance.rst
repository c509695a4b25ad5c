=====================================================
Top: partition clock balance, east port registers
=====================================================

Runs top-balance to top-budgets-2 of the run table.
Top-balance, top-ports-routed and top-chains repeat the stages of run top-strips-2 up to detailed routing unchanged (the same synthesis and partition; 6 and 8 threads gave the same routed DEF, and top-chains, at 5 threads, began its repair stage from the same figures), and top-ports-cts repeats them up to placement.
The budget trials laid out the partition and then the top anew.
Setup slack is at the slow corner as the flow reads it unless a line names sign-off or flat timing.

What run top-strips-2 left open
===============================

Flat timing missed by 0.062 ns on four ``e_job_data`` outputs, and ``make budgets`` counted 183 pin figures over the partition's budgets.
The clock report of that build (``make clock-report``, slow corner) showed the partitions' registers ahead of the top's:

=========================  ======  ======  ======
registers                  mean    least   most
=========================  ======  ======  ======
top                        4.787   4.538   5.273
``u_quad_sw``              4.422   4.363   4.493
``u_quad_ne``              4.482   4.423   4.553
all 17,261                 4.581   4.363   5.273
=========================  ======  ======  ======

The tree builder clocks a partition's pin early by the insertion delay that it reads from the partition's view, but it balances on estimated wires, and routing added about 0.27 ns to the mean of the top's registers (4.52 ns in the clock stage's estimate, 4.79 ns routed) and almost nothing to the partitions' pins, whose leaf drivers stand beside them (2.51 to 2.57 ns routed).

The failing job outputs are launched by ``sedfxtp_1`` registers of the dispatcher that placement left about 1.2 mm from the east pins: 0.91 ns from clock to output and 1.69 ns of inverters, buffers and wire to the pin, against 2.89 ns inside the block.
Their enable comes from ``e_job_ready`` with 0.17 to 0.38 ns in hand.

Runs
====

==================  ======================================================================  ===================================================
run                 change                                                                  result
==================  ======================================================================  ===================================================
top-balance         the partitions' clock pins balanced on the routed layout, in the        repair -0.082 / -0.43, final +0.025;
                    first round of the routed repair stage                                  sign-off PASS, setup +0.037, flat -0.078
top-ports-cts       as top-balance, and the 49 job registers moved beside their port        cts +0.067, grt -0.591, route -0.238,
                    buffers before the tree (trial)                                         repair -0.388, final -0.389 (reorder release)
top-ports-routed    as top-balance, with the same move on the routed layout (trial)         round 1: 492 slew pins, setup -32.9 ns, router
                                                                                            shorts at the east pins; stopped after round 2
top-chains          as top-balance, with the repeaters between each job register            repair -0.518 / -2.67, final -0.641 / -6.92
                    and its port buffer taken out on the routed layout, for the             on the job outputs
                    round's repair to buffer the wire anew (trial)
top-budgets-1       larger partition budgets, the partitions' scan ends moved to the west   grt -1.382 / -56.34, route -1.624 / -80.48;
                    and east edges beside the merge strip, balance (trial, 8 threads)       repair stopped at extraction on 22 faults (RCX-0577)
top-budgets-2       as 1, with the south pair's scan ends over the side channels, and the   grt -1.764 / -50.47, route -1.555 / -113.23;
                    top synthesized without the partition's timing view (trial, 6 threads)  stopped
==================  ======================================================================  ===================================================

Clock balance
=============

In the first round of the routed repair stage each partition's clock pin gets ``clkbuf_4`` cells in front of it, one at a time, until its registers, at the mean insertion delay of the partition's own tree (1.873 ns at the slow corner, written with the partition's slow view), arrive within half a buffer's delay of the mean of the top's registers.
From the stage's log (``logs/repair.log``):

=============  ===============  ================
partition      ahead before     after one buffer
=============  ===============  ================
``u_quad_ne``  0.358 ns         0.113 ns
``u_quad_nw``  0.352 ns         0.106 ns
``u_quad_se``  0.342 ns         0.095 ns
``u_quad_sw``  0.404 ns         0.130 ns
=============  ===============  ================

The partition's view takes its clock with no input edge, while inside the top a buffer drives it, so its registers arrive about 0.05 ns later than this reckoning: the clock report of the final layout puts them at 4.76 to 4.79 ns against the top's 4.79 ns, and the spread over all registers fell from 0.910 to 0.726 ns at the slow corner (0.225 ns at the fast corner).
The stage's rounds then went as before (-0.360, -0.161, -0.082 ns), and the final stage's routed repair gave +0.025 ns.

``make signoff`` on this build, in a worktree whose files differed from commit 45be3a3 only in a comment of ``flow/pdu_top/clock.tcl`` (the flow at 45be3a3 rebuilt the clock stage to the same database, so no later stage ran again), gave SIGNOFF PASS at both levels (partition 28 checks, unchanged; top 31 checks, setup +0.037 ns at ss, hold +0.072 ns at ff, port-register skew 0.389 ns).

Flat timing did not gain: -0.078 ns (TNS -0.179 ns, four ``e_job_data`` outputs).
The port budgets count from a register at the mean arrival, and the sessions' reference moved later with the partitions (early arrival 4.352 to 4.536 ns) but now shares less of the tree with the job registers, so the credit for the common clock path fell from 0.286 to 0.086 ns.
With 0.02 ns in hand at the top alone, these outputs pass or fail by the choice of reference register.
The budget check counted 205 pin figures over, 22 more than before, since the partitions' outputs now launch 0.25 ns later against the same top registers.

East port registers
===================

Moved beside their port buffers before the tree, with the repeaters between them taken out and the registers' other loads (the next scan flop) behind a buffer of their own, the job registers gained 0.6 ns on the outputs (worst ``e_job_data`` +0.62 ns, ``e_job_valid`` +1.16 ns, enable from ``e_job_ready`` +0.19 ns after repair).
The move changed the rest of the placement from the clock stage on, and the reorder's release scan, from ``release_slot`` through about 25 levels of logic to ``release_word`` with 0.45 ns of clock skew against it, ended at -0.389 ns, which neither the routed repair nor the final stage mended.
A repeat that also took out the repeaters left without a load beside the kept scan branch (119 cells against 49) came out at -0.640 ns after global routing and -0.899 ns after routing, on the reorder's return landing and release scan, and was stopped.
On the routed layout the same move left 49 long data, enable and clock nets to route at once beside the east pins; the router's shorts there and the resulting parasitics gave -32.9 ns after round 1.
Neither was kept.

Taking out only the repeaters between each job register and its port buffer, on the routed layout, left the wires to the round's repair.
Its slew repair, with 5% of the limit in hand, strung seven buffers of sizes 6 to 12 on each of those 1.2 mm wires (2.25 ns from the register's output to the pin), and the outputs ended at -0.518 ns after four rounds and -0.641 ns after the final stage, against +0.025 ns with placement's repeaters.
It was not kept.

Sizing alone was tried in a session on the final layout of top-balance, with its extracted wires and without routing again: port buffers of ``buf_8`` on the job outputs and every inverter on their worst paths one or two sizes up (105 cells) took the worst job output from +0.025 to +0.102 ns as the flow reads it.
Flat timing reads these outputs about 0.1 ns worse than the flow, so that would have left them at about 0 ns; it was not made a stage.

Partition budgets
=================

A set of budgets that the partition meets as it stands was derived from its sign-off slack on each port group (its room is the 3.0 ns budget plus that slack; in shift mode the 12.0 ns budget plus the mode's worst slack, 22.36 ns) and set against the top's shares in the flat sessions of run top-strips-2:

====================================  =====  ===========  ==============  ==============
ports                                 dir    budget       top's share     partition room
====================================  =====  ===========  ==============  ==============
``syn_valid``, ``syn_last``           in     3.5 ns       2.67 ns         4.51 ns
``syn_tag``, ``syn_data``             in     5.0 ns       4.57 ns         5.79 ns
``evt_*``                             out    6.8 ns       5.52 ns         7.46 ns
``cor_*``                             out    6.8 ns       6.03 ns         7.39 ns
``evt_ready``, ``cor_ready``          in     4.0 ns       3.56 ns         4.42 ns
``rule_enable``                       in     5.5 ns       4.74 ns         6.92 ns
``scan_in``                           in     6.5 ns       6.79 ns         7.37 ns
``scan_out``                          out    6.8 ns       7.20 ns         7.45 ns
every port in shift mode              both   20.0 ns      12.70 ns        34.4 ns or more
====================================  =====  ===========  ==============  ==============

Only the scan pins had no room for a margin on both sides: their share is the top's own 4.5 ns port budget and a wire from the far partitions to the north edge, and the top's timing, which reads the partition's view and not its budgets, spends on that wire all that the partition leaves.
Both budget trials therefore moved the ends of the partitions' chains next to their pins.

A new budget changes the partition's constraints, so the partition is laid out anew, and its views change; the top, timed by them, is then placed anew as well.
Both trials came out far from top-strips-2 (global routing -1.382 and -1.764 ns against -0.332 ns), on the reorder's dirty-bit updates and release scan and on the dispatcher's buffer, whose cells placement spread over the congested merge strip (dirty bits at x 2,118 to 2,518 um, y 1,096 to 1,273 um).
In the first, the side-edge scan wires ran through the merge strip's east corner, already the most congested place of the die (the global router's excess over capacity in the 250 um square there summed to 7,837 tracks in run top-budgets-1 and 8,587 in top-strips-2), and the repair round's routing left 15 shorts there.
The top synthesized without the partition's view (second trial) gave 22,250 cells against 22,442, and the same spread.

What stays open
===============

* Flat timing: -0.078 ns on four job outputs, after four attempts (the clock balance, the job registers moved before the tree and on the routed layout, the job wires buffered anew).
  The job registers beside the east pins mend it (top-ports-cts), but any change to the top's placement leaves the reorder's release scan to chance, about 8 ns of logic in a 9.09 ns cycle at the slow corner.
* The partition budgets: 205 pin figures over.
  Budgets that both sides meet need the top laid out against them, not against the partition's own timing, and a top whose placement does not move the release scan past its limit.
* Both remedies reach into the top's layout at large, so they were not taken further here.
  On the final layout of top-balance the reorder's endpoints keep little in hand as the flow reads them: ``release_word`` +0.038 ns, ``release_found`` +0.072 ns, the dirty bits +0.035 ns, the return's head registers +0.052 ns (the dispatcher's buffer +0.164 ns).
  A layout that moves them does not close without more room on these paths, which is a change to the reorder's logic, not to the layout.
