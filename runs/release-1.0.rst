===========
Release 1.0
===========

Run release-1.0 builds commit bb13823 from a clean clone with ``make signoff`` at 8 threads, with an empty home folder and the build folder inside the clone.
It rebuilt both frozen levels and the hook ECO to GDS, ran the four sign-off configurations and the project's checks, and took 72.6 minutes (partition and top stages 10 minutes, ECO stages under a minute).
Each configuration was then run again with ``--release`` on the same build, from the main working tree through a link to the clone's build folder, so that the lock check could compare the locked limits; the ECO configurations read the patched sources of the main tree's own ECO build, made from the same patches.
The run serves both as the closing run of the frozen design with the corrected limits and as the release of the frozen design and its ECO.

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

Under ``--release`` no item may be open, so the ECO top's listed frozen check fails it.
The lock check is not applicable in the clone, which has no locked limits beside it; the ``--release`` runs compared them and passed.
The ECO top's frozen check stops with "frozen.start is the final layout itself": the ECO's top layout is the frozen one byte for byte, which the check does not accept as a start.
The row ``pdu_top_eco:frozen`` in ``signoff/pending`` lists it as a fault of the command, and ``make eco-checks`` compared the two DEFs byte for byte ("eco top: the layout is the frozen one, byte for byte") and the top's pins and 14 macro placements (unchanged).

================================  =======================  =======================
figure                            frozen                   ECO
================================  =======================  =======================
partition setup / hold            +0.521 / +0.078 ns       +0.114 / +0.083 ns
partition cells at synthesis      8,632                    9,554
partition power                   3.88 mW                  3.90 mW
partition cell area               137,280 um2              146,860 um2
top setup / hold                  +0.119 / +0.071 ns       +0.119 / +0.071 ns
top power                         175.0 mW                 175.1 mW
round time, dense, split, slow    102, 96, 100, 138        102, 96, 100, 138
die area, partition / top         218,219 / 6,448,535 um2  the same
mutants, partition, top bench     86.7% / 90.0%            90.0% / 90.0%
mutants, top                      93.3% / 95.0%            93.3% / 95.0%
================================  =======================  =======================

Mutant scores are those of the ``--release`` runs, which count the top bench alone; with the partition's own bench the partition scores 96.7% / 100% in both designs.
The frozen partition's survivors by the top bench alone are the window's live bits that are never reset, a bit of the event queue's output register, a slot-occupied bit and the last-record term of the correction emitter (two mutants), and the event emit buffer's ``room_next``.
The figure is 86.7% against 90.0% in run top-rebuild on the same RTL; the bench changes since then (the escalate-all case of the ring run) are the only difference, and why the queue's bit 6 now survives was not found.

Project checks
==============

=====================================  ==============================  ==============================
check                                  frozen                          ECO
=====================================  ==============================  ==============================
flat setup, func slow / hold, fast     +0.053 / +0.071 ns              +0.031 / +0.071 ns
flat shift, slow / fast hold           +4.534 / +0.071 ns              +4.534 / +0.071 ns
partition budgets, four placements     every timed pin within          every timed pin within
partition registers' mean insertion    5.302 to 5.403 ns               5.333 to 5.434 ns
scan shift                             23 of 23 chains                 23 of 23 chains
latency bound                          16 of 16, worst 9 cycles        16 of 16, worst 9 cycles
four-state check                       pass                            pass
SRAM model check                       pass                            not run on the patched copy
SRAM margin at twice typical           +1.007 / +0.208 ns (1)          +1.007 / +0.208 ns (2)
equivalence, final netlist to RTL      sign-off equiv and rtl pass     EQUIVALENT (patched RTL)
frozen-layout check                    n/a                             pass: 144 pins, 319 top pins, 14 macros
=====================================  ==============================  ==============================

(1) From run top-rebuild on the same frozen layouts; ``make signoff`` does not run the SRAM margin.
(2) Measured after the run with ``make eco ECO_TARGETS=sram-margin`` on the release build.

The ECO's changes to the partition, from ``scripts/eco_changes.py`` on the release build: 1,665 cells added (1,530 from the patch, among them the scan flop ``u_row_input.incoming_rules[2]``, the rest repair buffers, a diode and the input buffer of ``rule_enable[2]``), no frozen cell removed, resized or moved, and 2,081 fill cells replaced by 1,060.
The patch generator gave the same patch as in run eco-placed (720 register pins changed, 626 kept nets joined), and the ECO's DEF equals that of the last eco-placed step byte for byte.

Against the README
==================

Every figure that the README gave before this run from runs top-rcx-5 and top-rebuild came out the same, except the frozen partition's mutant score by the top bench alone (86.7% against 90.0%, above).
