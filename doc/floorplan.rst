Massicot-PDU floorplan
======================

Massicot-PDU is laid out in two levels. The partition ``pdu_quad`` is hardened once
and placed four times, once per quadrant, and the top ``pdu_top`` holds the four copies,
the ten SRAM macros and the top logic. The partition routes on met1 to met4 and the
top on met1 to met5. Every figure below is produced by the flow from the current
netlist, and the outline is frozen with these values at RTL freeze.

Partition outline
-----------------

The partition is planned at about 8,700 cells, the size of its first synthesis at
W = 5 (8,645 cells), and the design at about 57,000 with the top's 22,277. The first
estimate of about 21,000 cells per partition, about 104,000 for the design, assumed
that the window dominates the partition, but a round of the window costs only about
180 flops and 170 gates (Massicot-PDU specification, Sizing parameter W).

The outline is derived from the cell area of the synthesized netlist with the scan
flops already counted, because every register is replaced by its muxed scan twin right
after the floorplan. That area is divided by the starting utilization of 60%, and the
core is made square, which lies inside the permitted aspect range of 1:1 to 1.4:1.
The core width is rounded up to a whole number of met4 pitches (0.92 um) and the core
height to a whole number of rows (2.72 um). A margin of 4.6 um on the west and east
sides and 5.44 um (two rows) on the south and north sides separates the core from the
die edge, where the pins sit.

=====================================  ===================
Quantity                               Value
=====================================  ===================
cells after synthesis                  8,645 (2,842 flip-flops)
cell area after synthesis              107,195 um2
cell area with scan flops              124,976 um2
core (width x height)                  457.24 x 456.96 um
core area                              208,940 um2
starting utilization                   59.8%
die (width x height)                   466.44 x 467.84 um
die area                               0.218 mm2
=====================================  ===================

The rounding keeps every signal track on the top's grid in all four orientations. A
mirror about the y axis maps a met2 or met4 track at x to one at W - x, which lies on
the grid only if the die width W is a multiple of 0.92 um, and a mirror about the x
axis needs the die height to be a multiple of the met3 pitch (0.68 um), which a whole
number of rows is.

Taps, port buffers, the clock tree and hold repair raise the utilization to 64.4%
after placement and 67.3% after routing, taps included. The floorplan check fails a
placed partition above 70%.

Placements and pin plan
-----------------------

The four copies are placed as a 2 x 2 block, with the partition's R0 north and west
edges always on an outer edge of the block.

=========  ===========  =============================  =============================
Instance   Orientation  R0 north edge becomes          R0 west edge becomes
=========  ===========  =============================  =============================
u_quad_nw  R0           north edge                     west edge
u_quad_ne  MY           north edge                     east edge
u_quad_sw  MX           south edge                     west edge
u_quad_se  R180         south edge                     east edge
=========  ===========  =============================  =============================

The distributor sits in a strip north of the block, and the merge network in a strip
south of it. A pin at the south end of the R0 west edge lands, in every orientation,
near the middle of the block's west or east side, where the channel between the north
and south pairs opens. Its distance to the north strip and to the merge strip is then
one partition height (about 0.46 mm) plus the channel for every copy. A pin on the R0
north edge is next to the distributor for the north pair, but for the south pair it
lands on the south edge, two partition heights away. For that reason the rows
(``syn_``) join the events and corrections at the south end of the west edge, and the
north edge keeps only the clock, reset, control and scan pins. The rows then need no
north-south route between partitions, and the 20 um channels stay free for the clock
and power. Rows take the north half of the outer strips and events and corrections
the south half.

West edge pins are on met3, three tracks (2.04 um) apart, in the order of the table
from the south end. North edge pins are on met2, six tracks (2.76 um) apart.

=================================================  =====  ==============  ================
Pins                                               Count  Edge (R0)       Position (um)
=================================================  =====  ==============  ================
``cor_data[0..31]``, ``cor_keep``, ``cor_last``,   36     west            y 26.18 to 97.58
``cor_valid``, ``cor_ready``
``evt_data[0..63]``, ``evt_keep[0..1]``,           69     west            y 105.74 to 244.46
``evt_last``, ``evt_valid``, ``evt_ready``
``syn_ready``, ``syn_valid``, ``syn_last``,        20     west            y 252.62 to 291.38
``syn_tag[0..3]``, ``syn_data[0..12]``
``core_clk``, ``core_rst_n``, ``quadrant[0..1]``,  9      north           x 211.37 to 233.45
``rule_enable[0..2]``, ``scan_en``, ``scan_mode``
``scan_in[i]``, ``scan_out[i]``                    8      north           above chain i
=================================================  =====  ==============  ================

Chain i runs in the i-th quarter of the core from the west. Its ``scan_in[i]`` and
``scan_out[i]`` lie 2.76 um west and east of the quarter's centre line, because the
chain runs south along the west half of its quarter and back north along the east
half.

Port budgets
------------

The partition's port delays count from the mean clock arrival at its registers, as
the top's do, so the insertion delay of either tree is not part of them. A first set of
3.0 ns on every port assumed that every signal between the partition and the top
passes a register on both sides. The top does not work that way on every port: the
events and corrections pass logic at the top before its first register (the merge
network's input stage, the reorder's landing stage), and the scan pins were wired
straight to the north edge with the top's own 4.5 ns port budget on top. With those
budgets ``make budgets`` counted 205 pin figures over on run top-balance.

The budgets below were set from both sides: each lies between the top's share in the
four placements of runs top-strips-2 and top-balance and the time that the partition
leaves (its 3.0 ns budget plus its sign-off slack on the port group), with room on
both sides where the two allowed it. The scan pins did not: the top's share (up to
7.2 ns on ``scan_out``) and the partition's room (7.45 ns) left no margin, so each
partition chain now passes a stage register of the top on its way in and on its way
out (Massicot-PDU specification, Modes and test), and the scan budget counts from those
registers. ``quadrant`` is tied at the top and keeps 3.0 ns. In shift mode the top's
own ports have 10 ns outside and a wire across the die, so the partition gives 20 ns.

=============================================  =========  ==========  ==========
Ports                                          Direction  -max (ns)   -min (ns)
=============================================  =========  ==========  ==========
``syn_valid``, ``syn_last``                    input      3.8         0.0
``syn_tag``, ``syn_data``                      input      5.2         0.0
``syn_ready``                                  output     4.5         0.0
``evt_valid``, ``evt_keep``, ``evt_data``,     output     6.6         0.0
``evt_last``
``evt_ready``                                  input      4.0         0.0
``cor_valid``, ``cor_keep``, ``cor_data``,     output     6.8         0.0
``cor_last``
``cor_ready``                                  input      4.0         0.0
``core_rst_n``, ``rule_enable``                input      5.8         0.0
``quadrant``                                   input      3.0         0.0
``scan_en``, ``scan_mode``, ``scan_in``        input      5.0         0.0
``scan_out``                                   output     5.0         0.0
every port in shift mode (40 ns)               both       20.0        0.0
=============================================  =========  ==========  ==========

``syn_ready`` gets a larger outside share because the distributor combines the four
readies before it advances, so most of that path lies at the top. The partition is laid
out against these budgets, and the top against the partition's timing views; the
budget check (``make budgets``) holds the flat timing of the four placements to them.
Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs load 20 fF, as at the
top's ports.

Partition power grid
--------------------

The partition has met1 rails on every row and met4 straps 1.6 um wide, each net every
55.2 um, with VDD and VSS straps alternating 27.6 um apart. The straps run the full
core height and are the partition's power pins, so the top joins them from met5 by
vias wherever its own straps cross. The straps take about 6% of the met4 tracks.

Static IR drop is shared as 1.0% of the supply in the partition and 2.0% at the top.
At an estimated 25 mW per partition (18.6 mW at an input toggle rate of 0.1 with
routed parasitics, typical corner) the current density is about 0.07 uA/um2. Each
met1 rail then carries about 0.19 uA per um of length, and at 0.26 ohm/um the drop
midway between two straps of one net is below 0.1 mV. A static analysis of the routed
partition at 18.6 mW, fed over the full length of the straps, gives a worst drop of
0.40 mV on VDD and 0.21 mV on VSS, well within its 18 mV share. This is an estimate
without the testbench's activity. The top feeds the straps only where its met5 straps
cross them, so its own analysis decides the drop across both levels.

Extraction
----------

Every stage that times a routed layout (detailed routing, the routed repair and each
of its rounds, the final stage, the views and the ECO stages) extracts its wires with
OpenROAD's extractor in a session of its own, from a DEF of the layout, with the kit's
maximum rules for the slow corner, the minimum ones for the fast corner and the
nominal ones for the typical view, and the per-cut resistances of the kit's typical
resistor model, which the technology LEF lacks. The layout tool's own extraction had
read the top's clock trunk 9 to 19% lighter than this on the layout of run top-skew,
so that a reset release path read +0.10 ns in the flow and missed recovery by
0.032 ns at sign-off; with this extraction, the flow's SPEF of
that layout matched the sign-off's net for net. The router's own repair in the final
stage still judges its rounds on the layout tool's extraction, within the call.

Finishing and views
-------------------

After detailed routing, the filler cells are tied to the supplies, the wiring, the
antenna rules and the router's design rules are checked once more, and the final
database, DEF and netlist are written before any extraction. Neither level draws metal
fill, and sign-off runs no density rule at either level, so fill and the density check
are left to chip integration.

The GDS is streamed from the final DEF with the PDK's cell layouts. The DEF's pin
shapes arrive on the pin purpose (datatype 16) alone, so they are drawn on the drawing
purpose (datatype 20) as well, because the top's wires end on the partition's pins and
would otherwise meet no metal there.

The kit's ``npc.2`` spacing rule breaks where ``conb_1`` or ``and2_0`` abuts some other
cells, and every such pair in the library holds one of these two. Both cells therefore
keep a free site on either side at every legalization.

The top reads the partition through an abstract LEF, in which met1 to met4 are blocked
over the whole outline apart from the pins, and one Liberty view per corner. Each view
is written from the final database with its own extraction, in a session that loads
that corner alone. With both corners loaded, the fast view's clock-to-output came
out up to 0.6 ns longer, which would hide hold misses at the top. The views carry no
input drivers, because the top's own nets drive the pins.

.. figure:: figures/pdu_quad_layout.png

   The routed partition in its R0 orientation, with the pins of the pin plan on its
   north and west edges: run top-rebuild (commit 8f1c718), drawn by
   ``scripts/layout_picture.tcl`` with ``RESOLUTION=1.2``.

Top outline
-----------

The arrangement follows from the layers. Partitions and SRAMs block met1 to met4, and
met5 runs east to west, so a top net can cross a macro only from east to west, and
every north-south connection needs a channel beside or between macros. Each SRAM has
its write port on its bottom and left edges at R0 and its read port on its top and right
edges, and almost all of these pins (38 of port 0 and 35 of port 1) sit on the two long
edges. Only two address pins of port 1 (``addr1[7]``, ``addr1[8]``) stand on the bottom
edge, near its right end. An SRAM therefore serves best in a row, with one long edge on
a strip of logic that drives its writes and the other on a strip that catches its
reads.

At 7 mm2 and an aspect ratio of 1.4 the die is at most 3.13 mm wide, so a row holds
four SRAMs at most. Rows of four would make the die 2.95 mm wide and leave room for
four SRAMs beside the block with only two to put there. Rows of three, with a column of
two SRAMs on each side of the block, use every place and keep the die 2.75 mm wide. The
block with its two columns and their channels sets the width, and the two rows of three
take it below the block. Between the two rows lies the read strip, where the dispatcher
catches the read data. Above them, directly south of the block, lies the merge strip
with the merge network, the bin writers and the tracker, where the partitions' event
streams arrive from the channels on both sides of the block. From south to north the
core holds:

* the south strip with the reorder logic and the south pins,
* the lower SRAM row (``u_bin6``, ``u_bin7``, ``u_reorder``), written from the south strip and read from the read strip,
* the read strip with the dispatcher,
* the upper SRAM row (``u_bin4``, ``u_bin5``, ``u_queue``), written from the merge strip and read from the read strip,
* the merge strip,
* the block with the west column (``u_bin0``, ``u_bin1``) and the east column (``u_bin2``, ``u_bin3``), each beside a channel,
* the north strip with the distributor and the north pins.

Bins 0 to 3 stand in the two columns, along the channels that carry the north pair's
events. The queue SRAM sits at the east end of the upper row, next to the dispatcher's
end of the read strip and the east pins, and the reorder SRAM at the east end of the
lower row, above the south pins and beside the returns on the east edge. The ring node
and the west pins sit at the west end of the read strip.

==========================================  ======================
Quantity                                    Value
==========================================  ======================
die (width x height)                        2745.74 x 2348.56 um
die area                                    6.449 mm2
aspect ratio                                1.17
core (width x height)                       2705.26 x 2326.80 um
margin from core to die edge (x, y)         20.24 um, 10.88 um
block of partitions (width x height)        953.12 x 955.92 um
macro area (4 partitions, 10 SRAMs)         0.873 mm2 + 2.845 mm2
==========================================  ======================

The margin outside the core carries the routes to the SRAM pins on the outer edges of
the columns and rows (six or ten per SRAM) and to the pins of the die. The outline is
derived in the floorplan script from the partition's and the SRAM's LEF sizes and the
strip and channel widths below, so it follows the partition until it is frozen.

Macro placement
---------------

Every macro is found by query, the partitions by their master and the SRAMs by their
master and the name of their wrapper. Each SRAM's top edge sits 0.8 um above a multiple
of 6.9 um, and the columns and rows are flush with the core edge, so that no row piece
under 14 um is left beside them. Every macro has a 5 um halo.

.. list-table:: Macros of the top
   :header-rows: 1

   * - instance
     - place
     - orientation
     - lower left (um)
     - ports facing
   * - u_quad_nw
     - block
     - R0
     - 896.08, 1771.92
     - pins on the west and north edges
   * - u_quad_ne
     - block
     - MY
     - 1382.76, 1771.92
     - pins on the east and north edges
   * - u_quad_sw
     - block
     - MX
     - 896.08, 1283.84
     - pins on the west and south edges
   * - u_quad_se
     - block
     - R180
     - 1382.76, 1283.84
     - pins on the east and south edges
   * - u_bin0
     - west upper
     - MY
     - 20.24, 1819.86
     - writes from the column gap, reads to the north strip
   * - u_bin1
     - west lower
     - R180
     - 20.24, 1288.56
     - writes from the column gap, reads to the merge strip
   * - u_bin2
     - east upper
     - R0
     - 2042.40, 1819.86
     - writes from the column gap, reads to the north strip
   * - u_bin3
     - east lower
     - MX
     - 2042.40, 1288.56
     - writes from the column gap, reads to the merge strip
   * - u_bin4
     - upper row
     - MX
     - 20.24, 674.46
     - writes from the merge strip, reads to the read strip
   * - u_bin5
     - upper row
     - MX
     - 1031.32, 674.46
     - writes from the merge strip, reads to the read strip
   * - u_queue
     - upper row
     - MX
     - 2042.40, 674.46
     - writes from the merge strip, reads to the read strip
   * - u_bin6
     - lower row
     - R0
     - 20.24, 115.56
     - writes from the south strip, reads to the read strip
   * - u_bin7
     - lower row
     - R0
     - 1031.32, 115.56
     - writes from the south strip, reads to the read strip
   * - u_reorder
     - lower row
     - R0
     - 2042.40, 115.56
     - writes from the south strip, reads to the read strip

The column SRAMs are turned so that both write ports of a column face the gap between
its two SRAMs, which its channel feeds, and each read port faces a strip with rows, so
that the read data is caught by a flop next to the macro. The side edges that join the
long edges of each port face the channel (port 0) or the core edge (port 1).

Channels
--------

A north-south channel is sized from the nets that cross it at its busiest height. The
vertical layers give 2.06 tracks per um after the router's reserve (met2 at 0.46 um
with 45% reserved, met4 at 0.92 um with 15% reserved) and the met4 supply straps. A
horizontal band gives about 2.55 tracks per um (met1 with 60% reserved, met3 with 20%,
met5 with 10% and its straps).

The west channel carries, below the south-west partition's row pins, the events and
corrections of both western partitions (2 x 105), the write ports of ``u_bin0`` and
``u_bin1`` up to the column gap (2 x 46) and the read port of ``u_bin0`` down to the
dispatcher (42), which is 344 nets. Up to the row pins of the south-west partition it
also carries that partition's rows (20) from the distributor, about 360 nets at the
busiest height. The east channel is its mirror image.

=================================  ================  ========  ======  =====
Channel                            Size (um)         Nets      Tracks  Use
=================================  ================  ========  ======  =====
west of the block                  192.74 x 955.92   360       397     91%
east of the block                  193.20 x 955.92   360       398     90%
between the partitions (two)       20.24 wide        none      none    none
upper row gaps (two)               327.98 x 416.54   212 each  676     31%
lower row gaps (two)               327.98 x 416.54   128 each  676     19%
column gaps (two), east to west    683.10 x 114.76   92        293     31%
=================================  ================  ========  ======  =====

The upper row gaps carry the read data of bins 0 to 3 to the read strip (4 x 42), the
write ports of ``u_bin6`` and ``u_bin7`` (2 x 46), the four correction streams to the
reorder (4 x 36) and the job and slot handshakes. The row gaps are wider than their
nets need, because the band of the block and its columns sets the die width and the
rows of three SRAMs take it. They carry their nets at a third of their tracks. The
channels between the partitions stay 20.24 um wide and carry no planned signal.

Channels carry soft placement blockages. Global placement keeps logic out of them,
because cells there block the channel's mouth, while repair can still put repeaters on
their long nets. The channels between the partitions hold no rows at all.

Strips and utilization
----------------------

Each strip is rows over its whole height, next to the SRAM pins that it serves, and the
buses that run along it cross those rows on met3 and met5. The heights below are those
after the SRAM edges are snapped to their grid, with the busiest east-west cut of each
at 2.55 tracks per um.

.. list-table:: Strips
   :header-rows: 1

   * - strip
     - height (um)
     - busiest east-west cut
     - tracks needed
   * - north
     - 97.92
     - rows to both channels, scan, read data of ``u_bin0`` and ``u_bin2``
     - about 150
   * - merge
     - 192.84
     - streams from both channels (2 x 210), merged records (137), writes, read data of ``u_bin1`` and ``u_bin3``
     - about 440
   * - read
     - 142.36
     - read data of the six row SRAMs and of the four column SRAMs
     - about 250
   * - south
     - 104.68
     - writes of ``u_bin6`` and ``u_bin7``, corrections, returns, released records
     - about 250

Until run top-strips of the run table, each strip held rows only next to its SRAMs
(48.96, 87.04, 62.56 and 43.52 um) and kept the rest as a routing band without rows,
sized for a starting utilization of 55% of the placeable area. Timing repair then
filled those rows to 93.7%, and placement spread the merge strip's logic into the read
and south strips, across an SRAM row: one net from the read strip to a chip select
of ``u_bin4`` took 3.3 mm of wire round the row for 0.56 mm of height, and the clock
tree followed the registers there. With rows over the whole strip, the same netlist
placed at 36% with the logic beside its SRAMs, and the setup slack at global routing
rose from -1.797 to -0.326 ns at the slow corner. The top's outline is set by its
macros and channels, not by its logic, so its starting utilization is now well under
the 55% from which the freeze derived it.

Top utilization is the top's standard-cell area over the placeable area, which is the
core less the macros, their halos, the channels and the channels' soft blockages. The
floorplan step prints the starting figure, and the floorplan check fails a placed top
above 70%. The figures below are those of run release-1.2 (commit eb945b3), on which
the floorplan check reads 34.7% after placement and 37.3% on the final layout, taps
included. The check counts placed cells only, so on the floorplan's DEF it reads 3.0%,
the taps alone, and fails on the unplaced cells; the starting figure is the floorplan
step's.

======================================================  =================
Quantity                                                Value
======================================================  =================
placeable area (rows outside macros, halos, blockages)  1,381,030 um2
cell area after synthesis, scan flops counted           305,330 um2
starting utilization                                    22.1%
======================================================  =================

==========================================  =============
Share of the die                            Area (mm2)
==========================================  =============
four partitions                             0.873
ten SRAMs                                   2.845
placeable rows                              1.381
north-south channels                        1.020
channels between the partitions             0.039
halos and row ends                          0.137
margin outside the core                     0.154
total                                       6.449
==========================================  =============

The starting utilization is well under the 55% of the freeze, and the outline stays
as frozen. A smaller outline would have to take its area from the placeable rows
(1.381 mm2) or the north-south channels (1.020 mm2), since the partitions and SRAMs
(3.718 mm2, 58% of the die) are fixed, the channels between the partitions are
already 20.24 um wide, and the margin carries the routes to the outer SRAM pins.

Placed utilization
------------------

A placed top may fill its placeable rows to 70%, taps included, which is the limit of
the floorplan check. From a start of 55%, that leaves 15 points for what placement
and repair add among the logic (port buffers, sizing, the buffers of long nets that
stand beside their logic, hold cells), and it keeps about a third of the sites free
near every path, which the routed repair needs to legalize new and larger cells next
to the cells that it locks. The repeaters that repair puts under the soft blockages
of channels and bands count in the cell area as well, so on an outline whose bands
take much of the die the check reads high. The frozen outline reads 34.7%.

Outline from 55%
----------------

An outline that follows from a starting utilization of 55% was derived from the
netlist of release 1.0 and tried three times (``runs/top-outline.rst``). It keeps the
arrangement above, because the block with its SRAM columns and the channels beside it
sets the width at any size, and the rows of three SRAMs below it fit that width. The
floorplan step of those attempts took these steps.

#. The cell area with scan flops (305,026 um2) at 55% asks for 554,593 um2 of rows.
#. The macros (3.718 mm2) each keep a 5 um halo, and the block keeps its 20.24 um
   channels.
#. Each channel and band is sized from the nets that cross its busiest cut, at 2.06
   tracks per um north-south and 2.55 east-west. With the counts read on the routed
   layout of the first attempt these were 282 nets beside the block (137.08 um), 212
   and 128 in the gaps of the upper and lower SRAM rows (the frozen counts, 103.04 and
   62.56 um), and 113, 179, 147 and 54 along the north, merge, read and south strips
   (46.24, 70.72, 59.84 and 21.76 um, in whole rows).
#. Each strip is at least as tall as the pin groups on its die edges, which set the
   south strip to 78.00 um (the east returns) and the read strip to 107.92 um (the
   west group).
#. The gaps of the SRAM rows beside their channels and the gaps of the SRAM columns
   hold rows by their shape (443,000 um2). Every macro edge that faces a strip gets
   two rows, and the read strip's edges one more each, which brings the rows to
   554,560 um2.

The die then comes to 2634.42 x 2162.40 um (5.697 mm2, aspect ratio 1.22) at 55.0%.
Each choice gives something up. Rows in the gaps beside the SRAMs put the logic on the
tracks of the buses that cross the gaps. The column gaps are pockets that open only
onto the block channel. Thin rows along the strips spread a unit over the die's width.
Counts read on one placement do not hold for another. Bins 6 and 7 are written from
the south strip, about 0.9 mm from the merge network, so that the read strip serves
both SRAM rows, and the queue and the reorder keep the east ends beside the east and
south pins.

No attempt closed. The outline above failed global routing at the mouths of the
column gaps, where placement had packed the merge network, the bin writers and the
distributor (627 nets against 355 tracks). With the column SRAMs one channel apart and
rows at the columns' feet (5.732 mm2 at 54.9%), the units spread along the thin rows
and the merge band overflowed. With the frozen counts (6.265 mm2 at 49.4%) the layout
routed, but the routed repair did not converge in the lower east gap. The gaps between
the SRAMs are where rows can go, and at 55% they are all the rows there are, so the
frozen outline, at 22.1%, stays as the best one that closes. Its starting utilization
is listed as unmet in ``signoff/pending`` (row ``top_start_utilization``).

Pins
----

Each group stands on its side next to the logic that it serves. Pins on the north and
south edges are on met2, four tracks (1.84 um) apart, and pins on the east and west
edges on met3, two tracks (1.36 um) apart, so that a group fits the height of its
strip.

.. list-table:: Pins of the top
   :header-rows: 1

   * - pins
     - count
     - edge
     - position (um)
   * - ``n_syn_valid``, ``n_syn_last``, ``n_syn_ready``, ``n_syn_data``
     - 67
     - north
     - x 1311.23 to 1432.67, over the middle of the block
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[0..19]``, ``scan_out[0..19]``
     - 44
     - north
     - x 1616.21 to 1695.33, over the north-east partition
   * - ``e_job_valid``, ``e_job_ready``, ``e_job_data``
     - 50
     - east
     - y 566.78 to 633.42, read strip
   * - ``e_cor_valid``, ``e_cor_ready``, ``e_cor_data``
     - 50
     - east
     - y 26.18 to 92.82, south strip
   * - ``s_cor_valid``, ``s_cor_ready``, ``s_cor_data``
     - 34
     - south
     - x 2353.13 to 2413.85, under the reorder SRAM
   * - ``ring_clk``, ``ring_rst_n``, ``w_rin_*``, ``w_rout_*``, ``scan_in[20]``, ``scan_out[20]``
     - 72
     - west
     - y 551.14 to 647.70, read strip

The ring domain's scan chain (20) ends on the west edge beside the ring node, and the
chains of the partitions (0 to 15) and of the top's core domain (16 to 19) on the north
edge.

Top power grid
--------------

The top has met1 rails on every row and met4 straps 1.6 um wide, each net every
55.2 um, with VDD and VSS 27.6 um apart, as in the partition. Met5 straps 3.2 um wide,
each net every 54.4 um, cross the whole die from west to east, over partitions and
SRAMs alike. A macro grid joins them by vias to the partitions' met4 straps, and to the
SRAMs' met4 supply pins (``vccd1``, ``vssd1``) at both sides of each SRAM, wherever they
cross. The supply pins of the top are the ends of the met5 straps, 10 um long, on the
west and east die edges. There are 43 straps per net, so VDD and VSS have 86 pins each.

Static IR drop is shared as 2.0% of the supply (36 mV) at the top. Taking 25 mW per
partition, 5 mW per SRAM and about 60 mW for the top's own cells (210 mW, 117 mA), a
met5 strap of 3.2 um across the die has 24.5 ohm. Spread evenly, each VDD strap carries
2.7 mA and drops 8 mV at its middle. A strap over the middle of the north or south pair
takes 3.3 mA near the die centre and drops about 20 mV there. These are estimates
until sign-off's grid analysis on the routed layout.

Clock
-----

The tree is built from ``core_clk`` on the north edge by the tree builder, with a skew
limit of 250 ps. The builder clocks the partitions' pins early by the insertion delay
that it reads from their timing views, on estimated wires. Routing adds more delay to
the top's own branches than to the short leaf nets of the partitions' pins, so that on
run top-strips-2 the partitions' registers arrived 0.30 ns ahead of the top's mean at
the slow corner (4.42 to 4.50 ns against 4.79 ns), and the spread over all registers
was 0.91 ns. The routed repair stage therefore balances them (see below). The SRAM clock pins leave their nets while the tree is built
and then join the register tree. A pin within 100 um of a leaf driver that clocks only
ungated registers joins that leaf net, and a pin farther away gets a buffer of its own
beside it, a copy of the nearest such leaf driver on that driver's input net, so that
every SRAM is clocked with the registers around it. ``ring_clk`` gets a tree of its own for the ring node.

Repair on the routed layout
---------------------------

The top's routes run round SRAM rows and partitions, which the estimates of placement
and of the tree do not see, so slew, load and timing are repaired twice after
placement. At global routing, slew and load are repaired on the global routes ahead
of setup and hold. After detailed routing, a scripted stage (``5_3_repair``) works on the routed
database, timed on its extracted wires, in up to six rounds:

* each register clock pin whose edge at the slow corner is slower than 0.22 ns gets a
  leaf driver one size larger (sign-off holds the clock-pin slew to 150 ps at the
  typical corner, where these edges take about three fifths of the time; the worst
  pins of run top-strips stood at 0.256 ns slow and 152 ps typical), and so does each
  clock buffer whose own edge is slower than 0.4 ns, such as a leaf driver that also
  feeds an SRAM's clock buffer far away,
* a register that misses setup or recovery, or keeps less than 0.15 ns, while the
  paths that it launches keep 0.3 ns in hand, gets its clock one buffer later (a
  ``clkbuf_4`` between its leaf net and its clock pin, shared by such registers of one
  leaf net, at most two for a register, one a round), which the hold repair then
  covers; a buffer adds 0.20 to 0.25 ns at ss. Recovery counts because the core
  reset's die-wide wire ends on the release registers beside each unit. The capture
  registers of paths from a partition's outputs count as well where the top takes
  more than the partition's output budget less 0.05 ns, counted from the mean arrival
  of the partition's registers (the clock at its pin plus its own insertion delay) to
  the required time at the pin, since the top's slack does not show the share; the
  budgets are read from the partition's constraints,
* in the first round only, each partition's clock pin gets clock buffers
  (``clkbuf_4``) in front of it, one at a time, until its registers, at the mean
  insertion delay of the partition's own tree (written with its slow timing view),
  arrive within half a buffer's delay of the mean of the top's registers, both read
  at the slow corner on the extracted wires; on run top-balance each partition took
  one buffer of about 0.25 ns,
* pairs of inverters in series, each driving the next alone, on the worst path from an
  input port into an endpoint under the stage's setup margin are taken out (placement
  left six within 300 um of ``scan_in[11]``, 0.67 ns); on paths between registers they
  stay, since taking them out there too left the stage 0.08 ns worse,
* nets that break the antenna rule as routed, all into SRAM pins that face the die
  margin, are routed below met5 within the round, so that the next round's slew
  repair sees their longer wires,
* slew and load are repaired with 5% of the limit in hand, since sign-off's own
  extraction read up to 8 ps more on repaired nets, then setup with a margin of
  0.1 ns and hold without a margin, since the margin that placement keeps for routing
  is spent by then,
* only new and resized cells are legalized, the rest locked in place, and only the
  nets whose pins changed or moved are routed again,
* the new wires are extracted and timed, and a further round follows while any slew,
  load, setup or hold miss is left and the round before changed the figures.

The final stage then opens, at the top only, with the router's own repair of a routed
design on the stage's saved database (named in ``tools/``, with its cures against
switching neighbours, which no limit asks for, turned off and its antenna repair left
to the final stage's routing below met5). On run top-strips-2 it took setup from -0.088
to +0.024 ns as the flow reads it.

The flow times the port paths against a register at the mean clock arrival, chosen
with both corners loaded, and sign-off against its own, chosen at each corner alone,
which came out 0.16 ns later at the slow corner on the same layout. Before the
inverter pairs were taken out, an input path that the flow read at +0.028 ns,
``scan_in[11]`` to ``u_quad_sw/scan_in[3]``, read -0.072 ns at sign-off.

The partition met timing and its limits when routed, so it passes the repair stage
unchanged and its final stage runs no repair.

Top finishing
-------------

The top is finished like the partition, from its repaired database, with one addition.
A net into an SRAM input that reaches the pin from a met5 hop through via4 carries
only that pin's gate when via4 is etched. The pins on the short edges of the SRAMs
in the outer columns and at the outer ends of the rows face the die margin, where no
row can take a diode, so the router's own repair can leave such nets in violation.
The finishing stage checks the routed antennas first, routes every net that still
breaks a rule again below met5, and then runs the same final checks on wiring,
antennas and the router's rules as the partition. On the first routed tops this took
two to seven nets, all into such pins (``csb1`` of ``u_bin2`` and ``u_bin3``,
``addr0`` of ``u_bin4`` and ``u_bin6``), and left no antenna, wiring or rule
violation.

The GDS is streamed from the final DEF with the kit's cell layouts, the kit's SRAM
layout and the partition's own final GDS, in which the partition's pins are already
drawn on the drawing purpose. The top's own pins are copied from the pin purpose
(datatype 16) to the drawing purpose (datatype 20) in the same way. The partition
cell in the top's GDS holds the same shapes as the partition's GDS, and the vias that
both levels define under one name are kept as separate cells of equal shape.

The routed netlist of the top is proved equal to the RTL with the four partitions
and the ten SRAMs as boxes, compared at their pins, ``scan_en`` held low and the scan
outputs taken off both sides. Both clocks are named, so glitches on clocks and
resets are not looked for. The distributor's row select indexes past the frame for
row numbers that its counter never reaches, and the reference reads an unknown value
there, which the check lets take any value. The partition is proved on its own
netlist.

Flat timing
-----------

Flat timing reads both levels' final netlists, links the top with the partition's
netlist in all four places, and reads the top's extracted parasitics and the
partition's for each instance. Each session holds one mode and one corner, the slow
corner (ss, 1.60 V, 100 C) with the maximum RC rules and the fast corner (ff, 1.95 V,
-40 C) with the minimum ones, because with several corners loaded the latency of
the partitions' clocks mixes them. The parasitics are read before the constraints,
so that the reference registers of the port budgets are chosen on extracted trees,
and again after them. Every net that loads a pin must carry parasitics, tie cells
aside, or the session stops.

Each session gives the setup and hold WNS and TNS over all path groups, the worst
paths overall and the worst paths through a pin of any partition
(``make flat-timing``).

The partition budgets are checked from the same sessions (``make budgets``). At each
pin of each instance the top's share is taken against the mean clock arrival of that
instance's registers in the flat netlist, with the clock uncertainty removed, since
the partition's constraints add it on their own side.

================  ==================================================  ===================================
Pin               latest share (against the budget's maximum)          earliest share (at least minimum)
================  ==================================================  ===================================
input             latest arrival less the mean late clock arrival     earliest arrival less the mean early
                                                                       clock arrival
output            period plus the mean early clock arrival, less      mean late clock arrival less the
                  the setup required time                             hold required time
================  ==================================================  ===================================

Inputs are read at the first cell inside the partition and outputs at the cell that
drives the pin, so the few picoseconds of wire inside the partition count on the
top's side. The budgets are the partition's own (Port budgets above, 0 ns at the
earliest), taken from its sign-off configuration with the first matching entry binding. Pins without any timed path,
such as the constant ``quadrant`` ties, the record bits that the top does not read
and, in functional mode, ``scan_en`` and ``scan_mode``, are listed apart.

The clock report (``make clock-report``) gives the insertion delay at every register
of each level, as mean, least and greatest, and the spread between them, at both
corners. At the top the partitions' registers are counted through the flat netlist,
each instance apart, beside the top's own registers and the SRAM clock pins. Clock
gates are left out.
