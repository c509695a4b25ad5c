===========
Release 1.2
===========

Run release-1.2 builds commit eb945b3 from a clean clone with ``make signoff`` at 8 threads, with the build folder inside the clone.
It rebuilt both frozen levels and the hook ECO to GDS, ran the four sign-off configurations and the project's own checks.
Each configuration was then run again with ``--release`` on the same build, from the main working tree through a link to the clone's build folder, so that the lock check could compare the locked limits; the ECO configurations read the patched sources of the main tree's own ECO build, made from the same patches (``make eco-source``).
A CI run on another clean clone of the same commit passed 36 of 36 steps beside it, in 20 minutes.

The release mends three faults of the top's RTL and lays the top out again (``runs/top-fixes.rst``).
The partition's layout and GDS, and the ECO partition's, are those of release 1.1 byte for byte; the top's final DEF and GDS equal those of run top-fixes-3 byte for byte.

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
The ECO top's frozen check stops as before ("frozen.start is the final layout itself") and stays listed in ``signoff/pending`` as a fault of the command (row ``pdu_top_eco:frozen``), tried again on this release.
``make eco-checks`` compared the two top DEFs byte for byte ("eco top: the layout is the frozen one, byte for byte") and passed the frozen-layout check of both levels.

Figures
=======

=====================================  =======================  =======================  =======================
figure                                 release 1.1, frozen      release 1.2, frozen      release 1.2, ECO
=====================================  =======================  =======================  =======================
top cells at synthesis                 22,277                   22,485                   22,485
partition setup / hold                 +0.521 / +0.078 ns       +0.521 / +0.078 ns       +0.114 / +0.083 ns
top setup / hold                       +0.119 / +0.071 ns       +0.190 / +0.056 ns       +0.190 / +0.056 ns
flat setup, func slow / hold, fast     +0.053 / +0.071 ns       +0.075 / +0.056 ns       +0.054 / +0.056 ns
top registers' mean insertion, ss      5.239 ns                 4.752 ns                 4.752 ns
partition registers' mean insertion    5.302 to 5.403 ns        4.912 to 4.926 ns        4.943 to 4.958 ns
partition power                        3.88 mW                  3.88 mW                  3.90 mW (hook rule on)
top power                              175.0 mW                 173.3 mW                 173.1 mW (hook rule on)
top static IR drop                     0.37% (share 2.0%)       0.36%                    0.36%
round time, dense, split, slow         102, 96, 100, 138        103, 95, 100, 137        105, 95, 100, 137
mutants, partition / top (all)         96.7% / 93.3%            96.7% / 93.3%            96.7% / 93.3%
=====================================  =======================  =======================  =======================

Power is sign-off's, from the workload's activity at the typical corner, with the SRAMs at the 5 mW that the limits state.
The mutant figures are those of ``make signoff``, which counts the partition's own bench too.
By the top bench alone, which the ``--release`` runs count, the partition scores 86.7% / 85.0% (all / control) frozen and 90.0% / 85.0% with the ECO, against 90.0% control in release 1.1 at both: the mended top changes the bench's traffic, and one more control mutant of the correction emitter survives it; the top scores 93.3% / 95.0% as before.

Project checks
==============

=====================================  ==============================  ==============================
check                                  frozen                          ECO
=====================================  ==============================  ==============================
partition budgets, four placements     every timed pin within          every timed pin within
scan shift                             23 of 23 chains                 23 of 23 chains
latency bound                          16 of 16, worst 9 cycles        16 of 16, worst 9 cycles
four-state check                       pass                            pass
round time with returned records       103.5 / 102.0 cycles            103.5 / 102.0 cycles
early returns                          7 of 7 cases                    7 of 7 cases
ring reset at CONTROL's capture        7,560 of 7,560 trials           7,560 of 7,560 trials
SRAM margin at twice typical           +1.047 / +0.214 ns              +1.047 / +0.214 ns
channels between partitions            20.24 um (floorplan check)      unchanged (frozen-layout check)
=====================================  ==============================  ==============================

The SRAM margins and the ECO's clock report were measured after the run on the release build, with ``make sram-margin``, ``make eco ECO_TARGETS=sram-margin`` and ``make eco ECO_TARGETS=clock-report``; ``make signoff`` does not run them.
The worst flat paths are the east return's landing registers, ``e_cor_data[24]`` into ``u_reorder_logic.u_return.landing_rows[17]``.
