set design pdu_top
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set build [expr {[info exists ::env(RESULTS_DIR)] ? [file dirname $::env(RESULTS_DIR)] : "build"}]

# libraries and views
# The SRAM's views are run-time copies: its LEF with an antenna gate area on each
# input, and its typical Liberty without the 0.04 ns pin slew limit.
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lib $build/views/${sram}_TT_1p8V_25C.lib
set block_views {pdu_quad}
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lefs [list $platform/lef/sky130_fd_sc_hd_merged.lef $build/views/$sram.lef $build/pdu_quad/pdu_quad.lef]
set corner_libs [dict create \
    slow [list $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_lib $build/pdu_quad/pdu_quad_slow.lib] \
    typical [list $cell_lib/sky130_fd_sc_hd__tt_025C_1v80.lib $sram_lib $build/pdu_quad/pdu_quad_typical.lib] \
    fast [list $cell_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_lib $build/pdu_quad/pdu_quad_fast.lib]]
set corners {slow fast}
set rc_rules [dict create \
    slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
    fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set sdc_file constraints/pdu_top_func.sdc
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2}

# floorplan
set site unithd
set routing_layers met1-met5
set clock_layers met3-met5
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set max_utilization 0.70

# outline in um, with each strip and channel sized in the floorplan document
set die_margin {20.24 10.88}
set partition_channel 20.24
set west_channel 193.2
set east_channel 193.2
set north_strip 97.92
set merge_strip 190.4
set read_strip 136.0
set south_strip 97.92

# The north strip serves the distributor over the block and the read ports of u_bin0
# and u_bin2 over the columns; above these rows it is a routing band, so that no logic
# of the merge strip drifts there through the channels.
set north_rows 48.96
set column_rows 10.88

set macro_halo 5.0

# Each SRAM has a slot and an orientation. Its read port (top and right edges at R0)
# faces a strip where the read data is caught, and its write port the merge strip or
# the channel that feeds it.
set sram_slots [dict create \
    u_bin0 {west_upper MY} \
    u_bin1 {west_lower R180} \
    u_bin2 {east_upper R0} \
    u_bin3 {east_lower MX} \
    u_bin4 {upper_west MX} \
    u_bin5 {upper_middle MX} \
    u_queue {upper_east MX} \
    u_bin6 {lower_west R0} \
    u_bin7 {lower_middle R0} \
    u_reorder {lower_east R0}]
set partition_orientations [dict create u_quad_nw R0 u_quad_ne MY u_quad_sw MX u_quad_se R180]
set macro_orientations {
    u_quad_nw R0 u_quad_ne MY u_quad_sw MX u_quad_se R180
    u_bin0* MY u_bin1* R180 u_bin2* R0 u_bin3* MX u_bin4* MX u_bin5* MX u_queue* MX
    u_bin6* R0 u_bin7* R0 u_reorder* R0
}

# pins, each group at its place on its side
set pin_sides [dict create \
    north {
        {n_syn_valid n_syn_last n_syn_ready n_syn_data[*]}
        {core_clk core_rst_n scan_en scan_mode scan_in[?] scan_in[1?] scan_out[?] scan_out[1?]}
    } \
    east {
        {e_job_valid e_job_ready e_job_data[*]}
        {e_cor_valid e_cor_ready e_cor_data[*]}
    } \
    south {
        {s_cor_valid s_cor_ready s_cor_data[*]}
    } \
    west {
        {ring_clk ring_rst_n w_rin_valid w_rin_ready w_rin_data[*] w_rout_valid w_rout_ready w_rout_data[*]}
        {scan_in[20] scan_out[20]}
    }]

# power grid
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 55.2
set met5_strap_width 3.2
set met5_strap_pitch 54.4

# scan chains 16 to 19 hold the core domain's own flops and chain 20 the ring domain's
set scan_chains {core_clk {16 17 18 19} ring_clk {20}}
set scan_enable scan_en
set scan_band 20.0
set scan_exclude {scan_in_stage* scan_out_stage*}

# placement
set place_density 0.62

# The east registers, which placement would otherwise leave beside the dispatcher and the
# reorder's lookups, up to 1.2 mm from their pins, are set beside the pins before global
# placement. The returns land in an input register with no logic in front, which draws
# nothing after it; the landing registers behind it, held there on an earlier RTL, drew
# the reorder's return logic into the south strip and global routing failed.
set port_registers {e_job_valid e_job_data* e_cor_ready e_cor_valid e_cor_data*}
set port_register_inset 2.0
set port_register_depth 40.0

# clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16

# repair; on the routed database only real hold misses are repaired, since the
# margin that placement keeps for routing is spent by then
set setup_margin 0.05
set hold_margin 0.1
set route_repair 1
set route_repair_rounds 6
set clock_pin_slew_slow 0.22
set clock_net_slew_slow 0.4
set clock_skew_buffer sky130_fd_sc_hd__clkbuf_4
# A skew buffer (clkbuf_4 before one to three clock pins) adds 0.20 to 0.25 ns at ss,
# so a register whose launched paths keep 0.3 ns still keeps some after it. At 0.4 the
# returns' landing register that arrives 0.6 ns before the mean kept no later clock
# (run top-rcx: 0.33 ns in hand on its launched path, -0.057 ns flat on its input).
set clock_skew_room 0.3
# Flat timing reads input paths about 0.1 ns worse than the top alone, whose budgets count
# from a reference register at the top's mean arrival rather than over both levels (run
# top-reorder-2: returns' landing registers +0.036 ns alone, -0.065 ns flat), so a
# capture register with less than this in hand gets the later clock as well.
set clock_skew_margin 0.15
# Capture registers of paths from the partitions' outputs get the later clock as well
# where the top takes more than this less than the partition's output budget.
set partition_budget_sdc constraints/pdu_quad_func.sdc
# Port registers stay within the specification's 0.5 ns of the mean clock arrival, less
# 0.05 ns, with one more skew buffer counted at its most (0.25 ns at ss).
set port_skew_limit 0.45
# The row wire into u_quad_ne/syn_data[3] ran 618 times the gate area on met3, which
# sign-off's antenna check counts against the partition's gate although its abstract
# places the gate on met4 (run top-rcx-3); it is routed on met4 and met5.
set block_pin_layers {{u_quad_ne/syn_data[3]} met4-met5}
set skew_buffer_delay 0.25
set budget_skew_margin 0.05
set block_balance flow/pdu_top/balance.tcl
set route_setup_margin 0.1
set route_hold_margin 0.0
set route_slew_margin 5
set final_slew_limit 0.5
set final_slew_margin 0.01
set final_slew_layers met4-met5
set final_tie_cell sky130_fd_sc_hd__conb_1

# routing; the top's long routes round the SRAM rows get slew and load repaired again
# on the global routes
set grt_repair_design 1
set layer_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15 met5 0.1}
set diode_cell sky130_fd_sc_hd__diode_2
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
