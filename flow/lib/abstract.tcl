source flow/lib/database.tcl
set corner $::env(CORNER)
set source $::env(ABSTRACT_SOURCE)
load_stage $source 1
if {$source in {5_2_route 5_3_repair 6_final 6_eco}} {
    extract_corners $source
} else {
    estimate_parasitics -placement
}

# timing view of this corner, and the outline with pins and obstructions once
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $results/$design.lef
}

# mean insertion delay of the block's registers, which the top's tree balances against
set out [open $results/${design}_$corner.insertion w]
puts $out [format %.6f [mean_register_arrival core_clk $corner]]
close $out
