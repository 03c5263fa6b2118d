# Clock tree

source flow/muslin_dru/setup.tcl
load_stage 3_place

# IHP's fanout limit of 8 binds the tree too.
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size 8 -balance_levels
repair_clock_nets

# Port budgets follow the tree, so the constraints are read again once it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_values
estimate_parasitics -placement

# Hold into the SRAMs needs a wider margin than between flops.
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement

connect_supplies
save_stage 4_cts
