==========
ECO placed
==========

Run eco-placed places the ECO's new cells by an incremental, routability-driven global placement at a target density of 0.75, with every frozen cell locked, and legalizes them with the frozen cells locked again (``flow/pdu_quad/eco.tcl``).
The patch is that of run eco-joins: 720 register pins changed, 1,530 cells added.
It took five steps, all at 8 threads on the frozen layouts of commit 8f1c718; each step ran the whole ECO stage, which takes under a minute.

==============  ==========================  ============================  ===========  ========================================
step            at global route (ns)        final (ns)                    router DRC   frozen placement (sign-off)
==============  ==========================  ============================  ===========  ========================================
placed          -1.456 / -101.89 / -0.300   +0.106 / 0 / +0.110           0            100 cells moved, 5 removed
untouched       -1.456 / -101.89 / -0.300   +0.148 / 0 / +0.110           0            6 cells moved
locked          -1.456 / -101.89 / -0.300   +0.237 / 0 / +0.109           0            pass
status          -1.456 / -101.89 / -0.300   +0.237 / 0 / +0.109           0            pass
input buffer    -1.551 / -114.63 / -0.242   +0.113 / 0 / +0.110           0            pass
==============  ==========================  ============================  ===========  ========================================

Slack is given as setup WNS / TNS / hold WNS; at global route it rests on the router's estimates, with the new cells still at their synthesized sizes.
Overflow at global route (the congestion report's total, tracks above the adjusted capacity) fell from 3,425 in run eco-joins to 344, against 609 for the frozen partition's own global route, and the detailed router ended clean after six rounds.

Steps
=====

placed
  The layout routed clean and met timing, but sign-off's frozen check found 100 frozen cells moved and five removed.
  The repair had resized frozen cells, and cells that changed master were not locked during legalization, and the sweep of dead gates had removed the antenna repair's open-output gates.
untouched
  Frozen cells are marked do-not-touch during repair, and the sweep starts from the drivers of the changed pins.
  Six frozen cells still moved, by 0.46 to 1.84 um; a trace of one cell through the stage placed the move in the repair, which also moves cells off the supply rails that sag most.
locked
  Frozen cells stay locked for the whole repair and the antenna repair.
  The frozen check passed, but the list of changed cells showed 2,805 frozen cells turned from fixed to placed: the stage unlocked every frozen cell after global placement, also those that the frozen flow had fixed.
status
  Only the cells that the stage itself locked are unlocked.
input buffer
  Sign-off's electrical check failed on ``rule_enable[2]``, which had no load in the frozen partition and now drove the new logic without an input buffer.
  New loads of an input port now go behind the port's input buffer, and a port without one gets its own (``eco_input_2``).

The new register ``u_row_input.incoming_rules[2]`` is a scan flop in the chain of ``incoming_rules[1]``, between that register and ``u_window.g_round[5].events[107]``, so that chain is one flop longer.
The equivalence check proves the ECO's netlist equal to the patched RTL (``make eco ECO_TARGETS=pdu_quad-equiv``).
