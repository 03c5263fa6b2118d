# Final layout, netlist and abstract

source flow/muslin_dru/setup.tcl
set ::clock_tree_built 1
load_stage 5_3_eco
set final $build/final
file mkdir $final

connect_supplies
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v
write_abstract_lef -bloat_occupied_layers $final/$design.lef
write_sdc -map_hpins $final/$design.sdc

# Reports
set reports $build/reports
time_routed_wires $extraction_rules $build/parasitics/final
report_worst_slack -max -digits 3 > $reports/6_final_worst_slack.txt
report_worst_slack -min -digits 3 >> $reports/6_final_worst_slack.txt
report_tns -digits 3 > $reports/6_final_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/6_final_limits.txt
check_antennas -report_file $reports/6_final_antennas.txt
source flow/muslin_dru/utilization.tcl

# Ports whose net meets other cells than one buffer or delay cell
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {$master ne "sg13g2_antennanp"} {
            lappend cells $master
        }
    }
    if {[llength $cells] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [lindex $cells 0]]} {
        lappend unbuffered [$bterm getName]
    }
}
puts "Ports without a buffer of their own: [llength $unbuffered] $unbuffered"
