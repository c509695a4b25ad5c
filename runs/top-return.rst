=================================
The east return's input register
=================================

Run top-return-1 lays the top out again from commit 2d8c528 at 8 threads, from synthesis on the frozen outline, with the partition of release 1.2 unchanged.
Setup slack is at the slow corner as the flow reads it unless a line names sign-off.

The fault
=========

After the reorder's mend for the record bound (``runs/top-rate.rst``), the relaid top missed setup at ss by 0.224 ns at sign-off, on 123 endpoints, all of them the return's landing and skid registers reached from ``e_cor_data`` and ``e_cor_valid``.
The worst path of run top-rate-7 ran from the pin through an input buffer, an inverter pair, three hold buffers and the select between skid and port into a scan flop with an enable:

::

    5.4326  ^ u_reorder_logic.next_bits[16]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)     reference, late
    5.9000   11.3326 v input external delay
    0.5657   13.0735 v _27730_/X (sky130_fd_sc_hd__a22o_4)
            13.2743 v u_reorder_logic.u_return.landing_beat[23]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_4)
            14.1963 ^ u_reorder_logic.u_return.landing_beat[23]$_DFFE_PP_/CLK                  capture, early
   -0.8460   13.0504   library setup time
   -0.2239   slack (VIOLATED)

The port delay counts from the mean arrival, which sign-off ties to one reference register and times late, while the capture clock is timed early.
With 5% derates each way on about 5.2 ns of insertion, that alone takes about 0.5 ns of the 2.89 ns that the east budget leaves inside, and the enable flop's setup another 0.85 ns.
At ff the same capture clocks came up to 0.29 ns after the reference, so every path also carried hold delay, which costs about three times as much at ss.
The landing registers could not stand beside their pins, because their load terms and the skid select tie them to the return's lookups (run top-rate-6).

The fix
=======

Commit a3c8dad registers every return beat at the port, with no logic in front of the input register, and moves it to the landing register or one of two skid registers at the next edge.
``e_cor_ready`` now counts the beat in the input register and the one that the port may take at the same edge, so the three registers behind it take a beat every cycle (Massicot-PDU specification, Reorder).
The job-open rule keeps its meaning: the cycle in which a beat sits in the input register is the one whose open belongs to a first beat accepted with it, so the fresh flags that marked it before are gone.
Commit 2d8c528 adds ``e_cor_valid`` and ``e_cor_data`` to the east registers that placement sets beside their pins.
The input registers draw nothing after them, since only the pins drive them.

On the new RTL the testbench passes all 16 items with the same figures (workload 104, dense 97, split 101 and slow-decoder 139 cycles), the round-time check gives 109.77 / 109.03 cycles as before with ``e_cor_ready`` never low, and the early-return, four-state, latency and ring-reset checks pass.

Results
=======

=====================================  ========================  ========================
figure                                 top-rate-4 (2b9bddc)      top-return-1 (2d8c528)
=====================================  ========================  ========================
top cells at synthesis (sign-off)      23,952                    23,844
placement setup / hold                 -1.541 / +0.028 ns        +0.420 / +0.026 ns
clock tree setup / hold                +0.023 / +0.100 ns        +0.148 / +0.100 ns
global route setup, overflow           -0.355 ns, 30,100         -0.135 ns, 23,237
detailed route setup / hold            -0.221 / +0.097 ns        -0.303 / +0.073 ns
routed repair setup / hold             +0.043 / +0.101 ns        +0.136 / +0.073 ns
final setup / hold, router violations  -0.225 / +0.101 ns, 0     +0.136 / +0.051 ns, 0
cells after routing                    46,954                    45,976
sign-off setup, func, ss               -0.224 ns                 +0.136 ns
flat setup, func slow / hold, fast     -0.225 / +0.101 ns        +0.136 / +0.061 ns
top registers' mean insertion, ss      5.175 ns                  4.755 ns
partition registers' mean insertion    5.157 to 5.206 ns         4.798 to 4.811 ns
=====================================  ========================  ========================

The detailed route's misses ran from the return's head through the arbiter into the dirty bits and the release copy, and from the arbiter's pointer into the reorder SRAM; the routed repair cleared them in two rounds.
The east return's paths now end on the input registers and keep +0.143 ns in flat timing, behind a delay cell of 1.24 ns at ss in place of the input buffer, which the hold repair chose because the input registers' clocks still come late at ff.

A metal hole
============

Sign-off of top-return-1 passed every check of the top but DRC and the stale pending rows, and DRC gave one marker:

::

    FAIL  drc          3 of 4 items passed, 1192 s
            fail rule/m4.7: 1 of 'm4.7 : min. m4 holes area : 0.2um²' at (565.95, 585.63) in pdu_top

Net ``net22730`` ran up met4 at x = 565.645 um, jogged east at y = 585.205 um and up again at x = 566.26 um to a via to met5, whose met4 pad reached back over the first wire and closed a hole of 0.315 x 0.555 um (0.175 um2).
The technology LEF gives the router a minimum enclosed area on met1 and met2 only, so nothing kept it from such a turn on met3 or met4; the layouts of release 1.2 and run top-rate-7 had none.

Commit 543003f adds a step to the final stage: it writes a DEF, ``scripts/metal_holes.py`` finds every hole of one net on met1 to met4 under the kit's area (0.14 um2 on met1 and met2, 0.2 um2 on met3 and met4), and each is filled with a rectangle of that net's metal; a second search must find none.
On top-return-1's database the search found exactly the marker's hole, and on the partition none, so the partition's final database stayed the same byte for byte.
A copy of the build with the step (top-return-1b) kept the same timing (+0.136 / +0.051 ns), and sign-off's DRC passed on it (3 of 3 items).

The ECO's top
=============

The ECO's top is the frozen top with the ECO's partitions, as before.
On top-return-1 the ECO's partition signed off (SIGNOFF PASS, 30 checks), and the ECO's top read +0.136 ns setup and +0.050 ns hold at sign-off, with its DRC failing on the same hole; its frozen check stopped once more with 'frozen.start is the final layout itself', which stays listed as the command's fault.
That run also failed its lock check, on a change to the locked top testbench that was taken back before the next run.

Sign-off
========

Run top-return-2 builds commit fe3321e from a clean clone with ``make signoff`` at 8 threads, with the build folder inside the clone.
Its partitions equal those of release 1.2 byte for byte, its top equals top-return-1b at every stage, and the ECO's top DEF is the frozen one byte for byte.
Run top-return-3 runs each configuration again with ``--release`` on the same build, from the project's working tree at commit ce3050a with only documents changed beside it, so that the lock check compares the locked files.
Excerpts are in ``runs/excerpts/top-return-2-*.txt`` and ``runs/excerpts/top-return-3-*.txt``.

=====================  ==========================================  ==========================================
configuration          top-return-2                                top-return-3 (``--release``)
=====================  ==========================================  ==========================================
``pdu_quad``           SIGNOFF PASS, 28 checks (lock n/a)          SIGNOFF PASS, 29 checks
``pdu_top``            SIGNOFF PASS, 30 checks (lock n/a)          SIGNOFF PASS, 31 checks
``pdu_quad_eco``       SIGNOFF PASS, 29 checks (lock n/a)          SIGNOFF PASS, 30 checks
``pdu_top_eco``        SIGNOFF OPEN, 30 passed, frozen open        SIGNOFF FAIL, 31 passed, frozen
=====================  ==========================================  ==========================================

Under ``--release`` no item may be open, so the ECO top's listed frozen check fails it there.
The ECO's top is open on its frozen check alone, which stops with 'frozen.start is the final layout itself' on a top layout that is the frozen one byte for byte, as on every earlier layout.
``make eco-checks`` ran to its end this time, since the ECO's flat timing passes: the byte comparison of the two top DEFs, ``scripts/check_frozen_layout.py`` on both levels (319 pins and 14 macros of the top unchanged), the changed-cell list (1,665 cells added, none removed, resized or moved), equivalence of the ECO partition, and scan, latency, four-state, round-time, early-return and ring-reset checks on the ECO's sources all passed.

=====================================  =======================  =======================  =======================
figure                                 top-rate-7, frozen       top-return-2, frozen     top-return-2, ECO
=====================================  =======================  =======================  =======================
top cells at synthesis                 23,952                   23,844                   23,844
top cell area (sign-off)               500,523 um2              486,595 um2              486,595 um2
top setup / hold, sign-off             -0.224 / +0.101 ns       +0.136 / +0.050 ns       +0.136 / +0.050 ns
flat setup, func slow / hold, fast     -0.225 / +0.101 ns       +0.136 / +0.061 ns       +0.113 / +0.066 ns
top registers' mean insertion, ss      5.175 ns                 4.755 ns                 4.755 ns
partition registers' mean insertion    5.157 to 5.206 ns        4.798 to 4.811 ns        4.829 to 4.842 ns
top power                              176.0 mW                 175.6 mW                 175.5 mW (hook rule on)
SRAM paths at twice the typical        +1.238 / +0.010 ns       +1.212 / +0.033 ns       the same top
delay, from / into (estimate)
mutants, top, all / control            90.0% / 95.0%            90.0% / 95.0%            90.0% / 95.0%
mutants, partition by the top bench    90.0% / 85.0%            86.7% / 85.0%            90.0% / 85.0%
workload round time                    104 cycles               104 cycles               104 cycles
=====================================  =======================  =======================  =======================

The SRAM figures come from ``make sram-margin`` on top-return-2's build after the run; ``make signoff`` does not run it.
The partition budgets hold in all four placements, frozen and ECO, and scan shift (23 chains), latency (9 cycles), the four-state check, the SRAM model's check, and the round-time (109.77 / 109.03 cycles), early-return and ring-reset checks pass at both.
In the partition's new draw the top bench misses the correction emitter's more-than-one test stuck true, which the partition's own bench catches; the figure binding at a release, 86.7%, stays above its limit of 85%.
``make handoff`` then built the hand-off views of both levels, frozen and ECO, on the same build: GDS, LEF, Liberty per corner, netlist, SPEF and SDC, the partition budgets and flat timing, whose figures equal those above.
