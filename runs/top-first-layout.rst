==========================
Top: first routed layout
==========================

Commit 9324b16, built with ``make pdu_top-route`` at 4 threads (synthesis 8 s, placement 19 s, clock tree 28 s, global route 29 s, detailed route 51 s).
The partition under it is the one of the partition's first sign-off record.

Floorplan
=========

The die is 2745.74 x 2348.56 um (6.45 mm2, aspect 1.17), with rows of three SRAMs below the 2 x 2 block and a column of two SRAMs on each side of it.
The top's cells with scan flops take 55.6% of the placeable area at the start.
The Massicot-PDU floorplan derives the arrangement and gives the channel widths and net counts.

Synthesis gave 22,160 cells for the top logic, against an estimate of about 20,000.

Timing
======

The first placement left the free scan controls timed, which the flow keeps free only for hold repair of the shift paths.
Their paths into every scan mux read -4.8 ns at the slow corner.
A false path from ``scan_en`` and ``scan_mode``, only in the flow's variant of the constraints, removed them.
Sign-off holds both by case analysis.

==================  ==========  ==========  ==========  =========
stage               WNS (ns)    TNS (ns)    hold (ns)   cells
==================  ==========  ==========  ==========  =========
placement           -10.031     -2,064.87   +0.038      47,069
clock tree          -0.414      -83.09      +0.100      45,079
global route        -1.135      -462.96     -0.060      51,180
detailed route      -1.246      -516.75     +0.025      51,233
==================  ==========  ==========  ==========  =========

The router left no violation.

Three causes stand behind the misses.

* The synchronized core reset reaches about 6,000 flops across the die through one buffer chain, 12.8 ns long at placement, so every recovery check fails::

    Startpoint: u_core_reset.stage2$_DFF_PP0_
    Endpoint: u_reorder_logic.dirty[445]$_DFF_PP0_ (recovery check against rising-edge clock core_clk)
                                     -3.65   slack (VIOLATED)

  The same reset into the partitions' pins reads -10.03 ns.
  The fix is a reset release stage in each unit, so that each fans out locally.

* The tracker's crossing term is too deep: ``u_tracker.u_map...previous_q`` to ``u_tracker.closed_crossing[7]`` reads -5.71 ns at placement.

* The reorder's slot and dirty-bit logic is too deep: ``u_reorder_logic.slot_open[3]`` to ``u_reorder_logic.dirty[43]`` is the worst routed path at -1.25 ns, and ``landing_beat`` to ``head_dirty_stored`` reads -3.23 ns at placement.

Paths out of a partition at placement also carry the partition's own insertion delay (2.19 ns at the slow corner in its timing view) against ideal clocks at the top, so they read worse there than after the clock tree.

Not run
=======

No sign-off group beyond the early check was run on this layout.
The early check passed its constraint and tap checks in both modes.
