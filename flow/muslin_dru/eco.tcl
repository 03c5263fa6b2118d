# Timing repair on the routed layout

source flow/muslin_dru/setup.tcl
set ::clock_tree_built 1
load_stage 5_2_route
set reports $build/reports

# Repair on extracted wires
repair_routed $hold_margin $extraction_rules -cap_margin $capacitance_margin -slew_margin $slew_margin
connect_supplies
check_placement
save_stage 5_3_eco

# Reports
extract_for_timing $extraction_rules
report_worst_slack -max -digits 3 > $reports/5_3_eco_worst_slack.txt
report_worst_slack -min -digits 3 >> $reports/5_3_eco_worst_slack.txt
report_tns -digits 3 > $reports/5_3_eco_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_limits.txt
check_antennas -report_file $reports/5_3_eco_antennas.txt
