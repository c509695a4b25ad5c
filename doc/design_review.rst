==========================
Massicot-PDU design review
==========================

The architecture was reviewed against the requirements before any design work, by working concrete cases through it and recomputing its budgets.
Findings R1 to R13 come from that review.
The architecture as fixed was reviewed again, which gave S1 to S5.
The specification of the hook change was reviewed in the same way before the ECO, against the requirements alone, which gave H1 to H6.
All findings were taken, and their fixes stand in the Massicot-PDU specification, the Massicot-PDU interface and the Massicot-PDU floorplan.
L1 is a limitation of the design that has no fix.

Tests are named by their testbench run (``test=NAME``).
The partition model comparison is ``tests/quad_model_check.py``, and the protocol models run with ``make model``.
The partition model comparison passes at W = 2, 4 and 5, and the protocol models pass as recorded in the Massicot-PDU protocol models, Results.
The twelve testbench runs pass, both levels pass their sign-off (SIGNOFF PASS, run top-rcx-5), and the floorplan check passes at both levels' placements, so the findings that runs cover, R7, R8, R10 and R12, hold on the final layouts.
The SRAM paths at twice the typical delay had -0.04 ns on the first top layout (from ``u_bin3`` to the dispatcher's capture flop); on the final layouts ``make sram-margin`` gives +1.047 ns from the SRAMs' read ports and +0.214 ns into their pins (run release-1.2), estimates because they rest on the typical view.

The counterexamples of the protocol models are not listed as findings, because each confirms a rule that the design keeps, and they stand in the Massicot-PDU protocol models, Counterexamples and tests.

.. list-table:: First review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The cancel stage could not see round t - 1 and could not judge a time-like pair at W = 2.
       With site a firing in rounds 9 and 10 and its diagonal neighbour b in round 10, round 9 had left the window when round 10 was decided, so (a, 10) and (b, 10) were cancelled although (a, 10) had a second neighbour event.
     - serious
     - The retired round's raw events are kept and the incoming round is read, so rounds t - 1 to t + W are visible at all W, and W sets the time guard.
     - ``test=cancel`` with this pattern against the reference model, and ``tests/quad_model_check.py`` at W = 2, 4 and 5
   * - R2
     - The merge compared 4-bit tags by size.
       At the wrap from 15 to 0, the north events of round 0 passed the south events of round 15, and the tracker's row map mixed the two rounds.
     - serious
     - A stream that has passed its last mark waits for the other three, and (y, x) is compared only within one round.
     - ``test=workload``, which wraps the tags many times, and ``test=wrap``, with the south half late at the wrap
   * - R3
     - With one data qubit per correction record, 200 residual events as 100 pairs two steps apart gave 200 records against 110 cycles on the east and south ports and 128 slot entries.
       A full slot held back the job-done beats, so the round was never released and the design deadlocked.
     - serious
     - Correction records are row masks, a slot holds the round's XOR bitmap of 92 words and cannot overflow, and a round-end record closes each round on south.
     - ``make model`` (deadlock freedom), ``test=workload`` at 200 events, and ``test=dense`` with 100 pairs two steps apart
   * - R4
     - A core reset after beat 4 left the source presenting beat 5 first, which shifted all later frames by 256 positions.
       The first frame after the reset was XORed with zero and flooded events, and a late return for a tag 0 job from before the reset was taken into the new round.
     - serious
     - After a reset or a faulty frame the distributor drops beats up to the next ``n_syn_last`` and counts framing errors.
       The first whole frame only loads the previous syndrome, window rounds carry valid bits, and a generation on jobs and returns drops stale returns (4 bits since S4).
     - ``test=core_reset``, with resets mid-frame and mid-job and a late return from before the reset, and ``test=errors``, with a misplaced ``n_syn_last``
   * - R5
     - A cluster across a bin edge went out as separate escalated jobs.
       One data error between (11, 4) in bin 1 and (12, 5) in bin 2 gave two one-event jobs, each matched to a boundary, which turns one physical error into a logical error.
       About 9% of single errors lie on a seam.
     - serious
     - All crossing bin-rounds of a round form one escalated job, with the bin given in each beat.
     - ``test=seams``, with one error on the NW/NE seam and one on the north/south seam, each giving one escalated job with both events
   * - R6
     - A residual time-like pair inside one bin went out as contained jobs of two rounds and was decoded apart.
     - moderate
     - The tracker keeps the previous round's map and marks a bin-round with a time link as crossing.
       The decoder contract lets a correction that depends on a later round come with that round's job.
     - ``test=seams``, with a residual time-like pair
   * - R7
     - The SRAMs and partitions block met1 to met4 and met5 runs east to west, so about 600 north-south nets (outputs of the north pair, rows of the south pair, ports of bins 0 to 3) had no route, and the area budget had no channels.
     - serious
     - North-south nets run in channels sized from their net count, the area budget became about 6.3 mm2, and the event and correction pins moved to the south end of the R0 west edge.
     - the floorplan check script's channel figures at each placement, the first top placement and global route with its congestion map, and the top's sign-off (routing and DRC)
   * - R8
     - With the die set by the macros, top utilization over all free area was about 20%, so 55% could not be the starting point.
     - serious
     - Top utilization is measured over the placeable area, and routing-only channels are placement blockages.
       The strips first held rows only beside their SRAMs, sized for 55%, which repair filled to 93.7%; since run top-strips they are rows over their whole height, and the top places at about 36%.
     - the floorplan check script's utilization figure at each placement, the first top placement, and run top-strips
   * - R9
     - A bin has one write port, and events for one bin that cross a word boundary in one cycle needed two writes.
       NW with 110 events and SW with 90 took 120 cycles against 110.
     - serious
     - A write-combining register per bin takes up to four events a cycle with one write.
     - the ``test=workload`` figure and ``test=dense``, with a dense quadrant
   * - R10
     - Counted from the clock pin, the east outputs (2.9 ns inside after uncertainty) lost about 0.9 ns to a 2.8 ns insertion delay.
     - moderate
     - Port budgets count from the mean clock arrival at the port registers, the port registers stay within the skew limit, and the Massicot-PDU integration notes list the insertion delay.
     - the top's sign-off timing (port budgets and port-register skew, run top-rcx-5)
   * - R11
     - With four slots a round had to be released within 440 cycles of leaving the window, which gives the decoder about 2 us for a round trip, and the architecture did not say so.
     - moderate
     - The decoder contract states the 2 us (220 cycles) latency for the sustained rate.
       S1 later found four slots too few for it.
     - ``test=workload`` at the stated decoder latency and ``test=slow_decoder``, which stalls north without loss
   * - R12
     - The typical-only SRAM view with a 10% derate understates ss, where the kit's cells are about 2.1 times slower than at tt.
     - moderate
     - SRAM paths are kept short enough to pass at twice the typical macro delay, and figures that rest on the view are marked as estimates.
     - ``make sram-margin`` in CI: flat timing at the slow corner with the SRAMs' delays and setup checks at twice the typical view
   * - R13
     - A round with no events left no trace on any port, so neither the testbench nor the Pauli frame unit could tell a released round from a stuck one.
     - moderate
     - Each released round ends with a round-end record on south.
     - all testbench runs check one round-end record per round, empty rounds included

.. list-table:: Second review
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Four reorder slots could not sustain 110 cycles per round at the allowed 2 us decoder round trip.
       With 100 events in NW and 100 in SE in each round, a round took 109 cycles to emit, 52 job beats, 220 cycles to its last answer and up to 93 cycles to release, 474 cycles against the 440 of four slots.
     - serious
     - Five slots of 92 words, allocated modulo 5 in round order, with a 16-entry tag-to-slot table, which give 550 cycles.
     - ``test=dense``, whose last part sends this pattern every round with the decoder near its 2 us bound and fails above 110 cycles a round (``FIGURE split_round_cycles``), and ``test=slow_decoder``, which sends the same pattern to a slower decoder and must stall north without loss
   * - S2
     - A correction deferred to a later job was never returned when the later rounds were empty, because an empty round sent no job.
     - serious
     - Each round sends an escalated job, one beat with count 0 when nothing crosses.
       Empty contained bin-rounds still send nothing.
     - ``test=seams``, which defers a correction while the later rounds are empty and fails unless it goes out with an empty round's escalated job, and ``test=workload``, whose decoder model defers corrections and which ends on empty rounds
   * - S3
     - A returned correction carries two round tags, the return's [47:44] and the record's [31:28], and the architecture did not say which selects the slot, so a deferred correction could land in the wrong round.
     - moderate
     - The return's tag [47:44] alone selects the round, its slot and the tag that is released, and the record's [31:28] and [27:26] are ignored.
     - ``test=workload``, whose deferred corrections keep their original round in [31:28], ``test=errors``, with unrelated record tags, and ``make model``, whose protocol model takes the slot from the outer tag
   * - S4
     - Two core resets brought a 1-bit generation back to its old value, so a stale answer was accepted into a new round.
     - serious
     - A 4-bit generation (job [35:32], return [37:34]), and the decoder contract requires a job to be answered or discarded before 16 further core resets.
     - ``test=generations``, with returns from before 1, 2 and 15 core resets all counted as stale, and the protocol model, which drops every answer from before a core reset as stale in ``make model`` and, in ``make -C model counterexamples``, takes a stale answer into a new round when the decoder keeps it until the generation repeats
   * - S5
     - The rule enables had no port into the partition, whose pins are frozen before the hook change.
     - serious
     - The partition input ``rule_enable[2:0]`` (space, time, and hook reserved), taken with the last row of each incoming round.
     - ``test=cancel`` with each rule combination set through CONTROL, ``tests/quad_model_check.py`` with the enables, and ``test=ring``

.. list-table:: Review of the hook change
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - CONTROL resets to 16'h0003, so after power-up or a ring reset the ECO partition cancels no hook pair: with events at (5, 5) in round 3 and (6, 6) in round 4 it emits both, as the frozen partition does, and the specification did not say that the rule is off at reset.
     - moderate
     - Stated in the Massicot-PDU specification (Cancel rule, Resets) and interface (CONTROL): the top, which holds CONTROL, is frozen, so the hook rule is off at reset and software sets bit 2.
     - ``test=cancel`` with CONTROL 3, 4 and 7, the partition's own bench, which fails unless the hook rule changes decisions with its enable both set and clear, and ``tests/quad_model_check.py`` with hook sessions under both enables
   * - H2
     - The hook enable must be held from row 12 to the shift, which a full emit buffer can delay past the next round boundary, so the ECO needs a register that the frozen partition lacks, and the specification did not say how it enters scan.
     - moderate
     - The ECO adds the scan flop ``u_row_input.incoming_rules[2]`` to the chain of ``incoming_rules[1]``, right after it, so that chain is one flop longer in every partition (``runs/eco-placed.rst``).
     - the scan shift check on the ECO's layouts, 23 of 23 chains, and ``test=cancel``'s held shift with CONTROL changed from 7 to 0
   * - H3
     - The argument that the pair kinds exclude each other covered only pairs that share their earlier event and was wrong for round t + 1; a time-like pair and a hook pair can share their later event.
     - minor
     - The Cancel rule now excludes events other than (b, t + 1) and shows that a time-like pair and the hook pair of its north-west neighbour block each other.
     - the reference model's self-test of conflicts, the hook sessions of ``tests/quad_model_check.py`` at W = 2, 4 and 5, and ``test=cancel``'s conflict cases
   * - H4
     - The sentence on a held shift read as if round n + 1 started before the shift, while the partition takes no row of it until then.
     - minor
     - The sentence names the round boundary of round n + 1 (Distributor), which can come before the held shift.
     - ``test=cancel``'s held shift
   * - H5
     - A chip whose schedule reaches its data qubits in another order would have its hook pairs on the anti-diagonal, and the rule would cancel pairs that need two faults and flip a qubit for them; no pin selects the direction.
     - minor
     - The schedule is stated as an assumption that integration must confirm before enabling the rule (Massicot-PDU specification, Known limitations; Massicot-PDU integration notes).
     - None: a property of the chip, not of the block.
   * - H6
     - The Emit section named the quadrant by the letter of its east bit.
     - minor
     - Corrected.
     - None needed.

.. list-table:: Limitation
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Bin-rounds are not aligned to words, so the dispatcher may read the last word of a closed bin-round in the cycle in which port 0 writes other bytes of that word for the next round.
       The macro's data sheet does not define a read of a word that the other port writes in the same cycle, and the design relies on the unwritten bytes reading correctly.
     - moderate
     - None.
       The bin writers and the tracker pack the bytes of consecutive rounds with no gap, and the macro's behavioural model reads the unwritten bytes correctly.
       The assumption is stated in the Massicot-PDU specification, Known limitations.
     - None yet.
       Simulation uses the behavioural model and cannot expose the case, and no view of the macro states it.
