# clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The SRAM has only a typical view, so its own delays take 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# test controls
# Shift mode: every scan flop takes its scan input, every clock gate is open and the
# reset synchronizers hold their resets released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# boundary
# No cell meets the SRAM address and mask pins' own limit of 0.04 ns, so the design
# is held to 0.5 ns and those pins are listed as macro pins for sign-off.
set_max_transition 0.5 [current_design]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# core-domain ports, scan chains 0 to 19 included
set core_chains {}
for {set i 0} {$i < 20} {incr i} { lappend core_chains $i }
set core_in [get_ports [concat {n_syn_valid n_syn_last n_syn_data[*] e_job_ready e_cor_valid e_cor_data[*]
    s_cor_ready scan_en scan_mode core_rst_n} [lmap i $core_chains { string cat scan_in\[$i\] }]]]
set core_out [get_ports [concat {n_syn_ready e_job_valid e_job_data[*] e_cor_ready s_cor_valid s_cor_data[*]} \
    [lmap i $core_chains { string cat scan_out\[$i\] }]]]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# ring-domain ports, scan chain 20 included
set ring_in [get_ports {w_rin_valid w_rin_data[*] w_rout_ready ring_rst_n scan_in[20]}]
set ring_out [get_ports {w_rin_ready w_rout_valid w_rout_data[*] scan_out[20]}]
set_input_delay {*}$ring -max 10.0 $ring_in
set_input_delay {*}$ring -min 0.0 $ring_in
set_output_delay {*}$ring -max 10.0 $ring_out
set_output_delay {*}$ring -min 0.0 $ring_out

# crossings
# The clocks stay asynchronous in shift, and chains never cross between them, so the
# paths between them keep the functional bound and have no hold check.
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 9.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
