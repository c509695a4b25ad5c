=============================
Top setup margins at sign-off
=============================

The top meets setup by +0.119 ns at sign-off and by +0.053 ns in flat timing across both levels, at the slow corner in functional mode.
Both worst paths end on the return path's input registers behind the east port (``u_reorder_logic.u_return``).
The figures are read on the layouts of commit 8f1c718 as run top-rebuild built them: the top's sign-off on commit 3a7dbe2 (its slow-corner path report and per-endpoint slacks of the functional mode) and ``make flat-timing`` on the same build (``func.slow``).
This record is the baseline against which a later ECO run can see whether it moved these paths; no target changes.

Worst paths
===========

=====  ======================  ======================  ==========  ==========  ===========
path   start                   end                     sign-off    flat        hold at ff
=====  ======================  ======================  ==========  ==========  ===========
1      ``e_cor_data[2]``       ``skid_beat[2]``        +0.119      +0.053      +0.239
2      ``landing_rows[13]``    ``head_dirty_stored``   +0.123      +0.123      +0.527
3      ``e_cor_data[44]``      ``landing_beat[29]``    +0.145      +0.078      +0.159
4      ``e_cor_data[24]``      ``landing_rows[0]``     +0.153      +0.086      +0.320
5      ``e_cor_data[22]``      ``landing_rows[8]``     +0.154      +0.087      +0.281
=====  ======================  ======================  ==========  ==========  ===========

Registers are those of ``u_reorder_logic.u_return``, and slacks are in ns.
The hold column is sign-off's worst hold slack at the fast corner into the same pin, from any start.
At sign-off, 18 endpoints are within +0.2 ns, 16 of them reached from ``e_cor_data``, and 106 are within +0.3 ns, 73 of them from the east return inputs (``e_cor_data``, ``e_cor_valid``) and 14 from ``e_job_ready``.

On the four east input paths the flat slack is 0.066 to 0.067 ns below sign-off's, which is the difference in the reference clock (0.068 ns) less 1 to 2 ps of capture clock.
Both time a port against the register at the mean clock arrival, but the flat mean includes the partitions' registers, which arrive later than the top's own (5.30 to 5.40 ns against 5.24 ns at ss in ``make clock-report``), so the flat reference is 5.567 ns against sign-off's 5.499 ns.
Path 2 has no port and reads the same in both.

Split of the east input paths
=============================

The sign-off path report folds each wire into the delay of the cell that it loads, so the split below is read from the flat run's report with input pins (``report_checks -fields input_pin``) on the same layouts.
Its data delays equal sign-off's within 1 ps, and the clock figures are sign-off's.

===============================================  ===============  ================  ================  ================
ns, slow corner                                  path 1           path 3            path 4            path 5
===============================================  ===============  ================  ================  ================
input budget (external delay)                    5.900            5.900             5.900             5.900
reference clock (mean register, late)            5.499            5.499             5.499             5.499
capture clock (early)                            5.283            5.186             5.190             5.170
clock skew, capture less reference               -0.216           -0.313            -0.309            -0.329
uncertainty                                      0.300            0.300             0.300             0.300
setup time of the capture flop                   0.903            0.908             0.883             0.888
left for the path from the pin                   1.771            1.669             1.698             1.673
port driver to pin                               0.050            0.035             0.058             0.063
input buffer                                     0.276 (buf_12)   0.225 (buf_6)     0.190 (buf_8)     0.213 (buf_12)
repair inverters                                 none             0.352 (two)       0.688 (four)      0.657 (four)
logic                                            none             0.538 (a22o_4)    0.569 (three)     0.526 (three)
hold delay cells                                 1.275 (three)    0.340 (two)       none              none
wires, driver pin to load pin                    0.049            0.034             0.039             0.061
path from the pin                                1.651            1.523             1.545             1.519
===============================================  ===============  ================  ================  ================

Path 1 is the skid register, which takes the beat straight from the port.
Its whole delay after the input buffer is three hold delay cells::

    5.9000   11.3991 v input external delay
    0.0503   11.4494 v e_cor_data[2] (in)
    0.2764   11.7258 v rebuffer18615/X (sky130_fd_sc_hd__buf_12)
    0.5819   12.3077 v hold47088/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
    0.5502   12.8579 v hold39959/X (sky130_fd_sc_hd__dlygate4sd2_1)
    0.1923   13.0501 v hold50120/X (sky130_fd_sc_hd__clkbuf_1)

The logic of path 3 is the select between the skid and the arriving beat, and that of paths 4 and 5 the decode of the returned row number into ``landing_rows`` (``row_lines``).
The capture flops are enable scan flops (``sedfxtp``), whose setup time is about 0.9 ns at ss.

The clock skew is negative although the routed repair has already clocked these registers later, with one ``clkbuf_4`` on path 1 and two on path 3, the most that it gives a register.
The reference clock is taken late (5.237 ns nominal, derated by 5%) and the capture clock early, and no common part of the tree is credited between them.
The derates on about 5.3 ns of tree therefore take about 0.5 ns of the 3.19 ns that the budget leaves.

Path 2
======

Path 2 launches from one of the landing registers whose clock the repair delayed for the east inputs (5.641 ns) and ends at the stored dirty bit of the head return (5.354 ns, 0.412 ns of common tree credited).
Of its 7.854 ns, the flop's clock-to-output takes 1.340 ns (``sedfxtp_4``), repair buffers and inverters 3.436 ns, logic 2.515 ns, wires 0.099 ns, and one hold buffer (``hold47267``, ``buf_1``) 0.463 ns.
That buffer stands on the stem that the path shares with the scan input of ``u_reorder_logic.dirty[440]``, which keeps +0.384 ns of hold at ff in the flat run.

Where more margin would come from
=================================

* Hold delay cells, on path 1.
  They take 1.275 of its 1.651 ns at ss and 0.365 ns at ff, where the path keeps +0.239 ns of hold at sign-off.
  Without the ``dlygate4sd2_1`` (0.550 ns at ss, 0.131 ns at ff) hold would keep about +0.11 ns, and path 1 would leave the worst list.
* Input buffer and repair inverters, on paths 3 to 5, which then bind.
  They take 0.58 to 0.88 ns, the four-inverter chains of paths 4 and 5 among them (one stage is an ``inv_1`` of 0.272 ns on path 4).
  Paths 4 and 5 have no hold delay cells.
* Logic, on paths 3 to 5.
  The select and the row decode take 0.53 to 0.57 ns between the pin and the register, which only an RTL change would move.
* Wire, on none of them.
  The landing registers stand next to the east pins, and their wires take 0.03 to 0.06 ns.
* The clock is no source.
  A later capture clock on the landing registers delays the launch of path 2 (+0.123 ns), and one of them, ``landing_rows[18]``, holds the top's worst hold, +0.071 ns at ff on its scan input.
* On path 2, the hold buffer on the shared stem (0.463 ns) and the repair buffering (3.4 ns).

Not read
========

The typical corner and the shift mode (whose setup is above +4 ns) were not read for this record.
The hold column and the hold of path 1 are sign-off's worst per pin, not necessarily from the same start; the cell delays at ff and the scan hold of ``dirty[440]`` are the flat run's at ff.
The flat run with input pins was made on copies of the build's final netlists and parasitics, and gave the flat figures of run top-rebuild (setup +0.053 ns at ss, hold +0.071 ns at ff); its script is not kept in the repository.
