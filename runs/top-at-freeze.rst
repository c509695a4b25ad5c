=================================================
Top at RTL freeze: routed, flat and clock figures
=================================================

Commit add319f, built by the CI driver from an empty build folder at 4 threads (partition to its final views 46 s, top through detailed routing 291 s, top finishing 20 s, flat timing 26 s).
The RTL is that of the freeze (1879bf7): the clock gates open during reset, the partition at W = 5 and its outline fixed.

Routed top
==========

==================  ==========  ==========  ==========  =========
stage               WNS (ns)    TNS (ns)    hold (ns)   cells
==================  ==========  ==========  ==========  =========
placement           -7.063      -612.30     +0.063      46,878
clock tree          -0.259      -3.28       +0.100      46,398
global route        -0.942      -286.26     +0.032      48,222
detailed route      -1.025      -391.09     +0.072      48,278
==================  ==========  ==========  ==========  =========

The router left no violation; the finishing stage's antenna, wiring and router checks found nothing.
The floorplan check fails on one item: the top's cells take 94.8% of the placeable area after placement, against 70%, because timing repair grows the area while the reset and the reorder miss.
Every other item passes: no cell in a hard keep-out, and the top's chains hold 1434, 1435, 1434, 1435 and 141 flops.

Flat timing across both levels
==============================

``make flat-timing`` reads both levels' final netlists and their SPEF (each partition's by its instance path).

=====  ======  ==========  ==========  =========  ==========  =============  =============
mode   corner  setup WNS   setup TNS   failing    hold WNS    boundary       boundary
                                                              setup          hold
=====  ======  ==========  ==========  =========  ==========  =============  =============
func   slow    -1.025      -434.63     1105       +0.296      -0.434         +0.657
func   fast    +1.807      0           0          +0.051      +2.924         +0.134
shift  slow    +1.161      0           0          +0.296      +25.720        +0.657
shift  fast    +6.593      0           0          +0.051      +28.334        +0.134
=====  ======  ==========  ==========  =========  ==========  =============  =============

The worst path across the boundary is the synchronized core reset into the south-west partition's row registers::

    Startpoint: u_core_reset.stage2$_DFF_PP0_
    Endpoint: u_quad_sw/u_row_input.g_row[0].previous[7]$_DFF_PN0_
                                        -0.322   slack (VIOLATED)

Partition budgets in the four placements
========================================

``make budgets`` fails: 240 pin figures lie over the partition's budgets, all on the setup side.
The worst are the scan pins in func mode (up to 6.91 ns outside against 3.0 ns) and the event outputs (``evt_keep`` of the south-east copy at 6.60 ns).
The top has logic and long channel wires between the partition pins and its first register, so the budgets of 3.0 ns do not hold.
Flat setup on the same paths is met except for the reset, so the fault is in the budgets' split, not in the paths themselves.
Either the top registers the partition streams next to their pins, as the latency plan's channel-crossing register intends, or the budgets are widened; neither is done.

Clock insertion (``make clock-report``)
=======================================

=====================  ======  ===========  ===========  ===========  ==========
group                  pins    mean, ss     min, ss      max, ss      mean, ff
=====================  ======  ===========  ===========  ===========  ==========
partition alone        2,842   1.970        1.883        2.050        0.712
top's own registers    5,738   4.981        4.685        5.559        1.797
u_quad_nw registers    2,842   4.642        4.555        4.722        1.699
u_quad_sw registers    2,842   4.560        4.473        4.640        1.670
SRAM clock pins        20      5.052        4.773        5.421        1.825
all core registers     17,106  4.733        4.473        5.559        1.724
ring_clk registers     141     0.994        0.979        1.012        0.365
=====================  ======  ===========  ===========  ===========  ==========

The partitions' registers arrive 0.3 to 0.4 ns before the top's mean at the slow corner, so the top's tree is not yet balanced to the partitions' own insertion delay.
The spread over all core registers is 1.086 ns at slow and 0.331 ns at fast.
