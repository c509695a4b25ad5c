# the kit names each muxed scan flop after its plain twin, with a leading s
proc scan_twin {master} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix cell]} {
        return NULL
    }
    set twin [[ord::get_db] findMaster ${prefix}s$cell]
    if {$twin eq "NULL"} {
        error "scan: no scan twin for [$master getName]"
    }
    return $twin
}

proc scan_excluded {name} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {term} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver NULL
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT"} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set term [$driver findITerm CLK]
        if {$term eq "NULL"} {
            set term [$driver findITerm A]
        }
        if {$term eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $term connect $net
    }
    return $net
}

# removes a net that drives nothing, with the cells that only drive it
proc remove_dangling {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "INPUT"} {
            return
        }
    }
    set inputs {}
    set drivers [lmap term [$net getITerms] {$term getInst}]
    odb::dbNet_destroy $net
    foreach cell $drivers {
        set used 0
        foreach term [$cell getITerms] {
            set other [$term getNet]
            if {$other eq "NULL" || [$term isSpecial]} {
                continue
            }
            if {[$term getIoType] eq "OUTPUT"} {
                set used 1
            } else {
                lappend inputs $other
            }
        }
        if {!$used} {
            odb::dbInst_destroy $cell
        }
    }
    foreach other [lsort -unique $inputs] {
        remove_dangling $other
    }
}
