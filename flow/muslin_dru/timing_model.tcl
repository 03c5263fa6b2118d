# Liberty view and parasitics of the routed block, one corner a session

source flow/muslin_dru/setup.tcl

# The database keeps the cut resistance of the placement estimates
# (set_wire_values), a tenth of the technology LEF's, which sign-off extracts
# with. Read it here, before the database replaces the technology.
set cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set cut_resistance [$layer getName] [$layer getResistance]
    }
}

set ::clock_tree_built 1
read_db $build/final/$design.odb
dict for {name ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
read_sdc $::env(MODEL_SDC)
extract_for_timing $extraction_rules

# Sign-off times each corner on the kit's nominal rules with the capacitance
# scaled by corner, so the views and the SPEF hand-off are too. The scale
# goes into the SPEF's capacitance unit.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
set spef $build/final/${design}_$corners.spef
write_spef $spef
set file [open $spef]
set text [read $file]
close $file
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $capacitance_scale $corners] PF" text]} {
    error "timing_model: no C_UNIT in $spef"
}
set file [open $spef w]
puts -nonewline $file $text
close $file
read_spef $spef

write_timing_model -corner $corners -library_name ${design}_$corners $build/final/${design}_$corners.lib
