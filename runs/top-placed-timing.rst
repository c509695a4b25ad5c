================================
Top: placed timing within target
================================

Runs top-place-fix, top-reset and top-reorder of the run table, each built with ``make pdu_top-route`` from an empty build folder or from the stage that changed.
Setup slack is at the slow corner, as the flow reads it.

Placement stage
===============

The placement stage had no setup repair, so the placed figure of the freeze (-7.063 ns) counted paths that only the clock-tree stage repaired.
``repair_timing -setup`` after ``repair_design`` brought the top to -0.860 / -45.27 ns and left the partition at +0.870 ns (run top-place-fix, commit 13ba693).
The paths left were the reorder's dirty-bit lookup (-0.86 ns), its release scan (-0.61 ns), the core reset's wire (recovery -0.53 ns through a chain of 35 buffers) and the row handshake between the partitions (-0.39 ns)::

    Startpoint: u_core_reset.stage2$_DFF_PP0_
    Endpoint: u_tracker.u_map.g_row[15].g_site[18].g_present.previous_q$_DFF_PP0_
              (recovery check against rising-edge clock core_clk)
    ...
         2    0.01    0.08    0.22    8.23 ^ rebuffer19900/X (sky130_fd_sc_hd__buf_2)
         1    0.02    0.13    0.26    8.69 ^ load_slew33311/X (sky130_fd_sc_hd__buf_2)
    ...
                                     -0.53   slack (VIOLATED)

    Startpoint: u_quad_ne (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_quad_ne (rising edge-triggered flip-flop clocked by core_clk)
         1    0.02    0.37    3.23    1.29 ^ u_quad_ne/syn_ready (pdu_quad)
    ...
                      0.20    0.01    5.03 ^ u_quad_ne/syn_valid (pdu_quad)
                                     -0.39   slack (VIOLATED)

RTL changes
===========

* Each core unit takes the reset from a release register of its own (commit 42f9139).
* The distributor decides on a row from the partitions' readies of the cycle before, with an assertion that a row offered meets four readies (commit 14e8163).
  Round time rose from 103 to 105 cycles (limit 110).
* The reorder keeps the word position of each arriving record as one-hot lines beside the landing beat, so that the dirty-bit lookup is an AND-OR, and its release scan runs on both the slot's vector and the vector without the word being read, selected at the end (merged at 19d4347).

==================  ==========  ==========  ==========  ==========
run                 place       cts         grt         route
==================  ==========  ==========  ==========  ==========
top-freeze          -7.063      -0.259      -0.942      -1.025
top-place-fix       -0.860      n/a         n/a         n/a
top-reset           -0.233      -0.206      -1.274      -1.240
top-reorder         +0.016      -0.019      -1.797      -1.406
==================  ==========  ==========  ==========  ==========

The top is placed with positive slack at the slow corner and the partition at +0.870 ns, so both levels stand within the specification's 5% of the period at placement.
The routed top still misses.
Total negative slack at routing fell from -475.03 to -50.66 ns with the reorder change, but the worst paths now come from the clock tree: after global routing, the tree of the tracker map's gated clock and the leaves of the bin writers arrive 0.8 to 1.2 ns after the registers that capture from them, against a balanced tree at the clock-tree stage.
The clock nets grow about 2.5 times in capacitance between the clock-tree estimate and global routing (for example ``clknet_2_0_0__01074_``, 0.16 to 0.40 pF), since the trunks run round the partitions and SRAMs, which the estimate does not see.

Flow trial after the RTL changes, not kept
==========================================

A flow trial on the same RTL (built at 4 threads in a build of its own) repaired setup without cell moves after the tree and after global routing, repaired slew and load again after the tree's hold repair at 10% margins, and lowered the top's global-route layer adjustments (met1 0.5, met2 0.3, met3 0.1, met4 0.1, met5 0.05, against 0.6, 0.45, 0.2, 0.15, 0.1), since nets with pins on both sides of an SRAM row took routes four to seven times their half-perimeter round gcells that the adjustments had filled.
Its stages read place +0.178, cts -0.327, grt -1.587 / -252.83, route -0.802 / -155.74 ns.
``signoff run --only clocks,electrical,slack`` on it gave setup -0.751 ns with 505 endpoints (105.1 ns in all), hold -0.029 ns at ff on three endpoints, 458 slew pins over at ss and clock-pin slew 213 ps at tt on ten pins.
Against the main flow at the same commit (setup -1.685 ns, 224 endpoints, 34.58 ns in all, hold met, 454 slew pins, 171 ps), it moved the worst path but not the total and broke hold, so it was not kept.
A ``repair_design`` after global routing, with or without margins, buffered 20,000 to 49,000 nets and left setup at -44 to -72 ns, and was dropped in that trial.
Post-route repair of the routed database (resizing and buffering on extracted wires, and evening out the routed clock tree) was also tried on the top-reorder layout: it gained nothing on the worst path (-1.406 to -1.411 ns) in 10 minutes, and the tree repair undid its own round for core_clk.
