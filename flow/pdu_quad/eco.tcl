source flow/lib/database.tcl
source flow/lib/reports.tcl
source flow/lib/scan.tcl

# the frozen layout, timed on its extracted wires
set frozen $::env(FROZEN_RESULTS)
read_libraries
read_db $frozen/6_final.odb
set_routing_layers -signal $routing_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
foreach corner $loaded_corners {
    read_spef -corner $corner $frozen/6_final.$corner.spef
}
set block [ord::get_db_block]
remove_fillers

proc net_terms {net} {
    lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
}

proc snapshot {} {
    global standing wiring block
    set standing [dict create]
    foreach inst [$block getInsts] {
        dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set wiring [dict create]
    foreach net [$block getNets] {
        dict set wiring [$net getName] [net_terms $net]
    }
}

# Unchanged cells are locked while new and resized ones are legalized.
proc legalize {} {
    global standing block npc_padded_cells
    set_placement_padding -masters $npc_padded_cells -left 1 -right 1
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $standing $name] && [lindex [dict get $standing $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -masters $npc_padded_cells -left 0 -right 0
    check_placement
}

# nets whose pins changed or moved lose their wires
proc unroute_changed {} {
    global standing wiring block
    set count 0
    foreach net [$block getNets] {
        set name [$net getName]
        set changed [expr {![dict exists $wiring $name] || [dict get $wiring $name] ne [net_terms $net]}]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set was [expr {[dict exists $standing [$inst getName]] ? [dict get $standing [$inst getName]] : {}}]
            if {$was eq "" || [lindex $was 1] ne [$inst getLocation]} {
                set changed 1
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# netlist edits, which the generated patch calls
proc eco_find_net {name} {
    global block
    set net [$block findNet $name]
    if {$net eq "NULL" && [$block findBTerm $name] ne "NULL"} {
        set net [port_net $name]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    if {[llength [$net getBTerms]] > 0} {
        return [eco_input_side $net]
    }
    return $net
}

# New loads of an input port go behind its input buffer, as placement gave every port
# one; a port that had no load gets its own.
proc eco_input_side {net} {
    global block eco_cells
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match sky130_fd_sc_hd__buf_* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm X] getNet]
        }
    }
    if {[llength $loads] > 0} {
        return $net
    }
    set name [[lindex [$net getBTerms] 0] getName]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_1] eco_input_[llength $eco_cells]]
    set inside [odb::dbNet_create $block eco_input_net_[llength $eco_cells]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inside
    lappend eco_cells $buffer
    puts "eco: input buffer [$buffer getName] for port $name"
    return $inside
}

proc eco_resolve {reference} {
    global block eco_ties
    lassign $reference kind name
    switch $kind {
        net {
            return [eco_find_net $name]
        }
        port {
            return [eco_input_side [port_net $name]]
        }
        const {
            set count [llength $eco_ties]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1] eco_tie_$count]
            set net [odb::dbNet_create $block eco_tie_net_$count]
            [$tie findITerm [expr {$name ? "HI" : "LO"}]] connect $net
            lappend eco_ties $tie
            return $net
        }
    }
    error "eco: unknown reference $reference"
}

proc eco_net {name} {
    global block
    odb::dbNet_create $block $name
}

proc eco_cell {name master terms} {
    global block eco_cells
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "eco: can't create $name ($master)"
    }
    foreach {pin reference} $terms {
        [$cell findITerm $pin] connect [eco_resolve $reference]
    }
    lappend eco_cells $cell
}

# A new register becomes a scan flop on the clock net of a register nearby, and goes
# into that register's scan chain just after it.
proc eco_register {name master terms sibling_name next_name} {
    global block eco_cells
    set sibling [$block findInst $sibling_name]
    set next [$block findInst $next_name]
    if {$sibling eq "NULL" || $next eq "NULL"} {
        error "eco: no register $sibling_name or $next_name"
    }
    set twin [scan_twin [[ord::get_db] findMaster $master]]
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin reference} $terms {
        [$flop findITerm $pin] connect [eco_resolve $reference]
    }
    [$flop findITerm CLK] connect [[$sibling findITerm CLK] getNet]
    [$flop findITerm SCE] connect [[$sibling findITerm SCE] getNet]
    set chain_in [$next findITerm SCD]
    [$flop findITerm SCD] connect [$chain_in getNet]
    $chain_in disconnect
    $chain_in connect [[$flop findITerm Q] getNet]
    lassign [$sibling getLocation] x y
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    puts "eco: $name goes into the scan chain between $sibling_name and $next_name"
}

proc eco_connect {name pin reference} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name"
    }
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    $term connect [eco_resolve $reference]
}

proc eco_remove {name} {
    global block eco_removed
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no cell $name to remove"
    }
    odb::dbInst_destroy $inst
    incr eco_removed
}

snapshot
set frozen_cells [dict keys $standing]
global_route -start_incremental
set eco_cells {}
set eco_ties {}
set eco_removed 0
source $::env(ECO_PATCH)
set eco_cells [concat $eco_cells $eco_ties]
set emptied 0
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr emptied
    }
}
puts "eco: [llength $eco_cells] cells added, $eco_removed removed, $emptied empty nets removed"

# New cells are placed among the frozen ones, which stay where they are, with room for
# their wires: placed at the centre of their neighbours alone, they crowded the cancel
# logic's area and the router left violations there (run eco-first).
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $standing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set eco_density 0.75
global_placement -incremental -routability_driven -density $eco_density
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
legalize
set rerouted [unroute_changed]
global_route -end_incremental -congestion_report_file $reports/6_eco.place.congestion.rpt
estimate_parasitics -global_routing
report_stage 6_eco_place [concat [congestion_total $reports/6_eco.place.congestion.rpt] [list rerouted $rerouted]]

# repair on the global routes, then on extracted wires while setup or hold still fail
proc misses {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [format %.3f [sta::worst_slack -max -corner slow]] [format %.3f [sta::worst_slack -min -corner fast]]
}

# Repair sizes and buffers the new cells and their nets alone, and the frozen cells stay
# locked, since the repair also moves cells off sagging rails and diodes push neighbours.
proc repair_round {stage} {
    global setup_margin hold_margin reports routing_layers diode_cell frozen_cells block
    snapshot
    global_route -start_incremental
    set locked {}
    foreach name $frozen_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    legalize
    set rerouted [unroute_changed]
    global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
    puts "eco: $stage, wires taken off $rerouted nets, [congestion_total $reports/$stage.congestion.rpt]"
    repair_antennas $diode_cell -iterations 5 -ratio_margin 30
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name $frozen_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch 0
        }
    }
    check_placement
    lassign [split $routing_layers -] bottom_layer top_layer
    detailed_route -output_drc $reports/$stage.drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}

lassign [split $routing_layers -] bottom_layer top_layer
repair_round 6_eco.repair_1
extract_corners 6_eco
foreach corner $loaded_corners {
    read_spef -corner $corner $results/6_eco.$corner.spef
}
set last [misses]
puts "eco: after the first repair, [join $last {, }] (slew pins, load pins, setup WNS, hold WNS)"
lassign $last slews loads setup hold
set round 2
while {($slews > 0 || $loads > 0 || $setup < 0 || $hold < 0) && $round <= 3} {
    repair_round 6_eco.repair_$round
    extract_corners 6_eco
    foreach corner $loaded_corners {
        read_spef -corner $corner $results/6_eco.$corner.spef
    }
    set now [misses]
    puts "eco: after repair $round, [join $now {, }] (slew pins, load pins, setup WNS, hold WNS)"
    if {$now eq $last} {
        break
    }
    set last $now
    lassign $now slews loads setup hold
    incr round
}

# antennas, fill and the final checks, as in the final stage
if {![info exists ::env(LAYOUT_HOOKS)] || ![file exists $::env(LAYOUT_HOOKS)]} {
    error "eco: no layout hooks (LAYOUT_HOOKS) to check with"
}
source $::env(LAYOUT_HOOKS)
filler_placement $fill_cells
global_connect
check_placement
set faults [wiring_faults]
set antennas [check_antennas -report_file $reports/6_final.antenna.rpt]
drt::check_drc -output_file $reports/6_final.drc.rpt
if {$faults > 0 || $antennas > 0 || [file size $reports/6_final.drc.rpt] > 0} {
    error "eco: $faults wiring faults, $antennas antenna violations, router markers in $reports/6_final.drc.rpt"
}

save_stage 6_final
extract_corners 6_final
report_clock_skew > $reports/6_final.skew.rpt
report_stage 6_final [list drc [router_drc_count $reports/6_final.drc.rpt]]
