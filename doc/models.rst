Massicot-PDU protocol models
============================

The round-tag protocol and the reorder's read-modify-write pipeline were model-checked before
their RTL was written. Both models are written in Murphi and checked with Rumur, an explicit-state
model checker that turns a model into a C verifier. They sit in ``model/`` and run outside CI with
``make model``. A run fails on a failed assertion, on a deadlock, and on a cover that is never
reached, so a model that stops exercising one of its cases also fails.

Each model is built at the smallest size at which requests still collide, with every idle field
undefined so that equivalent states are stored once. Each rule in the counterexample table below
is guarded by a constant in its model. ``make -C model counterexamples`` turns these off one at a
time and requires an error trace from every run.

Round-tag protocol
------------------

``model/protocol.m`` holds the messages between the distributor, the partitions' correction ports,
the tracker, the dispatcher, the decoder and the reorder. Each handshake is one atomic step, and
any enabled step may come next. A round takes the next reorder slot when it leaves the window, and
its tag is written into the tag-to-slot table. Each partition then sends corrections and one
round-last beat for it, in round order. The tracker closes the round, and the dispatcher sends one
contained job for every non-empty bin and then the escalated job, each of one or two beats. The
decoder holds the jobs it has accepted and answers them late and in any order, with any number of
records and one job-done return, which may come before the last beat of the job. It may also send
returns that name no outstanding job. The reorder releases the oldest round once every partition
has marked its end, its jobs have all been sent and each of them has been answered.

A core reset can occur in any state. It clears the block and increments the generation, while the
decoder keeps every job it holds, including one whose last beat never came.

=========================  ======  ======
item                       model   design
=========================  ======  ======
reorder slots              2       5
round tags                 3       16
generations                2       16
partitions                 2       4
bins                       2       8
jobs held by the decoder   3       any
=========================  ======  ======

As in the design, the tag range is not a multiple of the slot count, so a slot cannot be derived
from a tag and the table is exercised. The model numbers rounds since reset modulo 6, twice the tag
range, and carries that number with every job and return as a ghost field, so a tag that aliases
another round is detected.

The model checks the following:

* Ownership. Every local correction and every matched return lands in the slot of its own round.
  A tag is never allocated while it is live, and no job is opened twice.
* Drops. A return of a job sent before the last core reset is dropped as stale, a return that names
  no outstanding job is dropped as unmatched, and a return of a live job is never dropped.
* Order. Rounds are released in allocation order, and at release every job of the round has been
  sent and answered and every partition has marked the round's end.
* Deadlock. Once core resets stop, a state with no live slot can be reached from every reachable
  state (a liveness property), and no state is left without progress.

The model leaves out cycle timing, the contents of records, throughput and the decoder's latency.
It takes as given that a round reaches the partitions' outputs only after its slot was allocated,
which follows from the distributor's handshake, and it does not model the window, the merge, the
north framing or the register ring.

Reorder pipeline
----------------

``model/reorder.m`` advances the reorder by one clock edge per step. Beats arrive from one
partition and from the decoder into one input register each, at any time, and the arbiter issues
at most one beat per edge. Records, round-last beats and job-done beats are counted when issued.
The SRAM reads and writes follow the macro: a read address registered at edge k gives data that a
flop catches at edge k + 1, and a read at the edge that writes the same word returns undefined data.

=====  ==============================================================================
edge   record issued at edge k
=====  ==============================================================================
k      The tag-to-slot table gives the slot and the word address. The word's dirty bit
       is read and set, and a dirty word is read.
k + 1  The read data is caught in the read flop.
k + 2  The mask is XORed into the word and written. The word is the last write if it was
       to the same address, else the write before it if it was, else the read flop. A
       clean word is written with the mask alone.
=====  ==============================================================================

=====  ==============================================================================
edge   release read issued at edge k
=====  ==============================================================================
k      The first word of the release's copy of the slot's dirty bits, as the scan
       registered it at edge k - 1, is read and cleared in the copy. The slot must
       have been live and complete two edges back, with no record of it in the issue
       or write stage at edge k, and the south buffer must have room for one more
       record.
k + 1  The data is caught in the read flop.
k + 2  A non-zero word enters the south buffer. A round end carried by the same
       pipeline entry enters behind it at the same edge.
=====  ==============================================================================

A release ends at the edge of its last read when the south buffer has room for the word and the
round end, and otherwise at the first later edge with no dirty word left and room for one record.
The last read is known from a flag registered beside the scan result, set when the copy holds at
most one dirty word, so the end does not wait for the scan of the words left.
At that edge the round-end record enters the release pipeline with the slot's tag, in the entry of
the last read or in an entry of its own, and it reaches the south buffer two edges later, behind
the round's last word. At the same edge the slot's dirty bits are cleared, the slot and its tag are
freed and the release moves to the next slot. The room is counted from the records queued and those
that each pipeline entry will push (a word, a round end or both).

One slot multiplexer serves both the release and the next slot, which is the other slot in the
model. Until the release's first read it selects the releasing slot, and from the first read on
it selects the next slot. Its value is registered at every edge (``next_bits``), and the first
dirty word and the flag of at most one dirty word are scanned from that register. Until the first
read the release loads its copy from the register and its scan and flag from the register's scan
at every edge, so the copy and the scan hold the dirty bits of two edges before. From the first
read on, the copy changes only at a read, which clears the word read and registers the scan of
the words left. The next slot's completion is registered one edge late, only once the release
has read and never at an edge at which a release ends. The register then holds the next slot's
dirty bits of the same edge as that completion. When a release ends, it takes over the register
as its copy, the register's scan and the next slot's completion, so the next slot's first read
can come at the following edge. After a release that ends at its first read or at the edge after
it, the next slot starts two edges later, as a slot does that becomes complete while no release
runs.

The arbiter may pick any beat, and may give the read port to the release or to a record, but it
never idles while it has work. The design's choice, in which a record to a dirty word always takes
the port, is one of these. A record to a clean word needs no read and may issue beside a release
read. No other stall or bypass is modelled.

==========================  =====================  ================================
item                        model                  design
==========================  =====================  ================================
reorder slots               2                      5
words per slot              2                      92
round tags                  3                      16
word width                  1 bit                  12 bits
partition streams           1                      4
records per round           1 local, 2 returned    any
south buffer                2 entries              5 entries and the output register
==========================  =====================  ================================

Every record flips its word, and the model keeps a ghost copy of each word as the XOR of the
records sent for it. A clean word's contents are treated as undefined, so any use of them is
caught.

The model checks the following:

* Data. Every released word equals the XOR of its records. No word that holds records is skipped,
  a dirty word that cancels to zero is read and dropped, and undefined data is never written or
  released. A word is checked at its read, because its slot may be freed and taken again before
  the data is caught.
* Order. Words are read in word order, and rounds are released in allocation order. Each word and
  round end is checked as it enters the south buffer, which keeps their order, so a word that
  enters behind its own round end or among the records of another round is caught.
* Ownership. Every issued beat finds a live tag and the slot of its own round, and a slot is
  allocated only with all its dirty bits clear. A release read is made only from the live slot of
  the round being released, so a freed slot is never read.
* Completion and copy. The slot's completion (live, all last marks, done) is taken two edges
  late, and a slot seen complete is still complete at every later edge until its release ends. At
  every edge at which the release may read or end, its copy equals the slot's dirty bits for the
  words not yet read, and its first dirty word and last-word flag agree with the copy. When a
  release ends and takes over a next slot seen complete, that slot is complete and the registered
  multiplexer value equals its dirty bits.
* Room. The south buffer never takes more records than it holds.
* Deadlock. No reachable state is left without progress. Without a release, the model can do only
  a bounded amount of work, so a round that can never be released ends in a state that the check
  reports. A liveness property was left out to keep the run under five minutes.

The model leaves out the tag, generation and open-job matching of returns, which the round-tag
model covers, and three of the four partition streams. The scan and the flag of at most one dirty
word are computed directly, not by the design's pairwise trees. While the release has not read
and is not ready, its copy and scan are left undefined, because the next edge loads them again.
The model has no core reset rule, because a reset clears every flop of the pipeline and the dirty
bits and the model already treats clean words as undefined, so the state after a reset is the
power-up state. Round-last and job-done beats without
a record take an issue edge in the model, and their cost to throughput is not examined.

Each pipeline entry carries its own data in the model, while the design catches release and record
reads in one read flop. That is correct only because one read is made at an edge, which the model
keeps, but the flop itself is not modelled. The south buffer's output register and the south port
are one step that takes a queued record at any time. With two entries, the round end can share the
entry of the last read only when nothing is queued or in flight, so the model covers that case but
not every mix of the two kinds of round end that the design's five entries allow.

Design rules
------------

The models hold with the following rules, which the RTL keeps. Rules 3, 6 and 7 bind the decoder.

#. A job is outstanding from the acceptance of its first beat. Its records and its job done may
   return before its last beat has been sent, so the open bit of a job is kept apart from the
   round's jobs-sent flag.
#. The round's jobs-sent flag is set when the last beat of its escalated job is accepted, since
   every round ends with an escalated job.
#. Job done is the last return of a job. A record that follows it is unmatched and dropped.
#. A return whose generation differs from the current one is dropped as stale before any lookup.
   Otherwise its outer tag selects the slot through the tag-to-slot table, and the job is named by
   tag, escalated bit and, for a contained job, bin. The record's own tag and kind are ignored.
#. Only rounds that hold a slot need distinct tags, so the tag range must exceed the slot count.
#. The decoder takes a beat whose generation differs from that of the job it is receiving as the
   first beat of a new job. A core reset can cut a job after its first beat, and a job beat has no
   first-beat flag.
#. The decoder answers or drops every job, an unfinished one included, before 16 further core
   resets. If no job beat arrives between those resets, the generation gives the decoder no sign
   of a cut job, and only a timeout in the decoder can drop it.
#. The dirty bit is read and set at issue, so a record issued on the next edge sees it.
#. The bypass keeps the last two writes with their addresses, and the newer one wins. A record
   issued at edge k reads at the edge that writes the record issued at k - 2, and before the write
   of the record issued at k - 1.
#. Round-last beats and job-done beats count, and job done clears its open bit, when the arbiter
   issues the beat, not when its port accepts it. A release starts only when no record of its slot
   is in the issue or write stage, so its first read comes at least one edge after the round's last
   write. Until its first read the release loads its own copy of the slot's dirty bits at every
   edge from the registered slot multiplexer value, and its scan from the scan of that register.
   The copy and the scan then hold the dirty bits of two edges before, so whether the slot is live
   and complete is taken from registers two edges late. With that lag the wait for records in
   flight can no longer bind, and the design keeps it as a guard.
#. A record to a dirty word and a release read never share an edge, as both use the read port.
#. A release read is issued only if the south buffer will have room for its data. The room counts
   the records queued and, for each release pipeline entry, its word, its round end or both.
#. The round-end record follows the last read down the release pipeline with the slot's tag. A
   release ends at the edge of its last read only if the south buffer will have room for the word
   and the round end, else at a later edge with no dirty word left and room for one record. The
   last read is the one made while the registered scan flags at most one dirty word. The
   slot's dirty bits are cleared and the slot and its tag are freed at the edge a release ends, and
   a slot is allocated only with all its dirty bits clear.
#. After the release's first read, the slot multiplexer selects the slot after the releasing one.
   Its value is registered at every edge, and the next slot's completion is registered one edge
   late beside it, only once the release has read and never at the edge a release ends. At the
   edge a release ends, the release takes over the registered value as its copy, the scan of that
   value and the registered completion.

Counterexamples and tests
-------------------------

Each counterexample below is the shortest trace that the model gives with the rule broken (its
constant false). The last column names the testbench run, by its ``test`` plusarg, that covers
the case. The runs named for rules 13 and 14 and for counting both records of an entry
exercise them with random stalls and back-to-back releases, and hold no case aimed at their
traces.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - rule broken
     - trace
     - test
   * - answers dropped before the generation returns (7)
     - A two-beat contained job of round 0 (tag 0, bin 0) sends its first beat in generation 0.
       Two core resets bring the generation back to 0, and the new round 0 sends the same job. The
       decoder then returns a correction of the old job, which matches the new job and lands in
       the new round's slot.
     - ``generations``: the decoder model holds the answer (record and job done) of a job sent
       before a core reset and returns it after one reset and, in a second pass, after 15 resets.
       It must be dropped and counted as stale, STATUS bit 1 set, and the new round with the same
       tag and bin must be released with its own corrections only.
   * - new job on a generation change (6)
     - Round 0's first contained job sends its first beat and is answered, then a core reset cuts
       it. After the reset rounds 0 and 1 take both slots. The decoder takes round 0's one-beat
       escalated job as the missing last beat of the cut job and never answers it, so round 0 is
       never released and no state can make progress.
     - ``core_reset``: a core reset while ``e_job_ready`` is held low after the first beat of a
       two-beat job. No beat of the cut job may follow the reset, every later beat must carry the
       new generation, and the first rounds after the reset must be released.
   * - job open from its first beat (1)
     - The decoder returns a correction after the first beat of a two-beat job. If the job were
       opened at its last beat, the return would be dropped as unmatched and the correction lost.
     - ``stalls``: ``e_job_ready`` low for several cycles after the first beat of a multi-beat job
       while the decoder model answers the job at once. The correction must leave on south and no
       unmatched return may be counted.
   * - release after the jobs are sent (2)
     - Round 0 takes its slot and both partitions mark its end before the tracker closes it. With
       no job open yet the round would be released before any job was sent, and the answers would
       later be dropped as unmatched.
     - ``stalls``: ``e_job_ready`` low for several rounds, one of them without events (its only
       job is the one-beat escalated job). No round-end record may leave before the round's
       escalated job was accepted and answered.
   * - outer tag selects the slot (4)
     - The decoder returns a correction of round 0's job whose record carries tag 1. Taken from
       the record, tag 1 names no slot and the correction is dropped. With tag 1 live it would land
       in round 1.
     - ``errors``: returns whose record bits [31:28] hold another live tag and bits [27:26] any
       kind. Every correction must leave with the round named by the outer tag.
   * - dirty bit set at issue (8)
     - A local record with the round-last mark and a returned record with the round's job done,
       both to one word, issue on consecutive edges. With the dirty bit set at the write, the
       release's copy and scan are taken before the bit is set while the completion is already
       seen, so they hold no dirty word and the release would end without reading the word.
     - ``dense``: the decoder model sends returns on consecutive cycles whose records hit one word
       in the patterns w w, w - w (one idle cycle), w x w and w w w, the first being the word's
       first record of the round, with no local record arriving meanwhile. The released words
       must equal the XOR of all records of the round.
   * - bypass of both writes (9)
     - Two records to one word issue two edges apart. The second reads at the edge that writes the
       first, and a bypass of the last write alone misses it.
     - ``dense``: pattern w - w above.
   * - newer write wins (9)
     - Three records to one word issue on consecutive edges. The third takes the first record's
       write instead of the second's, so the second record is lost.
     - ``dense``: pattern w w w above.
   * - release waits for writes (10)
     - With the completion taken at the current edge, as the model first had it, the partition's
       round-last beat and the round's last job done both carry a record to one word and issue on
       consecutive edges, and a release read on the next edge meets the first record's write and
       misses the second. With the completion taken two edges late the rule can no longer bind,
       the run finds no trace, and ``make -C model counterexamples`` leaves it out.
     - ``slow_decoder``: the decoder's last answer of a round is a job done that carries a
       record, sent after all four partitions have marked the round's end. The word it touches
       must leave with that record included.
   * - completion two edges late (10)
     - Round 0's only word is read at the edge at which round 1, without records, becomes
       complete, and round 0 ends at that read. With the completion one edge late, round 1 is
       ready at the next edge, while its copy comes from the multiplexer value registered when
       the multiplexer still selected round 0's slot and holds round 0's word.
     - ``slow_decoder``: the round's last answer is a job done that carries a record, and the word
       it touches must leave with that record included.
   * - release credit (12)
     - ``s_cor_ready`` stays low while two rounds of one non-zero word each release. The first
       round's word and round end share a pipeline entry and fill the south buffer, and the second
       round's read is issued all the same, so the buffer overflows.
     - ``stalls``: ``s_cor_ready`` low for many cycles while rounds with several non-zero words
       release. No word may be lost or repeated.
   * - word and round end both counted (12)
     - Round 1 ends at its last read, whose pipeline entry holds a non-zero word and the round
       end. Counted as one record, that entry leaves room for a read at the next edge by round 2,
       which the release took over, and round 2's word reaches the buffer that the two records
       have filled.
     - ``stalls``, as above.
   * - room for both at the last read (13)
     - A round has two non-zero words. At its second read one record is on its way, and the
       release ends there with room for one more record only, so the word and the round end enter
       the full buffer at one edge.
     - ``stalls``, as above.
   * - round end down the pipeline (13)
     - A round with one non-zero word ends at the edge of its read. Queued at that edge, the round
       end enters the south buffer two edges before the word.
     - ``workload`` and every other run: the testbench expects each round's non-zero words in word
       order and then its round end.
   * - completion taken from the next slot (14)
     - A round with one word ends at the edge of its read. If the release's completion registers
       then took the released slot's completion, the other slot, which is not live, would be seen
       complete at the next edge.
     - ``stalls``: rounds release back to back, and each must leave with all of its corrections
       and only those.
   * - copy taken from the next slot (14)
     - Round 0 has two words and ends after its last read, which found no room for both records,
       while round 1, with one dirty word, is seen complete. Without the takeover of the
       registered multiplexer value and its scan, the release keeps round 0's emptied copy, in
       which round 1's dirty word is missing.
     - ``stalls``, as above.
   * - next slot's view cleared at a release end (14)
     - Round 0 has two words and ends after its last read, and the release takes over round 1,
       which has no records. Without the clear, the completion registered at that edge is still
       round 1's, and when round 1 ends at the next edge the release takes it over for the freed
       slot.
     - ``stalls``, as above.
   * - next slot's view after the first read (14)
     - Round 1 is complete two edges before round 0 reads its only word, and round 0 ends at that
       read. With the next slot's completion registered before the first read, the release takes
       over round 1 with the multiplexer value registered while it still selected round 0's
       slot.
     - ``stalls``, as above.
   * - next slot's completion one edge late (14)
     - Round 0 has two words and ends after its last read, which found no room for both records.
       Round 1 becomes complete through a job done that carries a record to its word 1 at the edge
       before round 0 ends. Taken at the release end without the register, round 1's completion
       is current, while the registered multiplexer value was taken before word 1 became dirty
       and misses it.
     - ``stalls``, as above.

Results
-------

The figures below were measured on the project machine with two verifier threads, and a single
thread for the counterexample runs.

=========  ============  ============  =========
model      states        rules fired   run time
=========  ============  ============  =========
protocol   1,442,024     35,425,620    170 s
reorder    34,668,577    113,311,572   245 s
=========  ============  ============  =========

Each of the eighteen counterexample runs ends in an error trace, within 25 s except the one that
counts each pipeline entry as one record, which takes 97 s. ``make model`` takes about seven
minutes in all. The round-tag model spends about two thirds of its time on the liveness property.
With the wait for records in flight turned off, the reorder model reaches the same 34,668,577
states in 236 s and finds no error.
