source flow/lib/database.tcl
source flow/lib/reports.tcl
load_stage 4_cts 1
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# lower layers carry the cells' own pins, so they get less capacity
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_1_grt.congestion.rpt
estimate_parasitics -global_routing

# repair against routed wires, rerouting what it changes; a level whose routes run
# round macros repairs slew and load on them first
global_route -start_incremental
if {[info exists grt_repair_design] && $grt_repair_design} {
    repair_design
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt.congestion.rpt
set congestion [congestion_total $reports/5_1_grt.congestion.rpt]

# antennas
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement

estimate_parasitics -global_routing
report_stage 5_1_grt $congestion
save_stage 5_1_grt
