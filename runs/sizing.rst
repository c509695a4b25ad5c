=============================
Sizing of the window depth W
=============================

The specification estimates about 21,000 cells per partition at W = 4 and lets W take any value from 2 to 5.
The partition was synthesized at every W with the project's synthesis script at the slow corner, before scan insertion, from the RTL of the commit that sets W = 5.

=====  ==========  ================================
W      cells       difference from W = 4
=====  ==========  ================================
2      7,702       -7%
3      8,099       -2%
4      8,292       0
5      8,645       +4%
=====  ==========  ================================

No W comes near the estimate: the largest, W = 5, gives 41% of it.
W = 5 is chosen because it is the nearest, and it also gives the cancel rule its longest time guard.
Throughput does not depend on W, and the tags stay unaliased (W + 1 + 5 = 11 of 16).

The estimate assumed that the window and the cancel logic dominate the partition.
The window holds 169 raw events per round, so a round costs only about 180 flops and 170 gates, which is why W moves the count so little.
The remaining cells are the row input, the emit double buffer, the two emitters and the output queues, none of which depend on W.
The design was neither padded nor cut to approach the estimate.
The plan's claim that W = 2 takes a third off the total does not hold for this design: it takes 11% off the partition.
