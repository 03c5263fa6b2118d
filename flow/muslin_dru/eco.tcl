# Timing repair on the routed layout

source flow/muslin_dru/setup.tcl
set ::clock_tree_built 1

# Revision B is an ECO on this layout that gives the stream ports larger
# budgets, so the routed repair works to revision B's constraints, which
# hold revision A's and add those budgets.
load_stage 5_2_route $::env(REVB_SDC_FILE)
set reports $build/reports

# Repair on extracted wires
# The repair extracts by itself, for both corners at once, so setup and
# limits are repaired on the slow corner's capacitance and hold on the fast
# corner's, each scaled as sign-off scales it.
use_lef_cut_resistance
repair_routed_setup $routed_setup_margin [corner_rules $extraction_rules slow] -cap_margin $capacitance_margin \
    -slew_margin $slew_margin
repair_routed_hold $hold_margin [corner_rules $extraction_rules fast] -cap_margin $capacitance_margin \
    -slew_margin $slew_margin
connect_supplies
check_placement
save_stage 5_3_eco

# Reports
time_routed_wires $extraction_rules $build/parasitics/5_3_eco
report_worst_slack -max -digits 3 > $reports/5_3_eco_worst_slack.txt
report_worst_slack -min -digits 3 >> $reports/5_3_eco_worst_slack.txt
report_tns -digits 3 > $reports/5_3_eco_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_3_eco_limits.txt
check_antennas -report_file $reports/5_3_eco_antennas.txt
