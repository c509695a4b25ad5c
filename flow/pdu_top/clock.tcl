source flow/lib/scan.tcl

# The SRAM clock pins leave the clock nets while the tree is built and then join the
# leaf net nearest to each, so that the SRAMs are clocked with the registers around
# them. Left on the tree, they form a branch of their own that arrives up to 1.5 ns
# before the registers.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
        continue
    }
    foreach pin {clk0 clk1} {
        set term [$inst findITerm $pin]
        lappend sram_clocks [list $term [[$term getNet] getName]]
        $term disconnect
    }
}

# The tree builder clocks the partitions' pins early by the insertion delay that it
# reads from their views, on estimated wires. Routing then adds more to the top's own
# branches, which the routed repair stage evens out.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size 24 -sink_clustering_max_diameter 60 -max_skew 0.25

# ungated leaf nets of a clock, with the places of their drivers
proc gated {term} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return 0
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || [string match *dlclkp* [[$driver getMaster] getName]]} {
            return 1
        }
        set term [$driver findITerm A]
        if {$term eq "NULL"} {
            return 1
        }
    }
    return 1
}

proc leaf_drivers {source} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        # Only nets that reach flip-flops alone count: nets into clock gates and into
        # the partitions arrive early by design.
        set driver ""
        set registers 0
        set others 0
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } elseif {[[$term getMTerm] getName] in {CLK CLK_N} && [string match *__*df* [$master getName]]} {
                incr registers
            } else {
                incr others
            }
        }
        if {$driver eq "" || $registers == 0 || $others > 0} {
            continue
        }
        set input [$driver findITerm A]
        if {$input ne "NULL" && ![gated $input] && [clock_source $input] eq $source} {
            lassign [$driver getLocation] x y
            lappend leaves [list $net $x $y]
        }
    }
    return $leaves
}

# A pin within reach joins the nearest leaf net. A farther one gets a buffer of its
# own beside it, a twin of the nearest leaf driver on that driver's input net, so that
# it arrives with the leaves rather than after a long leaf wire.
set reach [ord::microns_to_dbu 100]
set leaves [leaf_drivers core_clk]
set twins 0
foreach entry $sram_clocks {
    lassign $entry term name
    lassign [$term getAvgXY] found x y
    set best ""
    set distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $length < $distance} {
            set best $net
            set distance $length
        }
    }
    if {$distance > $reach} {
        foreach other [$best getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        set pin_name "[[$term getInst] getName]/[[$term getMTerm] getName]"
        set twin [odb::dbInst_create $block [$driver getMaster] "clkbuf_sram_$twins"]
        set net [odb::dbNet_create $block "clknet_sram_$twins"]
        $net setSigType CLOCK
        [$twin findITerm A] connect [[$driver findITerm A] getNet]
        [$twin findITerm X] connect $net
        $term connect $net
        $twin setLocation $x $y
        $twin setPlacementStatus PLACED
        incr twins
        puts [format "clock: %s on a twin of %s, which stood %.0f um away" $pin_name [$driver getName] [ord::dbu_to_microns $distance]]
    } else {
        $term connect $best
        puts [format "clock: %s/%s on %s, %.0f um from its driver" [[$term getInst] getName] \
            [[$term getMTerm] getName] [$best getName] [ord::dbu_to_microns $distance]]
    }
}
global_connect
detailed_placement
