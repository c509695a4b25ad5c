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

# Slew on the extracted wires. The repair stage judges slew on wires that it estimates
# from the global routes, which read some long routes lighter than extraction does, so
# that sign-off found data and reset-release pins up to 0.529 ns against 0.5 on the
# routed top (run top-fixes-2). At a level that sets final_slew_margin, every load pin
# whose extracted slew at the slow corner comes within that share of the limit has its
# net routed again on the thick upper layers (final_slew_layers). Such a net runs along
# a channel between the partitions or round an SRAM, where no row lies that could take a
# buffer halfway. The clock trunk runs there as well, and a net moved up beside it can
# push its far end over the limit, so clock nets are read too.
if {[info exists final_slew_margin]} {
    remove_fillers
    global_route -start_incremental
    set changed {}

    # Timing propagates the tie cells' constants and gives their nets no slew, while
    # sign-off times them like any net. A tie net that repair buffered across the die is
    # taken apart: each of its loads gets a tie cell of its own beside it, and the
    # buffers go.
    set db [ord::get_db]
    set ties 0
    set tie_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $final_tie_cell} {
            lappend tie_cells $inst
        }
    }
    foreach inst $tie_cells {
        foreach output {HI LO} {
            set net [[$inst findITerm $output] getNet]
            if {$net eq "NULL"} {
                continue
            }
            set sinks {}
            set buffers {}
            set nets [list $net]
            for {set i 0} {$i < [llength $nets]} {incr i} {
                foreach term [[lindex $nets $i] getITerms] {
                    if {[$term isOutputSignal]} {
                        continue
                    }
                    set load [$term getInst]
                    if {[string match sky130_fd_sc_hd__buf_* [[$load getMaster] getName]]} {
                        lappend buffers $load
                        set next [[$load findITerm X] getNet]
                        if {$next ne "NULL"} {
                            lappend nets $next
                        }
                    } else {
                        lappend sinks $term
                    }
                }
            }
            if {[llength $buffers] == 0} {
                continue
            }
            foreach term $sinks {
                set box [$term getBBox]
                set tie [odb::dbInst_create $block [$db findMaster $final_tie_cell] tie_split_$ties]
                $tie setLocation [$box xMin] [$box yMin]
                $tie setPlacementStatus PLACED
                set tie_net [odb::dbNet_create $block tie_split_net_$ties]
                [$tie findITerm $output] connect $tie_net
                $term disconnect
                $term connect $tie_net
                incr ties
            }
            foreach buffer $buffers {
                odb::dbInst_destroy $buffer
            }
            foreach old [lrange $nets 1 end] {
                odb::dbNet_destroy $old
            }
            puts "finish: tie net [$net getName] with [llength $buffers] buffers taken apart, [llength $sinks] loads"
            if {[llength [$net getITerms]] == 1} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                break
            }
            lappend changed $net
        }
    }

    set standing {}
    foreach inst [$block getInsts] {
        if {![string match tie_split_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            lappend standing $inst
        }
    }
    set_placement_padding -masters $npc_padded_cells -left 1 -right 1
    foreach inst $standing {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $standing {
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -masters $npc_padded_cells -left 0 -right 0
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    lassign [split $routing_layers -] bottom_layer top_layer
    global_route -end_incremental -congestion_report_file $reports/6_final.ties.congestion.rpt
    set congestion [congestion_total $reports/6_final.ties.congestion.rpt]
    detailed_route -output_drc $reports/6_final.ties.drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    puts "finish: $ties tie cells placed beside their loads"

    # Rerouting moves neighbouring wires as well, so the pins are read again after each
    # round, for at most three rounds; a net already on the upper layers is left.
    set limit [expr {$final_slew_limit * (1.0 - $final_slew_margin)}]
    set raised {}
    for {set round 1} {$round <= 3} {incr round} {
        extract_corners 6_split
        set loads [dict create]
        foreach pin [get_pins -hierarchical *] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= $limit} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] != 1} {
                continue
            }
            if {[get_full_name $net] in $raised} {
                puts [format "finish: %s still at %.3f ns on %s" [get_full_name $pin] $slew $final_slew_layers]
                continue
            }
            dict lappend loads [get_full_name $net] [get_full_name $pin]
        }
        if {[dict size $loads] == 0} {
            break
        }
        global_route -start_incremental
        dict for {name pins} $loads {
            route_between $name {*}[split $final_slew_layers -]
            set wire [[sta::sta_to_db_net [get_nets $name]] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend raised $name
            puts "finish: round $round, $name before [llength $pins] loads routed on $final_slew_layers"
        }
        global_route -end_incremental -congestion_report_file $reports/6_final.slew.congestion.rpt
        set congestion [congestion_total $reports/6_final.slew.congestion.rpt]
        detailed_route -output_drc $reports/6_final.slew.drc.rpt \
            -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    }
    filler_placement $fill_cells
    puts "finish: [llength $raised] nets routed again for slew within [expr {round($final_slew_margin * 100)}]% of $final_slew_limit ns"
}

# supplies of the fillers
global_connect
check_placement

# The technology LEF gives the router a minimum hole area on met1 and met2 alone, and a
# net that turns back on itself round a via pad can enclose a hole under the kit's rule
# on met3 or met4 (m4.7: 0.175 um2 against 0.2 on the top of run top-return-1). Each such
# hole is found in a DEF of the layout by scripts/metal_holes.py and filled with metal of
# the net that encloses it, and a second search must find none.
set min_hole_areas {met1 0.14 met2 0.14 met3 0.2 met4 0.2}

proc metal_holes {name} {
    global results reports tech_lef cell_lefs min_hole_areas
    if {![info exists ::env(PYTHON_EXE)] || $::env(PYTHON_EXE) eq ""} {
        error "finish: no Python (PYTHON_EXE) for the hole search"
    }
    set layout $results/6_final.$name.def
    write_def $layout
    set limits [join [lmap {layer area} $min_hole_areas {string cat $layer : $area}]]
    set found $reports/6_final.$name.txt
    set command [list $::env(PYTHON_EXE) scripts/metal_holes.py --def $layout --limits $limits --out $found]
    foreach lef [concat [list $tech_lef] $cell_lefs] {
        lappend command --lef $lef
    }
    if {[catch {exec {*}$command >& $reports/6_final.$name.log} message]} {
        error "finish: the hole search failed ($message); see $reports/6_final.$name.log"
    }
    file delete $layout
    set file [open $found]
    set holes [split [string trim [read $file]] \n]
    close $file
    return [lsearch -all -inline -not -exact $holes {}]
}

set block [ord::get_db_block]
set holes [metal_holes holes]
foreach hole $holes {
    lassign $hole layer_name net_name x_min y_min x_max y_max
    set net [$block findNet $net_name]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    if {$net eq "NULL" || $layer eq "NULL" || [$net getWire] eq "NULL"} {
        error "finish: no routed net $net_name or layer $layer_name for the hole at $x_min $y_min"
    }
    set left [ord::microns_to_dbu $x_min]
    set bottom [ord::microns_to_dbu $y_min]
    set right [ord::microns_to_dbu $x_max]
    set top [ord::microns_to_dbu $y_max]
    set x [expr {($left + $right) / 2}]
    set y [expr {($bottom + $top) / 2}]

    # the patch is a wire of its own, appended to the net's wiring
    set carrier [odb::dbNet_create $block hole_fill_carrier]
    set wire [odb::dbWire_create $carrier]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    $encoder newPath $layer ROUTED
    $encoder addPoint $x $y
    $encoder addRect [expr {$left - $x}] [expr {$bottom - $y}] [expr {$right - $x}] [expr {$top - $y}]
    $encoder end
    [$net getWire] append $wire
    odb::dbNet_destroy $carrier
}
puts "finish: [llength $holes] metal holes under the minimum area filled"
if {[llength $holes] > 0 && [llength [metal_holes holes_left]] > 0} {
    error "finish: metal holes under the minimum area are left after filling; see $reports/6_final.holes_left.txt"
}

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

# The port delays count from the mean clock arrival at the registers, which the
# constraints fix when they are read, so they are read again on the extracted clock tree,
# as sign-off reads them. Read before extraction, the top's reference stood 0.08 ns
# later, and its east inputs read -0.065 ns against sign-off's +0.190 (run top-fixes-3).
read_constraints
report_clock_skew > $reports/6_final.skew.rpt

# the last incremental global route, where this stage ran one
set figures [expr {[info exists congestion] ? $congestion : {}}]
report_stage 6_final [concat $figures [list drc [router_drc_count $reports/6_final.drc.rpt]]]
