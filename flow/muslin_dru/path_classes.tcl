# Worst setup slack by path class of a saved stage, at the slow corner
#
# REPORT_STAGE names the stage (3_place, 4_cts, 5_1_global_route, 5_3_eco or
# final/NAME). Placement stages are timed on placement estimates, the global
# route on its own estimates, routed stages on extracted wires. Each path
# ending at a register or port goes into the first class that it matches;
# the table gives each class's worst slack, its count of failing endpoints
# and its worst path's ends, and a second file each class's worst path in
# full.

source flow/muslin_dru/setup.tcl
set stage $::env(REPORT_STAGE)
set ::clock_tree_built [expr {![string match 3_* $stage] && ![string match 2_* $stage]}]
read_db $build/$stage.odb
read_sdc $::env(SDC_FILE)
set_wire_values
if {$stage eq "5_1_global_route"} {
    # As the stage saw it: its global routes, timed on their estimates
    set_route_layers
    global_route
    estimate_parasitics -global_routing
} elseif {[string match 5_* $stage] || [string match final* $stage]} {
    time_routed_wires $extraction_rules $build/parasitics/classes_[string map {/ _} $stage]
} else {
    estimate_parasitics -placement
}

# Classes: name, then a test on the start and end names and the start's cell
set classes {
    {sampler select}         {[string match u_sampler.slot_3* $from] && [string match u_sampler.smp_depth* $to]}
    {macro outputs}          {[string match RM_IHPSG13_* $from_cell]}
    {AXI4-Lite}              {[string match s_axil_* $from] || [string match s_axil_* $to]
                              || $from_clock eq "axi_clk" || $to_clock eq "axi_clk"}
    {port paths}             {$from_port || $to_port}
    {shift buffer loop}      {[string match u_forward_shift.* $from] && [string match u_forward_shift.* $to]}
    {line drain}             {[string match u_line_drain.* $from] || [string match u_line_drain.* $to]}
    {sampler other}          {[string match u_sampler.* $from] || [string match u_sampler.* $to]}
    {other}                  {1}
}

set worst {}
set failing {}
set ends {}
set objects {}
set count 0

# Keeps a path as its class's worst if it is worse than the one kept
proc note_path {class slack start end} {
    if {![dict exists $::worst $class] || $slack < [dict get $::worst $class]} {
        dict set ::worst $class $slack
        dict set ::ends $class "[get_full_name $start] -> [get_full_name $end]"
        dict set ::objects $class [list $start $end]
    }
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -corner slow] {
    incr count
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set from [get_full_name $start]
    set to [get_full_name $end]
    set from_port [expr {![string match */* $from]}]
    set to_port [expr {![string match */* $to]}]
    set from_cell ""
    if {!$from_port} {
        set from_cell [get_property [get_cells -of_objects $start] ref_name]
    }
    set from_clock [get_full_name [get_property $path_end startpoint_clock]]
    set to_clock [get_full_name [get_property $path_end endpoint_clock]]
    set slack [get_property $path_end slack]
    foreach {class test} $classes {
        if $test {
            break
        }
    }
    note_path $class $slack $start $end
    if {$slack < 0} {
        dict incr failing $class
    }
}
if {$count == 0} {
    error "path_classes: no paths found"
}

# An endpoint counts with its worst path only, so the sampler's select from
# slot_3 into smp_depth, whose endpoints other paths also reach, is found by
# a query of its own.
set select [find_timing_paths -path_delay max -corner slow -group_path_count 1 \
                -from [get_pins -hierarchical u_sampler.slot_3*/CLK] -to [get_pins -hierarchical u_sampler.smp_depth*/D]]
if {![llength $select]} {
    error "path_classes: no path from u_sampler.slot_3 into u_sampler.smp_depth"
}
set path_end [lindex $select 0]
note_path {sampler select} [get_property $path_end slack] [get_property $path_end startpoint] \
    [get_property $path_end endpoint]

set name [string map {/ _} $stage]
set out [open $build/reports/path_classes_$name.txt w]
set header [format "%-20s %9s %8s  %s" class "slack ns" failing "worst path"]
puts $header
puts $out $header
foreach {class test} $classes {
    if {![dict exists $worst $class]} {
        set line [format "%-20s %9s %8s  %s" $class none 0 ""]
    } else {
        set fails 0
        if {[dict exists $failing $class]} {
            set fails [dict get $failing $class]
        }
        set line [format "%-20s %9.3f %8d  %s" $class [dict get $worst $class] $fails [dict get $ends $class]]
    }
    puts $line
    puts $out $line
}
close $out

# The worst path of each class in full
set paths $build/reports/path_classes_${name}_paths.txt
file delete $paths
foreach {class test} $classes {
    if {[dict exists $objects $class]} {
        lassign [dict get $objects $class] start end
        set out [open $paths a]
        puts $out "Class: $class"
        close $out
        report_checks -from $start -to $end -corner slow -path_delay max -format full_clock_expanded \
            -fields {slew capacitance fanout} -digits 3 >> $paths
    }
}
