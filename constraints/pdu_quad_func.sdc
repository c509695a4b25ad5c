# core clock
create_clock -name core_clk -period 9.09 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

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
# The block's timing views are written without input drivers, because the top's own
# nets drive these pins.
if {![info exists ::env(FLOW_BLOCK_VIEW)]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Each budget lies between the time that the top spends outside the partition in its four
# placements and the time that the partition leaves, with room on both sides; the figures
# behind them are in the floorplan document, Port budgets.

# rows from the distributor
set row_control [get_ports {syn_valid syn_last}]
set_input_delay {*}$outside -max 3.8 $row_control
set_input_delay {*}$outside -min 0.0 $row_control
set rows [get_ports {syn_tag[*] syn_data[*]}]
set_input_delay {*}$outside -max 5.2 $rows
set_input_delay {*}$outside -min 0.0 $rows
set_output_delay {*}$outside -max 4.5 [get_ports syn_ready]
set_output_delay {*}$outside -min 0.0 [get_ports syn_ready]

# residual events to the merge network
set events [get_ports {evt_valid evt_keep[*] evt_data[*] evt_last}]
set_output_delay {*}$outside -max 6.6 $events
set_output_delay {*}$outside -min 0.0 $events
set_input_delay {*}$outside -max 4.0 [get_ports evt_ready]
set_input_delay {*}$outside -min 0.0 [get_ports evt_ready]

# local corrections to the reorder
set corrections [get_ports {cor_valid cor_keep cor_data[*] cor_last}]
set_output_delay {*}$outside -max 6.8 $corrections
set_output_delay {*}$outside -min 0.0 $corrections
set_input_delay {*}$outside -max 4.0 [get_ports cor_ready]
set_input_delay {*}$outside -min 0.0 [get_ports cor_ready]

# control and reset; the top ties quadrant to a constant
set control [get_ports {core_rst_n rule_enable[*]}]
set_input_delay {*}$outside -max 5.8 $control
set_input_delay {*}$outside -min 0.0 $control
set_input_delay {*}$outside -max 3.0 [get_ports {quadrant[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {quadrant[*]}]

# scan, each chain with a stage register at the top on either side
set scan [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 5.0 $scan
set_input_delay {*}$outside -min 0.0 $scan
set_output_delay {*}$outside -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
