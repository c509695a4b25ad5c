=========
ECO first
=========

Run eco-first is the first build of the hook ECO on the frozen partition of commit 8f1c718, at 8 threads.
Its RTL patch added the hook pair to the cancel stage's pair table and nothing else, and the patch generator compared the patched synthesis with the frozen layout by exact functions over supports of up to 12 registers and ports.
It failed in detailed routing and was stopped there.

What it found
=============

The patched RTL synthesizes to 9,292 cells against the frozen 8,632, so the change itself costs about 660 cells.
The synthesis did not keep the frozen structure around it: only 2,612 of the 6,435 gate outputs of the patched netlist had an equal in the layout or in the frozen synthesis.
Outside the support limit nets are compared by structure, and the window's isolation terms, which span 8 sites over 7 rounds, differ in structure between the two syntheses.
The generator therefore saw 1,190 register pins as changed, among them about 120 of the emitters' control registers whose logic the change does not touch, and the patch replaced most of the cancel stage.

=================================  ==================
patch                              eco-first
=================================  ==================
register pins changed              1,190
cells added / removed              3,749 / 3,173
utilization after legalization     68.7%
setup / hold at global route       -9.581 / -0.310 ns
overflow at global route           23,775
router violations after 2 rounds   45,395
=================================  ==================

Raising the support limit to 16 cut the patch only to 3,519 cells added and 2,788 removed, at 100 s a run.

What followed
=============

The RTL patch now keeps the results of the frozen pairs as nets of their own (``base_residual``, ``base_next_live``, ``base_flip_main``, ``base_flip_anti``), and the hook pair's terms are applied to them.
The generator joins each such net to the input of the register that it feeds in the layout, where simulation on 65,536 patterns gives both the same values, and only registers fed by joined nets count as changed.
Run eco-joins (``runs/eco-joins.rst``) took these changes.
