source flow/lib/database.tcl
source flow/lib/reports.tcl
load_stage 2_floorplan

set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# a first placement orders the scan chains
global_placement -density $place_density
source flow/lib/scan_stitch.tcl

# placement with the chains, timing driven
global_placement -density $place_density -timing_driven -incremental

# every switching port gets its own buffer
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

report_stage 3_place
save_stage 3_place
