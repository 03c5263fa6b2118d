# Clock arrivals of a final layout, one corner a session

source flow/muslin_dru/setup.tcl
if {[llength $corners] != 1} {
    error "clock report: CORNERS must name one corner, not '$corners'"
}
set corner [lindex $corners 0]

set ::clock_tree_built 1
read_db $build/final/$design.odb
read_sdc $::env(SDC_FILE)
read_spef -corner $corner $build/final/${design}_$corner.spef

# Groups
# Every register that a clock reaches is counted, spare flops and scan
# lock-up latches among them. The macros' clock pins form a group of their
# own, whichever clock they take.
set macro_pins [get_pins -hierarchical {*/A_CLK */B_CLK}]
set macro_names [lsort [lmap pin $macro_pins {get_full_name $pin}]]

proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[lsearch -sorted $::macro_names [get_full_name $pin]] < 0} {
            lappend pins $pin
        }
    }
    return $pins
}

set groups [list \
    core_clk_registers [register_pins core_clk] \
    axi_clk_registers [register_pins axi_clk] \
    macros $macro_pins]

# Late rising arrivals
# A pin that no clock reaches reads -INF rather than raising an error, so
# anything that is not a plain finite time is taken as missing.
proc late_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "clock report: no late rising arrival at [get_full_name $pin] ($value)"
    }
    return $value
}

proc late_slew {pin} {
    set value [get_property $pin slew_max]
    if {![string is double -strict $value] || $value <= 0 || $value > 1e6} {
        error "clock report: no late transition at [get_full_name $pin] ($value)"
    }
    return $value
}

set lines [list \
    "Clock arrivals of $design at the $corner corner, late rising edge with the constraints' derates, in ns" \
    "Every register that a clock reaches is counted, spare flops and lock-up latches included." \
    "Insertion delay is the mean arrival and skew the spread (max - min) within a group;" \
    "slew is the largest late transition at a clock pin of the group." \
    [format "%-20s %5s %7s %7s %7s %7s %7s" group pins min mean max spread slew]]
foreach {name pins} $groups {
    if {![llength $pins]} {
        error "clock report: no clock pins in group $name"
    }
    set arrivals [lsort -real [lmap pin $pins {late_arrival $pin}]]
    set sum 0.0
    foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    set low [lindex $arrivals 0]
    set high [lindex $arrivals end]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins {late_slew $pin}]]
    lappend lines [format "%-20s %5d %7.3f %7.3f %7.3f %7.3f %7.3f" $name [llength $arrivals] \
        $low [expr {$sum / [llength $arrivals]}] $high [expr {$high - $low}] $slew]
}

file mkdir $build/reports
set out [open $build/reports/clock_tree_$corner.txt w]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out
