set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_THREADS)
source flow/$::env(DESIGN_NAME)/setup.tcl

# The kit's npc.2 spacing breaks where conb_1 or and2_0 abuts certain cells, and every
# such pair in the library holds one of the two. Both get a free site on either side
# before each legalization.
set npc_padded_cells {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}

proc read_libraries {} {
    global tech_lef cell_lefs corner_libs corners dont_use loaded_corners
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }

    # a session that writes one view of the block loads that corner alone
    set loaded_corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : $corners}]
    define_corners {*}$loaded_corners
    foreach corner $loaded_corners {
        foreach lib [dict get $corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    set_dont_use $dont_use
}

proc read_constraints {} {
    global sdc_file platform
    read_sdc $sdc_file
    source $platform/setRC.tcl
}

proc load_stage {stage {tree_built 0}} {
    global results routing_layers clock_layers
    read_libraries
    read_db $results/$stage.odb
    set_routing_layers -signal $routing_layers -clock $clock_layers
    set ::clock_tree_built $tree_built
    read_constraints
}

proc save_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
    write_verilog $results/$stage.v
}

# Routed wires are extracted by an open extractor (EXTRACTOR, set in the Makefile) in a
# session of its own, from a DEF of the layout, by flow/lib/extract.tcl: slow corners take
# the maximum RC rules, fast ones the minimum. The layout tool's own extraction read the
# top's clock trunk 9 to 19% lighter than the sign-off's did, on the same layout, which
# hid 0.13 ns of a reset release path from the repair (run top-skew). The repair, the
# reports and the block's views then time the wires as the sign-off does.
proc extract_corners {stage} {
    global results reports rc_rules loaded_corners tech_lef cell_lefs
    if {![info exists ::env(EXTRACTOR)] || $::env(EXTRACTOR) eq ""} {
        error "extract: no extractor (EXTRACTOR) for the routed wires"
    }
    set layout $results/$stage.extract.def
    write_def $layout
    set jobs {}
    foreach corner $loaded_corners {
        lappend jobs $corner [dict get $rc_rules $corner] $results/$stage.$corner.spef
        file delete $results/$stage.$corner.spef
    }
    set ::env(EXTRACT_LEFS) [concat [list $tech_lef] $cell_lefs]
    set ::env(EXTRACT_DEF) $layout
    set ::env(EXTRACT_RULES) $jobs
    set log $reports/$stage.extract.log
    if {[catch {exec {*}$::env(EXTRACTOR) flow/lib/extract.tcl >& $log} message]} {
        error "extract: the extractor failed on $stage ($message); see $log"
    }
    file delete $layout
    foreach {corner rules spef} $jobs {
        if {![file exists $spef] || [file size $spef] == 0} {
            error "extract: no parasitics of $stage at the $corner corner; see $log"
        }
        read_spef -corner $corner $spef
    }
}

# arrival of a clock's rising edge at a pin at one corner, midway between early and late
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        error "no arrival of $clock at [get_full_name $pin] at the $corner corner"
    }
    expr {($early + $late) / 2}
}

# mean arrival over the level's own register clock pins, clock gates aside
proc mean_register_arrival {clock corner} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        set total [expr {$total + [clock_arrival $pin $clock $corner]}]
        incr count
    }
    if {$count == 0} {
        error "no register clocked by $clock"
    }
    expr {$total / $count}
}
