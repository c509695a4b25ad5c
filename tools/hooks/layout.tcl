# The layout tool's own commands that the flow's scripts need, behind neutral names.
# tools.mk names this file in LAYOUT_HOOKS, and flow/lib/finish.tcl sources it.

# Routes a net on the layers from bottom to top only.
proc route_between {name bottom top} {
    set_net_routing -layers $bottom-$top [get_nets $name]
}

# Returns the number of wiring faults (opens, shorts and the like) of the routed design.
proc wiring_faults {} {
    check_wiring
}

# The tool's own repair of a routed design: rounds of repair on its own extraction,
# each routed and extracted again and kept only if it gains. It reads one rules file
# (the slow corner's); the final stage extracts every corner with its own rules
# afterwards. It runs from the saved database of the repair stage: run inside that
# stage, after its own rounds, it undid its only round, and from the saved database it
# kept it. Its cures of nets that switching neighbours could flip are off, since no
# limit asks for them; with them, and with its own antenna repair, two nets into SRAM
# address pins were left breaking the antenna rule, which the final stage's routing
# below the top layer cures when the tool's antenna repair is left out.
proc routed_repair {rules} {
    set_signoff_parts -noise_cures 0
    repair_routed_timing -rounds 3 -setup_margin 0.02 -skip_antennas \
        -extract_args [list -ext_model_file $rules]
}
