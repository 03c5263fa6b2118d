# Port slack of the block's Liberty model in a wrapper, under the func budgets

source flow/muslin_dru/setup.tcl
read_liberty -corner $corners $::env(MODEL_LIB)
read_lef $::env(MODEL_LEF)
read_verilog $::env(MODEL_WRAPPER)
link_design ${design}_wrapper

# Reference latencies
# Sign-off counts each port budget from a register's clock pin, and its
# sta.tsv gives that pin's latency as the mean of the early and late arrival.
set latency {}
set facts [open $::env(SIGNOFF_TSV)]
while {[gets $facts line] >= 0} {
    set words [split $line \t]
    if {[lindex $words 0] ne "reference"} {
        continue
    }
    lassign [lrange $words 1 3] clock pin time
    if {[dict exists $latency $clock] && [dict get $latency $clock] != $time} {
        error "model_check: sign-off counts $clock from more than one pin"
    }
    dict set latency $clock $time
}
close $facts

# Budgets and derates, held back until the SDC is read
set held {}
foreach command {set_input_delay set_output_delay} {
    rename $command ${command}_held
    proc $command {args} "lappend ::held \[list $command \$args\]"
}
set derates {}
rename set_timing_derate set_timing_derate_held
proc set_timing_derate {args} {
    set side [expr {"-early" in $args ? "early" : "late"}]
    foreach kind {-cell_delay -net_delay} {
        if {$kind in $args} {
            dict set ::derates $side$kind [lsearch -inline -regexp $args {^[0-9.]+$}]
        }
    }
    set_timing_derate_held {*}$args
}

# The block has no tree here, so ::clock_tree_built stays unset and the
# budgets come without a reference pin. The model holds no uncertainty, and
# the derates only in its setup and hold arcs, so the SDC's uncertainties
# stay and its derates reach the clock-to-output arcs and the port drivers.
source $::env(FUNC_SDC)

# Sign-off times a max path from the reference pin's late arrival and a min
# path from its early one. With one derate on every cell and wire of the
# tree, each is the mean scaled by its derate over the average derate.
foreach side {early late} {
    if {![dict exists $derates $side-cell_delay] || ![dict exists $derates $side-net_delay]
        || [dict get $derates $side-cell_delay] != [dict get $derates $side-net_delay]} {
        error "model_check: the SDC needs one $side derate on cells and wires: $derates"
    }
}
set early [dict get $derates early-cell_delay]
set late [dict get $derates late-cell_delay]
set share(-min) [expr {2 * $early / ($early + $late)}]
set share(-max) [expr {2 * $late / ($early + $late)}]

foreach call $held {
    lassign $call command arguments
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    if {![dict exists $latency $clock]} {
        error "model_check: sign-off gives no reference latency for $clock"
    }
    set side [lsearch -inline -regexp $arguments {^-(max|min)$}]
    if {$side eq ""} {
        error "model_check: $command $arguments gives no -max or -min"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    set at [lsearch -regexp $arguments {^-?[0-9.]+$}]
    lset arguments $at [expr {[lindex $arguments $at] + $sign * $share($side) * [dict get $latency $clock]}]
    ${command}_held {*}$arguments
}

# The func SDC drives the clock ports from a cell too, and sign-off's
# latencies hold that stage, so the clocks propagate over the port nets.
set_propagated_clock [all_clocks]

# Worst slack of each port
set out [open $::env(MODEL_SLACK) w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set way [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        set worst ""
        foreach end [find_timing_paths $way $port -path_delay $side -group_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        puts $out [join [list $name $direction $side $worst] \t]
    }
}
close $out
