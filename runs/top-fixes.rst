=========================================================
Top RTL mends: read-port priority, early returns, CONTROL
=========================================================

Runs top-fixes-1 to top-fixes-3 of the run table lay the top out again from the RTL of commits b9d96c1 and e7c97de, with the partition of release 1.1 unchanged.
All runs are at 8 threads from an empty top build folder.
Setup slack is at the slow corner as the flow reads it unless a line names sign-off or flat timing.

The faults
==========

Three faults of the top's RTL were mended, each with a check under ``tests/`` that failed on the RTL of release 1.1 and passes now.

=====================================  ==========================================================  ==================================  ==================================
fault                                  cause                                                       check, release 1.1 RTL              check, commit e7c97de
=====================================  ==========================================================  ==================================  ==================================
sustained rate with returned records   the arbiter dropped every record to a dirty word while a    ``rate_check.py``: 149.6 cycles a   103.5 and 102.0 cycles a round
                                       release read waited, so a stream waited for the whole       round with 100 returned records
                                       release of the previous round                               spread over all words (limit 110)
a return accepted before its job's     the match was judged when the beat reached the head of      ``early_return_check.py``: the      7 of 7 cases
first beat                             the return queue, against the open bits of that time        three early returns matched
ring reset while the core takes        the ring node cleared the value it offers the core          ``control_reset_check.py``: 393 of  7,560 of 7,560 trials
CONTROL                                asynchronously on a ring reset                              7,560 trials took a mixed value
=====================================  ==========================================================  ==================================  ==================================

The first mend of the arbiter (commit b9d96c1) let record reads and release reads alternate.
It gave 110.1 cycles a round on the spread load (seeds 2 to 6: 109.9 to 111.1), because a returned record to a dirty word lost every other cycle to the release and ``e_cor_ready`` fell about ten cycles a round.
Commit e7c97de gives records the read port first and the release one edge after three edges at which records held it off: 103.5 cycles a round spread and 102.0 confined (seeds 2 and 3: 103.1 to 103.4).
With records always first, the same load gave 103.8 and 99.3, and with the release's edge after fifteen held edges 103.8 and 101.3; the three-edge bound was kept, since it bounds the release's wait more tightly at no cost on the spread load.
At 110 returned records a round the return port itself carries 112 beats a round in this load, and every variant took 112 to 114 cycles a round, the pure records-first one with ``e_cor_ready`` never low, so the check runs at 100 records.

The top testbench's workload went from 102 cycles a round (release 1.1) to 105 with the alternating arbiter and 103 with commit e7c97de; all 16 bench items pass.

Runs
====

============  ============================================  =====================================================
run           change                                        result
============  ============================================  =====================================================
top-fixes-1   RTL of commit b9d96c1                         place -0.250, grt -1.115 (overflow 41,550), route
                                                            -0.914; the routed repair's first round went to
                                                            -1.489, and the run was stopped
top-fixes-2   RTL of commit e7c97de, flow unchanged         repair +0.001, final -0.070 / hold +0.056; sign-off:
                                                            setup +0.185 ns, electrical failed on 9 slew pins
top-fixes-3   final stage of commit c13963e, its figures    final +0.188 / hold +0.056 (-0.065 as read before
              read as from commit eb755bf                   eb755bf); sign-off passed all but the record (below)
============  ============================================  =====================================================

Synthesis of the mended RTL restructures the top far beyond the changed units (22,291 cells for the RTL of release 1.1 built again here, 22,620 for b9d96c1, 22,499 for e7c97de), so each run is a new placement.
Top-fixes-1 placed the dispatcher's job buffer apart from its select registers, and a path of 0.4 pF wires missed by 1.1 ns at global routing; its RTL was replaced before the cause needed finding.

Slew at sign-off
================

On top-fixes-2 sign-off found nine pins over the 0.5 ns slew limit at ss, which the flow's own checks had not shown:

* eight on one tie net (a ``conb_1`` feeding the reset release registers of the units), which repair had buffered across the die; timing propagates the tie cell's constant and gives such a net no slew (0.015 ns in the flow), while sign-off read up to 0.511 ns;
* ``rebuffer30026/A`` at 0.529 ns, the far end of a 1 mm data net along the channel between the partitions, driven by a ``clkbuf_16``.

The final stage now takes such a tie net apart, giving each of its loads a tie cell of its own beside it, and routes each net with a pin over 99% of the limit on met4 and met5, reading the extracted wires again after each round.
Trials on the database of top-fixes-2, each checked with ``signoff run --only slack,electrical``:

=====================================================  =========================================================
final stage                                            sign-off slew at ss
=====================================================  =========================================================
buffer at the midpoint of driver and loads, 5% margin  5 pins over, worst 0.648 ns: the legalizer moved the
                                                       buffers up to 480 um out of the channel
nets routed on met4-met5, 5% margin, one round          1 pin over, 0.510 ns, on a neighbouring channel net
the same, up to three rounds                           9 nets moved; the clock trunk ``clknet_0_core_clk``
                                                       went to 0.527 ns beside them
1% margin, clock nets read too (kept)                  none over; one data net and the clock trunk moved up
=====================================================  =========================================================

Sign-off of top-fixes-3
=======================

``signoff run signoff/pdu_top.toml`` on the build of commit eb755bf's tree (the layout of top-fixes-3) passed every check but the record, whose figures were still those of release 1.1 (``wire_length_um`` 3.6232e+06 against 3.7143e+06, ``excepted_endpoints`` 178 against 176); commit eb945b3 records the new figures, and run release-1.2 gives the verdicts of the release.

====================================================  ======================  ======================
figure                                                release 1.1             top-fixes-3
====================================================  ======================  ======================
top cells at synthesis (sign-off's count)             22,277                  22,485
top setup / hold, sign-off                            +0.119 / +0.071 ns      +0.190 / +0.056 ns
flat setup, func slow / hold, func fast               +0.053 / +0.071 ns      +0.075 / +0.056 ns
worst flat path                                       ``e_cor_data[2]`` to    ``e_cor_data[24]`` to
                                                      ``skid_beat[2]``        ``landing_rows[17]``
top cell area (sign-off)                              477,699 um2             473,339 um2
top power (workload)                                  175.0 mW                173.3 mW
top registers' mean insertion at ss                   5.239 ns                4.752 ns
SRAM paths at twice the typical delay, from / into    +1.007 / +0.208 ns      +1.047 / +0.214 ns
top starting / placed utilization                     22.1% / 35.2%           22.1% / 34.7%
====================================================  ======================  ======================

The partition's own sign-off on the same build gave SIGNOFF PASS (29 checks); its layout is that of release 1.1, and only its bench figures moved with the top's RTL (workload 103 cycles a round).
``make budgets`` found every timed pin of every partition instance within its budget.
The ECO's partition and top were built from it with ``make eco``; run beside the ECO partition's own run, the ECO top's run found no report of that run for lvs, drc, power, ir and levels, which run release-1.2 repeats in order.
The ECO top's frozen check stops as before ("frozen.start is the final layout itself"), so row ``pdu_top_eco:frozen`` of ``signoff/pending`` stays.

What was not done: the top was not laid out by an ECO on release 1.1's routed database, so none of its margins carry over; the east return's input paths (``runs/top-margins.rst``, read on release 1.1's layout) are again the worst, with 0.075 ns in hand in flat timing.
