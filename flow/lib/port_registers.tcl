# Port registers beside their pins, before global placement.
#
# Each output port named by port_registers in the block's setup is driven from a register,
# straight or through inverters and buffers that drive nothing else, and each input port
# named there lands in the registers that it reaches first. Those registers are set beside
# their pins, inside the core's edge, and held there (FIRM) through global placement, so
# that placement draws the rest of their logic towards them and the wire to the pin stays
# short. release_port_registers hands the registers back to the legalizer before detailed
# placement.

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# the register behind a port, through inverters and buffers that drive nothing else
proc port_register_of {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        if {$net eq "NULL"} {
            break
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            return $inst
        }
        if {![regexp {__(inv|buf|clkinv|clkbuf)_[0-9]+$} [$master getName]] || [llength [$net getITerms]] > 2} {
            break
        }
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    error "port registers: [$bterm getName] is not driven from a register through inverters or buffers alone"
}

# the registers that an input port reaches first, through at most eight levels of logic
proc input_registers_of {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
                continue
            }
            lappend seen $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential]} {
                    if {[lsearch -exact $found $inst] < 0} {
                        lappend found $inst
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    if {[llength $nets] > 0} {
        error "port registers: [$bterm getName] reaches logic deeper than eight levels"
    }
    return $found
}

proc place_port_registers {patterns inset depth} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set row_height [[$row getSite] getHeight]
    set rows [expr {([$core yMax] - [$core yMin]) / $row_height}]
    set micron [$block getDbUnitsPerMicron]
    set margin [expr {int($inset * $micron)}]
    set room [expr {int($depth * $micron)}]

    # the row segments that reach each side of the core, by row index; macros cut the rows,
    # so a row under a macro at the edge has no segment there
    set east [dict create]
    set west [dict create]
    foreach segment [$block getRows] {
        set box [$segment getBBox]
        set index [expr {([$box yMin] - [$core yMin]) / $row_height}]
        if {[$box xMax] >= [$core xMax] - $micron * 5} {
            dict set east $index [list [$box xMin] [$box xMax]]
        }
        if {[$box xMin] <= [$core xMin] + $micron * 5} {
            dict set west $index [list [$box xMin] [$box xMax]]
        }
    }

    # each port with its registers, the ports with the fewest first, so that a register that
    # many inputs reach goes beside the pin of its own bit
    set ports {}
    set unread {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        if {!$wanted} {
            continue
        }
        if {[$bterm getIoType] eq "OUTPUT"} {
            set registers [list [port_register_of $bterm]]
        } else {
            set registers [input_registers_of $bterm]
            if {[llength $registers] == 0} {
                lappend unread $name
                continue
            }
        }
        lappend ports [list [llength $registers] $name $bterm $registers]
    }
    if {[llength $ports] == 0} {
        error "port registers: no port matches $patterns"
    }

    # each register in the nearest row to its pin that has room, filled from the core's edge
    set placed {}
    set next [dict create]
    foreach port [lsort -integer -index 0 $ports] {
        lassign $port count name bterm registers
        set box [$bterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set home [expr {($pin_y - [$core yMin]) / $row_height}]
        set side [expr {$pin_x >= ([$core xMin] + [$core xMax]) / 2 ? $east : $west}]
        foreach inst $registers {
            if {[lsearch -exact $placed $inst] >= 0} {
                continue
            }
            set width [[$inst getMaster] getWidth]
            set index -1
            for {set step 0} {$step < $rows} {incr step} {
                foreach candidate [list [expr {$home + $step}] [expr {$home - $step}]] {
                    if {$index < 0 && [dict exists $side $candidate]} {
                        set used [expr {[dict exists $next $candidate] ? [dict get $next $candidate] : 0}]
                        lassign [dict get $side $candidate] row_min row_max
                        if {$used + $width <= $room && $used + $width + 2 * $margin <= $row_max - $row_min} {
                            set index $candidate
                        }
                    }
                }
                if {$index >= 0} {
                    break
                }
            }
            if {$index < 0} {
                error "port registers: no room for [$inst getName] within $depth um of the edge"
            }
            set used [expr {[dict exists $next $index] ? [dict get $next $index] : 0}]
            set y [expr {[$core yMin] + $index * $row_height}]
            lassign [dict get $side $index] row_min row_max
            if {$pin_x >= ([$core xMin] + [$core xMax]) / 2} {
                set x [expr {$row_max - $margin - $used - $width}]
            } else {
                set x [expr {$row_min + $margin + $used}]
            }
            dict set next $index [expr {$used + $width}]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend placed $inst
        }
    }
    puts "port registers: [llength $placed] registers of [llength $ports] ports set beside their pins, in [dict size $next] rows"
    if {[llength $unread] > 0} {
        puts "port registers: [llength $unread] inputs reach no register and are left out: $unread"
    }
    return $placed
}

proc release_port_registers {registers} {
    foreach inst $registers {
        $inst setPlacementStatus PLACED
    }
}
