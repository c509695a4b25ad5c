=========
ECO joins
=========

Run eco-joins builds the ECO with the RTL patch that keeps the frozen pairs' results and with the joins of ``runs/eco-first.rst``, at 8 threads.
New cells were placed at the centre of the placed cells that they connect to and then legalized with the frozen cells locked.
It failed in detailed routing.

All 626 kept nets joined a register input of the layout, and 720 register pins changed: the event and correction emit buffers' halves and the window's live bits, each once for a site or data qubit that a hook pair can reach.
The patch added 1,530 cells, one scan flop among them for the hook enable.
It removed five cells, which the change had not made dead: the sweep of dead gates still started from every cell, and took the antenna repair's gates whose output is open by design.

=================================  ==================  ==================
figure                             eco-first           eco-joins
=================================  ==================  ==================
cells added / removed              3,749 / 3,173       1,530 / 5
utilization after legalization     68.7%               71.5%
setup / hold at global route       -9.581 / -0.310 ns  -1.689 / -0.308 ns
overflow at global route           23,775              3,425
router violations, last round      45,395              1,369
=================================  ==================  ==================

The global router reported demand of up to 188% of the detailed router's capacity near (207.0, 220.8) um, in the middle of the cancel stage's logic: the centre placement put the new cells into the few free sites beside their inputs.
After two repairs setup was +0.085 ns and hold +0.123 ns on the extracted wires, but 1,369 router violations were left.

What followed
=============

The new cells are now placed by an incremental, routability-driven global placement at a target density of 0.75, with every frozen cell locked, and then legalized (run eco-placed, ``runs/eco-placed.rst``).
