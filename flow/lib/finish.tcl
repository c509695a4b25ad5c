source flow/lib/database.tcl
source flow/lib/reports.tcl
load_stage 5_2_route 1

# supplies of the fillers
global_connect
check_placement

# final checks on the routed wires
set faults [check_wiring]
set antennas [check_antennas -report_file $reports/6_final.antenna.rpt]
drt::check_drc -output_file $reports/6_final.drc.rpt
if {$faults > 0 || $antennas > 0 || [file size $reports/6_final.drc.rpt] > 0} {
    error "finish: $faults wiring faults, $antennas antenna violations, router markers in $reports/6_final.drc.rpt"
}

# No metal fill is drawn here. Sign-off's DRC reads no fill and runs no density rule at
# this level, and the partition's GDS is placed inside the top, where fill belongs.
save_stage 6_final

extract_corners 6_final
report_clock_skew > $reports/6_final.skew.rpt
report_stage 6_final
