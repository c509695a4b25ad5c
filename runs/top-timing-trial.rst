==========================================
Top timing trial after the first sign-off
==========================================

The trial changed the top's RTL and the placement stage to remove the deep paths that the first whole sign-off run of the top reported.
It did not land on main: the routed slack came out worse than at the freeze, and the top's mutation score fell below its limit.
The main branch keeps the RTL of the freeze.
Runs were made from an empty build folder at 8 threads (6 for the last route), on the freeze commit 8c8f56f plus the changes below.

Changes tried
=============

* Every core unit and each partition took the synchronized core reset through a release register of its own, all released at one edge, in place of one die-wide release net.
* The tracker registered its crossing terms row by row beside the map, took them one cycle after the round's counts, and took its own copy of the merge's lanes.
  The merge then kept closes nine cycles apart instead of eight.
  A first version that kept eight failed the testbench (runs cancel and workload: the descriptor of bin 7 took the next round's count).
* The reorder decoded each head's address in two halves beside the arbiter, so that the grant only selects decoded lines for the dirty bits.
* The local and returned records entered through a second skid register at the channel or port, so that the dirty-bit lookup no longer shared a cycle with the channel wire.
* The dispatcher took the word of the step's bin into a register of its own before assembling the beat.
* The placement stage repaired setup after repair_design, for both levels.

The testbench passed all 12 runs with every change (round time 104 cycles, dense 99, split 100, slow decoder 139), as did the latency check (9 cycles) and the four-state check.

Figures
=======

==============================  =========  =========  =========  =========  ==========
run                             place      cts        grt        route      grt TNS
==============================  =========  =========  =========  =========  ==========
freeze (top-freeze)             -7.063     -0.259     -0.942     -1.025     -286.26
reset, tracker, predecode       -2.823     -0.534     -0.826     n/a        -99.17
and dispatcher, local skids     -3.680     -0.035     -1.202     n/a        -176.85
and return skid, tracker copy,  -0.621     -0.528     -1.038     -1.275     -495.89
repair at placement
==============================  =========  =========  =========  =========  ==========

Setup WNS in ns at the slow corner, as the flow reads it.
The tracker's crossing term and the die-wide reset left the worst paths, and the placed slack reached -0.621 ns, against the target of -0.45 ns.
After global routing the reorder remained: the release scan (``slot_lasts`` and ``release_word`` into ``release_word``, -1.04 ns), the head address into the dirty bits (-0.98 ns) and the dirty-bit lookup at landing (-0.98 ns).
The clock skew between launch and capture in the reorder reached 0.4 ns on these paths, so a part of each miss is the tree's.

The partition, rebuilt with setup repair at placement, gave SIGNOFF PASS in a whole run (setup +0.455 ns, hold +0.098 ns, 3.80 mW), against +0.535 ns without it.

Mutation score
==============

``signoff run --only mutants`` on the trial RTL caught 25 of 30 mutants (83.3%, limit 85%).
Two survivors are in the new release registers: a release register that is never reset, and its scan-mode term stuck at 0, which only scan mode can show.
Others are a skid register of a local record stream that is never reset, a bin writer's carried-byte mask, the partition's room term and its emit buffer's bit 63.
The trial therefore needs better tests before it can land, and the design was not changed to remove a survivor.

Causes found for the other open items
======================================

The clock-pin slew of 463 ps at the typical corner is not behind a clock gate.
``u_dispatcher.bin_data[81]`` sits on an ordinary leaf buffer that drives two flops, and at the tree they stood beside it.
The setup repair after global routing upsized three of these flops and moved them about 435 um south, off a supply rail that it judged to sag, so the leaf wires grew to 640 to 1086 um.
Repair without cell moves (``-skip_cell_moves``) at that stage should keep them at their leaves; it was not run to the end.

The slew misses (453 pins) come after the tree: slew and load are not repaired again once the 1,179 hold buffers and the rebuffering sit on long channel wires (63 misses after the tree, 549 after global routing).
A ``repair_design`` with margins after hold repair was tried and resized 29,996 instances, so its effect on setup was not judged.

Correction
==========

A later look at the stages (runs/top-placed-timing.rst, flow trial) found the clock-edge cause above wrong: no register moved more than 49 um at global routing.
The registers are moved at the clock-tree stage, when its setup repair upsizes them (``sedfxtp_1`` to ``_2``) where the rows are full and legalization puts them up to 450 um away; repair without cell moves does not prevent it, since the upsized cell itself no longer fits.
