======================
Massicot-PDU interface
======================

``pdu_top`` has three streaming ports on ``core_clk`` and the register ring on ``ring_clk``.
Syndrome frames come in on the north port, jobs go out to the global decoder and its corrections come back on the east port, released corrections go out to the Pauli frame unit on the south port, and the register ring passes through the west port.
The four ``pdu_quad`` partitions sit between the distributor, the merge network and the reorder of the top.
The functions behind the ports are described in the Massicot-PDU specification.


Conventions
===========

All streams use valid and ready.
A transfer takes place at a rising edge of the port's clock at which valid and ready are both high.
Once valid is high, it stays high with the data unchanged until the transfer, except that a reset can withdraw it.
All outputs of ``pdu_top`` come from flops, and none depends combinationally on an input.
``e_job_ready`` may depend combinationally on ``e_job_valid``.

Bits are numbered from 0 at the least significant end.
Cycle counts are of the port's clock.
A field marked 0 is sent as 0, and on input it is ignored unless stated otherwise.


Ports of pdu_top
================

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 110 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - core reset, asynchronous, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 20 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, asynchronous, active low
   * - ``n_syn_valid``
     - in
     - 1
     - core
     - north beat valid
   * - ``n_syn_ready``
     - out
     - 1
     - core
     - north beat ready
   * - ``n_syn_data``
     - in
     - 64
     - core
     - north beat (North beat)
   * - ``n_syn_last``
     - in
     - 1
     - core
     - last beat of a frame, beat 8
   * - ``e_job_valid``
     - out
     - 1
     - core
     - job beat valid
   * - ``e_job_ready``
     - in
     - 1
     - core
     - job beat ready
   * - ``e_job_data``
     - out
     - 48
     - core
     - job beat (Job beat)
   * - ``e_cor_valid``
     - in
     - 1
     - core
     - return beat valid
   * - ``e_cor_ready``
     - out
     - 1
     - core
     - return beat ready
   * - ``e_cor_data``
     - in
     - 48
     - core
     - return beat (Return beat)
   * - ``s_cor_valid``
     - out
     - 1
     - core
     - south record valid
   * - ``s_cor_ready``
     - in
     - 1
     - core
     - south record ready
   * - ``s_cor_data``
     - out
     - 32
     - core
     - correction or round-end record
   * - ``w_rin_valid``
     - in
     - 1
     - ring
     - incoming flit valid
   * - ``w_rin_ready``
     - out
     - 1
     - ring
     - incoming flit ready
   * - ``w_rin_data``
     - in
     - 32
     - ring
     - incoming flit (Ring flit)
   * - ``w_rout_valid``
     - out
     - 1
     - ring
     - outgoing flit valid
   * - ``w_rout_ready``
     - in
     - 1
     - ring
     - outgoing flit ready
   * - ``w_rout_data``
     - out
     - 32
     - ring
     - outgoing flit
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, holds resets inactive and opens the clock gates
   * - ``scan_in``
     - in
     - 21
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 21
     -
     - scan chain outputs; [15:0] leave from the top's stage registers behind the partitions' chains


Ports of pdu_quad
=================

``pdu_quad`` has one parameter, W (range 2 to 5, default ``pdu_params_pkg::WINDOW_ROUNDS``, which is 5), and runs entirely on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, already synchronized to ``core_clk``
   * - ``quadrant``
     - in
     - 2
     - quadrant number, tied at the top (NW 0, NE 1, SW 2, SE 3)
   * - ``rule_enable``
     - in
     - 3
     - bit 0 space rule, bit 1 time rule, bit 2 hook rule (ignored by the frozen partition, used after the ECO), taken with the last row of each round
   * - ``syn_valid``
     - in
     - 1
     - row valid
   * - ``syn_ready``
     - out
     - 1
     - row ready
   * - ``syn_data``
     - in
     - 13
     - window row (Partition row)
   * - ``syn_last``
     - in
     - 1
     - row 12 of a round
   * - ``syn_tag``
     - in
     - 4
     - tag of the round, constant over its 13 rows
   * - ``evt_valid``
     - out
     - 1
     - event beat valid
   * - ``evt_ready``
     - in
     - 1
     - event beat ready
   * - ``evt_keep``
     - out
     - 2
     - lanes that hold a record, bit 0 for lane 0
   * - ``evt_data``
     - out
     - 64
     - lane 0 in [31:0], lane 1 in [63:32], each an event record
   * - ``evt_last``
     - out
     - 1
     - last event beat of the round
   * - ``cor_valid``
     - out
     - 1
     - correction beat valid
   * - ``cor_ready``
     - in
     - 1
     - correction beat ready
   * - ``cor_keep``
     - out
     - 1
     - the beat holds a record
   * - ``cor_data``
     - out
     - 32
     - local correction record
   * - ``cor_last``
     - out
     - 1
     - last correction beat of the round
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - test mode
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, 0 in the RTL and stitched by the flow


Records and beats
=================

North beat
----------

A frame is nine beats, beats 0 to 8.
Bit j of ``n_syn_data`` in beat k is position 64k + j, and position p = 24y + x is the stabilizer at column x and row y.

.. list-table::
   :header-rows: 1

   * - beat
     - positions
     - bit 0 at (x, y)
     - bit 63 at (x, y)
   * - 0
     - 0 to 63
     - (0, 0)
     - (15, 2)
   * - 1
     - 64 to 127
     - (16, 2)
     - (7, 5)
   * - 2
     - 128 to 191
     - (8, 5)
     - (23, 7)
   * - 3
     - 192 to 255
     - (0, 8)
     - (15, 10)
   * - 4
     - 256 to 319
     - (16, 10)
     - (7, 13)
   * - 5
     - 320 to 383
     - (8, 13)
     - (23, 15)
   * - 6
     - 384 to 447
     - (0, 16)
     - (15, 18)
   * - 7
     - 448 to 511
     - (16, 18)
     - (7, 21)
   * - 8
     - 512 to 575
     - (8, 21)
     - (23, 23)

A position that holds no stabilizer must carry 0 (the list is in the Massicot-PDU specification, Site grid and quadrants).
The design does not check this, and a 1 there gives events at a site that does not exist.

Partition row
-------------

The distributor sends rows r = 0 to 12 of a round in order, with x0 = 11 * ``quadrant[0]`` and y0 = 11 * ``quadrant[1]``.

.. list-table::
   :header-rows: 1

   * - signal
     - content
   * - ``syn_data[c]``, c = 0 to 12
     - position (x0 + c, y0 + r)
   * - ``syn_last``
     - 1 on row 12, else 0
   * - ``syn_tag[3:0]``
     - tag of the round, 0 for the reference frame

Partition event beat
--------------------

.. list-table::
   :header-rows: 1

   * - signal
     - content
   * - ``evt_data[31:0]``
     - lane 0, an event record, valid when ``evt_keep[0]`` is 1
   * - ``evt_data[63:32]``
     - lane 1, an event record with a higher key than lane 0, valid when ``evt_keep[1]`` is 1
   * - ``evt_keep[1:0]``
     - 01 or 11 on a beat with records, 00 on the single beat of an empty round
   * - ``evt_last``
     - 1 on the last beat of the round

Partition correction beat
-------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - content
   * - ``cor_data[31:0]``
     - a local correction record, valid when ``cor_keep`` is 1
   * - ``cor_keep``
     - 1 on a beat with a record, 0 on the single beat of an empty round
   * - ``cor_last``
     - 1 on the last beat of the round

Event record
------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:28]
     - tag
   * - [27:26]
     - kind, 00
   * - [25]
     - basis, (x + y) mod 2
   * - [24:20]
     - y
   * - [19:15]
     - x
   * - [14:0]
     - 0

Correction record
-----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:28]
     - tag
   * - [27:26]
     - kind, 01 local, 10 returned (on the south port always 01)
   * - [25]
     - basis
   * - [24:20]
     - data row, 0 to 22
   * - [19]
     - half, 0 for data columns 0 to 11, 1 for data columns 12 to 22
   * - [18:12]
     - 0
   * - [11:0]
     - flip mask, bit i is data column 12 * half + i (bit 11 is 0 in half 1 on the partition and south ports)

Round-end record
----------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:28]
     - tag
   * - [27:26]
     - kind, 11
   * - [25:0]
     - 0

Job beat
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [47:44]
     - tag of the round
   * - [43]
     - escalated (1) or contained (0)
   * - [42]
     - last beat of the job
   * - [41:39]
     - bin of the events in this beat
   * - [38:36]
     - event count, 0 to 4
   * - [35:32]
     - generation
   * - [31:0]
     - event bytes, byte i in [8i + 7:8i] for i below the count, the others 0

An event byte holds 0 in bit 7 and the site index in the bin in bits [6:0].
For bin b and index i, the site is x = 6 * (b mod 4) + (i mod 6) and y = 12 * floor(b / 4) + floor(i / 6), and the index is (y mod 12) * 6 + (x mod 6).
Bin b = 4 * (y >= 12) + floor(x / 6).

Return beat
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [47:44]
     - tag of the job answered, which alone selects the round that the record lands in
   * - [43]
     - escalated (1) or contained (0)
   * - [42:40]
     - bin of a contained job, ignored for an escalated job
   * - [39]
     - job done
   * - [38]
     - record present
   * - [37:34]
     - generation of the job
   * - [33:32]
     - 0, ignored
   * - [31:0]
     - correction record, whose tag [31:28], kind [27:26] and zero field [18:12] are ignored

Ring flit
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:30]
     - command: 00 core in reset, 01 read, 10 write, 11 response
   * - [29:24]
     - node address
   * - [23:16]
     - register address
   * - [15:0]
     - data


North port
==========

The distributor counts the beats of a frame from 0.
A beat 8 that carries ``n_syn_last`` completes the frame.

A frame is faulty when ``n_syn_last`` comes on a beat below 8, or when beat 8 comes without it.
A faulty frame is dropped, one framing error is counted (FRAMING_ERRORS and STATUS bit 0), and then beats are dropped up to and including the next beat with ``n_syn_last``.
The beat after that is beat 0 of a new frame.
After a frame that ended early, the next frame is therefore dropped as well.

After a core reset the distributor drops beats up to and including the first beat with ``n_syn_last``, and counts no framing error for them.
A frame that the source starts in the first cycle after the reset is dropped in this way.
The next whole frame is the reference frame, and the frame after it is the first real round, with tag 0.

Dropped beats are accepted with ``n_syn_ready`` high and are not stalled, except that ``n_syn_ready`` is low for the one cycle after a beat 8 without ``n_syn_last``.
A dropped frame is not a round.
It gets no tag, and the partitions do not see it, so the next round's events are formed against the last frame that was sent to them.

``n_syn_ready`` is low while the distributor waits for the partitions or for a reorder slot.
At the sustained rate it takes a frame of nine beats every 110 cycles.


Partition ports
===============

Rows
----

A partition takes a row in each cycle in which ``syn_valid`` and ``syn_ready`` are high.
``syn_ready`` falls only after a row with ``syn_last`` has been taken, or in reset, and it rises again when the window can take a new round.
It does not fall after row 12 when at most one decided round with its valid bit set has not yet left both output ports whole (last marks taken on the event and the correction port): the window then shifts in the next cycle and a row offered in that cycle is taken.
It falls after row 12 only while both halves of the emit buffer hold decided rounds (Massicot-PDU specification, Row input and window).
``syn_ready`` is high from the first edge after the partition's reset ends, and a held ``syn_ready`` is high again no later than the edge after the one at which a last mark leaves at most one decided round with its valid bit set out.
A round is decided at the shift that brings in the round W rounds after it, and the first round after a core reset only loads the previous syndrome.
The distributor therefore starts a round only in a cycle in which all four ``syn_ready`` are high, and the four partitions take each row in the same cycle.
A round is 13 rows with ``syn_last`` on row 12 alone and one ``syn_tag`` value, and the partition does not check this.

Events and corrections
----------------------

Each decided round whose valid bit is set leaves on both output ports, and a round whose valid bit is clear leaves nothing on either.
The two ports run independently of each other.

On the event port the residual events of the round leave in global raster order (y, then x), lane 0 before lane 1, with the last mark on the beat that holds the round's last record.
A beat may hold a single record (``evt_keep`` 01) anywhere in the round.

On the correction port the local correction records (kind 01, half equal to ``quadrant[0]``) leave one a beat, one per data row and basis with any flip.
They come in order of data row and then basis 0 before basis 1, with the last mark on the beat that holds the round's last record.


Decoder contract
================

Jobs
----

Jobs leave in round order.
For each round the contained jobs come first, from bin 0 up, and then the escalated job.
A job's beats are consecutive and in order, and ``e_job_valid`` may drop between them.

A contained job holds the events of one non-empty contained bin-round in the order in which they were merged (raster order), with the bin in each beat.
All beats but the last hold four events.
An empty contained bin-round sends nothing.

Each real round has one escalated job.
It holds the events of all crossing bin-rounds of the round, bin by bin from bin 0 up, with the bin of the events in each beat.
Each bin starts a new beat, and all beats but the last of a bin hold four events.
With no crossing bin-round the escalated job is one beat with count 0, bin 0 and the last bit set.

Each job carries the current generation, a 4-bit value incremented at the fifth ``core_clk`` edge after ``core_rst_n`` rises, so a core reset asserted again before that edge steps it once with the next.
Its value at power-up is arbitrary.

Returns
-------

A job is identified by its generation, tag and escalated bit, and by its bin when it is contained.
It is outstanding from the acceptance of its first beat until the acceptance of its job-done return.

Each return beat is accepted and checked in this order:

#. A beat whose generation differs from the current one is stale.
   It is dropped and counted in STALE_RETURNS and STATUS bit 1.
#. A beat whose tag, escalated bit and (for a contained job) bin name no outstanding job is unmatched.
   It is dropped and counted in UNMATCHED_RETURNS and STATUS bit 2.
#. Otherwise, with the record present bit set, the record's basis, data row, half and mask are XORed into the corrections of the round named by the beat's tag [47:44].
   With the job done bit set, the job is answered and stops being outstanding.

A beat with both bits set applies its record and then ends the job.
A matched beat with neither bit set has no effect.
A record whose data row is above 22 is ignored, and the job done of its beat still counts.
Bit 11 of a half-1 mask is ignored, because data column 23 does not exist, and so are bits [18:12] of the record.

The decoder must keep to these rules:

* Each job is answered by zero or more records and exactly one job-done beat, which may carry the last record.
  Job done is the last return of a job, and a record of the job after it is unmatched and lost.
* A job is answered without waiting for a later job.
* Answers may start as soon as the job's first beat has been accepted, and the answers of different jobs may be interleaved in any order.
* A correction that can only be decided with the events of a later round is returned with a later round's job, using that job's tag, and then lands in that later round.
  Since each real round has an escalated job, a later job exists as long as rounds arrive.
* Each return carries the generation of its job.
  A job, a cut one included, must be answered or dropped before 16 further core resets, because the generation then repeats.
* A core reset can cut a job after any of its beats, and the cut job gets no further beats.
  A job beat has no first-beat flag, so the decoder must take a beat whose generation differs from that of the job it is receiving as the first beat of a new job, and drop the cut job.
* If no job beat comes between 16 core resets, the generation gives the decoder no sign of a cut job.
  Only a time-out in the decoder can then drop the cut job, and the decoder must provide it, because the block has no other way to mark the cut.

For the sustained rate of one round every 110 cycles at 200 residual events, the last job-done return of a round must be accepted within 220 cycles (2 us) of the acceptance of that round's last job beat, and the returned records of a round, with its local ones, must stay within the bound of the Massicot-PDU specification, Budgets, Throughput.
A slower decoder stalls the north port and loses nothing.
``e_cor_ready`` is low only in a core reset and while the reorder's write port is backed up.


South port
==========

Rounds leave in round order, each real round once, with tags counting from 0 after a core reset.
A round leaves as its non-zero correction words and then one round-end record.
The words are correction records with kind 01, in word order, which is basis 0 before basis 1, then data row from 0 up, then half 0 before half 1.
The mask of a word is the XOR of all local records and matched returned records for that basis, data row and half of the round.
A round whose words are all zero sends only its round-end record.


Register ring
=============

The node address of ``pdu_top`` is 6'h01.
Flits are handled one at a time and leave on ``w_rout`` in the order in which they came in on ``w_rin``.
The answer to a flit is offered on ``w_rout`` within 8 ring cycles of the flit's acceptance on ``w_rin``, or of the acceptance on ``w_rout`` of the answer before it if that is later.

.. list-table:: Flit handling
   :header-rows: 1

   * - flit in
     - flit out
   * - read (01) for node 1
     - response (11), node 1, the same register, data = register value
   * - write (10) for node 1
     - response (11), node 1, the same register, data = the data written
   * - read or write of a core register while the core is in reset, or a read cut by a core reset
     - core in reset (00), node 1, the same register, data 0
   * - any other flit, responses and flits for other nodes among them
     - the same flit, unchanged

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset value
     - bits
   * - 0x00
     - ID
     - read only
     - ring
     - 16'h50D1
     - constant
   * - 0x01
     - CONTROL
     - read and write
     - ring
     - 16'h0003
     - [0] space rule, [1] time rule, [2] hook rule (off at reset; no effect in the frozen design), [3] escalate-all, [15:4] held and read back, no effect
   * - 0x10
     - STATUS
     - read only
     - core
     - [3:0] 0, [7:4] generation
     - [0] framing error seen, [1] stale return seen, [2] unmatched return seen, [3] 0, [7:4] generation, [15:8] 0
   * - 0x11
     - ROUNDS_RELEASED
     - read only
     - core
     - 0
     - rounds whose round-end record has been accepted on the south port
   * - 0x12
     - FRAMING_ERRORS
     - read only
     - core
     - 0
     - faulty frames
   * - 0x13
     - STALE_RETURNS
     - read only
     - core
     - 0
     - stale return beats
   * - 0x14
     - UNMATCHED_RETURNS
     - read only
     - core
     - 0
     - unmatched return beats
   * - 0x15
     - EVENTS_MERGED
     - read only
     - core
     - 0
     - residual events through the merge network

A ring reset sets the ring registers to their reset values, and a core reset sets the core registers.
The counters wrap at 2^16.
A counter or STATUS flag counts a transfer within three core cycles of it, and a stale or unmatched return within four core cycles of its acceptance, later only while return beats accepted before it still wait in the reorder.
EVENTS_MERGED counts a round's events before the first beat of its first job is offered.
Any other register address reads 0 and a write to it is answered and changes nothing, also during a core reset.
A write to a read-only register is answered with the data written and changes nothing, except that a core register answers with command 00 while the core is in reset.

A read of a core register returns a value that the core held in one core cycle between the arrival of the read and its response, so a counter cannot be read half updated.
Later flits wait behind the read while it crosses to the core, so ``w_rin_ready`` falls once the node's input buffer is full.

A CONTROL write is answered as soon as the ring register holds the value.
While the core is out of reset, it holds the new value no later than 10 ring cycles after the response is offered on ``w_rout``, and applies it from its next round boundary (the cycle after the distributor loads the first row of a real round for the partitions, which can come before the partitions take it; Massicot-PDU specification, Distributor).
The boundary of real round n is the third core clock edge after the one that accepts beat 8 of its frame, the fourth from real round W on, whose rows first wait for a reorder slot, and later while the distributor waits for a slot or for the partitions.
A read of CONTROL returns the ring register, which may be ahead of the value that the core applies.
A partition takes the rule enables with the last row of each round, and the arrival of round n triggers the decision of round n - W, which therefore uses the enables applied at the boundary of round n.
The tracker takes the escalate-all bit when a round closes at the merge, so a round uses the value applied at the last round boundary before its close.
The close of round t falls after the boundary of round t + W and before the first beat of the round's first job is offered.
After a ring reset ends, the core holds the default CONTROL within 10 ring cycles.


Reset behaviour at the ports
============================

A reset may withdraw a valid that has not been accepted, and the peer must then treat the transfer as not offered.
The bounds below count from the rising edge of the reset input.

.. list-table::
   :header-rows: 1

   * - port
     - during a core reset
     - during a ring reset
     - after the reset ends
   * - north (``n_syn_*``)
     - ``n_syn_ready`` low
     - unaffected
     - ``n_syn_ready`` is high within 16 core cycles, and beats are dropped as in North port
   * - east jobs (``e_job_*``)
     - ``e_job_valid`` low
     - unaffected
     - a job cut by the reset gets no further beats, and the first job after it belongs to round 0, with the new generation
   * - east returns (``e_cor_*``)
     - ``e_cor_ready`` low
     - unaffected
     - ``e_cor_ready`` is high within 16 core cycles, and returns of earlier generations are stale
   * - south (``s_cor_*``)
     - ``s_cor_valid`` low
     - unaffected
     - the first record belongs to round 0, and a round cut by the reset gets no round-end record
   * - ring (``w_rin_*``, ``w_rout_*``)
     - flits are handled, core registers answer 00
     - ``w_rin_ready`` and ``w_rout_valid`` low
     - after a ring reset, ``w_rin_ready`` is high within 8 ring cycles
   * - scan (``scan_*``)
     - unaffected
     - unaffected
     - unaffected

After a core reset the ring node answers core registers with command 00 until it has seen the core come out of reset, which takes at most 16 ring cycles.
Within the same 16 ring cycles the core takes the CONTROL value that the ring holds, and rounds that start earlier use the default.
Data outputs are undefined while their valid is low.


Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two records, local or returned, for one reorder word of one round in flight at once
     - both are XORed into the word, in an order that is free
   * - local records from the four partitions and a return in one cycle
     - the reorder takes one record a cycle, in an order that is free, the records of each source in their order, and holds the others with ready low
   * - a return for a job whose later beats are still being sent
     - matched once the job's first beat has been accepted, also when the return is accepted at the same edge, and unmatched before that, also while it waits in the reorder's input registers as the job's first beat is accepted
   * - a return for a job that has been answered, whose round has been released, or that was never sent
     - unmatched, accepted and dropped, and counted
   * - a return whose generation differs, whether or not its job is outstanding
     - stale, accepted and dropped, and counted
   * - a return with a record and job done for the last open job of a round
     - the record is written before the round can be released
   * - events of the four partitions in one cycle
     - merged in raster order, and no two have the same site
   * - events of two rounds at the merge
     - all events of a round pass before any event of the next
   * - a ring write to CONTROL while the core takes CONTROL at a round boundary
     - the core takes the old or the new value whole
   * - a ring reset within 10 ring cycles of a CONTROL write's response, also while the core takes the written value
     - the core may take the written value before the default, or go from its old value to the default, and takes no other value
   * - two ring writes to CONTROL between two round boundaries
     - the core may apply only the later value, and it does not end on the older one
   * - a ring read of a core register during a core reset, or cut by one
     - answered with command 00 and data 0
   * - a ring read of a counter in the cycle in which it counts
     - the value before or after the count, whole
   * - a ring access to a ring register during a core reset
     - served as usual
   * - a north beat, job acceptance, return or south record in the first cycle after a reset ends
     - taken once the port's ready or valid is high, as any later transfer
