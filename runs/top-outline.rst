==============================================
Top outline from a starting utilization of 55%
==============================================

Runs top-outline-0 to top-outline-3 of the run table, all on the top's netlist and the partition of release 1.0 (commit bb13823, run release-1.0), at 4 or 8 threads.
Each attempt is a commit of its own, so that its floorplan can be built again: attempt 1 on 18d5c1c, attempt 2 on 0577811, attempt 3 on 6a55bc5, and commit 18ea510 goes back to the frozen outline.
Setup slack is at the slow corner as the flow reads it, and utilization is the floorplan check's (cells and taps over the placeable rows).
None of the three outlines closed, so the top keeps its frozen outline (Massicot-PDU floorplan, Top outline).

Where the added area goes
=========================

On the frozen outline (run release-1.0), placement took the top from 305,026 um2 of cells with scan flops to 445,328 um2 of placed cells.

* Timing-driven global placement ran its first repair at iteration 20 to 40, at an overflow of 0.37 to 0.50, while the cells still stood in a heap.
  It reported ``Timing-driven: repair_design delta area: 115934.942 um^2 (+38.24%)``, which went into buffers and sizes for slew, load and fanout on wires that only the heap made long.
  The slack estimates of its later iterations (-2.5 to -7.6 ns) were read on the same spreading placement, and the later repair showed that most of the buffers were not needed: setup repair after placement removed 5,512 buffers and ended at +0.394 ns.
* With that repair kept out of the netlist (``-keep_resize_below_overflow 0``, run top-outline-0 on the frozen outline), placement added no area, repair added 8,297 buffers for slew and load and 5,348 more for setup, and the placed cells took 425,523 um2 (4.5% less) at +0.205 ns.
  Global routing then failed (``Routing congestion too high``, up to 156% near (2042.4, 1117.8) um, the merge strip under ``u_bin3``).
  The buffers that timing-driven placement keeps had also spread the merge strip's logic over more of its rows, so the setting alone does not close the frozen outline, and it stays at its default there.

The three attempts below use the setting, because at 55% the rows cannot hold the 38% that timing-driven placement adds.

Attempts
========

=====================================  ==============  ==============  ==============  ==============
quantity                               frozen          attempt 1       attempt 2       attempt 3
=====================================  ==============  ==============  ==============  ==============
die (um)                               2745.74 x       2709.86 x       2634.42 x       2634.42 x
                                       2348.56         2312.00         2162.40         2176.00
die area (mm2), aspect                 6.449, 1.17     6.265, 1.17     5.697, 1.22     5.732, 1.21
placeable rows (um2)                   1,381,030       617,356         554,560         555,264
starting utilization                   22.1%           49.4%           55.0%           54.9%
placed utilization (check limit 70%)   35.2%           76.7%           83.6%           86.3%
cells under soft blockages (um2)       23,130          66,706          60,740          70,022
placed cell area (um2)                 445,328         435,391         435,079         449,977
buffers after placement                9,583           10,194          9,021           9,324
place WNS / TNS (ns)                   +0.315 / 0      -1.416 / -2.83  -0.095 / -1.03  -5.700 / -113
cts WNS / TNS (ns)                     -0.035 / -0.08  +0.055 / 0      -0.094 / -1.51  -0.200 / -2.91
top registers at cts, mean / max (ns)  4.890 / 5.453   4.262 / 4.525   4.495 / 4.751   4.477 / 5.403
partition registers at cts (ns)        4.620 to 4.717  4.121 to 4.248  4.408 to 4.520  4.330 to 4.652
grt WNS / TNS (ns)                     -0.052 / -0.05  -0.337 / -19.4  failed          -2.412 / -804
grt overflow                           25,674          13,112          failed          47,064
route WNS (ns), DRC                    -0.360, 0       -0.453, 0       not run         not run
routed repair WNS / TNS (ns)           +0.096 / 0      -2.373 / -1307  not run         not run
=====================================  ==============  ==============  ==============  ==============

Clock figures are the tree's estimate on placement wires at the cts stage, with the partitions' registers at their clock pin plus the partition's own insertion delay (1.886 ns).
The placed utilization counts the repeaters that repair put under the soft blockages of the channels and bands against the rows outside them, so it reads high where most of the die's rows are bands.

Attempt 1: the frozen net counts
--------------------------------

The block channels (360 nets), the gap channels of the SRAM rows (212 and 128) and the strips' bands (150, 440, 250 and 250 tracks) were sized from the frozen plan's counts, the rest of each gap between the SRAMs of a row and the gap between the SRAMs of each column held rows, and two rows lined every macro edge that faces a strip.
The gaps alone held 505,000 um2 of rows, so the outline came to 49.4% at its smallest, 6.265 mm2.
Placement put each unit into one or two gaps: the merge network and bin writers in the west column gap, the distributor in the east one, the tracker, dispatcher and reorder in the row gaps.
The layout routed without violations at -0.453 ns, but the routed repair ran away.
Its first round's setup repair started from -1.285 ns, after the round's useful-skew buffers and slew repair, and was taken back as worse (``The repair is taken back (WNS -1.695, TNS -963.7, area +0.0%)``), as in the rounds after it, while each round's slew repair added buffers in chains on the reorder's read-modify-write paths inside the lower east gap, on nets that the layout had routed in 3 to 31 um each.
Without the useful-skew buffers the repair ended at -2.160 ns, and without them and the stronger clock drivers at -1.294 ns.
The worst path then was ``u_reorder_logic.issue_address[4]`` to ``u_reorder_logic.dirty[113]``, with its clock 0.88 ns earlier at the capture register (3.95 ns against 4.83 ns), through 13 tree buffers to the launch and 12 to the capture.

Net counts read on the routed layout of attempt 1 (nets whose wires cross each cut) were far below the frozen plan's wherever no logic stood: block channels 282 and 260, north band 113, merge band 179, read band 147, south band 54.
The through traffic of the gap channels could not be told from the gaps' own logic, so the frozen counts stayed for them.

Attempt 2: counts read on the routed layout
-------------------------------------------

With the counts of attempt 1, the die came to 5.697 mm2 at 55.0%, with three rows along both edges of the read strip and two along the other edges.
A first floorplan of this attempt read 52.3%, because its estimate of the rows left out that a halo takes a whole row; the estimate now snaps each macro's keep-out to the rows.
Global routing failed at the mouths of the column gaps: ``627 nets must cross the edge of the area from (0.0, 1552.5) to (690.0, 1676.7) um, but at these settings the router counts 355 tracks across it``, on both sides.
Placement had packed the merge network, the bin writers and the distributor into the two column gaps, which open only onto the block channel, 124 um high.

Attempt 3: column channels, rows at the columns' feet
------------------------------------------------------

The two SRAMs of each column then stood one channel apart (100 nets at the column gap's mouth on release 1.0, 50.80 um with the halos) at the top of the block's height, so that the rows below them opened onto the merge strip, and the edge rows grew to three and four rows to keep 55%.
The die came to 5.732 mm2 at 54.9%.
Units now spread along the thin edge rows: the distributor stood along the north strip across the die and its path from ``all_ready_q`` to ``row_data[51]`` missed by 5.700 ns at placement.
The merge band, sized from the count of attempt 1 where the merge network had stood in a column gap, carried the merge network's wires as well, and global routing overflowed by 47,064, most of it across that band, with more at the lower ends of the block channels and in the upper row's gaps.

What limits the starting utilization
====================================

With the frozen arrangement, the block with its two SRAM columns and the channels beside it sets the die's width, and the rows of three SRAMs below leave gaps of 272 to 310 um on either side of the middle SRAM, while the block stands 115 um taller than the two SRAMs of a column.
Those gaps are where rows can go, and at 55% they are all the rows there are.
Logic packed into them shares their tracks with the buses that cross them, or sits in a pocket with a narrow mouth, and logic spread along the strips' edges runs long wires.
On this arrangement, none of the three reached a routed layout that the repair could close, and the frozen outline, at 22.1%, is the best one that closes.

Not done
========

No attempt reached sign-off, so none was judged by the sign-off command.
A fourth arrangement (one SRAM column beside the block and three rows of SRAMs, estimated at 5.4 to 6.0 mm2 with about 0.52 mm2 of rows left by its shape alone) was not built, because three attempts were the limit of this job.
The routed repair's run-away on attempt 1 was not mended: it was followed as far as the slew buffers on short nets and the capture clock, but why the repair saw slew misses on those nets was not found, and no change to the repair was tried.
