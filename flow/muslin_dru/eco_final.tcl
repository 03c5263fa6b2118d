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

# Setup and hold of the paths through each spare taken
set file [open $reports/eco_paths.txt w]
set mapping [open $reports/eco_mapping.txt]
foreach line [split [string trim [read $mapping]] "\n"] {
    lassign $line name master
    set output [expr {[string match *sdfrbp* $master] ? "Q_N" : [string match {*_mux2_*} $master] || [string match {*_buf_*} $master] || [string match {*_xor2_*} $master] ? "X" : "Y"}]
    set slacks {}
    foreach type {max min} {
        set path [lindex [find_timing_paths -through [get_pins $name/$output] -path_delay $type -sort_by_slack] 0]
        lappend slacks [expr {$path eq "" ? "untimed" : [format %.3f [get_property $path slack]]}]
    }
    puts $file [format "%-30s %-4s setup %7s hold %7s" $name $output {*}$slacks]
}
close $mapping
close $file
