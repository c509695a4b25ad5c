# core clock
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# test controls
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# boundary
if {![info exists ::env(FLOW_BLOCK_VIEW)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# every port, scan chains included; the top spends up to its own 10 ns port budget and
# a wire across the die, and the partition's paths need far less than the rest
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 20.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 20.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
