==============================
Massicot-PDU integration notes
==============================

Massicot-PDU is delivered as one hardened block, ``pdu_top``, in sky130hd at 110 MHz.
It contains four placements of one hardened partition, ``pdu_quad``, and ten ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros.
Its ports and registers are given in the Massicot-PDU interface, its function and budgets in the Massicot-PDU specification, and its outline, pins and power grid in the Massicot-PDU floorplan.


Partition placements
====================

The four partitions are the same netlist and layout, told apart only by the tie on their ``quadrant`` input.

.. list-table::
   :header-rows: 1

   * - instance
     - quadrant
     - orientation
     - outer edges of the block
   * - ``u_quad_nw``
     - 2'd0
     - R0
     - north, west
   * - ``u_quad_ne``
     - 2'd1
     - MY
     - north, east
   * - ``u_quad_sw``
     - 2'd2
     - MX
     - south, west
   * - ``u_quad_se``
     - 2'd3
     - R180
     - south, east

The partition's pins sit on its R0 north and west edges, which lie on outer edges of the 2 x 2 block in all four placements, so no pin faces another partition.
The channels between partitions are at most 25 um wide.
The partition routes on met1 to met4 and carries its power straps and pins on met4.
The top routes on met1 to met5, so top wires cross a partition or an SRAM only on met5, which runs east to west.


Port budgets
============

Each port budget counts from the mean clock arrival at the registers on that port's paths, so the clock insertion delay is not part of it.
The registers on the port paths of one interface must stay within the skew limit of sign-off around that mean.
The budgets of ``pdu_top`` are given in the Massicot-PDU specification, Port timing.

The partition's budgets give each path between a top register and a partition register its share of the 8.79 ns that remain of the core period after 0.3 ns of uncertainty.
The delay outside is the time that the top takes from its register to the partition pin, or from the pin to its register, logic included where the top has some before its first register (the merge network's input stage on the events, the reorder's landing stage on the corrections).
Each partition scan chain passes a stage register of the top at either end, so the scan budget counts from those registers and not from the top's scan ports.
One set holds in all four placements; the Massicot-PDU floorplan, Port budgets, gives how it was set, and ``make budgets`` checks it on the flat timing of the four placements.

.. list-table:: Port budgets of pdu_quad
   :header-rows: 1

   * - ports
     - direction
     - mode
     - delay outside
     - left inside
   * - ``syn_valid``, ``syn_last``
     - in
     - func
     - 3.8 ns
     - 4.99 ns
   * - ``syn_tag``, ``syn_data``
     - in
     - func
     - 5.2 ns
     - 3.59 ns
   * - ``syn_ready``
     - out
     - func
     - 4.5 ns
     - 4.29 ns
   * - ``evt_valid``, ``evt_keep``, ``evt_data``, ``evt_last``
     - out
     - func
     - 6.6 ns
     - 2.19 ns
   * - ``evt_ready``
     - in
     - func
     - 4.0 ns
     - 4.79 ns
   * - ``cor_valid``, ``cor_keep``, ``cor_data``, ``cor_last``
     - out
     - func
     - 6.8 ns
     - 1.99 ns
   * - ``cor_ready``
     - in
     - func
     - 4.0 ns
     - 4.79 ns
   * - ``core_rst_n``, ``rule_enable``
     - in
     - func
     - 5.8 ns
     - 2.99 ns
   * - ``quadrant`` (tied at the top)
     - in
     - func
     - 3.0 ns
     - 5.79 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in`` / ``scan_out``
     - in / out
     - func
     - 5.0 ns
     - 3.79 ns
   * - all
     - in and out
     - shift
     - 20.0 ns
     - 19.7 ns

The least delay outside is 0 ns on all partition ports.
The partition's timing views are written without input drivers, because the top's nets drive its pins.

The top's clock tree is balanced to the partition's insertion delay at its ``core_clk`` pin, so the partition registers and the top registers share one mean arrival.
The partition's build writes the mean insertion delay of its registers with each timing view (``pdu_quad_slow.insertion``), and the top's routed repair stage sets the clock buffers in front of each partition's clock pin from it.
Flat timing across both levels, with the extracted parasitics of each, checks the budgets together.
The insertion delays are listed under Measured figures.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - input
     - to provide
   * - ``core_clk``
     - 110 MHz in ``func`` and 25 MHz in ``shift``
   * - ``ring_clk``
     - 20 MHz in ``func`` and 25 MHz in ``shift``, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - active low, asserted at any time, held low for at least two ``core_clk`` cycles with the clock running
   * - ``ring_rst_n``
     - active low, asserted at any time, held low for at least two ``ring_clk`` cycles with the clock running
   * - ``scan_mode``, ``scan_en``
     - 0 in ``func``

Each reset may be given alone, and is synchronized inside to its clock.
The core takes a CONTROL value other than the default only while ``ring_clk`` runs.
Neither clock is divided or generated inside the block.


Scan
====

Chains are stitched by location after the first global placement, so the scan ports of the RTL are tied.
``scan_mode`` is held at 1 for the whole test, ``scan_en`` is 1 to shift and 0 to capture, and both clocks run at 25 MHz.
``scan_en`` is buffered inside each level.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out`` bits
     - chains
   * - [3:0]
     - ``u_quad_nw``, its ``scan_in[3:0]`` / ``scan_out[3:0]``, each behind a stage register of the top at either end
   * - [7:4]
     - ``u_quad_ne``
   * - [11:8]
     - ``u_quad_sw``
   * - [15:12]
     - ``u_quad_se``
   * - [19:16]
     - the top's core-domain chains
   * - [20]
     - the top's ring-domain chain

No chain crosses a clock domain or ends on the first stage of a synchronizer.
The SRAMs are not scanned.
The chain lengths are listed under Measured figures.


Supply and IR drop
==================

Static IR drop is limited to 3% per rail, and the drops of the two levels add.
The limit is shared as 1.0% inside the partition, counted from its met4 pins, and 2.0% at the top, counted from the die edge.
The top's supply pins are the ends of its met5 straps on the west and east edges.
Each SRAM is taken at 5 mW, and the cells at the activity of the testbench workload.


SRAM timing view
================

The SRAM macro has one Liberty view, at the typical corner (tt, 1.8 V, 25 C).
Sign-off derates instances that have only a typical view by 10%, which understates the ss corner, where the kit's cells are about 2.1 times slower than at tt.
The design therefore keeps all SRAM paths short enough to pass with twice the typical macro delay.

These figures rest on the typical view and are estimates:

* setup and hold at the macro pins at ss and ff, and the read path from the falling edge to the catching flop,
* the timing at the address and mask pins: the flow reads the macro's Liberty without its 0.04 ns pin slew limit, the constraints hold the design to 0.5 ns, and sign-off holds those pins to the same 0.5 ns in place of their own limit, so the macro's timing there is read beyond its characterized slew,
* the 5 mW per macro in the IR-drop analysis.

``make sram-margin`` times both levels flat at the slow corner with the macro's delays and setup checks at twice the typical view, and fails if a path that starts or ends at an SRAM misses; CI runs it.
On run top-return-2 (commit fe3321e), the worst such path from an SRAM's read port had +1.212 ns and the worst into an SRAM's pins +0.033 ns (release 1.2: +1.047 and +0.214 ns). On run top-rebuild (commit 8f1c718, the top of releases 1.0 and 1.1) they were +1.007 and +0.208 ns (+1.373 and +0.300 ns at the constraints' 1.1 times), and the check failed, as it should, at five times the typical view (-0.330 and -0.101 ns).

The bin SRAMs also rely on behaviour that the macro's data sheet leaves open, a read of a word whose other bytes port 0 writes in the same cycle, as given in the Massicot-PDU specification, Known limitations.
Simulation shows only the behavioural model, which returns those bytes as stored, so the behaviour of the macro itself must be confirmed before it is relied on.


Hand-off views
==============

``make handoff`` builds both levels to their views, builds the ECO's levels from them with ``make eco``, and gathers each design in a folder of its own.
``build/handoff/frozen`` holds the frozen design and ``build/handoff/eco`` the design with the hook ECO (The hook ECO, below).
Both folders hold the same files under the same names, and the ECO's folder also holds the partition's database.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``pdu_quad.gds``, ``pdu_top.gds``
     - layout, the top's with its partitions and SRAMs merged, without metal fill: neither level draws fill, and fill and the density check are left to chip integration
   * - ``pdu_quad.lef``, ``pdu_top.lef``
     - outline, pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing views, each corner written in a session of its own, without input drivers
   * - ``pdu_quad.v``, ``pdu_top.v``
     - routed netlist, with scan
   * - ``LEVEL.slow.spef``, ``LEVEL.typical.spef``, ``LEVEL.fast.spef``
     - parasitics of the routed layout
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of both modes, as the flow and sign-off read them
   * - ``pdu_quad_budgets.txt``
     - the partition's port budgets and, for each port group in each of the four placements, the time that the top takes outside the partition, written by ``scripts/partition_budgets.py`` from flat timing
   * - ``flat/summary.txt``
     - slack of flat timing across both levels in each mode and corner, as ``make flat-timing`` prints it
   * - ``flat/MODE.CORNER/``
     - the worst setup and hold paths, those through partition pins, and the arrival at every partition pin
   * - ``pdu_quad.odb``
     - the ECO's partition database, in ``build/handoff/eco`` alone

The flow extracts the slow and fast corners of each level.
The typical SPEF comes from the session that writes the level's typical timing view, which extracts the same final database with the typical rules, and at the top it is the only typical extraction.
The SDC files take the procedure ``at_mean_arrival``, with which the port delays count from the mean clock arrival at the registers (Port budgets), from the sign-off's ``/opt/signoff/sdc.tcl``, so the timing tools of integration must provide it.

In ``build/handoff/eco`` the top's netlist, SPEF, LEF and constraints are those of the frozen top.
Its GDS merges the ECO's partition, and its timing views, written again with the ECO's partition views, differ from the frozen views only in the cell area that they state.


The hook ECO
============

The hook pair of the cancel rule (Massicot-PDU specification, Cancel rule) was added after the freeze as an ECO on the partition, and its RTL change is kept as a patch in ``eco/``.
``make eco`` applies the patch to a copy of the sources, synthesizes the patched partition, and edits the frozen partition's routed database.
The new cells are placed among the frozen cells, which stay where they are, and the changed nets are routed and extracted again.
The ECO's levels are built in ``build/eco`` under the frozen names, and the top there is the frozen top, which takes the ECO's partition views and GDS.
``make eco-checks`` runs equivalence of the ECO's netlist with the patched RTL, the frozen-layout check of both levels, the scan shift check and the flat timing on the ECO's levels.

Nothing changes at the ports.
``scripts/check_frozen_layout.py`` compares each level with its frozen layout and finds the following unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - unchanged
   * - ``pdu_quad``
     - outline (466.44 x 467.84 um), all 144 pins with their places, layers and shapes in the DEF and the LEF, so the pin order too
   * - ``pdu_top``
     - die (2745.74 x 2348.56 um), all 319 pins, the places and orientations of the four partitions and ten SRAMs

The hook rule is enabled by CONTROL bit 2, which drives ``rule_enable[2]`` of every partition.
CONTROL keeps the frozen top's reset value 16'h0003, so the hook rule is off after reset, and software must set bit 2 to use it.
The rule assumes a syndrome schedule in which every site reaches its north-west data qubit first and its south-east data qubit last.
Integration must confirm the chip's schedule before the rule is enabled, and a chip with another schedule must leave it off (Massicot-PDU specification, Known limitations).

The ECO's testbench runs the workload with CONTROL at 16'h0007, so the ECO's ``round_cycles`` figure and its sign-off power are taken with the hook rule on, and the run fails if a round is decided with it off.
At the workload's error rates the hook rule changed none of the run's 164 decisions, so the power figure holds the switching of the hook logic but no cancelled hook pair.
The testbench also changes the hook enable in both directions while a full emit buffer holds back the shift, and the round taken before the change must still be decided with the old enable.
The partition's own testbench counts the held shifts in which the enable rose and those in which it fell, and fails when either count is zero.

The ECO adds one register to the partition, ``u_row_input.incoming_rules[2]``.
It is placed in partition chain 1 between ``u_row_input.incoming_rules[1]`` and ``u_window.g_round[5].events[107]``, so that chain grows from 711 to 712 flops in every partition.
The top's chains 1, 5, 9 and 13 grow from 713 to 714 flops at the top's ports, and every other chain keeps its length.

The ECO's partition holds 11,373 cells placed after routing, against 9,709 frozen.
In run top-return-2 (commit fe3321e), the ECO partition's final stage reads setup +0.113 ns and hold +0.110 ns (frozen +0.514 and +0.080 ns), and flat timing across both levels with the top of that commit reads setup +0.113 ns and hold +0.066 ns (frozen +0.136 and +0.061 ns).
Every partition pin stays within its budget in all four placements.
These are figures of the flow and of flat timing, not of sign-off.


Measured figures
================

Both levels' figures come from run top-return-2 (commit fe3321e): the whole sign-off run of each level and ``make flat-timing budgets clock-report`` on the same build. The partition's layout is that of run top-rcx-5 (commit 8f1c718), unchanged since.
Setup slack is given at the slow corner and hold slack at the fast corner.

.. list-table::
   :header-rows: 1

   * - figure
     - target or estimate
     - measured
   * - cells per partition
     - about 21,000 (estimate)
     - 8,632 after synthesis, 9,709 placed after routing
   * - cells at the top
     - about 20,000 (estimate)
     - 23,844 after synthesis, 45,976 after routing as the flow counts them (buffers and tie cells included, taps and fillers not)
   * - outline area
     - at most 7 mm2, about 6.3 mm2 estimated
     - 6.45 mm2 (2745.74 x 2348.56 um)
   * - ``core_clk`` insertion delay at the partition registers, partition alone
     -
     - 2.08 ns (ss), 0.76 ns (ff)
   * - ``core_clk`` insertion delay at the registers, flat
     -
     - top 4.76 ns (ss) and 1.76 ns (ff), partitions 4.80 to 4.81 ns (ss) and 1.77 to 1.78 ns (ff), means over the registers; spread over all registers 0.87 ns (ss) and 0.28 ns (ff); the routed repair's useful skew makes part of the spread
   * - ``ring_clk`` insertion delay
     -
     - 0.72 ns (ss), 0.28 ns (ff)
   * - port-register skew per interface
     - the sign-off limit
     - both levels pass their clocks check for port registers
   * - setup and hold slack, both modes
     - 0 ns or more
     - partition setup 0.521 ns, hold 0.078 ns; top setup 0.136 ns (recovery met), hold 0.050 ns (sign-off, all corners and modes); flat across both levels setup 0.136 ns, hold 0.061 ns
   * - static IR drop, partition and top
     - 1.0% and 2.0%
     - both pass sign-off's IR check (partition 3.88 mW, top 175.6 mW; the SRAMs' power is an estimate from their typical view)
   * - scan chain lengths
     -
     - partition chains 0 to 3 hold 710, 711, 710 and 711 flops, and two more each at the top's ports with the two stage registers; with the ECO, partition chain 1 holds 712 (714 at the top's ports); top core chains 1550 each, ring chain 141
