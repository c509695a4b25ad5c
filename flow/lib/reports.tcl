proc report_stage {stage} {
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
    puts "report: $line"
    set out [open $file.summary w]
    puts $out $line
    close $out
}
