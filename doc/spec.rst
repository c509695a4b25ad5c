==========================
Massicot-PDU specification
==========================

Massicot-PDU predecodes one distance-23 rotated surface-code patch and sends what it cannot resolve to a global decoder.
A round of 528 stabilizer measurements arrives on the north port every 1 us, which is 110 cycles of the 110 MHz core clock.
Four copies of one hardened partition, ``pdu_quad``, each cover a quadrant of the patch.
They form detection events, hold them in a window of W rounds and cancel isolated pairs.
The top level, ``pdu_top``, merges the residual events into eight bin SRAMs and sends them to the global decoder on the east port as jobs.
It collects the local corrections of the partitions and the corrections returned by the decoder, and releases them on the south port in round order.
A register ring on the west port, on a separate 20 MHz clock, sets the cancel rules and reads the status counters.

The ports, records and registers are specified in the Massicot-PDU interface, and the physical hand-off in the Massicot-PDU integration notes.


Data flow
=========

A round passes through the design in this order.

#. The distributor collects the nine north beats of a frame, gives the round a 4-bit tag and sends each partition the 13 rows of its window.
#. Each partition forms the detection events of the round and keeps them in its window.
   When W later rounds have arrived, it decides the round and emits its residual events and its local corrections.
#. The merge network merges the four event streams of the round in raster order.
   The bin writers store each event as one byte in the SRAM of its bin, and the cluster tracker marks each bin-round (the events of one round in one bin) as contained or crossing.
#. The dispatcher sends each non-empty contained bin-round as a contained job and then the escalated job of the round.
#. The reorder XORs the local and returned corrections into the reorder slot of the round.
   Once the partitions, the jobs and the answers of the round are complete, it sends the round's corrections and a round-end record on the south port.

The partitions need no exchange with each other.
A pair of events across a quadrant edge is never cancelled, so both sides emit their event as residual and the global decoder sees both.


Site grid and quadrants
=======================

The stabilizers sit on a 24 x 24 grid of positions, with x from 0 (west) to 23 and y from 0 (north) to 23.
The position index is p = 24y + x.
The basis of a position is (x + y) mod 2, so the two bases alternate like a checkerboard and diagonal neighbours (x +/- 1, y +/- 1) share a basis.

528 positions hold a stabilizer:

* all positions with 1 <= x <= 22 and 1 <= y <= 22 (484),
* on the rows y = 0 and y = 23, those of basis 1 with 1 <= x <= 22 (22),
* on the columns x = 0 and x = 23, those of basis 0 with 1 <= y <= 22 (22).

The other 48 positions, the four corners among them, carry 0.

The data qubits form a 23 x 23 grid.
Data qubit (i, j), in column i and row j, lies between the positions (i, j), (i + 1, j), (i, j + 1) and (i + 1, j + 1).
A flip of one data qubit fires two diagonal neighbours a and b in the same round, and the pair is explained by data qubit (min(xa, xb), min(ya, yb)) in the basis of the two sites.
A measurement error fires one site in two consecutive rounds.

Quadrant q has a south bit s = q[1] and an east bit e = q[0].
It owns the 12 x 12 positions with 12e <= x <= 12e + 11 and 12s <= y <= 12s + 11.
Its window is 13 x 13 positions with the origin x0 = 11e, y0 = 11s, which adds one halo column and one halo row across its inner edges, corner included.

.. list-table:: Quadrants
   :header-rows: 1

   * - quadrant
     - q
     - instance
     - owned x
     - owned y
     - window x
     - window y
     - halo column c
     - halo row r
   * - NW
     - 0
     - ``u_quad_nw``
     - 0 to 11
     - 0 to 11
     - 0 to 12
     - 0 to 12
     - 12
     - 12
   * - NE
     - 1
     - ``u_quad_ne``
     - 12 to 23
     - 0 to 11
     - 11 to 23
     - 0 to 12
     - 0
     - 12
   * - SW
     - 2
     - ``u_quad_sw``
     - 0 to 11
     - 12 to 23
     - 0 to 12
     - 11 to 23
     - 12
     - 0
   * - SE
     - 3
     - ``u_quad_se``
     - 12 to 23
     - 12 to 23
     - 11 to 23
     - 11 to 23
     - 0
     - 0

Window row r is global y = y0 + r, and bit c of a row is global x = x0 + c.


Rounds and tags
===============

A frame is one round of 576 position bits.
The first whole frame after a core reset is the reference frame.
The partitions only load it as the previous syndrome, and it gets no tag, no reorder slot and no release.
Each later whole frame is a real round.
The first real round after a core reset has tag 0, and the tag is the count of real rounds mod 16.
A frame that the distributor drops for a framing fault is not a round and uses no tag.

A round keeps its tag from the distributor to its round-end record on the south port.
Each round holds a reorder slot from shortly before it leaves the window until its release.
The design keeps rounds in order everywhere, so rounds are decided, merged, dispatched and released in the order in which they arrived.


Partition
=========

The four partitions are one netlist.
The input ``quadrant``, tied at the top, selects the halo row and column and offsets the coordinates in the records, so records carry global coordinates.

.. list-table:: Partition stages
   :header-rows: 1

   * - stage
     - function
   * - row input
     - takes the 13 rows of a round with its tag and forms the detection events of all 169 window sites (syndrome XOR previous syndrome)
   * - window
     - holds W rounds of raw events and live bits, each round with its valid bit and tag, and the raw events of the round that retired last
   * - cancel
     - decides the oldest window round at the shift that brings a new round in
   * - emit
     - a double buffer from which the residual events and the local corrections of the decided round leave on their ports

Row input and window
--------------------

A row is taken in each cycle in which ``syn_valid`` and ``syn_ready`` are high, and ``syn_last`` marks row 12.
When all 13 rows of a round are in, the window shifts if the emit buffer has a free half.
Otherwise ``syn_ready`` stays low after row 12 until the shift has taken place.
If the emit buffer has a free half in the cycle in which row 12 is taken, ``syn_ready`` stays high: the shift takes place in the next cycle, and a row offered in that cycle is taken as row 0 of the next round.
The emit buffer has a free half whenever at most one decided round with its valid bit set has not yet left both output ports whole, its last marks taken.
A half is freed once the emitter has moved the last beat of its round into the port's output stage, which holds three beats, so up to five decided rounds can wait on a stalled port before the shift is held.
The shift does not wait for a free half when the oldest window round is invalid, because that round loads nothing into the emit buffer.
No port shows this term: the oldest round is invalid only in the first W shifts after a reset, which empties the emit buffer as well, and those shifts load nothing, so a free half is always there.

The round that comes in first after a core reset only loads the previous syndrome and does not shift the window.
At each later round the incoming events enter the window with their valid bit set and all their live bits set, the oldest round is decided, and its raw events become the retired round.
After a reset all window rounds and the retired round are invalid, and an invalid round has no events.
A decided round whose valid bit is clear emits nothing on either port.

A round is decided only when W later rounds have come in.
The design has no flush, so when the syndrome stream stops, the last W rounds stay in the windows.

Cancel rule
-----------

At the shift that brings round t + W in, round t is decided.
The rule sees these rounds, which are called visible:

* round t - 1, the raw events of the retired round,
* rounds t to t + W - 1, the window,
* round t + W, the incoming round.

N[s] is site s with its four diagonal neighbours.
Positions outside the window or outside the patch have no events.
Isolation is judged on raw events, including halo sites and events that were already cancelled, so the decision of one partition does not depend on those of its neighbours.

A space-like pair is two live events (a, t) and (b, t) on owned sites, b a diagonal neighbour of a.
It is cancelled when the space rule is enabled and the only raw events on N[a] and N[b] in all visible rounds are (a, t) and (b, t).
Its local correction is one flip of data qubit (min(xa, xb), min(ya, yb)) in the basis of a.

A time-like pair is a live event (a, t) and the event (a, t + 1), a owned.
It is cancelled when the time rule is enabled and the only raw events on N[a] in all visible rounds are (a, t) and (a, t + 1).
Cancelling clears the live bit of (a, t + 1), so that event is not emitted, and needs no correction.

A hook pair is a live event (a, t) and the event (b, t + 1), where b = (xa + 1, ya + 1) is the south-east diagonal neighbour of a and both sites are owned.
It is cancelled when the hook rule is enabled and the only raw events on N[a] and N[b] in all visible rounds are (a, t) and (b, t + 1).
Cancelling clears the live bit of (b, t + 1), so that event is not emitted, and gives one flip of data qubit (xa, ya) in the basis of a, in the local corrections of round t.
A pair whose later event lies on another diagonal neighbour of a (north-west, north-east or south-west) is not a hook pair.

The direction follows from the syndrome schedule.
Data qubit (xa, ya) is the south-east qubit of site a and the north-west qubit of site b.
In both of the usual orders of a stabilizer's four gates (north-west, north-east, south-west, south-east, and north-west, south-west, north-east, south-east) a site reaches its north-west qubit first and its south-east qubit last.
A data error in the three gate layers between b's gate and a's gate is therefore seen by a in round t and by b only in round t + 1, in both bases.
On the anti-diagonal the two orders disagree and the gap is one layer, so those pairs are left to the global decoder.
A chip whose schedule reaches the qubits in another order would need another direction.

A pair with a halo site is not cancelled.
The corner site of the window is a halo site, so it is in no pair, but its events guard every pair whose region reaches it.
The three conditions exclude each other.
A space-like or time-like pair of (a, t) puts an event other than (b, t + 1) on N[a] in round t or t + 1, which a hook pair of (a, t) forbids, and a space-like pair also forbids the time-like one.
A time-like pair (b, t), (b, t + 1) and the hook pair of b's north-west neighbour share the event (b, t + 1), but each region holds the other pair's event in round t, so neither is cancelled.
An event is in at most one cancelled pair, and an event whose live bit was cleared starts no pair, so the order in which pairs are examined does not matter.
The residual events of round t are its live events on owned sites that are not cancelled at this shift.

The rule enables come from the input ``rule_enable[2:0]``: bit 0 enables the space rule, bit 1 the time rule and bit 2 the hook rule.
The hook rule was added by an ECO on the partition, and the frozen partition ignores bit 2.
CONTROL resets to space and time rules on and the hook rule off, because the top, which holds CONTROL, is frozen, so software must set bit 2 to use the hook rule.
The direction rests on the chip's syndrome schedule, which integration must confirm before the hook rule is enabled (Known limitations).
The partition takes ``rule_enable`` with the last row of the incoming round and holds it until the shift.
The arrival of round n triggers the decision of round n - W, which therefore uses the enables in force while the rows of round n were sent, even when the round boundary of round n + 1 (Distributor), at which new enables apply, comes before the held shift.

.. list-table:: Cancel rule at each W
   :header-rows: 1

   * - W
     - round t is decided when round ... comes in
     - visible rounds
     - rounds after t that guard a space-like pair
     - rounds after t + 1 that guard a time-like or hook pair
   * - 2
     - t + 2
     - t - 1 to t + 2
     - t + 1, t + 2
     - t + 2
   * - 3
     - t + 3
     - t - 1 to t + 3
     - t + 1 to t + 3
     - t + 2, t + 3
   * - 4
     - t + 4
     - t - 1 to t + 4
     - t + 1 to t + 4
     - t + 2 to t + 4
   * - 5
     - t + 5
     - t - 1 to t + 5
     - t + 1 to t + 5
     - t + 2 to t + 5

Round t - 1 guards every kind of pair at all W.
For example, when site a fires in rounds 9 and 10 and its diagonal neighbour b in round 10, the pair (a, 10), (b, 10) is kept, because (a, 9) lies on N[a] in round t - 1.
At W = 2 the only later guard of a time-like or hook pair is round t + 2: an event on its region in round t + 2 keeps the pair, and one in round t + 3 does not.

Emit
----

The residual events of the decided round leave in global raster order (y, then x) on the two-lane event port, lane 0 holding the lower key.
The local corrections leave as one correction record per data row and basis with any flip, in order of data row and then basis 0 before basis 1.
Both ports mark the last beat of the round, and an empty round sends one beat that holds no record and carries the last mark.

Local flips of quadrant q fall only in data columns 0 to 10 (e = 0) or 12 to 22 (e = 1), and in data rows 0 to 10 (s = 0) or 12 to 22 (s = 1).
Each local record uses half e.
Data row 11 and data column 11 are only reached by returned corrections.


Top units
=========

.. list-table:: Units of pdu_top
   :header-rows: 1

   * - unit
     - function
   * - distributor
     - north port, framing, reference frame, tags, slot allocation, rows to the four partitions
   * - merge network
     - one input buffer per partition, merge of the four event streams in raster order within a round, up to four events a cycle
   * - bin writers
     - eight, one per bin, each with a lane-to-bin transport register and a write-combining register
   * - cluster tracker
     - marks bin-rounds contained or crossing and writes the round's descriptors to the queue SRAM
   * - dispatcher
     - reads descriptors and bin bytes into a prefetch buffer and sends the jobs on the east port
   * - reorder
     - matches returns to jobs, XORs local and returned corrections into the slot of their round and releases rounds on the south port
   * - ring node
     - west register ring, the ring registers and the crossings to the core
   * - status
     - the generation, the error flags and the counters of the core domain

Distributor
-----------

The distributor checks the framing of the north beats as given in the Massicot-PDU interface, North port.
It sends the 13 rows of a frame to all four partitions in step, one row a cycle, with ``syn_last`` on row 12 and the tag of the round on ``syn_tag``.
A round starts only in a cycle in which all four ``syn_ready`` are high, and the partitions then keep ``syn_ready`` high up to row 12.
The distributor decides to offer a row from the four readies of the cycle before, a register away from the partitions' far corners.
This is safe because a partition lowers ``syn_ready`` only after it has taken row 12, and the next round's row 0 is offered two cycles after that at the earliest.
An assertion in the distributor checks, in every simulation, that a row offered meets four readies; on a copy that offered rows on ``row_valid`` alone it stopped four of the testbench's runs.
The round boundary, at which the core applies new control values, is the cycle after the distributor loads the first row of a real round into the register that offers it to the partitions.
While full emit buffers hold the round back, the partitions take that row later, for as long as the shift is held, so a round that closes at the merge in between already uses the new escalate-all value; the rule enables are taken with row 12 and are not affected.

Real round n pushes round n - W out of the windows once its rows are all in.
Before the first row of round n (n >= W) is sent, the distributor must get a reorder slot for tag (n - W) mod 16 from the reorder.
The north port stalls while no slot is free.

Merge network
-------------

The merge takes the events of the four streams in (y, x) order, up to four a cycle, packed from lane 0 in raster order.
No two streams hold the same site, because each site has one owner.
A stream that has passed its last mark is held until all four have passed theirs, and that cycle closes the round.
Tags are therefore not compared by size, and no event of one round passes an event of another.

Bins and bin writers
--------------------

Bin b = 4s + floor(x / 6), with s = 1 for y >= 12, covers 6 x 12 positions, so bins 0 to 3 lie in the north half and 4 to 7 in the south.
An event is stored as one byte, its site index in the bin (y mod 12) * 6 + (x mod 6).
Each bin SRAM is a circular buffer of 2048 bytes, written with the byte mask.
The write-combining register writes each byte in the cycle after it arrives and holds bytes that cross into the next word for the next cycle, so a bin takes up to four events a cycle with one write a cycle.
Each lane's byte takes its slot from the pointer and the count of the bin's bytes in lower lanes, the same for all four lanes, so the logic also covers a third or fourth byte of the bin in one cycle, which would land in the second or third byte of the next word.
No port shows those terms, because a bin lies in one quadrant and the merge takes at most two items of a stream a cycle, so a bin never gets more than two events a cycle.
A bin's bytes follow one another with no gap, also from one round to the next, so bin-rounds are not aligned to words and the last word of one bin-round can hold the first bytes of the next.

Cluster tracker
---------------

The tracker watches the merged stream with a two-row map of the current round and a full map of the previous real round.
A bin-round is crossing when one of its events has a diagonal neighbour event of the same round in another bin, or an event of the previous real round on the same site or a diagonal neighbour, in any bin.
After a core reset there is no previous round.
When escalate-all is set, all non-empty bin-rounds are crossing.
The tracker takes escalate-all in the cycle after the merge closes the round, so a round uses the value applied at the last round boundary before its close.
The other bin-rounds are contained.

The queue SRAM is a ring of 64 rounds of 8 words.
The k-th round closed since reset (k mod 64) uses words 8k to 8k + 7, and word b holds the descriptor of bin b.
All eight are written for each round.
The tracker reports the round closed after its descriptors are in the queue SRAM and all of its bin writes have reached the bin SRAMs.

.. list-table:: Bin descriptor (queue SRAM word)
   :header-rows: 1

   * - bits
     - field
   * - [31:28]
     - tag
   * - [27]
     - crossing
   * - [26:24]
     - bin
   * - [23:13]
     - start byte address in the bin
   * - [12:6]
     - event count, 0 to 72
   * - [5:0]
     - 0

Dispatcher
----------

The dispatcher takes rounds in the order they closed.
For each round it sends the contained jobs bin by bin, from bin 0 up, and then the escalated job.
A contained job carries the events of one bin-round, four to a beat.
The escalated job carries the events of all crossing bin-rounds of the round, bin by bin, and with no crossing bin-round it is one beat with no event.
An empty contained bin-round sends nothing.
The beats are given in the Massicot-PDU interface, Job beat.

The dispatcher reads bin and queue words ahead into a prefetch buffer, so ``e_job_ready`` only chooses between holding the output register and loading it from a staged flop.
It reads a bin-round from the start byte address in its descriptor, at any byte of a word, and takes as many bytes as the descriptor counts.
Its read of the last word of a bin-round can fall in the cycle in which the bin writer writes the next round's bytes into that word (see Known limitations).

A job is open from the acceptance of its first beat, because the decoder may answer it before its last beat has been sent.
The dispatcher tells the reorder of each job it opens, with the tag, the escalated bit and the bin, and the open bit must be visible to a return looked up in the next cycle.
It also sets the round's jobs-sent flag when the last beat of the escalated job is accepted, since the escalated job is the round's last.
The jobs-sent flag is kept apart from the open bits, which can clear while a job is still being sent and so say nothing about how far the jobs have gone.
After a core reset the dispatcher starts clean and never resumes a job that the reset cut, and every later beat carries the new generation.

Reorder
-------

The reorder SRAM holds five slots of 92 words, in words 0 to 459.
A slot holds the correction bitmap of one round, word basis * 46 + data row * 2 + half, and bit i of a word is data column 12 * half + i.
Slots are given out by a modulo-5 counter in round order, and a 16-entry table holds the slot of each live tag.
The table entry is written when the slot is allocated and cleared when the round's release ends.

Returns are matched and checked as given in the Massicot-PDU interface, Decoder contract.
The generation is checked first, so a return of another generation is stale even when its tag names an open job.
Otherwise the return's tag [47:44] selects the slot through the table, and its escalated bit and, for a contained job, its bin select the job's open bit.
A returned record whose data row is above 22 is not written, because its word address would fall in the other basis or another slot, and the job done of its beat still counts.
Bit 11 of a half-1 mask is ignored, because data column 23 does not exist.
Job done is the last return of a job, so a record of the job that comes after it is unmatched.
Every return beat is taken into an input register beside the east pins, with no logic in front of it, and at the next edge into a landing register or one of two skid registers behind it.
``e_cor_ready`` is registered, and goes low at an edge after which both skid registers are full, or the first is full and the input register has just taken a beat, so that the three registers behind the input register hold every beat in flight and a beat can still come every cycle.
A return is judged against the jobs that were open when it was accepted, also while it waits in the return's input registers.
A job opens one edge after its first beat is accepted, which is the edge at which a return accepted with that first beat leaves the input register, so the reorder marks a beat in the landing or skid registers when its job opens, and a marked beat is unmatched.

Local records from the four partitions and returned records share one write port.
An arbiter issues one beat a cycle, and each stream's beats in their order.
It grants round robin, from the stream after the one granted last, so that no stream waits long behind the others.
The order between streams is free, and a pointer that fell back to the lowest waiting stream after some grant would still issue a record in every cycle with one waiting, so no port can show a fault in the pointer.
A record is XORed into its word by a read-modify-write pipeline, with a bypass for a word that is still in the pipeline.
A dirty bit per word, held in flops, makes the first write of a word plain and lets the release read only dirty words.
The order in which records reach a word does not matter, because XOR commutes.

.. list-table:: Record pipeline
   :header-rows: 1

   * - edge
     - record issued at edge k
   * - k
     - The arbiter takes the beat, and the table gives the word address slot * 92 + basis * 46 + data row * 2 + half.
       The word's dirty bit is read and set, and a dirty word's address goes to the read port.
   * - k + 1
     - The read data is caught in the read flop.
   * - k + 2
     - The word is written with the mask XORed into its old value.
       The old value is 0 for a word that was clean at issue, else the data of the newer of the last two writes to the same address, else the read flop.

The dirty bit is set at issue and not at the write, so that a record to the same word issued on the next edge already finds it dirty.
A record issued at edge k reads at the edge that writes the record issued at k - 2, where the macro's read data for that word is undefined, and before the write of the record issued at k - 1.
The bypass therefore holds the last two writes with their full 9-bit word addresses, and the newer one wins.
A register in front of the write port would move the write to edge k + 3 and need a third bypass entry.
A record to a clean word reads nothing and ignores the bypass.

A partition's correction last mark and a job-done return count when the arbiter issues their beat, behind the records of the same stream, and job done clears its job's open bit at that edge.
A beat that still waits in an input or skid register has not counted.
A round is released, in round order, once all four partitions have sent its correction last mark, its jobs-sent flag is set and none of its jobs is open.
The release works on its own copy of the slot's dirty bits, so that its scan loop holds no multiplexer over the slots.
One multiplexer over the slots selects the releasing slot's dirty bits until the release's first read, and the slot after it from then on, and its value is registered at every edge.
Until its first read the release takes its copy from that register, and its first dirty word from a scan of the register, together with whether that word is the only one.
The register and the copy each add an edge, so whether the slot is live and complete (all last marks, jobs sent, no job open) is taken from registers two edges late: the release starts two edges after the slot is complete, when the copy holds every dirty bit of the round.
After its first read the copy changes only at the release's reads, which take the scan of the copy without the word being read.
Whether the next slot is complete is registered one edge late, and only once the release has read, when the register holds the next slot's dirty bits.
When the release ends, a complete next slot takes over at once, with the register's dirty bits, their first dirty word and a release that can read at the following edge, and its view is cleared until the new release has read.
When a release ends at its first read or at the edge after it, the next slot starts two edges later, as a slot does that becomes complete while no release runs.
The register keeps the release apart from the dirty bits, which are placed among the lookups of the five streams, and one multiplexer serves both slots, since a second would double the wires out of the dirty bits.
A live slot stays complete until its release ends, which the reorder model asserts, so the late view never starts a release early.
The release also starts only when no record of its slot is in the issue or write stage, judged from registered state, so its first read comes at least one edge after the round's last write; with the two-edge lag this can no longer bind, and it stays as a guard.

The release reads the slot's dirty words in word order, each time the first word left in its copy, and clears that word in the copy at its read.
A word whose records have cancelled to zero is dropped, and the others leave on the south port as correction records.
The release ends at the edge of its last read, known from the registered scan, or at an edge with no dirty word left when the slot has none or the south buffer had no room for both entries at the last read.
At that edge the slot's dirty bits are cleared and the slot and its tag are freed, and the round-end record follows the last word down the read pipeline with the round's tag, so it is queued two edges later behind that word.
No record can reach a word of a complete slot, so the dirty bits that stay set during the release are never read by a record.
The south buffer holds five entries and takes a word and the round-end record at one edge.
A release read, or the end of a release, is issued only when the buffer will have room for all that it queues, counting the queued entries and the entries that the reads and round ends in flight will queue.
While reads stream, three entries are queued or in flight, so the fourth and fifth take the last word and the round end together.
A record to a dirty word and a release read both need the read port, so they never issue at the same edge, while a record to a clean word may issue beside a release read.
Any priority between them is correct as long as the arbiter does not idle with work.
The record always takes the port, because an issue cycle lost is never made up while the return port takes one beat a cycle, and the release reads in the edges that plain records and gaps leave free.
The release is still never held off for good, because records arrive only for rounds that hold a slot and no round takes a slot while the releasing round holds its own, so at most the records of the other four rounds go ahead of it.
``alloc_ready`` comes from registered state, and a slot is never allocated with a dirty bit set.

A core reset clears the pipeline, the input registers, the dirty bits, the tables and the south buffer.
The SRAM contents are then stale, and since the dirty bits are flops, no clearing pass is needed.

Rules for the dispatcher and reorder
------------------------------------

These rules of Dispatcher and Reorder are binding for the RTL:

* a job opens at the acceptance of its first beat, visible to a return looked up in the next cycle, and matches only returns accepted at that edge or later,
* the jobs-sent flag is set by the last beat of the escalated job and kept apart from the open bits,
* a job cut by a core reset is never resumed,
* a return is checked for its generation before its tag is looked up, and job done is the last return of a job,
* the edges of the record pipeline, with the dirty bit read and set at issue and a bypass of the last two writes in which the newer wins,
* correction last marks and job-done returns count at issue, a release takes the slot's completion two edges late from a copy of its dirty bits, and it waits until no record of its slot is in the issue or write stage,
* a record to a dirty word and a release read never share an edge, the record always goes first, and a release read or end needs room in the south buffer for all that it queues,
* the slot multiplexer's value is registered, the next slot's view is taken from that register only after the release's first read, taken over when the release ends and cleared at that edge,
* the slot and its tag are freed when its release ends, at the edge of its last read at the earliest, the round-end record follows the last word down the read pipeline, and ``alloc_ready`` comes from registered state.

The Massicot-PDU protocol models check most of these rules at a reduced size (Design rules), and show in Counterexamples and tests how the design fails without several of them.
A change to the timing of the record pipeline must therefore be made in the reorder model as well.
The rules that bind the decoder are in the Massicot-PDU interface, Decoder contract.

Ring node and status
--------------------

The ring node sits on ``ring_clk``.
It holds the ID and CONTROL registers, forwards flits that are not for it, and reads the core registers through a handshake crossing.
CONTROL reaches the core through a second handshake crossing, and the core applies it at the next round boundary.
The node sends CONTROL again over the crossing after a reset of either domain.
The CONTROL value and the register address that the core takes have no reset and change only when the node opens a request, while the core is idle, so a reset of the ring never moves them while the core may be taking them.
The status unit holds the 4-bit generation, the sticky error flags and the counters, all in the core domain.


Records
=======

The records on the partition ports and on the south port are 32 bits, with the round tag in bits [31:28] and the kind in bits [27:26].
The kinds are event (00), local correction (01), returned correction (10, ignored where it comes in) and round-end (11, on the south port only).
Event records carry the basis and the global coordinates of one event, and correction records carry a 12-bit flip mask for one basis, data row and half.
The east port uses 48-bit job beats and return beats.
All formats are bit tables in the Massicot-PDU interface, Records and beats.


Budgets
=======

Throughput
----------

The design must take one round every 110 cycles, sustained, with up to 200 residual events a round.
The table counts the need of the worst round against 110 cycles for each resource.

.. list-table:: Throughput per round at 200 residual events
   :header-rows: 1

   * - resource
     - need
     - capacity
   * - north port
     - 9 beats
     - 110
   * - partition rows
     - 13 rows and one cycle to see all four ready
     - 110
   * - partition event ports and merge
     - north half and then south half, max(NW, NE) / 2 + max(SW, SE) / 2 cycles, at most 100
     - 110
   * - bin write port
     - at most one write a cycle while the merge runs
     - 110
   * - bin read port
     - at most 18 words for one bin
     - 110
   * - east jobs
     - at most 57 beats
     - 110
   * - reorder write port
     - one write per arriving record, at most 109
     - 110
   * - reorder read port
     - one read per record that is not the first to its word, plus one per dirty word at release, so one per record, at most 109
     - 110
   * - south port
     - at most 92 records and 1 round-end record
     - 110

A bin has at most 69 present sites (bins 1, 2, 5 and 6), and 69 bytes from any start byte span at most 18 words.
The job beats of a round are at most the sum over bins of ceil(n / 4), which is at most (200 + 8 * 3) / 4 = 56 for 200 events, plus the one empty escalated beat when nothing crosses.
A partition emits at most 22 local records a round (11 data rows and two bases), so the four emit at most 88.
Local and returned records together must stay at or below 109 a round for the sustained rate.
Each record needs one edge of the write port and one of the read port, at its issue or at its word's release, so 110 records would need every edge of both.
The read port idles at an edge at which a record to a clean word issues while no complete round waits for its release, which the arbiter cannot fill, so the bound leaves one edge a round for it.
The round-time check measures this bound with the records spread over all 92 words of a round and confined to 8 of them.
A correction last mark or a job-done beat without a record, up to 4 + 9 = 13 a round, either issues beside a record of another stream or counts against the same 110 issue cycles.
A larger number slows the round without loss, because the reorder then holds ``cor_ready`` or ``e_cor_ready`` low and the windows and the north port wait.

The testbench workload measures the sustained rate and prints it as ``FIGURE round_cycles N``, which is the sign-off figure ``bench_round_cycles`` with its limit of 110.

Reorder slots
-------------

A round takes its slot before the rows of round t + W are sent and gives it back after its round-end record.
At one round per 110 cycles the slot is wanted again five rounds later, so a round must be released within 5 x 110 = 550 cycles of taking its slot.

.. list-table:: Slot time of the worst round
   :header-rows: 1

   * - step
     - cycles
   * - rows of round t + W, up to the window shift
     - 13
   * - emit and merge of 200 events, up to the last bin write (100 cycles and the 9 of the latency below)
     - 109
   * - jobs
     - 57
   * - decoder, from the last job beat to the last job-done return
     - 220
   * - release of 92 words, which ends at the last read
     - 92
   * - total
     - 491

The 59 cycles left cover the round close, the prefetch of the dispatcher and the reorder pipeline.
With four slots the limit would be 440 cycles, short of the 491 above, so the reorder has five.
The 220 cycles are the decoder latency stated in the Massicot-PDU interface, Decoder contract.
A slower decoder stalls the north port and loses nothing.

Tags
----

At most W rounds sit in the windows, one is being received and five hold reorder slots.
At most W + 1 + 5 rounds hold a tag at once, which at W = 5 is 11 of the 16 tags.
A tag therefore names one round at a time, so the tag-to-slot table and the job match by tag are unambiguous.
Only the five rounds that hold slots need distinct tags for the table and the match, because rounds in the windows have no slot and no job.

Storage
-------

.. list-table:: Memory need against capacity
   :header-rows: 1

   * - memory
     - held
     - worst need
     - capacity
   * - bin SRAM
     - bytes of rounds between merge and dispatch
     - 5 rounds of at most 69 bytes
     - 2048 bytes
   * - queue SRAM
     - descriptors of closed rounds not yet dispatched
     - 5 rounds
     - 64 rounds
   * - reorder SRAM
     - one bitmap of 92 words per slot
     - 460 words
     - 512 words

A round with bytes in the bins or descriptors in the queue has left the window and holds a slot, so at most five such rounds exist.
No memory can overflow, and none checks for it.

Latency of an isolated residual event
-------------------------------------

Without contention, an isolated residual event must be written to its bin SRAM at most 11 cycles after its round leaves the window.
The round leaves the window at the clock edge of the shift, and the event is written at the edge of SRAM port 0 that stores its byte.

.. list-table:: Latency of an isolated residual event
   :header-rows: 1

   * - step
     - cycles
   * - window exit to emit buffer
     - 1
   * - row and column pick in the emitter
     - 2
   * - partition output register
     - 1
   * - top input register (channel crossing)
     - 1
   * - merge eligibility and lane assignment
     - 2
   * - lane-to-bin transport register
     - 1
   * - bin write (write-combining register, SRAM edge)
     - 1
   * - total
     - 9

This leaves two cycles spare.
The last marks of the empty streams reach the merge in the same cycle as the event, so the round barrier adds nothing.
A project script measures the latency on the RTL.

Port timing
-----------

The port budgets count from the mean clock arrival at the port registers, so the clock insertion delay is not part of them.
The port registers of each interface must lie within the skew limit of sign-off around their mean.
Each output of ``pdu_top`` is driven by a flop, and each input lands in a flop near its edge.

.. list-table:: Port budgets of pdu_top
   :header-rows: 1

   * - ports
     - clock
     - mode
     - delay outside, in and out
     - left inside after 0.3 ns uncertainty
   * - ``n_*``
     - ``core_clk``
     - func
     - 4.0 ns
     - 4.79 ns
   * - ``e_*``
     - ``core_clk``
     - func
     - 5.9 ns
     - 2.89 ns
   * - ``s_*``
     - ``core_clk``
     - func
     - 4.5 ns
     - 4.29 ns
   * - ``w_*``
     - ``ring_clk``
     - func
     - 20.0 ns
     - 29.7 ns
   * - ``scan_*``
     - ``core_clk``
     - func
     - 4.5 ns
     - 4.29 ns
   * - all
     - both
     - shift
     - 10.0 ns
     - 29.7 ns

The least input and output delay is 0 ns on all ports.
The east budget is the tightest, because ``e_job_ready`` comes combinationally from an arbiter across the die.
Inside, ``e_job_ready`` only drives the hold-or-load select of the job output register, and no path joins it with SRAM read data, which arrives half a cycle late.
``e_cor_ready`` and ``s_cor_valid`` come from flops with skid buffers behind them, and ``e_cor_valid`` and ``e_cor_data`` land in an input register beside the east pins with no logic in front of it.


Clocks
======

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - mode
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - func
     - 9.09 ns (110 MHz)
     - 0.3 ns
     - 0.05 ns
   * - ``ring_clk``
     - func
     - 50 ns (20 MHz)
     - 0.3 ns
     - 0.05 ns
   * - ``core_clk``, ``ring_clk``
     - shift
     - 40 ns (25 MHz)
     - 0.3 ns
     - 0.05 ns

Timing is met for setup at ss, 1.60 V, 100 C with 5% on-chip variation, and for hold at ss and ff, in both modes, per partition and flat across both levels with extracted parasitics.

The two clocks are asynchronous.
Each crossing is a handshake whose request and acknowledge pass through two-flop synchronizers (``pdu_sync2``), with the data held stable while a request is open.
The crossings are CONTROL from the ring to the core, the core register read (request to the core, data and acknowledge back), and the presence of the core, which tells the ring node whether the core is in reset.
Each is bounded by set_max_delay of at most 9.0 ns without clock latency, with set_false_path -hold.

Clock gates (``pdu_clock_gate``, the sky130 ``sdlclkp``) gate the window, the emit buffers, the frame register, the FIFOs and the tables.
Their test enable is ``scan_mode``.
The top's clock tree is balanced to the insertion delay of the partitions at their clock pins, and the SRAM clock pins hang on the register tree.


Resets
======

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low.
Each is synchronized in its domain by ``pdu_reset_sync``, with asynchronous assertion and release at the second clock edge after the input rises.
In the core domain the synchronized reset then passes through a release register beside each unit (``pdu_reset_stage``: each partition, the control core, the counters, the distributor, the merge, each bin writer, the tracker, the dispatcher and the reorder), so that the die-wide reset wire drives nineteen flops and each unit's reset tree starts beside it.
These registers clear at once with the synchronizer and all release at the same edge, the third after ``core_rst_n`` rises.
The partitions get their reset from their release registers in the top.
``scan_mode`` holds both resets inactive.
The window, tracker-map and tag-table clock gates stay open while the core reset is asserted, so that their registers also take the reset at a clock edge; a reset that is low from power-up has no falling edge, and simulation would otherwise keep their start values.

A core reset alone clears the core domain.
The rounds in flight, the partitions' windows, the merge, the bin pointers, the outstanding jobs, the reorder slots and dirty bits, the error flags and the counters are all lost.
The SRAM contents are not cleared, and none is read before it is written again.
When the reset ends, the generation is incremented as the Massicot-PDU interface, Jobs, gives, the distributor drops beats up to the next frame end, the next whole frame is the reference frame and the tags start again from 0.
The core's copy of CONTROL starts at its default (space and time rules on, hook rule and escalate-all off) and then takes the value that the ring holds, sent again over the crossing.
The generation register has no reset, so its value at power-up is arbitrary and a four-state simulation shows it as unknown.
The ring domain goes on working during a core reset and answers accesses to core registers as given in the Massicot-PDU interface, Register ring.

A ring reset alone returns the ring registers to their defaults and loses the flits held in the node, with no response for them.
The core domain goes on working, receives the default CONTROL over the crossing and takes it at its next round boundary.
A ring reset that lands while the core takes CONTROL leaves the core the old or the written value whole (Ring node and status), and the default follows over the crossing.

No port accepts a transfer while the logic behind it is in reset.
During a core reset ``n_syn_ready``, ``e_cor_ready``, ``e_job_valid`` and ``s_cor_valid`` are low.
During a ring reset ``w_rin_ready`` and ``w_rout_valid`` are low.
Inside, the partition holds ``syn_ready``, ``evt_valid`` and ``cor_valid`` low while its reset is asserted.
The behaviour at each port around a reset is given in the Massicot-PDU interface, Reset behaviour at the ports.


Modes and test
==============

The design has two modes, ``func`` and ``shift``.
In ``func`` ``scan_mode`` and ``scan_en`` are low.
In ``shift`` ``scan_mode`` is high, which holds both resets inactive and opens all clock gates, and ``scan_en`` high selects the scan path of the muxed scan flops.
Both clocks run at 25 MHz in ``shift``, and capture uses the same clocks with ``scan_en`` low.

The design has full scan.
The flow swaps in the scan flops after the floorplan and stitches the chains by location after the first global placement, so the scan ports of the RTL are tied (a partition's ``scan_out`` is 0, and the top's ``scan_out[20:16]`` is 0).
There are 21 chains, 4 in each partition, 4 in the core domain of the top and 1 in the ring domain.
Each partition chain passes a stage register of the top on ``core_clk`` on its way in (``scan_in_stage``) and one on its way out (``scan_out_stage``), so that it is two flops longer at the top's ports than in the partition, and the wire between a partition and the north edge is timed from a register at either end.
The stage registers hold no state of the design, have no reset and are not scan flops.
No chain crosses a clock domain or ends on the first stage of a synchronizer.
The SRAMs are not scanned.
The chain order on ``scan_in`` and ``scan_out`` is given in the Massicot-PDU integration notes, Scan.
The hook ECO adds one scan flop to each partition, the held hook enable ``u_row_input.incoming_rules[2]``, which follows ``u_row_input.incoming_rules[1]`` in partition chain 1, so that chain is one flop longer after the ECO.


Memories
========

All ten memories are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x 416.54 um, 0.285 mm2), each behind the wrapper ``pdu_sram_512x32``.
Port 0 only writes, with its pins on the bottom and left edges, and port 1 only reads, with its pins on the top and right edges.
Read data is valid after the falling edge and is caught by a flop at the macro pins on the next rising edge.

.. list-table:: Memories
   :header-rows: 1

   * - instance
     - use
     - written by
     - read by
   * - ``u_bin0`` to ``u_bin7``
     - circular byte buffer of one bin
     - bin writer
     - dispatcher
   * - ``u_queue``
     - 64 rounds of 8 bin descriptors
     - cluster tracker
     - dispatcher
   * - ``u_reorder``
     - 5 slots of 92 correction words
     - reorder pipeline
     - reorder pipeline and release

The macro's data sheet does not define the read data when port 1 reads a word that port 0 writes in the same cycle.
In the reorder such a read can only be for a word that is still in the pipeline, whose data comes from the bypass, and the release never reads a word in the cycle it is written.
The queue cannot meet it, because a round's descriptors are written before the round is reported closed and are reused only 64 rounds later.
The bin SRAMs can meet it, as given in Known limitations.

The SRAM timing view is typical only.
SRAM paths are kept short enough to pass with twice the typical macro delay, and figures that rest on this view are marked as estimates.
``make sram-margin`` checks this on the final layouts: flat timing at the slow corner with the macro's delays and setup checks at twice the typical view.
Each macro is taken at 5 mW for IR drop.


Sizing parameter W
==================

W is the number of rounds in the partition's window, with the range 2 to 5.
It is set once, as ``WINDOW_ROUNDS`` in ``pdu_params_pkg`` (5), which gives the default of the parameter W of ``pdu_quad`` and of the distributor.
The partition is hardened at this value and ``pdu_top`` instantiates it without an override, so the partitions and the slot allocation always use the same W.

W sets the time guard of the cancel rule (see the table in Cancel rule) and the delay of a round from its arrival to its decision, W rounds.
It changes neither the throughput nor the isolated-event latency, because the window shifts once per round whatever its depth.
The window storage and the isolation logic grow with W, but they are a small part of the partition, which synthesizes to 7,702 cells at W = 2 and 8,645 at W = 5.
The tag bound W + 1 + 5 < 16 holds over the whole range.

The planned size is that of the first synthesis at W = 5: about 8,700 cells per partition and about 57,000 for the design (four partitions of 8,645 cells and 22,277 at the top, SRAMs not counted).
The first estimate was about 21,000 cells per partition and about 104,000 for the design, on the assumption that the window and the cancel logic dominate the partition.
They do not, because the window holds 169 raw events a round and a round costs only about 180 flops and 170 gates.
The row input, the emit double buffer, the two emitters and the output queues make up the rest of the partition, and none of them depends on W.


Known limitations
=================

Bin-rounds are not aligned to words, so the last word of a closed bin-round can also hold the first bytes of the next round of that bin.
The dispatcher may read that word in the cycle in which port 0 writes other bytes of it for the next round.
The macro's data sheet does not define a read of a word that the other port writes in the same cycle.
The design relies on the unwritten bytes, which are the only ones of that word that the dispatcher uses, reading correctly.
No view of the macro states the behaviour, so simulation shows only what the behavioural model does.
A project check, ``tests/sram_model_check.py`` in CI, drives the model so that port 0 writes a word under each byte mask while port 1 reads it in the same cycle.
The model returns the unwritten bytes as stored and the written bytes as they were before the write, and the check fails on a model that returns an unwritten byte otherwise.
The model counts these reads and reports the count of each macro when a simulation ends.
As sign-off runs the testbench, the bin SRAMs meet the case in all twelve runs, 1 to 40 times a run, and every run passes, so the design's use of the unwritten bytes is exercised against the model.
Whether the macro itself behaves as the model does is not known, and no test here can show it.

When no job beat is sent between 16 core resets, the generation gives the decoder no sign that a job was cut, and the block cannot mark the cut job in any other way.
Only a time-out in the decoder can then drop it, as given in the Massicot-PDU interface, Decoder contract.

The hook rule assumes a syndrome schedule in which every site of both bases reaches its north-west data qubit first and its south-east data qubit last (Cancel rule).
A chip with another schedule must leave the hook rule off: the rule would then cancel pairs that a single fault does not make, and apply a flip for them.
No pin selects the direction, since the ECO kept the partition's pins.


Floorplan
=========

The floorplan, the macro and pin placement, the power grid and the clock structure are derived in the Massicot-PDU floorplan.
The partitions form a 2 x 2 block below a north strip that holds the distributor and the north pins, placed NW R0, NE MY, SW MX and SE R180.
The merge network, the bin writers and the tracker sit in a strip south of the block with the SRAMs around it, their write ports facing it.
The dispatcher, the queue SRAM and the east pins sit on the east side, the reorder and the south pins on the south side, and the ring node and the west pins on the west edge.
The outline is a rectangle with an aspect ratio from 1:1 to 1.4:1 within 7 mm2.
The partitions route on met1 to met4 and the top on met1 to met5, and the channels between partitions are at most 25 um wide.
