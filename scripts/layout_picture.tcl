# the routed layout of a level as a small PNG: openroad -exit scripts/layout_picture.tcl
# with LEVEL, BUILD and OUT in the environment, and RESOLUTION (um a pixel, 4 by default)
set build $::env(BUILD)
set level $::env(LEVEL)

read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
if {$level eq "pdu_top"} {
    read_lef $build/pdu_quad/pdu_quad.lef
}
read_def $build/$level/6_final.def

gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible true
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 4.0}]
save_image -resolution $resolution $::env(OUT)
