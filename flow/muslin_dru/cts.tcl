# Clock trees

source flow/muslin_dru/setup.tcl
load_stage 3_place
set block [ord::get_db_block]

# Macro clock pins
# The macros get a tree of their own, clocked ahead of the registers, so
# their clock pins stay off the register trees while those are built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
            lappend macro_pins $iterm
            $iterm disconnect
        }
    }
}

# Register trees, within the leaves' fanout limit of 8
build_clock_trees -sink_clustering_size 8 -buf_list $clock_buffers

# A point this far (um) inside a port, from the edge that it lies on
proc inside_port {name distance} {
    set block [ord::get_db_block]
    set box [[$block findBTerm $name] getBBox]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {double([$box xMin]) / $dbu}]
    set y [expr {double([$box yMin]) / $dbu}]
    if {[$box yMin] == [$die yMin]} {
        set y [expr {double([$box yMax]) / $dbu + $distance}]
    } elseif {[$box yMax] == [$die yMax]} {
        set y [expr {$y - $distance}]
    } elseif {[$box xMin] == [$die xMin]} {
        set x [expr {double([$box xMax]) / $dbu + $distance}]
    } else {
        set x [expr {$x - $distance}]
    }
    list $x $y
}

# Macro tree, from the core_clk port beside the register tree's root
set core_net [[$block findBTerm core_clk] getNet]
set macro_net [odb::dbNet_create $block macro_clk]
$macro_net setSigType CLOCK
foreach iterm $macro_pins {
    $iterm connect $macro_net
}
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] macro_clk_root]
[$macro_root findITerm A] connect $core_net
[$macro_root findITerm X] connect $macro_net
set dbu [$block getDbUnitsPerMicron]
$macro_root setLocation {*}[lmap value [inside_port core_clk 20] { expr {round($value * $dbu)} }]
$macro_root setPlacementStatus PLACED
build_clock_trees -sink_clustering_size 8 -buf_list $clock_buffers -clk_nets macro_clk
detailed_placement

# Timing with the trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_values
estimate_parasitics -placement

set macro_clock_pins [get_pins -hierarchical {*/A_CLK */B_CLK}]
set core_registers [all_registers -clock_pins -clock core_clk]
set core_registers [get_pins $core_registers -filter "name == CLK"]
set axi_registers [all_registers -clock_pins -clock axi_clk]

# Late arrival at the slow corner, the latest of the loaded corners
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

# Delay cells ahead of a tree's root, near its port. Each new cell takes the
# size that leaves the smallest error, and cells are added while the tree is
# more than 25 ps short.
proc delay_tree {loads prefix location shortfall} {
    set block [ord::get_db_block]
    set sizes $::clock_delay_cells
    set cells {}
    while {[{*}$shortfall] > 0.025 && [llength $cells] < $::clock_delay_limit} {
        set name ${prefix}[llength $cells]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $loads -buffer_name $name \
                        -net_name ${name}_out -location $location]
        set inst [$block findInst [get_full_name $buffer]]
        set best {}
        foreach size $sizes {
            $inst swapMaster [[ord::get_db] findMaster $size]
            detailed_placement
            estimate_parasitics -placement
            set left [{*}$shortfall]
            if {![llength $best] || abs($left) < abs([lindex $best 1])} {
                set best [list $size $left]
            }
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
        detailed_placement
        estimate_parasitics -placement
        lappend cells [$inst getName]
        set loads [get_full_name [get_pins [$inst getName]/A]]
        puts [format "Clock delay %s: %s, %.3f ns short" [$inst getName] {*}$best]
    }
    return $cells
}

# Clock slew
# Each tree driver with a load past the target is made one size larger, for
# a few rounds, before the roots are delayed and once more after.
proc size_for_slew {target} {
    set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8
                sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4
                sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}
    for {set round 0} {$round < 4} {incr round} {
        set resized {}
        foreach net [clock_tree_nets] {
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
                    set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
                }
            }
            set driver [$net getFirstOutput]
            if {$worst <= $target || $driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $larger $master]} {
                puts [format "Clock slew: %s (%s) drives %.3f ns and has no larger size" [$inst getName] $master $worst]
                continue
            }

            # A larger cell loads its own driver more, which a clock gate,
            # having one size, cannot take.
            set input_driver [[[$inst findITerm A] getNet] getFirstOutput]
            if {$input_driver ne "NULL" && [string match *gcp_* [[[$input_driver getInst] getMaster] getName]]} {
                puts "Clock slew: [$inst getName] is left as it is behind [[$input_driver getInst] getName]"
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
            lappend resized [$inst getName]
        }
        puts "Clock slew, round $round: [llength $resized] drivers sized up for $target ns"
        if {![llength $resized]} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
}

set slew_target 0
if {$clock_slew_share > 0} {
    source flow/muslin_dru/clock_tree.tcl
    set limit [clock_path_limit $::env(SDC_FILE)]
    if {$limit eq ""} {
        error "clock slew: $::env(SDC_FILE) sets no clock-path slew limit"
    }
    set slew_target [expr {$clock_slew_share * $limit}]
    size_for_slew $slew_target
}

# Macro advance
# The registers around the macros are clocked after them, which covers the
# macros' input hold and lengthens reads. Whichever tree comes too early is
# delayed.
proc register_shortfall {} {
    expr {$::macro_advance - ([mean_arrival $::core_registers] - [mean_arrival $::macro_clock_pins])}
}
proc macro_shortfall {} {
    expr {-[register_shortfall]}
}
set core_loads {}
foreach iterm [$core_net getITerms] {
    if {[$iterm getInst] ne $macro_root && [$iterm isInputSignal]} {
        lappend core_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
set delay_cells [delay_tree $core_loads core_clk_delay [inside_port core_clk 15] register_shortfall]
lappend delay_cells {*}[delay_tree [list [$macro_root getName]/A] macro_clk_delay \
                            [inside_port core_clk 15] macro_shortfall]

# axi_clk insertion
# Paths between the clocks are synchronous, so the axi_clk tree ends when the
# core_clk registers' tree does.
proc axi_shortfall {} {
    expr {[mean_arrival $::core_registers] - [mean_arrival $::axi_registers]}
}
set axi_loads {}
foreach iterm [[[$block findBTerm axi_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend axi_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
lappend delay_cells {*}[delay_tree $axi_loads axi_clk_delay [inside_port axi_clk 15] axi_shortfall]

if {$slew_target > 0} {
    size_for_slew $slew_target
}
set_dont_touch $delay_cells

puts [format "Clock arrivals, slow: macros %.3f ns, core_clk registers %.3f ns, axi_clk registers %.3f ns" \
    [mean_arrival $macro_clock_pins] [mean_arrival $core_registers] [mean_arrival $axi_registers]]

# Repair
# Nets of scan_en and the resets get buffer trees here too.
estimate_parasitics -placement
repair_limits -cap_margin $capacitance_margin -slew_margin $slew_margin
repair_timing -setup

# Power recovery
# Cells that repair made larger than their paths need are sized down again,
# as long as every path keeps the floor.
repair_timing -recover_power 100 -setup_margin $recovery_floor
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

connect_supplies
save_stage 4_cts
write_verilog $build/4_cts.v

# Reports
estimate_parasitics -placement
set reports $build/reports
report_worst_slack -max -digits 3 > $reports/4_cts_worst_slack.txt
report_worst_slack -min -digits 3 >> $reports/4_cts_worst_slack.txt
report_tns -digits 3 > $reports/4_cts_tns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/4_cts_setup.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $reports/4_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_limits.txt
source flow/muslin_dru/utilization.tcl
