source flow/lib/database.tcl
source flow/lib/scan.tcl
read_libraries
read_verilog $results/1_synth.v
link_design $design
read_constraints
set block [ord::get_db_block]

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# An SRAM's top edge sits 0.8 um above a multiple of 6.9 um, the global router's tile,
# so that the tiles along the edge stay free for the routes to its top pins; this
# moves the SRAM down to the nearest such place.
proc sram_bottom {top height} {
    expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8 - $height}
}

# Routing-only channels and bands hold no rows, so that neither taps nor cells land
# there, and a hard blockage marks each.
proc remove_rows {box} {
    set block [ord::get_db_block]
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $y1 || [$bounds yMin] >= $y2 || [$bounds xMax] <= $x1 || [$bounds xMin] >= $x2} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] origin_x origin_y
        set last [$bounds xMax]
        odb::dbRow_destroy $row
        set left [expr {($x1 - $origin_x) / $step}]
        if {$left > 0} {
            odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $left $step
        }
        set start [expr {$origin_x + (($x2 - $origin_x + $step - 1) / $step) * $step}]
        set right [expr {($last - $start) / $step}]
        if {$right > 0} {
            odb::dbRow_create $block ${name}_e $site $start $origin_y $orient HORIZONTAL $right $step
        }
    }
    create_blockage -region $box
}

# macros by query
lassign [master_size pdu_quad] partition_width partition_height
lassign [master_size $sram] sram_width sram_height
set partitions [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "pdu_quad"} {
        dict set partitions $name $inst
    } elseif {$master eq $sram && [regexp {^\\?(u_[a-z]+[0-9]*)} $name -> wrapper]} {
        dict set srams $wrapper $inst
    }
}
if {[dict size $partitions] != 4 || [dict size $srams] != 10} {
    error "floorplan: [dict size $partitions] partitions and [dict size $srams] SRAMs found"
}

# scan flops first: the outline follows from the cell area with them
source flow/lib/scan_swap.tcl
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

# channels and bands from their nets
proc ceil_to {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}
set block_channel [ceil_to [expr {$block_channel_nets / $vertical_tracks}] 0.92]
set upper_gap_channel [ceil_to [expr {$upper_gap_nets / $vertical_tracks}] 0.46]
set lower_gap_channel [ceil_to [expr {$lower_gap_nets / $vertical_tracks}] 0.46]
set column_channel [expr {[ceil_to [expr {$column_channel_nets / $horizontal_tracks}] 2.72] + 2 * $macro_halo}]
set bands [dict create]
dict for {strip nets} $band_nets {
    dict set bands $strip [ceil_to [expr {$nets / $horizontal_tracks}] 2.72]
}

# columns west to east: west SRAMs, west channel, the 2 x 2 block, east channel, east SRAMs
lassign $die_margin margin_x margin_y
set block_width [expr {2 * $partition_width + $partition_channel}]
set block_height [expr {2 * $partition_height + $partition_channel}]
set west_x $margin_x
set block_x [snap [expr {$west_x + $sram_width + $block_channel}] 0.92]
set east_x [snap [expr {$block_x + $block_width + $block_channel}] 0.46]
set core_width [expr {$east_x + $sram_width - $margin_x}]
set core_right [expr {$margin_x + $core_width}]
set middle_x [snap [expr {$block_x + ($block_width - $sram_width) / 2}] 0.46]
set sram_right [expr {$west_x + $sram_width}]
set block_right [expr {$block_x + $block_width}]

proc group_span {patterns step} {
    set count 0
    foreach pattern $patterns {
        incr count [llength [get_ports $pattern]]
    }
    expr {$count * $step}
}
set east_step 1.36
set west_step 1.36
lassign [dict get $pin_sides east] jobs returns

# Strips south to north: south strip, lower SRAM row, read strip, upper SRAM row, merge
# strip, the block with its SRAM columns, north strip. Each strip is a band between the
# rows that line the macro edges on either side, and no lower than the pin groups on its
# die edges.
proc plan_outline {rows} {
    foreach name {margin_y macro_halo bands sram_height block_height partition_height partition_channel
            pin_sides east_step west_step jobs returns margin_x core_width core_right sram_right
            block_x block_right east_x upper_gap_channel lower_gap_channel
            lower_y lower_top upper_y upper_top band_y band_top core_height core_top
            column_lower_y column_upper_y column_channel west_x south_strip read_strip merge_strip north_strip
            channels} {
        global $name
    }
    set south_strip [expr {max([dict get $bands south] + $macro_halo + [dict get $rows south], \
        [group_span $returns $east_step] + 2 * $macro_halo)}]
    set read_strip [expr {max(2 * $macro_halo + [dict get $rows read_lower] + [dict get $bands read] + [dict get $rows read_upper], \
        [group_span $jobs $east_step] + 2 * $macro_halo, [group_span [join [dict get $pin_sides west]] $west_step] + 2 * $macro_halo)}]
    set merge_strip [expr {2 * $macro_halo + [dict get $rows merge_lower] + [dict get $bands merge] + [dict get $rows merge_upper]}]
    set north_strip [expr {$macro_halo + [dict get $rows north] + [dict get $bands north]}]

    set lower_y [sram_bottom [expr {$margin_y + $south_strip + $sram_height + 6.9}] $sram_height]
    set lower_top [expr {$lower_y + $sram_height}]
    set upper_y [sram_bottom [expr {$lower_top + $read_strip + $sram_height + 6.9}] $sram_height]
    set upper_top [expr {$upper_y + $sram_height}]
    set band_y [expr {ceil(($upper_top + $merge_strip) / 2.72) * 2.72}]
    set band_top [expr {$band_y + $block_height}]
    set core_height [expr {ceil(($band_top + $north_strip - $margin_y) / 2.72) * 2.72}]
    set core_top [expr {$margin_y + $core_height}]
    set column_upper_y [sram_bottom $band_top $sram_height]
    set column_lower_y [sram_bottom [expr {$column_upper_y - $column_channel}] $sram_height]

    # The channels beside the block, between the SRAMs of each column and in the SRAM
    # rows' gaps, and the bands of the strips, are soft blockages: global placement keeps
    # logic out of them, because cells there take the tracks of the buses, while repair
    # may still put repeaters on the long nets that cross them. Each row gap's channel
    # lies under the block channel on its side, and the rest of the gap holds rows. A
    # column's two SRAMs stand one channel apart at the top of the block's height, so that
    # the rows below them open onto the merge strip.
    set column_lower_top [expr {$column_lower_y + $sram_height}]
    set channels [list \
        [list $sram_right $band_y $block_x $band_top] \
        [list $block_right $band_y $east_x $band_top] \
        [list $west_x $column_lower_top $sram_right $column_upper_y] \
        [list $east_x $column_lower_top $core_right $column_upper_y] \
        [list $sram_right $upper_y [expr {$sram_right + $upper_gap_channel}] $upper_top] \
        [list [expr {$east_x - $upper_gap_channel}] $upper_y $east_x $upper_top] \
        [list $sram_right $lower_y [expr {$sram_right + $lower_gap_channel}] $lower_top] \
        [list [expr {$east_x - $lower_gap_channel}] $lower_y $east_x $lower_top] \
        [list $margin_x $margin_y $core_right [expr {$lower_y - $macro_halo - [dict get $rows south]}]] \
        [list $margin_x [expr {$lower_top + $macro_halo + [dict get $rows read_lower]}] \
            $core_right [expr {$upper_y - $macro_halo - [dict get $rows read_upper]}]] \
        [list $margin_x [expr {$upper_top + $macro_halo + [dict get $rows merge_lower]}] \
            $core_right [expr {$band_y - $macro_halo - [dict get $rows merge_upper]}]] \
        [list $margin_x [expr {$band_top + $macro_halo + [dict get $rows north]}] $core_right $core_top]]
}

# area covered by a set of boxes, each clipped to the core
proc covered_area {boxes} {
    global margin_x margin_y core_right core_top
    set xs [list $margin_x $core_right]
    set ys [list $margin_y $core_top]
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        lappend xs [expr {min(max($x1, $margin_x), $core_right)}] [expr {min(max($x2, $margin_x), $core_right)}]
        lappend ys [expr {min(max($y1, $margin_y), $core_top)}] [expr {min(max($y2, $margin_y), $core_top)}]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xm [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ym [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2}]
            foreach box $boxes {
                lassign $box x1 y1 x2 y2
                if {$xm > $x1 && $xm < $x2 && $ym > $y1 && $ym < $y2} {
                    set area [expr {$area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) \
                        * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
                    break
                }
            }
        }
    }
    return $area
}

# Rows outside the macros, their halos, the channels between the partitions and the
# soft blockages. A row that a halo touches is lost over the macro's width.
proc row_box {x1 y1 x2 y2} {
    global margin_y
    list $x1 [expr {$margin_y + floor(($y1 - $margin_y) / 2.72 + 1e-6) * 2.72}] \
        $x2 [expr {$margin_y + ceil(($y2 - $margin_y) / 2.72 - 1e-6) * 2.72}]
}

proc placeable_rows {} {
    global margin_x margin_y core_width core_height macro_halo sram_width sram_height west_x
    global middle_x east_x block_x block_width band_y band_top partition_width partition_height
    global partition_channel lower_y upper_y column_lower_y column_upper_y channels
    set boxes $channels
    foreach x [list $west_x $middle_x $east_x] {
        foreach y [list $lower_y $upper_y] {
            lappend boxes [row_box [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
                [expr {$x + $sram_width + $macro_halo}] [expr {$y + $sram_height + $macro_halo}]]
        }
    }
    foreach x [list $west_x $east_x] {
        foreach y [list $column_lower_y $column_upper_y] {
            lappend boxes [row_box [expr {$x - $macro_halo}] [expr {$y - $macro_halo}] \
                [expr {$x + $sram_width + $macro_halo}] [expr {$y + $sram_height + $macro_halo}]]
        }
    }
    lappend boxes [row_box [expr {$block_x - $macro_halo}] [expr {$band_y - $macro_halo}] \
        [expr {$block_x + $block_width + $macro_halo}] [expr {$band_top + $macro_halo}]]
    expr {$core_width * $core_height - [covered_area $boxes]}
}

# Rows for the starting utilization: the gaps of the SRAM rows beside their channels and
# the feet of the SRAM columns hold rows by their shape. The six macro edges that face a
# strip start with two rows each, and the read strip's, the north strip's, the merge
# strip's and the south strip's edges take one more row in turn until the rows hold the
# cell area at the starting utilization.
set row_target [expr {$cell_area / $start_utilization}]
set edges {read_lower read_upper north merge_lower merge_upper south}
set edge_rows [dict create]
foreach edge $edges {
    dict set edge_rows $edge 5.44
}
plan_outline $edge_rows
for {set turn 0} {[placeable_rows] < $row_target && $turn < 60} {incr turn} {
    set edge [lindex $edges [expr {$turn % [llength $edges]}]]
    dict set edge_rows $edge [expr {[dict get $edge_rows $edge] + 2.72}]
    plan_outline $edge_rows
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: rows for %.0f%% of %.0f um2: %.0f um2, edge rows %s" \
    [expr {100 * $start_utilization}] $cell_area [placeable_rows] $edge_rows]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %.2f mm2" \
    $die_width $die_height $core_width $core_height [expr {$die_width * $die_height / 1e6}]]
puts [format "floorplan: block channels %.2f um, gap channels %.2f and %.2f um, column channels %.2f um" \
    $block_channel $upper_gap_channel $lower_gap_channel $column_channel]
puts [format "floorplan: strips south %.2f, read %.2f, merge %.2f, north %.2f um" \
    $south_strip $read_strip $merge_strip $north_strip]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] $core_top]
source $platform/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

# partitions, with the R0 north and west edges outward
set upper_row_y [expr {$band_y + $partition_height + $partition_channel}]
set east_half_x [expr {$block_x + $partition_width + $partition_channel}]
set partition_places [dict create \
    u_quad_nw [list $block_x $upper_row_y] u_quad_ne [list $east_half_x $upper_row_y] \
    u_quad_sw [list $block_x $band_y] u_quad_se [list $east_half_x $band_y]]
dict for {name place} $partition_places {
    place_inst -name $name -location $place -orientation [dict get $partition_orientations $name] -status FIRM
}

# SRAMs in their slots
set slot_places [dict create \
    west_upper [list $west_x $column_upper_y] west_lower [list $west_x $column_lower_y] \
    east_upper [list $east_x $column_upper_y] east_lower [list $east_x $column_lower_y] \
    upper_west [list $west_x $upper_y] upper_middle [list $middle_x $upper_y] upper_east [list $east_x $upper_y] \
    lower_west [list $west_x $lower_y] lower_middle [list $middle_x $lower_y] lower_east [list $east_x $lower_y]]
dict for {wrapper slot} $sram_slots {
    lassign $slot place orientation
    set inst [dict get $srams $wrapper]
    place_inst -name [$inst getName] -location [dict get $slot_places $place] -orientation $orientation -status FIRM
    puts "floorplan: $wrapper [$inst getName] $place $orientation at [dict get $slot_places $place]"
}

# keep-outs
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [concat [dict values $partitions] [dict values $srams]] {
    odb::dbBox_create $inst $halo $halo $halo $halo
}


# the channels between the partitions hold no rows
set routing_only [list \
    [list [expr {$block_x + $partition_width}] $band_y [expr {$block_x + $partition_width + $partition_channel}] $band_top] \
    [list $block_x [expr {$band_y + $partition_height}] $block_right [expr {$band_y + $partition_height + $partition_channel}]]]
foreach box $routing_only {
    remove_rows $box
}

foreach box $channels {
    create_blockage -region $box -soft
}

# pins
proc place_group {patterns side layer start step} {
    global die_width die_height
    set position $start
    foreach pattern $patterns {
        foreach pin [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]] {
            switch $side {
                north {set location [list $position $die_height]}
                south {set location [list $position 0]}
                east {set location [list $die_width $position]}
                west {set location [list 0 $position]}
            }
            place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
            set position [expr {$position + $step}]
        }
    }
}

# north: the syndrome port over the distributor at the middle of the block, then
# clock, reset and scan over the north-east partition
lassign [dict get $pin_sides north] syndrome control
set north_step 1.84
set x [snap [expr {$block_x + $block_width / 2 - [group_span $syndrome $north_step] / 2}] 0.46]
place_group $syndrome north met2 [expr {$x + 0.23}] $north_step
set x [snap [expr {$east_half_x + $partition_width / 2}] 0.46]
place_group $control north met2 [expr {$x + 0.23}] $north_step

# east: jobs beside the dispatcher in the read strip, returns beside the reorder in the
# south strip
set y [snap [expr {$lower_top + $read_strip / 2 - [group_span $jobs $east_step] / 2}] 0.68]
place_group $jobs east met3 [expr {$y + 0.34}] $east_step
set y [snap [expr {max($margin_y, $margin_y + $south_strip / 2 - [group_span $returns $east_step] / 2)}] 0.68]
place_group $returns east met3 [expr {$y + 0.34}] $east_step

# south: released corrections under the reorder
lassign [dict get $pin_sides south] released
set south_step 1.84
set x [snap [expr {$east_x + $sram_width / 2 - [group_span $released $south_step] / 2}] 0.46]
place_group $released south met2 [expr {$x + 0.23}] $south_step

# west: the ring and its scan chain beside the ring node at the west end of the read
# strip
set y [snap [expr {$lower_top + $read_strip / 2 - [group_span [join [dict get $pin_sides west]] $west_step] / 2}] 0.68]
place_group [join [dict get $pin_sides west]] west met3 [expr {$y + 0.34}] $west_step

# taps, with no row piece under 14 um beside a macro
tapcell -distance $tap_distance -tapcell_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 14

# utilization over the rows that placement may fill: rows less the soft blockages
set rows 0.0
set blocked 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
    foreach area $channels {
        lassign $area x1 y1 x2 y2
        set dx [expr {min($x2, [ord::dbu_to_microns [$box xMax]]) - max($x1, [ord::dbu_to_microns [$box xMin]])}]
        set dy [expr {min($y2, [ord::dbu_to_microns [$box yMax]]) - max($y1, [ord::dbu_to_microns [$box yMin]])}]
        if {$dx > 0 && $dy > 0} {
            set blocked [expr {$blocked + $dx * $dy}]
        }
    }
}
set placeable [expr {$rows - $blocked}]
puts [format "floorplan: placeable %.0f um2, cells %.0f um2 with scan flops, utilization %.1f%%" \
    $placeable $cell_area [expr {100 * $cell_area / $placeable}]]

source flow/$design/power.tcl

report_design_area
save_stage 2_floorplan
