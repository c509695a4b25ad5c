Massicot-PDU floorplan
======================

Massicot-PDU is laid out in two levels. The partition ``pdu_quad`` is hardened once
and placed four times, once per quadrant, and the top ``pdu_top`` holds the four copies,
the ten SRAM macros and the top logic. The partition routes on met1 to met4 and the
top on met1 to met5. Every figure below is produced by the flow from the current
netlist, and the outline is frozen with these values at RTL freeze.

Partition outline
-----------------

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
the top's do, so the insertion delay of either tree is not part of them. Every signal
between the partition and the top passes a register on both sides, and the top's
share is its clock-to-output time, a repeated wire of at most about 1.2 mm at the slow
corner and its capture register. One set of delays holds for all four copies, because
the pin plan keeps every copy's pins within one partition height and the channel of
the strip that they serve.

=============================================  =========  ==========  ==========
Ports                                          Direction  -max (ns)   -min (ns)
=============================================  =========  ==========  ==========
``syn_valid``, ``syn_last``, ``syn_tag``,      input      3.0         0.0
``syn_data``
``syn_ready``                                  output     4.5         0.0
``evt_valid``, ``evt_keep``, ``evt_data``,     output     3.0         0.0
``evt_last``
``evt_ready``                                  input      3.0         0.0
``cor_valid``, ``cor_keep``, ``cor_data``,     output     3.0         0.0
``cor_last``
``cor_ready``                                  input      3.0         0.0
``core_rst_n``, ``quadrant``, ``rule_enable``  input      3.0         0.0
``scan_en``, ``scan_mode``, ``scan_in``        input      3.0         0.0
``scan_out``                                   output     3.0         0.0
every port in shift mode (40 ns)               both       12.0        0.0
=============================================  =========  ==========  ==========

``syn_ready`` gets the larger outside share because the distributor combines the four
readies before it advances, so most of that path lies at the top. In shift mode the
top's own scan ports have 10 ns outside, and the partition adds 2 ns for the top's
wiring. Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs load 20 fF, as at
the top's ports.

Power grid
----------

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

Finishing and views
-------------------

After detailed routing, the filler cells are tied to the supplies, the wiring, the
antenna rules and the router's design rules are checked once more, and the final
database, DEF and netlist are written before any extraction. No metal fill is drawn in
the partition. Sign-off reads no fill and runs no density rule at this level, and the
partition's layout is placed inside the top, where fill is added over the whole die
if the density rules call for it.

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

Top arrangement
---------------

The 2 x 2 block with 20 um channels is 928.96 um wide and 933.92 um tall. The north
strip above it holds the distributor and the north pins. The merge network, bin
writers and tracker lie in a strip south of the block, with the SRAMs around it and
their write ports facing it, bins 0 to 3 nearest the north pair. The dispatcher, the
queue SRAM and the east pins sit on the east side, the reorder and the south pins on
the south side, and the ring node with the west pins on the west edge.

The outer strips west and east of the block carry the partitions' rows from the north
strip and their events and corrections to the merge strip, because partitions and
SRAMs block met1 to met4 and met5 runs east to west only. Each side strip carries 40
row nets in its north half and about 210 event and correction nets in its south half.
At the met2 and met4 pitches that is about 65 um of tracks fully used, so each strip
must be about 130 um wide at half use. The rest of the top arrangement is set with the
top's floorplan.
