source flow/lib/database.tcl
source flow/lib/reports.tcl
load_stage 5_3_repair 1
foreach corner $loaded_corners {
    read_spef -corner $corner $results/5_3_repair.$corner.spef
}

proc net_terms {net} {
    lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
}

# the frozen layout, as it stands
set block [ord::get_db_block]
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

# the patch edits the netlist by name
source $::env(ECO_PATCH)

set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# Unchanged cells are locked while the patch is legalized, so that only new and
# resized cells move.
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
puts "eco: wires taken off $rerouted more nets"
global_route -end_incremental
lassign [split $routing_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/6_eco.drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
filler_placement $fill_cells
global_connect
check_placement

save_stage 6_eco
extract_corners 6_eco
report_stage 6_eco
