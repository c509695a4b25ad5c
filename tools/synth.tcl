set design $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(REPORTS_DIR)

set_thread_count $::env(NUM_THREADS)

# delay cells only suit hold repair, and scan flops, latches and clock gates come
# from layout or from the RTL alone
set dont_use {
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# libraries, slow corner first
read_liberty -dont_use $dont_use $::env(SLOW_LIB)
foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)

# registers as written
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# rtl
set blackboxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend blackboxes -blackbox $module
}
read_rtl -top $design {*}$blackboxes {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# instantiated clock gates
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"] {
    set_dont_touch $gate
}

# stages guide the equivalence check
synthesize -stages [file dirname $netlist]/synth_stages
report_results > $reports/1_synth.rpt
report_cell_usage > $reports/1_synth.cells.rpt
report_estimate > $reports/1_synth.estimate.rpt
report_checks -path_count 20 > $reports/1_synth.paths.rpt
write_register_record $reports/1_synth.registers.tsv
write_netlist $netlist
