# Slew at every pin of the clock trees of a final layout, one corner and
# mode a session, against the constraints' clock-path limit

source flow/muslin_dru/setup.tcl
if {[llength $corners] != 1} {
    error "clock slew: CORNERS must name one corner, not '$corners'"
}
set corner [lindex $corners 0]
set mode $::env(SLEW_MODE)
set sdc $::env(SLEW_SDC)

# The limit is read from the constraints' own text.
source flow/muslin_dru/clock_tree.tcl
set limit [clock_path_limit $sdc]
if {$limit eq ""} {
    error "clock slew: $sdc sets no set_max_transition -clock_path"
}

set ::clock_tree_built 1
read_db $build/final/$design.odb
read_sdc $sdc
read_spef -corner $corner $build/final/${design}_$corner.spef

# Tree pins
# Every input and output pin on the nets from the clock ports through
# buffers, inverters, delay cells and clock gates to the clock pins.
set pins [clock_tree_pins]
if {[llength $pins] < 100} {
    error "clock slew: only [llength $pins] tree pins found"
}

# Largest transition, rising or falling, late
set worst 0.0
set worst_pin ""
set over {}
foreach name $pins {
    set pin [get_pins $name]
    set value [get_property $pin slew_max]
    if {![string is double -strict $value] || $value <= 0 || $value > 1e6} {
        error "clock slew: no transition at $name ($value)"
    }
    if {$value > $worst} {
        set worst $value
        set worst_pin $name
    }
    if {$value > $limit} {
        lappend over [format "%-60s %7.3f" $name $value]
    }
}

file mkdir $build/reports
set out [open $build/reports/clock_slew_${mode}_$corner.txt w]
set lines [list \
    "Clock slew of $design, mode $mode, $corner corner: [llength $pins] tree pins, limit $limit ns" \
    [format "largest %.3f ns at %s" $worst $worst_pin] \
    "pins over the limit: [llength $over]" {*}$over]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out
if {[llength $over]} {
    error "clock slew: [llength $over] tree pins over $limit ns in mode $mode at the $corner corner"
}
