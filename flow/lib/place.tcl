source flow/lib/database.tcl
source flow/lib/reports.tcl
load_stage 2_floorplan

set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# output registers that the block sets beside their pins, held through global placement
set port_register_cells {}
if {[info exists port_registers]} {
    source flow/lib/port_registers.tcl
    set port_register_cells [place_port_registers $port_registers $port_register_inset $port_register_depth]
}

# a first placement orders the scan chains
global_placement -density $place_density
source flow/lib/scan_stitch.tcl

# placement with the chains, timing driven
global_placement -density $place_density -timing_driven -incremental
if {[llength $port_register_cells] > 0} {
    release_port_registers $port_register_cells
}

# every switching port gets its own buffer
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

report_stage 3_place
save_stage 3_place
