set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set results $::env(RESULTS_DIR)
set build [file dirname $results]
set_thread_count $::env(NUM_THREADS)
source flow/pdu_top/setup.tcl
file mkdir $out

proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "flat timing: no file $path"
    }
    return $path
}

proc figure {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "flat timing: $what can't be read ($value)"
    }
    return $value
}

# Clock arrival at a register's clock pin from the source's rising edge, early and late.
proc clock_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.]+):(\[-0-9.]+)" $text -> early late]} {
        return {}
    }
    list $early $late
}

# registers of a clock, without macros and clock gates
proc clock_sinks {clock} {
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
            continue
        }
        lappend sinks $pin
    }
    return $sinks
}

# cell libraries of the corner, without the partition's own views
set views [lmap view $block_views {file normalize $build/$view}]
foreach lib [dict get $corner_libs $corner] {
    if {[file dirname [file normalize $lib]] ni $views} {
        read_liberty [require_file $lib]
    }
}

# both levels' final netlists
foreach view $block_views {
    read_verilog [require_file $build/$view/6_final.v]
}
read_verilog [require_file $results/6_final.v]
link_design $design
set partitions {}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $block_views} {
        lappend partitions [get_full_name $cell]
    }
}
if {[llength $partitions] != 4} {
    error "flat timing: [llength $partitions] partition instances found"
}

# The parasitics go in before the constraints, so that the port budgets' reference
# registers are chosen on extracted clock trees, and again after them, because a load
# set later is timed wrongly until the parasitics are read again.
proc read_parasitics {} {
    global results build corner partitions
    read_spef [require_file $results/6_final.$corner.spef]
    foreach instance $partitions {
        set view [get_property [get_cells $instance] ref_name]
        read_spef -path $instance [require_file $build/$view/6_final.$corner.spef]
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc [require_file constraints/${design}_$mode.sdc]

# The SRAM margin session (FLAT_SRAM_FACTOR set) times the SRAMs at a multiple of their
# typical view: the macro has no slow view, and the constraints derate it by 10% only,
# while the kit's cells are about 2.1 times slower at ss than at tt (Massicot-PDU
# integration notes, SRAM timing view). The macro's delays and its setup checks are
# both scaled.
set sram_factor [expr {[info exists ::env(FLAT_SRAM_FACTOR)] ? $::env(FLAT_SRAM_FACTOR) : ""}]
if {$sram_factor ne ""} {
    if {![string is double -strict $sram_factor] || $sram_factor < 1.0} {
        error "flat timing: SRAM factor $sram_factor is not a number of at least 1"
    }
    set srams {}
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] eq $sram} {
            lappend srams $cell
        }
    }
    if {[llength $srams] != 10} {
        error "flat timing: [llength $srams] SRAM instances found, not 10"
    }
    set_timing_derate -late -cell_delay $sram_factor [get_lib_cells */$sram]
    set_timing_derate -late -cell_check $sram_factor [get_lib_cells */$sram]
}
read_parasitics

# Every net that loads a pin must have parasitics. Tie cells and outputs that drive
# nothing are let off.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property [get_cells -of_objects $pin] ref_name] eq "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    set loads [lsearch -all -exact [lmap other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
        get_property $other direction}] input]
    if {[llength $loads] > 0} {
        lappend missing $name
    }
}
if {[llength $missing] > 0} {
    error "flat timing: [llength $missing] loaded nets without parasitics, such as [lrange $missing 0 4]"
}

# figures of this mode and corner
set setup_wns [figure [sta::worst_slack -max] "setup WNS"]
set setup_tns [figure [sta::total_negative_slack -max] "setup TNS"]
set hold_wns [figure [sta::worst_slack -min] "hold WNS"]
set hold_tns [figure [sta::total_negative_slack -min] "hold TNS"]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "cells [sta::network_leaf_instance_count]"
puts $summary [format "setup_wns_ns %.3f" $setup_wns]
puts $summary [format "setup_tns_ns %.3f" $setup_tns]
puts $summary "setup_failing_endpoints $setup_failing"
puts $summary [format "hold_wns_ns %.3f" $hold_wns]
puts $summary [format "hold_tns_ns %.3f" $hold_tns]
puts $summary "hold_failing_endpoints $hold_failing"

# the SRAM margin session: the worst setup slack of the paths that start at an SRAM's
# read port and of those that end at its pins, and nothing else
if {$sram_factor ne ""} {
    puts $summary "sram_factor $sram_factor"
    foreach name {from to} {
        set worst ""
        foreach path [find_timing_paths -path_delay max -$name $srams -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        puts $summary [format "sram_${name}_setup_wns_ns %.3f" [figure $worst "setup slack $name the SRAMs"]]
    }
    close $summary
    report_checks -path_delay max -from $srams -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/from_sram.rpt
    report_checks -path_delay max -to $srams -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/to_sram.rpt
    exit
}

# worst paths overall and across the partitions' boundaries
set boundary [get_pins [lmap instance $partitions {string cat $instance /*}]]
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/hold.rpt
report_checks -path_delay max -through $boundary -group_path_count 20 -format end -digits 3 > $out/boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 20 -format end -digits 3 > $out/boundary_hold.rpt
report_checks -path_delay max -through $boundary -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    >> $out/boundary_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 5 -fields {slew cap fanout} -digits 3 \
    >> $out/boundary_hold.rpt
foreach side {max min} name {setup hold} {
    set worst ""
    foreach instance $partitions {
        foreach end [find_timing_paths -path_delay $side -through [get_pins $instance/*] -group_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    puts $summary [format "${name}_boundary_wns_ns %.3f" [figure $worst "$name slack across the boundary"]]
}
close $summary

# Figures at the partitions' pins for their port budgets. Uncertainty is taken off
# first, because the partition's own constraints add it on their side of the pin.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set clock core_clk
set ports [open $out/ports.tsv w]
puts $ports "# instance\tport\tdirection\tlate\tearly\tcell pin"
foreach instance $partitions {
    set early {}
    set late {}
    foreach pin [clock_sinks $clock] {
        if {[string first $instance/ [get_full_name $pin]] != 0} {
            continue
        }
        set arrival [clock_arrival $pin $clock]
        if {$arrival ne ""} {
            lappend early [lindex $arrival 0]
            lappend late [lindex $arrival 1]
        }
    }
    if {[llength $late] == 0} {
        error "flat timing: no register clock arrival in $instance"
    }
    puts $ports [format "%s\t@clock\t%s\t%.6f\t%.6f\t%d registers" $instance $clock \
        [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
        [llength $late]]

    # Inputs are read at the first cell inside the partition, outputs at the cell that
    # drives the pin, so the few ps of wire inside count on the top's side.
    foreach port [get_pins $instance/*] {
        set name [get_property $port name]
        set direction [get_property $port direction]
        if {$name eq $clock} {
            continue
        }
        set wanted [expr {$direction eq "input" ? "input" : "output"}]
        set cells {}
        foreach pin [get_pins -quiet -of_objects [get_nets $instance/$name]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $wanted} {
                lappend cells $pin
            }
        }
        if {[llength $cells] == 0} {
            puts $ports "$instance\t$name\t$direction\tunconnected\tunconnected\t-"
            continue
        }
        set kind [expr {$direction eq "input" ? "arrival" : "required"}]
        set late_values [lmap pin $cells {get_property $pin ${kind}_max}]
        set early_values [lmap pin $cells {get_property $pin ${kind}_min}]
        if {$direction eq "input"} {
            set late [tcl::mathfunc::max {*}$late_values]
            set early [tcl::mathfunc::min {*}$early_values]
        } else {
            set late [tcl::mathfunc::min {*}$late_values]
            set early [tcl::mathfunc::max {*}$early_values]
        }
        set text {}
        foreach value [list $late $early] {
            lappend text [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.6f $value] : "untimed"}]
        }
        puts $ports "$instance\t$name\t$direction\t[join $text \t]\t[get_full_name [lindex $cells 0]]"
    }
}
puts $ports "@period\t$clock\t-\t[get_property [get_clocks $clock] period]\t-\t-"
close $ports
puts "flat timing: $mode $corner setup WNS [format %.3f $setup_wns] TNS [format %.3f $setup_tns], hold WNS [format %.3f $hold_wns]"
