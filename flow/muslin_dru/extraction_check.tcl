# Worst setup and hold slack of a routed layout at one corner, with the
# flow's routed-wire timing before release 1.2 (old) or as it is now (new)

source flow/muslin_dru/setup.tcl
set ::clock_tree_built 1
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set_wire_values

# Release 1.1 extracted with the estimates' cut resistance and the kit's
# nominal capacitance at every corner.
if {$::env(CHECK_METHOD) eq "old"} {
    extract_for_timing $extraction_rules
} else {
    time_routed_wires $extraction_rules $::env(CHECK_OUT)
}
set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
set file [open $::env(CHECK_OUT).txt w]
puts $file [format "%s %s setup %.3f hold %.3f" $::env(CHECK_LABEL) $corners $setup $hold]
close $file
