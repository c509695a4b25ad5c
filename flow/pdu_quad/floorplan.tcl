source flow/lib/database.tcl
source flow/lib/scan.tcl
read_libraries
read_verilog $results/1_synth.v
link_design $design
read_constraints

# outline from the cell area with the scan flops in place
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# The core width is a whole number of met4 pitches and its height a whole number of rows,
# so that the tracks of every mirrored placement fall on the top's grid.
set core_area [expr {$cell_area / $core_utilization}]
set core_width [expr {ceil(sqrt($core_area / $core_aspect_ratio) / 0.92) * 0.92}]
set core_height [expr {ceil($core_area / $core_width / 2.72) * 2.72}]
if {[info exists core_size]} {
    lassign $core_size core_width core_height
}
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cell area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.1f%%" \
    $cell_area $core_width $core_height $die_width $die_height [expr {100.0 * $cell_area / ($core_width * $core_height)}]]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

# west edge pins, from the south end, three tracks apart
set y [expr {$margin_y + 20.74}]
foreach group [dict get $pin_sides west] {
    foreach pattern $group {
        foreach pin [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
            place_pin -pin_name $pin -layer met3 -location [list 0 $y] -force_to_die_boundary
            set y [expr {$y + 2.04}]
        }
    }
    set y [expr {$y + 3 * 2.04}]
}

# north edge pins: control at the middle, each chain's ends above its strip
lassign [dict get $pin_sides north] control
set x [expr {round($die_width / 2 / 0.46) * 0.46 + 0.23}]
foreach pattern $control {
    foreach pin [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
        place_pin -pin_name $pin -layer met2 -location [list $x $die_height] -force_to_die_boundary
        set x [expr {$x - 2.76}]
    }
}
set chains [concat {*}[dict values $scan_chains]]
foreach chain $chains {
    set x [expr {round($die_width * (2 * $chain + 1) / (2 * [llength $chains]) / 0.46) * 0.46 + 0.23}]
    place_pin -pin_name "scan_in\[$chain\]" -layer met2 -location [list [expr {$x - 2.76}] $die_height] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer met2 -location [list [expr {$x + 2.76}] $die_height] -force_to_die_boundary
}

# scan flops
source flow/lib/scan_swap.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell

# power grid
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$} -power
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {met1 met4}
pdngen

report_design_area
save_stage 2_floorplan
