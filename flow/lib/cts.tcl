source flow/lib/database.tcl
source flow/lib/reports.tcl
load_stage 3_place
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# tree
source flow/$design/clock.tcl
set_propagated_clock [all_clocks]

# port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $reports/4_cts.skew.rpt

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_stage 4_cts
save_stage 4_cts
