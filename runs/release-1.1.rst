===========
Release 1.1
===========

Run release-1.1 builds commit cbfefa8 from a clean clone with ``make signoff`` at 8 threads, with the build folder inside the clone, in 71 minutes.
It rebuilt both frozen levels and the hook ECO to GDS, ran the four sign-off configurations and the project's checks.
Each configuration was then run again with ``--release`` on the same build, from the main working tree through a link to the clone's build folder, so that the lock check could compare the locked limits; the ECO configurations read the patched sources of the main tree's own ECO build, made from the same patches (``make eco-source``).
A CI run on another clean clone of the same commit passed 31 of 31 steps beside it.

The release keeps the frozen outline, because none of the three outlines derived from a starting utilization of 55% closed (``runs/top-outline.rst``).
Its layouts are those of release 1.0 byte for byte: the final DEFs of both levels and of the ECO partition, and the top's GDS, compare equal with those of run release-1.0.
What changed is the ECO's testbench patch, whose workload now runs with the hook rule on and is the ECO configurations' power workload, and whose held-shift case changes the hook enable in both directions.

Sign-off
========

=====================  ===================================  ===================================
configuration          ``make signoff``                     ``--release``
=====================  ===================================  ===================================
``pdu_quad``           SIGNOFF PASS, 28 checks (lock n/a)   SIGNOFF PASS, 29 checks
``pdu_top``            SIGNOFF PASS, 30 checks (lock n/a)   SIGNOFF PASS, 31 checks
``pdu_quad_eco``       SIGNOFF PASS, 29 checks (lock n/a)   SIGNOFF PASS, 30 checks
``pdu_top_eco``        SIGNOFF OPEN, 30 passed, frozen      SIGNOFF FAIL, 31 passed, frozen
=====================  ===================================  ===================================

Under ``--release`` no item may be open, so the ECO top's listed frozen check fails it; the lock check, not applicable in the clone, compared the locked limits in the ``--release`` runs and passed.
The ECO top's frozen check stops as in release 1.0 ("frozen.start is the final layout itself"), and is listed in ``signoff/pending`` as a fault of the command (row ``pdu_top_eco:frozen``).
Given the ECO top's database as the final layout instead, the command's reader stops with "incompatible database schema revision 0.139 > 0.129" (a run with ``--only frozen`` on a copy of the configuration that names the database).
``make eco-checks`` compared the two top DEFs byte for byte ("eco top: the layout is the frozen one, byte for byte").

=====================================  =======================  =======================  =======================
figure                                 release 1.0, frozen      release 1.1, frozen      release 1.1, ECO
=====================================  =======================  =======================  =======================
die (um), aspect                       2745.74 x 2348.56, 1.17  the same                 the same
top starting / placed utilization      22.1% / 35.2%            the same                 the same
top cells after repair (placed)        43,101                   43,101                   43,101
partition setup / hold                 +0.521 / +0.078 ns       +0.521 / +0.078 ns       +0.114 / +0.083 ns
top setup / hold                       +0.119 / +0.071 ns       +0.119 / +0.071 ns       +0.119 / +0.071 ns
flat setup, func slow / hold, fast     +0.053 / +0.071 ns       +0.053 / +0.071 ns       +0.031 / +0.071 ns
top registers' mean insertion, ss      5.239 ns                 5.239 ns                 5.239 ns
partition registers' mean insertion    5.302 to 5.403 ns        5.302 to 5.403 ns        5.333 to 5.434 ns
partition power                        3.88 mW                  3.88 mW                  3.89 mW (hook rule on)
top power                              175.0 mW                 175.0 mW                 174.9 mW (hook rule on)
top static IR drop                     0.37% (share 2.0%)       0.37%                    0.37%
round time, dense, split, slow         102, 96, 100, 138        102, 96, 100, 138        104, 96, 100, 138
mutants, partition / top (all)         96.7% / 93.3%            96.7% / 93.3%            96.7% / 93.3%
=====================================  =======================  =======================  =======================

Power is sign-off's, from the workload's activity at the typical corner, with the SRAMs at the 5 mW that the limits state.
In release 1.0 the ECO's power (3.90 and 175.1 mW) came from the workload with the hook rule off.
With the hook rule on, the rule changed none of the workload's 164 decisions, so the figure holds the switching of the hook logic but no cancelled hook pair.
The ECO's round time is 104 cycles against 102: the bench writes CONTROL through the ring before the workload, which shifts its random traffic (195.0 against 196.2 residual events a round), and with that write left out the run gives 102 cycles again.
The mutant figures are those of ``make signoff``, which counts the partition's own bench too.
By the top bench alone, which the ``--release`` runs count, the partition scores 86.7% / 90.0% (all / control) frozen and 90.0% / 90.0% with the ECO, and the top 93.3% / 95.0% in both, as in release 1.0.

Project checks
==============

=====================================  ==============================  ==============================
check                                  frozen                          ECO
=====================================  ==============================  ==============================
partition budgets, four placements     every timed pin within          every timed pin within
scan shift                             23 of 23 chains                 23 of 23 chains
latency bound                          16 of 16, worst 9 cycles        16 of 16, worst 9 cycles
four-state check                       pass                            pass
SRAM margin at twice typical           +1.007 / +0.208 ns              +1.007 / +0.208 ns
channels between partitions            20.24 um (floorplan check)      unchanged (frozen-layout check)
=====================================  ==============================  ==============================

The SRAM margins were measured after the run on the release build, with ``make sram-margin`` and ``make eco ECO_TARGETS=sram-margin``; ``make signoff`` does not run them.
The east returns' worst paths are those of ``runs/top-margins.rst`` on the same layout, +0.119 ns at sign-off and +0.053 ns flat (+0.031 ns flat with the ECO's partitions), from ``e_cor_data[2]`` into ``u_reorder_logic.u_return`` skid register; nothing moved them.

Against the README
==================

Every figure of release 1.0 came out the same on the frozen design.
On the ECO, power and the round time changed with the workload, as above.
