===============================
Top: first whole sign-off run
===============================

``signoff run signoff/pdu_top.toml`` on the build of commit add319f (the freeze RTL), with the partition of the same build, at 6 cores; 22 minutes, most of it in DRC (5.5 minutes) and LVS (4 minutes).
The verdict lines of the second run, below, stand in ``runs/excerpts/pdu_top-signoff.txt``.

24 checks passed: among them the testbench, coverage, mutants, gate simulation from random starts, equivalence and the RTL match, crossings, constraints, corners, routing, antenna, macros, grid, power (157.7 mW), IR drop and DRC of the merged GDS.
Seven failed::

    FAIL  structure    fail unread_input: 15 unread inputs not listed under [[allow]]: e_cor_data[12], ...
    FAIL  electrical   fail slew/func/ss_100C_1v60: 453 pins over; worst load_slew31424/A 2.22 ns (at most 0.5)
                       fail capacitance/func/ss_100C_1v60: 10 pins over; worst hold106221/X 120.4 fF (at most 81.49),
                            u_bin4.u_macro/dout1[30] 42.71 fF (at most 27.56)
    FAIL  slack        fail setup/func/ss_100C_1v60: -1.1268 ns, u_tracker.u_map...previous_q/Q to u_tracker.closed_crossing[2]/D;
                            757 of 14283 endpoints miss, by 252.1 ns in all
    FAIL  clocks       fail slew/func/tt_025C_1v80: 462.94 ps (at most 150), u_dispatcher.bin_data[81]/CLK; 25 of 5879 pins over
    ERROR lvs          error inside/pdu_quad: nothing shows that this macro is clean
    FAIL  levels       fail pdu_quad: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for pdu_top

Causes and what followed:

* structure: the 15 bits are the return beat's fields that the interface defines as ignored.
  They are now listed under ``[[allow]]`` with that reason.
* lvs and levels: the partition's passing run of the same GDS had been written to a folder of its own, where the top's run does not look.
  The top's configuration now names the partition's report at the place where ``make signoff`` writes it.
  A second run with that setting still failed both: the runs read a build folder outside the project, and a run's report lists only the project's own files among its inputs, so the partition's GDS digest is not there to match.
  ``make signoff`` builds in ``build/``, inside the project; it has not been run that way yet.
* slack: the same misses as in the flow, the tracker's crossing term and the reorder's slot and dirty-bit logic, still open.
* electrical: the long channel wires and the hold buffers on them break the 0.5 ns slew limit that the constraints set, and the read data pins of ``u_bin4`` drive more than their Liberty limit; still open.
* clocks: one clock-gate leaf of the dispatcher's read-data flops has a slow clock edge at the typical corner; still open.
* record: the run was repeated with ``--record``.

Second run
==========

The run was repeated on the same build with the structure fix and ``--record``, which wrote the top's figures to ``runs/signoff.csv``.
It gave SIGNOFF FAIL with 25 checks passed, structure among them, and lvs, slack, clocks, electrical and levels failed as before.
