# laypnr's own commands and options, sourced by the flow's set-up

# Clock trees
# Without a skew limit the tree builder spends skew on timing. Left to time
# data paths, it also deepens the register tree to share more of the clock
# path between launch and capture, which costs buffers on every clock edge
# while setup has margin.
proc build_clock_trees {args} {
    clock_tree_synthesis {*}$args -max_skew 0.1 -no_timing
}

# Limits
# Nets of ports under case analysis (scan_en) are buffered only when asked.
proc repair_limits {args} {
    repair_design {*}$args -case_ports
}

# Parasitics of routed wires for the timer
proc extract_for_timing {rules} {
    extract_parasitics -ext_model_file $rules -for_timing
}

# Setup and limits on extracted wires, rerouted round by round
proc repair_routed_setup {setup_margin rules args} {
    repair_routed_timing -skip_hold -setup_margin $setup_margin -extract_args [list -ext_model_file $rules] \
        -design_args $args
}

# Hold as well
proc repair_routed_hold {hold_margin rules args} {
    repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
        -design_args $args
}
