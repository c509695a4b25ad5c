source flow/lib/database.tcl
source flow/lib/reports.tcl

# The partitions' views are the changed ones: their outline and pins stay, so the top
# is timed again on its routed layout and repaired in place.
load_stage 5_3_repair 1
foreach corner $loaded_corners {
    read_spef -corner $corner $results/5_3_repair.$corner.spef
}

proc net_terms {net} {
    lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
}

proc frozen_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
        }
    }
    foreach port [[ord::get_db_block] getBTerms] {
        set boxes {}
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set places [$port getName] $boxes
    }
    return $places
}

# the frozen layout, as it stands
set block [ord::get_db_block]
set frozen [frozen_places]
remove_fillers
set standing [dict create]
foreach inst [$block getInsts] {
    dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set wiring [dict create]
foreach net [$block getNets] {
    dict set wiring [$net getName] [net_terms $net]
}
global_route -start_incremental

# a netlist patch of the top, where the change needs one
if {[info exists ::env(ECO_PATCH)] && [file exists $::env(ECO_PATCH)]} {
    source $::env(ECO_PATCH)
}

# repair against the new views, moving only new and resized cells
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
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

# nets whose pins changed or moved are routed again
set rerouted 0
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
        incr rerouted
    }
}
puts "eco: wires taken off $rerouted nets"
global_route -end_incremental
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/6_eco.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# the padding serves legalization only; the fillers close the gaps it leaves
set_placement_padding -masters $npc_padded_cells -left 0 -right 0
filler_placement $fill_cells
global_connect
check_placement

# partitions, SRAMs and pins must stand where the frozen layout has them
set moved {}
dict for {name place} [frozen_places] {
    if {![dict exists $frozen $name] || [dict get $frozen $name] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved] > 0} {
    error "eco: moved since the frozen layout: [join $moved {, }]"
}
puts "eco: [dict size $frozen] macros and pins stand as frozen"

save_stage 6_eco
extract_corners 6_eco
report_stage 6_eco
