# Detailed routing

source flow/muslin_dru/setup.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route
set reports $build/reports

# The saved stage keeps no guides, so the nets are routed globally again.
set_route_layers
global_route -congestion_report_file $reports/5_2_congestion.rpt

# Fill cells go in ahead of the router. Decap cells break M1.b.
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement

detailed_route -output_drc $reports/5_2_route_drc.rpt

save_stage 5_2_route

# Reports
time_routed_wires $extraction_rules $build/parasitics/5_2_route
report_worst_slack -max -digits 3 > $reports/5_2_route_worst_slack.txt
report_worst_slack -min -digits 3 >> $reports/5_2_route_worst_slack.txt
report_tns -digits 3 > $reports/5_2_route_tns.txt
check_antennas -report_file $reports/5_2_route_antennas.txt
