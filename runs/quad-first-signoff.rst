======================================================
Partition: first finished layout and sign-off groups
======================================================

Commit fc9a012 (W = 5), with the finishing stage and the cell padding of commit 2862211.
Built with ``make pdu_quad-gds pdu_quad-abstract`` at 8 threads, then ``signoff run signoff/pdu_quad.toml`` with ``--only logic,timing,layout,decks``.
The function group was not run, because the partition is tested where it stands in the top's testbench and the top's RTL was not complete.

First finished layout
=====================

Timing, layout and LVS passed at once. Two checks failed::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": rule_enable[2]
    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 2 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'

The hook rule's enable is reserved and has no effect until the hook change, so nothing reads it.
It is listed under ``[[allow]]`` with that reason.

Both npc.2 markers lie where an ``and2_0`` abuts an output ``buf_1`` in a mirrored row.
Every abutment of the cells that synthesis may use was tried on the kit's cell GDS, in both row orientations and both flips.
All 156 failing pairs hold ``and2_0`` or ``conb_1``, and the flow had padded only ``conb_1``.
Both cells now get one free site on each side before every legalization.

=====================================  ==============  ================
figure                                 first layout    with the padding
=====================================  ==============  ================
npc.2 markers                          2               0
utilization (cells and taps)           67.49%          67.28%
setup slack, func, ss                  0.690 ns        0.882 ns
hold slack, func, ff                   0.117 ns        0.101 ns
clock insertion, ss / tt / ff          1.90 / 1.05 /   2.19 / 1.20 /
                                       0.70 ns         0.80 ns
=====================================  ==============  ================

Final figures
=============

===========================================  ==========================
figure                                       value
===========================================  ==========================
setup slack, func, ss / tt / ff              0.882 / 3.356 / 3.823 ns
hold slack, func, ss / tt / ff               0.475 / 0.209 / 0.101 ns
setup slack, shift, ss                       22.79 ns
clock insertion, ss / tt / ff                2.191 / 1.202 / 0.801 ns
clock skew                                   0.126 ns
port-register skew (limit 0.3 ns)            0.064 ns
clock-pin slew, typical (limit 150 ps)       116 ps
die / core                                   466.44 x 467.84 um / 457.24 x 456.96 um
cells after synthesis / placed               8,645 / 9,736 (2,842 flops)
utilization (cells and taps over core)       67.3%
router violations, antenna, DRC markers      0, 0, 0
LVS                                          pass
equivalence, RTL match                       2,842 of 2,842 registers, 104 of 104 outputs
===========================================  ==========================

The worst setup path runs from ``quadrant[0]`` to the event emitter's buffer, and the worst hold path from ``syn_tag[3]`` to the row input's tag register.

Not run or not measured
=======================

The function group, power and IR need the top's testbench and were not run.
A vectorless estimate at the typical corner gave 18.6 mW and a static drop of 0.40 mV on VDD (0.02%, limit 1.0%); it is not a sign-off figure.
Density rules, fill, Magic's DRC and flat timing across the levels were not run.
