# The tree builder balances the partitions on estimated wires, and once routed their
# registers arrived about 0.3 ns ahead of the top's (run top-strips-2), while flat
# timing counts the port budgets from the mean arrival over both. On the extracted
# routing, each partition's clock pin gets clock buffers in front of it, one at a time,
# until its registers, at the insertion delay of the partition's own tree, arrive
# within half a buffer's delay of the top registers' mean. The pin's leaf driver stands
# beside it, so the new nets are a few microns long and are timed without parasitics
# until the round's extraction.
set insertion_file $build/pdu_quad/pdu_quad_slow.insertion
set source [open $insertion_file]
set partition_insertion [string trim [read $source]]
close $source
if {![string is double -strict $partition_insertion]} {
    error "balance: no insertion delay in $insertion_file"
}

set top_mean [mean_register_arrival core_clk slow]
set buffer_delay 0.25
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "pdu_quad"} {
        continue
    }
    set name [$inst getName]
    set pin [get_pins $name/core_clk]
    set lead [expr {$top_mean - [clock_arrival $pin core_clk slow] - $partition_insertion}]
    puts [format "balance: %s registers %.3f ns ahead of the top's mean %.3f" $name $lead $top_mean]
    for {set count 0} {$lead > $buffer_delay / 2 && $count < 3} {incr count} {
        set box [[$inst findITerm core_clk] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -buffer_cell $clock_skew_buffer -load_pins $pin -location [list $x $y] \
            -buffer_name balance_${name}_$count -net_name balance_net_${name}_$count
        [[$inst findITerm core_clk] getNet] setSigType CLOCK
        set later [expr {$top_mean - [clock_arrival $pin core_clk slow] - $partition_insertion}]
        puts [format "balance: %s one buffer more, %.3f ns ahead" $name $later]
        set buffer_delay [expr {$lead - $later}]
        set lead $later
    }
}
