source flow/lib/database.tcl
source flow/lib/reports.tcl

# The top as frozen, with the ECO partition's abstract in place of the frozen one. The
# outline and pins are the same, but the abstract gives rule_enable[2] a gate area now,
# so the top's wires into that pin are checked for antennas again.
read_libraries
read_def $::env(FROZEN_RESULTS)/6_final.def
set_routing_layers -signal $routing_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints

if {![info exists ::env(LAYOUT_HOOKS)] || ![file exists $::env(LAYOUT_HOOKS)]} {
    error "eco: no layout hooks (LAYOUT_HOOKS) to check with"
}
source $::env(LAYOUT_HOOKS)
set faults [wiring_faults]
set antennas [check_antennas -report_file $reports/6_final.antenna.rpt]
if {$faults > 0 || $antennas > 0} {
    error "eco: the frozen top with the ECO partition has $faults wiring faults and $antennas antenna violations"
}

# the wires are the frozen ones, and so are their parasitics
save_stage 6_final
foreach corner $loaded_corners {
    file copy -force $::env(FROZEN_RESULTS)/6_final.$corner.spef $results/6_final.$corner.spef
}
foreach corner $loaded_corners {
    read_spef -corner $corner $results/6_final.$corner.spef
}
report_stage 6_final
