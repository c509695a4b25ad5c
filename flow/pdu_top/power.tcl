# supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$} -power
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$} -ground
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and met4 straps serve the rows. The met5 straps cross the whole die east to
# west, over partitions and SRAMs alike, and end in the supply pins at both edges.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_strap_width -pitch $met4_strap_pitch \
    -spacing [expr {$met4_strap_pitch / 2 - $met4_strap_width}] -offset [expr {$met4_strap_pitch / 4}]
add_pdn_stripe -grid core -layer met5 -width $met5_strap_width -pitch $met5_strap_pitch \
    -spacing [expr {$met5_strap_pitch / 2 - $met5_strap_width}] -offset [expr {$met5_strap_pitch / 4}] \
    -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# the partitions' met4 straps and the SRAMs' met4 supply pins join the met5 straps
define_pdn_grid -name partitions -macro -cells pdu_quad -grid_over_boundary
add_pdn_connect -grid partitions -layers {met4 met5}
define_pdn_grid -name srams -macro -cells $sram -grid_over_pg_pins
add_pdn_connect -grid srams -layers {met4 met5}
pdngen -dont_add_pins

# supply pins: the met5 straps' ends at the west and east die edges
set pin_length [ord::microns_to_dbu 10.0]
set die [[ord::get_db_block] getDieArea]
set met5 [[[ord::get_db] getTech] findLayer met5]
foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    set term [odb::dbBTerm_create $net $name]
    $term setSpecial
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    set ends 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] ne $met5 || [$box getDX] < [$box getDY]} {
                continue
            }
            foreach {edge x1 x2} [list west [$die xMin] [expr {[$die xMin] + $pin_length}] \
                    east [expr {[$die xMax] - $pin_length}] [$die xMax]] {
                if {($edge eq "west" && [$box xMin] > [$die xMin]) || ($edge eq "east" && [$box xMax] < [$die xMax])} {
                    continue
                }
                set pin [odb::dbBPin_create $term]
                odb::dbBox_create $pin $met5 $x1 [$box yMin] $x2 [$box yMax]
                $pin setPlacementStatus FIRM
                incr ends
            }
        }
    }
    puts "power: $name has $ends supply pins on met5 strap ends"
}
