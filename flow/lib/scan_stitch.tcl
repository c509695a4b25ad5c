source flow/lib/scan.tcl

# scan flops with their centres, by the clock port that reaches them
set block [ord::get_db_block]
set domains [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set falling [expr {[$inst findITerm CLK_N] ne "NULL"}]
    set clock [clock_source [$inst findITerm [expr {$falling ? "CLK_N" : "CLK"}]]]
    if {![dict exists $scan_chains $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', which has no chains"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend domains $clock [list $inst $x $y $falling]
}

# chains never cross a clock domain; within one, each takes a vertical strip
set band [expr {[ord::microns_to_dbu $scan_band]}]
set chains [dict create]
dict for {clock indices} $scan_chains {
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set count [llength $flops]
    set strips [llength $indices]
    foreach index $indices {
        set strip [lsearch $indices $index]
        set part [lrange $flops [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]

        # down the west half and back up the east half, so that both ends lie at the
        # north edge, in bands that are crossed alternately west and east
        set half [expr {[llength $part] / 2}]
        set order {}
        foreach side [list [lrange $part 0 $half-1] [lrange $part $half end]] direction {down up} {
            set rows [dict create]
            foreach flop $side {
                dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
            }
            set keys [lsort -integer [dict keys $rows]]
            if {$direction eq "down"} {
                set keys [lreverse $keys]
            }
            set east 0
            foreach key $keys {
                set row [lsort -integer -index 1 [dict get $rows $key]]
                if {$east} {
                    set row [lreverse $row]
                }
                lappend order {*}$row
                set east [expr {!$east}]
            }
        }

        # falling-edge flops lead, so that no shift needs a lockup latch
        dict set chains $index [lsort -integer -decreasing -index 3 $order]
    }
}

# stitch from scan_in to scan_out
dict for {index order} $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst Q]
    }

    # the RTL ties scan_out low, so its buffer and tie cell go once the port is taken
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    remove_dangling $old
    puts "scan: chain $index has [llength $order] flops"
}
