# Timing ECO on the routed layout

source flow/muslin_dru/setup.tcl
load_stage 5_route
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_values

remove_fillers
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
detailed_route
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
connect_supplies
save_stage 6_eco
