# Worst setup slack at the slow corner of every data cell of drive 2 and up
#
# CORNERS=slow SLACK_ODB=... SLACK_SPEF=... SLACK_TSV=... $(PNR) flow/muslin_dru/power_slack.tcl
# SLACK_SDC defaults to the func constraints of SDC_FILE.

source flow/muslin_dru/setup.tcl
set ::clock_tree_built 1
read_db $::env(SLACK_ODB)
if {[info exists ::env(SLACK_SDC)]} {
    read_sdc $::env(SLACK_SDC)
} else {
    read_sdc $::env(SDC_FILE)
}
read_spef $::env(SLACK_SPEF)

# Clock buffers drive nets that the tree builder marked as clock nets.
proc drives_clock {inst} {
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Unconstrained pins report a huge slack, written as inf.
set out [open $::env(SLACK_TSV) w]
puts $out "instance\tcell\tsetup_slack_ns"
set count 0
set unconstrained 0
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![regexp {_(2|4|8|16)$} $cell] || [drives_clock $inst]} {
        continue
    }
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {![llength $outputs]} {
        continue
    }
    set worst inf
    foreach pin $outputs {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < 1e20 && ($worst eq "inf" || $slack < $worst)} {
            set worst $slack
        }
    }
    if {$worst eq "inf"} {
        incr unconstrained
    } else {
        set worst [format %.4f $worst]
    }
    puts $out [join [list [string map {\\ {}} [get_full_name $inst]] $cell $worst] \t]
    incr count
}
close $out
puts "power_slack: $count cells of drive 2 and up, $unconstrained unconstrained, in $::env(SLACK_TSV)"
puts "power_slack: worst setup slack [format %.3f [sta::worst_slack -max]] ns"
