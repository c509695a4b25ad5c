set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
set results $::env(RESULTS_DIR)
set build [file dirname $results]
set_thread_count $::env(NUM_THREADS)
source flow/$level/setup.tcl
if {![info exists block_views]} {
    set block_views {}
}

proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "clock report: no file $path"
    }
    return $path
}

# cell libraries of the corner, without the views of blocks that are read as netlists
set views [lmap view $block_views {file normalize $build/$view}]
foreach lib [dict get $corner_libs $corner] {
    if {[file dirname [file normalize $lib]] ni $views} {
        read_liberty [require_file $lib]
    }
}

# the level's final netlist, with its blocks' own netlists below it
foreach view $block_views {
    read_verilog [require_file $build/$view/6_final.v]
}
read_verilog [require_file $results/6_final.v]
link_design $design
set blocks {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $block_views} {
        lappend blocks [get_full_name $cell]
    }
}

proc read_parasitics {} {
    global results build corner blocks
    read_spef [require_file $results/6_final.$corner.spef]
    foreach instance $blocks {
        set view [get_property [get_cells $instance] ref_name]
        read_spef -path $instance [require_file $build/$view/6_final.$corner.spef]
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc [require_file $sdc_file]
read_parasitics

# every net that loads a pin has parasitics, tie cells and idle outputs aside
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $text \n] {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq "" || [get_property [get_cells -of_objects $pin] ref_name] eq "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    if {"input" in [lmap other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {get_property $other direction}]} {
        incr missing
    }
}
if {$missing > 0} {
    error "clock report: $missing loaded nets without parasitics"
}

# Insertion delay at a clock pin from the source's rising edge, midway between early
# and late, as sign-off takes it.
proc insertion {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

proc describe {name times} {
    if {[llength $times] == 0} {
        error "clock report: no clock arrival at the $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    format "%-24s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $times] $mean $low $high [expr {$high - $low}]
}

# registers by owner: the level's own, each block copy, and all together; macros'
# clock pins are listed apart and clock gates left out
set out [open $report w]
puts $out "level $level, corner $corner, clocks propagated, insertion delay in ns"
puts $out [format "%-24s %6s %8s %8s %8s %8s" group pins mean min max skew]
foreach clock [lmap item [all_clocks] {get_name $item}] {
    set groups [dict create]
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    foreach cell [concat [get_cells -quiet -filter "is_macro == 1" *] [get_cells -quiet -filter "is_memory == 1" *]] {
        foreach pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
            lappend pins $pin
        }
    }
    foreach pin [lsort -unique $pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_clock_gate]} {
            continue
        }
        set time [insertion $pin $clock]
        if {$time eq ""} {
            continue
        }
        set name [get_full_name $pin]
        set owner "$level registers"
        foreach instance $blocks {
            if {[string first $instance/ $name] == 0} {
                set owner "$instance registers"
            }
        }
        if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
            set owner "macro clock pins"
        } else {
            dict lappend groups "all registers" $time
        }
        dict lappend groups $owner $time
    }
    puts $out "$clock"
    foreach group [lsort [dict keys $groups]] {
        if {$group ne "all registers"} {
            puts $out "  [describe $group [dict get $groups $group]]"
        }
    }
    if {[llength $blocks] > 0} {
        puts $out "  [describe {all registers} [dict get $groups {all registers}]]"
    }
}

# the timer's own skew between registers that share a path, for the record
puts $out ""
close $out
report_clock_skew -digits 3 >> $report
puts "clock report: $level $corner written to $report"
