# Global routing, repair and antennas

source flow/muslin_dru/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts

set_route_layers

set reports $build/reports
global_route -congestion_report_file $reports/5_congestion.rpt

# Repair on the routed estimate
estimate_parasitics -global_routing
repair_limits -cap_margin $capacitance_margin -slew_margin $slew_margin
repair_timing -setup
if {$global_route_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

connect_supplies
save_stage 5_1_global_route

# Reports
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/5_1_global_route_worst_slack.txt
report_worst_slack -min -digits 3 >> $reports/5_1_global_route_worst_slack.txt
report_tns -digits 3 > $reports/5_1_global_route_tns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/5_1_global_route_setup.txt
check_antennas -report_file $reports/5_1_global_route_antennas.txt
