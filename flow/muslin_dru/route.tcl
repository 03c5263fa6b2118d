# Global and detailed routing

source flow/muslin_dru/setup.tcl
load_stage 4_cts
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_values

# Metal2 is crowded by the cells' pins, so it gets the largest adjustment.
set_global_routing_layer_adjustment Metal1 0.8
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -congestion_report_file $build/reports/5_congestion.rpt
estimate_parasitics -global_routing
repair_timing
repair_antennas
detailed_placement
global_route

detailed_route -output_drc $build/reports/5_route_drc.rpt
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
connect_supplies
save_stage 5_route
