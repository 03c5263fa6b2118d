# Slack and clock arrivals of a saved stage, one mode and corner a session

source flow/muslin_dru/setup.tcl
set ::clock_tree_built 1
read_db $build/$::env(REPORT_STAGE).odb
read_sdc $::env(REPORT_SDC)
set_wire_values
if {[string match *route* $::env(REPORT_STAGE)] || [string match final* $::env(REPORT_STAGE)]} {
    time_routed_wires $extraction_rules $build/parasitics/report_[string map {/ _} $::env(REPORT_STAGE)]_$::env(REPORT_MODE)
} else {
    estimate_parasitics -placement
}

proc summary {values} {
    if {![llength $values]} {
        return "none"
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    format "%4d pins, %.3f to %.3f ns, mean %.3f ns" [llength $values] \
        [lindex $values 0] [lindex $values end] [expr {$sum / [llength $values]}]
}

set name [string map {/ _} $::env(REPORT_STAGE)]_$::env(REPORT_MODE)_$corners
set out [open $build/reports/$name.txt w]
set lines [list \
    [format "%s %s setup: WNS %.3f ns, TNS %.3f ns" $::env(REPORT_MODE) $corners \
        [sta::worst_slack -max] [sta::total_negative_slack -max]] \
    [format "%s %s hold: worst %.3f ns, TNS %.3f ns" $::env(REPORT_MODE) $corners \
        [sta::worst_slack -min] [sta::total_negative_slack -min]]]

# Late clock arrivals, macros apart
foreach clock {core_clk axi_clk} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend macros $arrival
        } else {
            lappend registers $arrival
        }
    }
    lappend lines "$clock registers: [summary $registers]"
    if {[llength $macros]} {
        lappend lines "$clock macros:    [summary $macros]"
    }
}
foreach line $lines {
    puts $line
    puts $out $line
}
close $out
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $build/reports/${name}_hold.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $build/reports/${name}_setup.txt
