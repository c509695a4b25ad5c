proc report_stage {stage {figures {}}} {
    global reports
    set file $reports/$stage
    report_checks -path_delay max -corner slow -sort_by_slack -group_path_count 20 -fields {fanout slew cap} > $file.setup.rpt
    report_checks -path_delay min -corner fast -sort_by_slack -group_path_count 20 -fields {fanout slew cap} > $file.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file.electrical.rpt
    report_design_area > $file.area.rpt

    # one line for the run table
    set block [ord::get_db_block]
    set cells 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE"} {
            incr cells
        }
    }
    set setup [sta::worst_slack -max -corner slow]
    set hold [sta::worst_slack -min -corner fast]
    set tns [sta::total_negative_slack -max -corner slow]
    set line [format "%s cells %d setup_wns %.3f setup_tns %.2f hold_wns %.3f" $stage $cells $setup $tns $hold]
    foreach {name value} $figures {
        append line " $name $value"
    }
    puts "report: $line"
    set out [open $file.summary w]
    puts $out $line
    close $out
}

# A congestion report lists each gcell whose usage is above its adjusted capacity.
# Its total is the overflow that the run table gives. The router itself stops on any
# usage above the full capacity, since no stage allows congestion.
proc congestion_total {file} {
    if {![file exists $file]} {
        error "report: no congestion report $file"
    }
    set total 0
    set gcells 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*$} $line -> capacity usage over]} {
            incr total $over
            incr gcells
        } elseif {![regexp {^(violation type: |\s*srcs: |\s*bbox = |\s*$)} $line]} {
            close $in
            error "report: unread line in $file: $line"
        }
    }
    close $in
    return [list overflow $total congested_gcells $gcells]
}

# violations in the detailed router's report
proc router_drc_count {file} {
    if {![file exists $file]} {
        error "report: no router DRC report $file"
    }
    set count 0
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[regexp {^violation type: } $line]} {
            incr count
        } elseif {![regexp {^(\s*srcs: |\s*comment: |\s*bbox = |\s*$)} $line]} {
            close $in
            error "report: unread line in $file: $line"
        }
    }
    close $in
    return $count
}
