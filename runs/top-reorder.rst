=====================================================
Reorder release, scan stages, partition budgets, skew
=====================================================

Runs quad-budgets to top-skew of the run table, on commits 801cef8 to 8724e12.
Setup slack is at the slow corner as the flow reads it unless a line names sign-off or flat timing.
All runs are at 8 threads; the first partition of quad-budgets and top-reorder-2 at 6.

What run top-balance left open
==============================

Flat timing missed by 0.078 ns on four ``e_job_data`` outputs, whose registers stood about 1.2 mm from the east pins, and ``make budgets`` counted 205 pin figures over the partition's budgets.
Moving the job registers changed the top's placement, and the reorder's release scan then failed (-0.389 ns): its loop ran from ``release_slot`` through a five-way multiplexer over 460 dirty bits, its buffer tree and a scan over 92 words, and its dirty-bit update from ``release_slot`` through the release decision, the arbiter and the address decode.

Changes
=======

* Reorder (801cef8): the release scans its own copy of the slot's dirty bits, taken at every edge until its first read, clears words of the copy as it reads them, and clears the slot's dirty bits at once at the round-end record; the scan is a seven-level tree, and the arbiter's round robin has no rotation.
  The slot's completion is taken two edges late.
  The reorder model follows (31,679,712 states in 220 s), with two new rules whose runs give traces.
* Scan (afa99a6): each partition chain passes a stage register of the top at either end.
* Partition budgets (5abd1a1): set between the top's share and the partition's room (Massicot-PDU floorplan, Port budgets).
* Flow (8724e12): the job outputs' registers are set beside their pins before global placement, and the routed repair's useful skew also takes capture registers with less than 0.15 ns in hand.

Runs
====

===============  ===================================================================  ================================================
run              change                                                               result
===============  ===================================================================  ================================================
quad-budgets     partition with the new budgets; a first build with ``quadrant``      final +0.359 / hold +0.110 (first build -0.568);
                 at 5.8 ns missed on its paths into the correction emitter            sign-off: every check but the record
top-reorder-1    reorder with the completion one edge late only, job registers        grt -0.501, route -0.706 (16 min of routing);
                 beside their pins, the partition of 45be3a3 (trial)                  release scan still -0.29 at grt; stopped
top-reorder-2    commit 801cef8 to 5abd1a1 and the job registers                      final +0.036 / hold +0.087; flat -0.065 on the
                                                                                      returns' landing registers; budgets within
top-ports-in     as top-reorder-2, with the returns' landing registers beside         first: rows under the reorder SRAM taken
                 their pins as well (trial)                                           (script fault), repair -3.17, stopped; second:
                                                                                      global routing failed (987 nets, 612 tracks,
                                                                                      read strip between u_bin5 and u_bin7)
top-skew         as top-reorder-2, with the useful-skew margin (commit 8724e12)       final +0.098 / hold +0.083; flat -0.006;
                                                                                      budgets within; sign-off: see below
===============  ===================================================================  ================================================

Top-reorder-2 was built twice, in two build folders, with the same figures at every stage.

Sign-off of top-skew
====================

``make signoff`` on the build of commit 8724e12 (partition and top as above):

* partition: every check passed but the record, whose figures were those of run top-balance; with the figures of this run recorded (runs/signoff.csv), its own run was repeated and gave SIGNOFF PASS (28 checks);
* top: slack failed, setup -0.013 ns (``e_job_ready`` to ``u_dispatcher.e_job_valid``) and recovery -0.032 ns (the core reset's release register of the dispatcher and one more unit), both at the slow corner in func; lvs and levels failed, finding no passing run of the partition's GDS; the record held the figures of run top-balance.
  After the partition's own run had passed, ``signoff run signoff/pdu_top.toml --only lvs,levels,slack,record`` passed the record, listed both slack misses as open, and failed lvs and levels again on the same ground; the cause was not established in this session.
  Hold +0.086 ns, power 159.2 mW, cell area 473,908 um2, 22,856 cells at synthesis.
* flat timing: func slow -0.006 ns (TNS -0.006 ns, one endpoint, ``e_cor_data[23]`` to ``u_return.landing_rows[17]``), fast +1.930; hold +0.088 ns; shift +4.454 / +0.088 ns.
* ``make budgets``: every timed pin of every instance within its budget (worst: ``u_quad_sw`` scan in 4.79 ns against 5.0, ``u_quad_nw`` corrections 6.27 ns against 6.8).
* scan shift: 23 of 23 chains, partition chains 712 and 713 flops at the top's ports; latency 9 cycles; four-state check passed.

Both slack misses are new with this layout: the job valid register now stands beside the east pins while ``e_job_ready`` also reaches the dispatcher's prefetch pointer in its middle, and the reset release path moved with the placement.
Neither was taken further in this session, and both stand in ``signoff/pending``.

A mutant survives in the new arbiter (bit 2 of the round robin's next pointer inverted): the arbiter then falls back to the lowest candidate after some grants, which is still work-conserving, and the specification leaves the priority free, so no port shows it.
