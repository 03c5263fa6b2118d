# Final layout of a metal-only change, from the spliced DEF

source flow/muslin_dru/setup.tcl
set ::clock_tree_built 1
read_def $build/eco_spliced.def
read_sdc $::env(SDC_FILE)
set_wire_values
set reports $build/reports
set final $build/final
file mkdir $final

write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v
write_sdc -map_hpins $final/$design.sdc

# Reports
time_routed_wires $extraction_rules $build/parasitics/eco_final
report_worst_slack -max -digits 3 > $reports/eco_final_worst_slack.txt
report_worst_slack -min -digits 3 >> $reports/eco_final_worst_slack.txt
report_tns -digits 3 > $reports/eco_final_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/eco_final_limits.txt
check_antennas -report_file $reports/eco_final_antennas.txt

# The spare flops taken, setup and hold at their D pins
set file [open $reports/eco_paths.txt w]
set mapping [open $reports/eco_mapping.txt]
foreach line [split [string trim [read $mapping]] "\n"] {
    lassign $line name master
    if {[string match *sdfrbp* $master]} {
        foreach type {max min} {
            set path [lindex [find_timing_paths -to [get_pins $name/D] -path_delay $type] 0]
            puts $file [format "%-30s D %s slack %7.3f ns" $name $type [get_property $path slack]]
        }
    }
}
close $mapping
close $file
