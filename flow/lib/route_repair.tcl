source flow/lib/database.tcl
source flow/lib/reports.tcl

# The last violations are repaired on the routed database, timed on its extracted
# wires: slow clock edges and late capture registers first, then slew and load, then
# setup and hold. Only new and resized cells move, and only the nets whose pins
# changed or moved are routed again. The new wires are extracted and timed again, and
# a further round follows while slew, load, setup or hold still fail and the round
# before changed the figures, up to the level's number of rounds.
load_stage 5_2_route 1
foreach corner $loaded_corners {
    read_spef -corner $corner $results/5_2_route.$corner.spef
}

# A level that met timing and its limits when routed, such as the signed-off
# partition, sets no route_repair and passes through unchanged.
if {![info exists route_repair] || !$route_repair} {
    puts "route repair: none at this level"
    save_stage 5_3_repair
    extract_corners 5_3_repair
    report_stage 5_3_repair
    exit
}

proc net_terms {net} {
    lsort [lmap term [$net getITerms] {list [[$term getInst] getName] [[$term getMTerm] getName]}]
}

proc misses {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [format %.3f [sta::worst_slack -max]] [format %.3f [sta::worst_slack -min]]
}

# The tool layer gives route_between, which the antenna routing below needs.
if {![info exists ::env(LAYOUT_HOOKS)] || ![file exists $::env(LAYOUT_HOOKS)]} {
    error "route repair: no layout hooks (LAYOUT_HOOKS) to route with"
}
source $::env(LAYOUT_HOOKS)

# Nets that break the antenna rule as routed, all into SRAM pins that face the die
# margin, where no row can take a diode, are routed again below the top layer within
# the round, as the final stage would, so that the round's own slew repair sees the
# longer and slower wires that result.
proc antenna_nets {} {
    global reports
    set names {}
    if {[check_antennas -report_file $reports/5_3_repair.antenna_round.rpt] > 0} {
        set report [open $reports/5_3_repair.antenna_round.rpt]
        foreach line [split [read $report] \n] {
            if {[regexp {^Net: (\S+)} $line -> name]} {
                lappend names $name
            }
        }
        close $report
    }
    return $names
}

proc driver_of {pin} {
    set found {}
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend found [get_full_name [get_cells -of_objects $driver]]
    }
    return $found
}

# Clock buffers whose edge is slow get the next size up the level's list of clock
# buffers: those that drive a register clock pin slower than clock_pin_slew_slow at the
# slow corner (sign-off holds the clock-pin slew at the typical corner, where the same
# edges take about three fifths of the time), and those whose own output is slower
# than clock_net_slew_slow, such as a leaf's driver that also feeds an SRAM's buffer.
proc sharpen_clock {} {
    global clock_buffers clock_pin_slew_slow clock_net_slew_slow
    set drivers {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[get_property $pin slew_max] > $clock_pin_slew_slow} {
            foreach name [driver_of $pin] {
                if {$name ni $drivers} {
                    lappend drivers $name
                }
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set output [$inst findITerm X]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set name [$inst getName]
        if {[get_property [get_pins $name/X] slew_max] > $clock_net_slew_slow && $name ni $drivers} {
            lappend drivers $name
        }
    }
    set sharpened 0
    foreach name $drivers {
        set next [lsearch -exact $clock_buffers [get_property [get_cells $name] ref_name]]
        if {$next >= 0 && $next + 1 < [llength $clock_buffers]} {
            replace_cell $name [lindex $clock_buffers [expr {$next + 1}]]
            incr sharpened
        }
    }
    puts "route repair: [llength $drivers] clock drivers with slow edges, $sharpened made stronger"
}

# The port names of "[get_ports {A B}]" or "[get_ports A]", or nothing.
proc named_ports {text} {
    if {[regexp {^\[get_ports \{([^\}]+)\}\]$} $text -> ports]} {
        return $ports
    }
    if {[regexp {^\[get_ports ([^\s\[\]\{\}]+)\]$} $text -> ports]} {
        return $ports
    }
    return {}
}

# Output budgets of a hardened block, from its own constraints (partition_budget_sdc):
# a dict from port pattern to the most time that the block leaves outside it. Ports are
# named by a variable set from get_ports or by get_ports itself; a line that names
# neither stops the run, and so does a file without budgets.
proc block_output_budgets {sdc} {
    set file [open $sdc]
    set lines [split [read $file] \n]
    close $file
    set groups [dict create]
    set budgets [dict create]
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^set (\w+) (\[get_ports .*\])$} $line -> name target]} {
            dict set groups $name [named_ports $target]
        } elseif {[regexp {^set_output_delay \S+ -max ([0-9.]+) (.+)$} $line -> most target]} {
            if {[regexp {^\$(\w+)$} $target -> name] && [dict exists $groups $name]} {
                set ports [dict get $groups $name]
            } elseif {[set ports [named_ports $target]] eq ""} {
                error "route repair: output budget of unknown ports in $sdc: $line"
            }
            foreach port $ports {
                dict set budgets [string map {[ \\[ ] \\]} $port] $most
            }
        }
    }
    if {[dict size $budgets] == 0} {
        error "route repair: no output budgets in $sdc"
    }
    return $budgets
}

# Capture registers of the top's paths from a hardened block's outputs that take more
# than the block's output budget less budget_skew_margin, counted as the budget check
# does: from the mean arrival of the block's registers (the clock at its pin plus its
# own insertion delay) to the required time at the pin. The top's slack alone does not
# see these, since the block meets its side with time to spare (run top-rcx:
# u_quad_nw/cor_data[23] 6.851 ns outside against 6.8, u_quad_sw/scan_out[2] 5.065
# against 5.0, both paths with slack).
proc budget_ends {} {
    global block_views build
    if {![info exists ::partition_budget_sdc]} {
        return {}
    }
    set budgets [block_output_budgets $::partition_budget_sdc]
    set period [get_property [get_clocks core_clk] period]
    set ends {}
    set over 0
    foreach view $block_views {
        set source [open $build/$view/${view}_slow.insertion]
        set insertion [string trim [read $source]]
        close $source
        if {![string is double -strict $insertion]} {
            error "route repair: no insertion delay of $view"
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $view} {
                continue
            }
            set name [$inst getName]
            set mean [expr {[clock_arrival [get_pins $name/core_clk] core_clk slow] + $insertion}]
            foreach term [$inst getITerms] {
                set port [[$term getMTerm] getName]
                if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} {
                    continue
                }
                set most {}
                dict for {pattern value} $budgets {
                    if {[string match $pattern $port]} {
                        set most $value
                        break
                    }
                }
                if {$most eq ""} {
                    error "route repair: no output budget for $view/$port"
                }
                set pin [get_pins $name/$port]
                set arrival [get_property $pin arrival_max]
                set slack [get_property $pin slack_max]
                if {$arrival eq "" || $slack eq "" || abs($slack) > 1e6} {
                    continue
                }
                set outside [expr {$period + $mean - ($arrival + $slack)}]
                if {$outside <= $most - $::budget_skew_margin} {
                    continue
                }
                incr over
                foreach path [find_timing_paths -path_delay max -through $pin -group_path_count 4 -endpoint_path_count 1] {
                    lappend ends [get_full_name [get_property $path endpoint]]
                }
            }
        }
    }
    puts "route repair: $over block output pins within $::budget_skew_margin ns of their budget or over, [llength $ends] capture pins"
    return $ends
}

# Registers on a timed path from an input port or to an output port, whose clocks the
# port-skew limit holds near the mean arrival.
proc port_register_names {} {
    set names [dict create]
    foreach path [find_timing_paths -path_delay max -from [all_inputs -no_clocks] \
            -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {[llength [get_ports -quiet [get_full_name $end]]] == 0} {
            dict set names [get_full_name [get_cells -of_objects $end]] 1
        }
    }
    foreach path [find_timing_paths -path_delay max -to [all_outputs] \
            -group_path_count 100000 -endpoint_path_count 100 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
            dict set names [get_full_name [get_cells -of_objects $start]] 1
        }
    }
    return $names
}

# Useful skew: a register that misses setup or recovery as an endpoint, or keeps less
# than the level's clock_skew_margin (0 where unset), while the paths that it launches
# keep clock_skew_room in hand, gets its clock later by one clock buffer between its
# leaf net and its clock pin, shared by such registers of one leaf net. A register gets
# at most two such buffers, one a round, and a port register only while its clock, with
# one more buffer counted at skew_buffer_delay, stays within port_skew_limit of the mean
# arrival, since sign-off holds port registers near their mean (run top-rcx-3: 13 of
# 296 port registers up to 0.585 ns late, against 0.5). The hold repair that follows
# covers the paths into them. Capture registers of paths from a hardened block's
# outputs that use up the block's output budget count too (budget_ends). Recovery
# counts since the core reset's die-wide wire ends on the release registers beside
# each unit (run top-skew: 2 of them missed recovery).
proc delay_captures {round} {
    global clock_skew_buffer clock_skew_room
    set margin [expr {[info exists ::clock_skew_margin] ? $::clock_skew_margin : 0.0}]
    set leaves [dict create]
    set ends [all_registers -data_pins -edge_triggered]
    set port_registers [port_register_names]
    set mean [mean_register_arrival core_clk slow]
    set registers [dict create]
    foreach cell [all_registers -cells -edge_triggered] {
        dict set registers [get_full_name $cell] 1
    }
    foreach pin [get_pins -quiet */RESET_B] {
        if {[dict exists $registers [get_full_name [get_cells -of_objects $pin]]]} {
            lappend ends $pin
        }
    }
    set budgeted [budget_ends]
    foreach name $budgeted {
        lappend ends [get_pins $name]
    }
    foreach pin $ends {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || ($slack >= $margin && [get_full_name $pin] ni $budgeted)} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set launched 1e9
        foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
            set out_slack [get_property $output slack_max]
            if {$out_slack ne "" && $out_slack < $launched} {
                set launched $out_slack
            }
        }
        if {$launched < $clock_skew_room} {
            continue
        }
        set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {[llength $clock] != 1} {
            continue
        }
        if {[dict exists $port_registers $name]
                && [clock_arrival $clock core_clk slow] + $::skew_buffer_delay > $mean + $::port_skew_limit} {
            continue
        }
        set leaf [get_full_name [get_nets -of_objects $clock]]
        if {[string match skew_net_* $leaf]} {
            set before [get_nets -quiet -of_objects [get_pins -quiet [driver_of $clock]/A]]
            if {[llength $before] != 1 || [string match skew_net_* [get_full_name $before]]} {
                continue
            }
        }
        if {![dict exists $leaves $leaf] || [get_full_name $clock] ni [dict get $leaves $leaf]} {
            dict lappend leaves $leaf [get_full_name $clock]
        }
    }
    set index 0
    dict for {leaf pins} $leaves {
        insert_buffer -buffer_cell $clock_skew_buffer -net $leaf -load_pins [get_pins $pins] \
            -buffer_name skew_${round}_$index -net_name skew_net_${round}_$index
        incr index
    }
    set registers [llength [join [dict values $leaves]]]
    puts "route repair: $index skew buffers before $registers register clock pins"
}

# Pairs of inverters in series, each driving the next alone, on the worst path from an
# input port into an endpoint that misses the repair's setup margin, are taken out,
# and the net before the pair takes the loads after it. Placement left such chains
# behind input buffers (six inverters within 300 um of scan_in[11], 0.67 ns). Paths
# between registers keep theirs: taken out there as well, they left the top 0.08 ns
# worse after slew repair.
proc inverter_pairs {} {
    global route_setup_margin
    set block [ord::get_db_block]
    set pairs {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $route_setup_margin] {
        set start [get_full_name [get_property $path startpoint]]
        if {[llength [get_ports -quiet $start]] == 0} {
            continue
        }
        set chain {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set name [get_full_name [get_cells -of_objects $pin]]
            set inst [$block findInst $name]
            set net NULL
            if {$inst ne "NULL" && [regexp {__(clk)?inv_[0-9]+$} [[$inst getMaster] getName]]} {
                set net [[$inst findITerm Y] getNet]
            }
            if {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0
                    && [$net getSigType] eq "SIGNAL"} {
                lappend chain $name
            } else {
                set chain {}
            }
            if {[llength $chain] == 2} {
                if {[lindex $chain 0] ni [join $pairs] && [lindex $chain 1] ni [join $pairs]} {
                    lappend pairs $chain
                }
                set chain {}
            }
        }
    }
    set removed 0
    foreach pair $pairs {
        lassign [lmap name $pair {$block findInst $name}] first second
        if {$first eq "NULL" || $second eq "NULL"} {
            continue
        }
        set before [[$first findITerm A] getNet]
        set between [[$first findITerm Y] getNet]
        set after [[$second findITerm Y] getNet]
        if {$before eq "NULL" || [[$second findITerm A] getNet] ne $between} {
            continue
        }
        foreach term [$after getITerms] {
            if {[$term getInst] ne $second} {
                $term disconnect
                $term connect $before
            }
        }
        odb::dbInst_destroy $first
        odb::dbInst_destroy $second
        odb::dbNet_destroy $between
        odb::dbNet_destroy $after
        incr removed 2
    }
    puts "route repair: [expr {2 * [llength $pairs]}] inverters in pairs on late paths from inputs, $removed taken out"
}

proc repair_round {round} {
    global npc_padded_cells route_setup_margin route_hold_margin route_slew_margin
    global routing_layers reports
    set block [ord::get_db_block]
    set antennas [antenna_nets]
    set standing [dict create]
    foreach inst [$block getInsts] {
        dict set standing [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set wiring [dict create]
    foreach net [$block getNets] {
        dict set wiring [$net getName] [net_terms $net]
    }

    global_route -start_incremental
    if {$round == 1 && [info exists ::block_balance]} {
        uplevel #0 [list source $::block_balance]
    }
    sharpen_clock
    delay_captures $round
    inverter_pairs
    repair_design -slew_margin $route_slew_margin
    repair_timing -setup -setup_margin $route_setup_margin
    repair_timing -hold -hold_margin $route_hold_margin

    set_placement_padding -masters $npc_padded_cells -left 1 -right 1
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $standing $name] && [lindex [dict get $standing $name] 0] eq [[$inst getMaster] getName]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set_placement_padding -masters $npc_padded_cells -left 0 -right 0

    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $standing $name]} {
            incr added
        } elseif {[lindex [dict get $standing $name] 0] ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    set rerouted 0
    foreach net [$block getNets] {
        set name [$net getName]
        set changed [expr {![dict exists $wiring $name] || [dict get $wiring $name] ne [net_terms $net]}]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set was [expr {[dict exists $standing [$inst getName]] ? [dict get $standing [$inst getName]] : {}}]
            if {$was eq "" || [lindex $was 1] ne [$inst getLocation]} {
                set changed 1
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    lassign [split $routing_layers -] bottom_layer top_layer
    set below [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
    set below [[[[ord::get_db] getTech] findRoutingLayer [expr {$below - 1}]] getName]
    foreach name $antennas {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        route_between $name $bottom_layer $below
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "route repair: round $round, $added cells added, $resized resized, [llength $antennas] antenna nets below $top_layer, wires taken off $rerouted nets"
    global_route -end_incremental -congestion_report_file $reports/5_3_repair.congestion.rpt
    lassign [split $routing_layers -] bottom_layer top_layer
    detailed_route -output_drc $reports/5_3_repair.drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
}

remove_fillers
set last [misses]
puts "route repair: before, [join $last {, }] (slew pins, load pins, setup WNS, hold WNS)"
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
    repair_round $round
    extract_corners 5_3_repair
    set now [misses]
    puts "route repair: after round $round, [join $now {, }] (slew pins, load pins, setup WNS, hold WNS)"
    lassign $now slews loads setup hold
    if {($slews == 0 && $loads == 0 && $setup >= 0 && $hold >= 0) || $now eq $last} {
        break
    }
    set last $now
}
check_antennas -report_file $reports/5_3_repair.antenna.rpt
filler_placement $fill_cells
global_connect
check_placement

save_stage 5_3_repair
extract_corners 5_3_repair
report_stage 5_3_repair [concat [congestion_total $reports/5_3_repair.congestion.rpt] \
    [list drc [router_drc_count $reports/5_3_repair.drc.rpt]]]
