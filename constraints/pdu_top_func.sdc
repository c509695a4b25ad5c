# clocks
create_clock -name core_clk -period 9.09 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM has only a typical view, so its own delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# test controls
# Functional mode holds scan and test mode off. Layout leaves them free, so that the
# flow also repairs hold on the shift paths and buffers scan_en.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
} else {
    # Both are constant in every sign-off mode; the flow leaves them free only so that
    # the shift paths get hold repair and scan_en gets its buffer tree.
    set_false_path -from [get_ports {scan_en scan_mode}]
}

# boundary
# No cell meets the SRAM address and mask pins' own limit of 0.04 ns, so the design
# is held to 0.5 ns and those pins are listed as macro pins for sign-off.
set_max_transition 0.5 [current_design]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# north: syndrome beats
set north [get_ports {n_syn_valid n_syn_last n_syn_data[*]}]
set_input_delay {*}$core -max 4.0 $north
set_input_delay {*}$core -min 0.0 $north
set_output_delay {*}$core -max 4.0 [get_ports n_syn_ready]
set_output_delay {*}$core -min 0.0 [get_ports n_syn_ready]

# east: jobs out, corrections back
set east_in [get_ports {e_job_ready e_cor_valid e_cor_data[*]}]
set east_out [get_ports {e_job_valid e_job_data[*] e_cor_ready}]
set_input_delay {*}$core -max 5.9 $east_in
set_input_delay {*}$core -min 0.0 $east_in
set_output_delay {*}$core -max 5.9 $east_out
set_output_delay {*}$core -min 0.0 $east_out

# south: released corrections
set south [get_ports {s_cor_valid s_cor_data[*]}]
set_output_delay {*}$core -max 4.5 $south
set_output_delay {*}$core -min 0.0 $south
set_input_delay {*}$core -max 4.5 [get_ports s_cor_ready]
set_input_delay {*}$core -min 0.0 [get_ports s_cor_ready]

# west: register ring
set west_in [get_ports {w_rin_valid w_rin_data[*] w_rout_ready}]
set west_out [get_ports {w_rin_ready w_rout_valid w_rout_data[*]}]
set_input_delay {*}$ring -max 20.0 $west_in
set_input_delay {*}$ring -min 0.0 $west_in
set_output_delay {*}$ring -max 20.0 $west_out
set_output_delay {*}$ring -min 0.0 $west_out

# scan
# Chains 0 to 19 shift on core_clk, chain 20 on ring_clk.
set core_chains {}
for {set i 0} {$i < 20} {incr i} { lappend core_chains $i }
set core_scan_in [get_ports [lmap i $core_chains { string cat scan_in\[$i\] }]]
set core_scan_out [get_ports [lmap i $core_chains { string cat scan_out\[$i\] }]]
set scan_controls [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 4.5 $scan_controls
set_input_delay {*}$core -min 0.0 $scan_controls
set_input_delay {*}$core -max 4.5 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 4.5 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 4.5 [get_ports {scan_in[20]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring -max 4.5 [get_ports {scan_out[20]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[20]}]

# resets
# Both resets are asynchronous and each is released through its own synchronizer, so
# its path is bounded below a core period and has no hold check.
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring 0.0 [get_ports ring_rst_n]
set_max_delay 9.0 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# crossings
# The clocks are asynchronous and every crossing passes a two-flop synchronizer or a
# handshake behind one, so paths between them are bounded below a core period and have
# no hold check.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
