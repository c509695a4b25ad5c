source flow/lib/database.tcl
source flow/lib/reports.tcl
load_stage 5_1_grt 1

# the router needs the guides again
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_2_route.congestion.rpt
set congestion [congestion_total $reports/5_2_route.congestion.rpt]
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/5_2_route.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
check_antennas -report_file $reports/5_2_route.antenna.rpt

# filler
filler_placement $fill_cells
check_placement

# the database goes out before extraction, which drops the router's patches
save_stage 5_2_route
extract_corners 5_2_route
report_stage 5_2_route [concat $congestion [list drc [router_drc_count $reports/5_2_route.drc.rpt]]]
