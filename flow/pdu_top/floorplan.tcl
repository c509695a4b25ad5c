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

# columns west to east: west SRAMs, west channel, the 2 x 2 block, east channel, east SRAMs
lassign $die_margin margin_x margin_y
set block_width [expr {2 * $partition_width + $partition_channel}]
set block_height [expr {2 * $partition_height + $partition_channel}]
set west_x $margin_x
set block_x [snap [expr {$west_x + $sram_width + $west_channel}] 0.92]
set east_x [snap [expr {$block_x + $block_width + $east_channel}] 0.46]
set core_width [expr {$east_x + $sram_width - $margin_x}]
set middle_x [snap [expr {$block_x + ($block_width - $sram_width) / 2}] 0.46]

# strips south to north: south strip, lower SRAM row, read strip, upper SRAM row, merge
# strip, the block with its SRAM columns, north strip
set lower_y [sram_bottom [expr {$margin_y + $south_strip + $sram_height + 6.9}] $sram_height]
set lower_top [expr {$lower_y + $sram_height}]
set upper_y [sram_bottom [expr {$lower_top + $read_strip + $sram_height + 6.9}] $sram_height]
set upper_top [expr {$upper_y + $sram_height}]
set band_y [expr {ceil(($upper_top + $merge_strip) / 2.72) * 2.72}]
set band_top [expr {$band_y + $block_height}]
set core_height [expr {$band_top + $north_strip - $margin_y}]
set core_top [expr {$margin_y + $core_height}]
set column_lower_y [sram_bottom [expr {$band_y + $sram_height + 6.9}] $sram_height]
set column_upper_y [sram_bottom $band_top $sram_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %.2f mm2" \
    $die_width $die_height $core_width $core_height [expr {$die_width * $die_height / 1e6}]]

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

set sram_right [expr {$west_x + $sram_width}]
set block_right [expr {$block_x + $block_width}]
set core_right [expr {$margin_x + $core_width}]
set middle_right [expr {$middle_x + $sram_width}]

# The channels between the partitions hold no rows, nor does the north strip above the
# rows that serve it. The other strips are rows over their whole height, so that the
# logic of each strip stands next to the SRAM pins that it serves and its repeaters find
# room along the buses that run through it.
set routing_only [list \
    [list [expr {$block_x + $partition_width}] $band_y [expr {$block_x + $partition_width + $partition_channel}] $band_top] \
    [list $block_x [expr {$band_y + $partition_height}] $block_right [expr {$band_y + $partition_height + $partition_channel}]]]
foreach box $routing_only {
    remove_rows $box
}

# The north-south channels beside the block and between the SRAMs of each column and
# row are soft blockages: global placement keeps logic out of them, because cells
# there block the channel's mouth, while repair may still put repeaters on the long
# nets that cross them.
set channels [list \
    [list $sram_right $band_y $block_x $band_top] \
    [list $block_right $band_y $east_x $band_top] \
    [list $west_x [expr {$column_lower_y + $sram_height}] $sram_right $column_upper_y] \
    [list $east_x [expr {$column_lower_y + $sram_height}] $core_right $column_upper_y] \
    [list $sram_right $upper_y $middle_x $upper_top] \
    [list $middle_right $upper_y $east_x $upper_top] \
    [list $sram_right $lower_y $middle_x $lower_top] \
    [list $middle_right $lower_y $east_x $lower_top]]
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

proc group_span {patterns step} {
    set count 0
    foreach pattern $patterns {
        incr count [llength [get_ports $pattern]]
    }
    expr {$count * $step}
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
lassign [dict get $pin_sides east] jobs returns
set east_step 1.36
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
set west_step 1.36
set y [snap [expr {$lower_top + $read_strip / 2 - [group_span [join [dict get $pin_sides west]] $west_step] / 2}] 0.68]
place_group [join [dict get $pin_sides west]] west met3 [expr {$y + 0.34}] $west_step

# scan flops
source flow/lib/scan_swap.tcl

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
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set placeable [expr {$rows - $blocked}]
puts [format "floorplan: placeable %.0f um2, cells %.0f um2 with scan flops, utilization %.1f%%" \
    $placeable $cell_area [expr {100 * $cell_area / $placeable}]]

source flow/$design/power.tcl

report_design_area
save_stage 2_floorplan
