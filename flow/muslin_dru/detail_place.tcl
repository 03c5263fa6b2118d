# Detailed placement

source flow/muslin_dru/setup.tcl
load_stage 3_global_place

# Port buffers
# Every switching port meets a buffer first. buffer_ports leaves out
# scan_en, which is under case analysis, so it gets its buffer by hand.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_en -buffer_name scan_en_port -net_name scan_en_buffered

# Revision B's ECO moves the ready input's buffer, and its sign-off
# configuration names it, so the buffer gets a name of its own.
set ready_net [[[ord::get_db_block] findBTerm m_axis_tready] getNet]
[[lindex [$ready_net getITerms] 0] getInst] rename m_axis_tready_input

estimate_parasitics -placement
repair_limits -cap_margin $capacitance_margin -slew_margin $slew_margin
detailed_placement
improve_placement

# A first timing repair ahead of the clock tree, so that the report shows
# the paths that placement alone cannot mend.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

connect_supplies
save_stage 3_place
write_verilog $build/3_place.v

# Reports
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/3_place_worst_slack.txt
report_wns -digits 3 > $reports/3_place_wns.txt
report_tns -digits 3 > $reports/3_place_tns.txt
report_checks -corner slow -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/3_place_setup.txt
report_design_area > $reports/3_place_area.txt
source flow/muslin_dru/utilization.tcl
