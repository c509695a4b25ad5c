source flow/lib/database.tcl
source flow/lib/reports.tcl
load_stage 5_3_repair 1
set block [ord::get_db_block]

# The tool layer gives route_between, wiring_faults and routed_repair.
if {![info exists ::env(LAYOUT_HOOKS)] || ![file exists $::env(LAYOUT_HOOKS)]} {
    error "finish: no layout hooks (LAYOUT_HOOKS) to route, check and repair with"
}
source $::env(LAYOUT_HOOKS)

# A level that repairs its routed layout also gets the layout tool's own repair of a
# routed design, on the saved database of the repair stage.
if {[info exists route_repair] && $route_repair} {
    routed_repair [dict get $rc_rules slow]
}

# antennas left by the router
set antennas [check_antennas -report_file $reports/6_final.antenna_routed.rpt]
if {$antennas > 0} {
    set names {}
    set report [open $reports/6_final.antenna_routed.rpt]
    foreach line [split [read $report] \n] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            lappend names $name
        }
    }
    close $report

    # A hop on the top routing layer that lands on a macro pin carries only that pin's
    # gate while its via is etched, and a pin on an edge that faces the die margin has
    # no row near it for a diode. Nets that the router left in violation are routed
    # again below that layer.
    lassign [split $routing_layers -] bottom_layer top_layer
    set below [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
    set below [[[ord::get_db] getTech] findRoutingLayer [expr {$below - 1}]]
    remove_fillers
    global_route -start_incremental
    foreach name $names {
        set net [$block findNet $name]
        route_between $name $bottom_layer [$below getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $reports/6_final.route.congestion.rpt
    set congestion [congestion_total $reports/6_final.route.congestion.rpt]
    detailed_route -output_drc $reports/6_final.route.drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    filler_placement $fill_cells
    puts "finish: [llength $names] nets routed again below $top_layer for antennas: [join $names {, }]"
}

# Nets into the named pins of hardened blocks are routed on the layers named with them
# (block_pin_layers: pins, then a layer range). A block's abstract gives each input's
# gate area on the layer where its own wiring reaches the gate; the router's check
# counts it there alone, while sign-off's counts it on every layer, so a long wire on
# the pin's own layer can pass the one and fail the other. On the upper layers only a
# short stub stays on the pin's layer.
if {[info exists block_pin_layers]} {
    lassign $block_pin_layers pins layers
    lassign [split $layers -] low high
    lassign [split $routing_layers -] bottom_layer top_layer
    remove_fillers
    global_route -start_incremental
    set names {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
        if {[llength $net] != 1} {
            error "finish: no net at block pin $pin"
        }
        set name [get_full_name $net]
        lappend names $name
        route_between $name $low $high
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $reports/6_final.pins.congestion.rpt
    set congestion [congestion_total $reports/6_final.pins.congestion.rpt]
    detailed_route -output_drc $reports/6_final.pins.drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    filler_placement $fill_cells
    puts "finish: [llength $names] nets into block pins routed on $layers: [join $names {, }]"
}

# supplies of the fillers
global_connect
check_placement

# final checks on the routed wires
set faults [wiring_faults]
set antennas [check_antennas -report_file $reports/6_final.antenna.rpt]
drt::check_drc -output_file $reports/6_final.drc.rpt
if {$faults > 0 || $antennas > 0 || [file size $reports/6_final.drc.rpt] > 0} {
    error "finish: $faults wiring faults, $antennas antenna violations, router markers in $reports/6_final.drc.rpt"
}

# No metal fill is drawn at either level. Sign-off runs no density rule, and fill and the
# density check are left to chip integration.
save_stage 6_final

extract_corners 6_final
report_clock_skew > $reports/6_final.skew.rpt

# the last incremental global route, where this stage ran one
set figures [expr {[info exists congestion] ? $congestion : {}}]
report_stage 6_final [concat $figures [list drc [router_drc_count $reports/6_final.drc.rpt]]]
