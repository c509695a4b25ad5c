set design pdu_quad
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# libraries and views
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lefs [list $platform/lef/sky130_fd_sc_hd_merged.lef]
set corner_libs [dict create \
    slow [list $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib] \
    typical [list $cell_lib/sky130_fd_sc_hd__tt_025C_1v80.lib] \
    fast [list $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]]
set corners {slow fast}
set rc_rules [dict create \
    slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
    fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set sdc_file constraints/pdu_quad_func.sdc
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2}

# floorplan
set site unithd
set core_utilization 0.60
# Frozen at RTL freeze: the core that 60% of the scan-flop cell area gave then (125,026 um2).
set core_size {457.24 456.96}
set core_aspect_ratio 1.0
set core_margin {4.6 5.44}
set routing_layers met1-met4
set clock_layers met3-met4
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set strap_width 1.6
set strap_pitch 55.2
set max_utilization 0.70

# pins: the west edge group by group from its south end, and the north edge
set pin_sides [dict create \
    west {
        {cor_data[*] cor_keep cor_last cor_valid cor_ready}
        {evt_data[*] evt_keep[*] evt_last evt_valid evt_ready}
        {syn_ready syn_valid syn_last syn_tag[*] syn_data[*]}
    } \
    north {
        {core_clk core_rst_n quadrant[*] rule_enable[*] scan_en scan_mode}
        {scan_in[*] scan_out[*]}
    }]

# scan
set scan_chains {core_clk {0 1 2 3}}
set scan_enable scan_en
set scan_band 20.0
set scan_exclude {}

# placement
set place_density 0.68

# clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16

# repair
set setup_margin 0.05
set hold_margin 0.1

# routing
set layer_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
set diode_cell sky130_fd_sc_hd__diode_2
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
