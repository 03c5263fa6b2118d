# Spare cell groups
#
# Placed after the first global placement, where the units' registers show
# where each unit lies. The groups are FIRM, so that no later step moves
# them, and their gates and tie cells are dont_touch, so that no repair
# resizes or uses them. Flops stay free for the tree builder, which refuses
# dont_touch sinks.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Channels between the row buffer's facing macros
# Its buses run there, so no group goes in.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $spare_channel_master} {
        lappend macros [$inst getBBox]
    }
}
set channel_floor [expr {round(($::env(MACRO_CHANNEL_UM) - 1) * $dbu)}]
set channel_limit [expr {round(($::env(MACRO_CHANNEL_UM) + 1) * $dbu)}]
set channels {}
foreach lower $macros {
    foreach upper $macros {
        set gap [expr {[$upper yMin] - [$lower yMax]}]
        set x0 [expr {max([$lower xMin], [$upper xMin])}]
        set x1 [expr {min([$lower xMax], [$upper xMax])}]
        if {$gap >= $channel_floor && $gap <= $channel_limit && $x1 > $x0} {
            lappend channels [list $x0 [$lower yMax] $x1 [$upper yMin]]
        }
    }
}
puts "Spares: [llength $channels] macro channels kept free"

# Free stretches of each row: the row less channels and groups placed so far
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [$row getSite]]
}

proc row_gaps {row taken} {
    lassign $row x0 y0 x1 y1
    set cuts {}
    foreach box [concat $::channels $taken] {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $y1 && $by1 > $y0 && $bx0 < $x1 && $bx1 > $x0} {
            lappend cuts [list $bx0 $bx1]
        }
    }
    set gaps {}
    set from $x0
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut c0 c1
        if {$c0 > $from} {
            lappend gaps [list $from $c0]
        }
        set from [expr {max($from, $c1)}]
    }
    if {$from < $x1} {
        lappend gaps [list $from $x1]
    }
    return $gaps
}

# The masters of one group, widest first
proc group_masters {flops} {
    set masters {}
    for {set i 0} {$i < $flops} {incr i} {
        lappend masters $::env(SCAN_FLOP)
    }
    dict for {name count} $::spare_gates {
        for {set i 0} {$i < $count} {incr i} {
            lappend masters $name
        }
    }
    lappend masters sg13g2_tielo sg13g2_tiehi
    return $masters
}

proc masters_width {masters} {
    set width 0
    foreach name $masters {
        incr width [[$::db findMaster $name] getWidth]
    }
    return $width
}

# Nearest free stretch to a point that holds the width, as {x y row}
proc free_place {x y width} {
    set best {}
    set best_cost {}
    foreach row $::rows {
        lassign $row x0 y0 x1 y1 orient site
        set dy [expr {abs($y0 - $y)}]
        if {$best_cost ne "" && $dy >= $best_cost} {
            continue
        }
        set pitch [$site getWidth]
        foreach gap [row_gaps $row $::taken] {
            lassign $gap g0 g1
            if {$g1 - $g0 < $width} {
                continue
            }
            set px [expr {min(max($x - $width / 2, $g0), $g1 - $width)}]
            set px [expr {$x0 + (($px - $x0 + $pitch - 1) / $pitch) * $pitch}]
            if {$px + $width > $g1} {
                continue
            }
            set cost [expr {$dy + abs($px + $width / 2 - $x)}]
            if {$best_cost eq "" || $cost < $best_cost} {
                set best_cost $cost
                set best [list $px $y0 $row]
            }
        }
    }
    return $best
}

# Group creation
set taken {}
set groups {}
set clock_nets [dict create axi_clk [$block findNet axi_clk] core_clk [$block findNet core_clk]]
set scan_enable [[$block findBTerm scan_en] getNet]

proc place_group {name x y clock flops} {
    set masters [group_masters $flops]
    set width [masters_width $masters]
    set place [free_place $x $y $width]
    if {$place eq ""} {
        error "spares: no free row for $name"
    }
    lassign $place px py row
    lassign $row x0 y0 x1 y1 orient

    set block $::block
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    set index 0
    foreach master_name $masters {
        set master [$::db findMaster $master_name]
        set short [regsub {^sg13g2_} $master_name {}]
        set inst [odb::dbInst_create $block $master [format "%s_%02d_%s" $name $index $short]]
        $inst setOrient $orient
        $inst setLocation $px $py
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                switch [[$iterm getMTerm] getName] {
                    CLK     { $iterm connect [dict get $::clock_nets $clock] }
                    SCE     { $iterm connect $::scan_enable }
                    SCD     {}
                    RESET_B { $iterm connect $high }
                    default { $iterm connect $low }
                }
            }
        }
        switch $master_name {
            sg13g2_tielo { [$inst findITerm L_LO] connect $low }
            sg13g2_tiehi { [$inst findITerm L_HI] connect $high }
        }
        if {$master_name ne $::env(SCAN_FLOP)} {
            $inst setDoNotTouch 1
        }
        incr px [$master getWidth]
        incr index
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    lappend ::taken [list [lindex $place 0] $y0 $px $y1]
    lappend ::groups [list $name [lindex $place 0] $y0 $clock $flops]
}

# Beside each unit, at the median of its registers
set unit_places {}
foreach inst [$block getInsts] {
    if {[regexp {^u_([^.]+)\.} [$inst getName] -> unit]} {
        dict lappend unit_places $unit [$inst getLocation]
    }
}
foreach {unit clock flops} $spare_units {
    if {![dict exists $unit_places $unit]} {
        error "spares: no cells of u_$unit"
    }
    set xs {}
    set ys {}
    foreach place [dict get $unit_places $unit] {
        lassign $place x y
        lappend xs $x
        lappend ys $y
    }
    set middle [expr {[llength $xs] / 2}]
    place_group spare_$unit [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle] \
        $clock $flops
}

# Over the rest of the rows, a tile at a time
set core [$block getCoreArea]
set tile [expr {round($spare_tile * $dbu)}]
set reach [expr {round($spare_distance * $dbu)}]
set index 0
for {set ty [$core yMin]} {$ty < [$core yMax]} {incr ty $tile} {
    for {set tx [$core xMin]} {$tx < [$core xMax]} {incr tx $tile} {
        set free 0
        set nearest {}
        foreach row $rows {
            lassign $row x0 y0 x1 y1
            if {$y0 < $ty || $y0 >= $ty + $tile} {
                continue
            }
            foreach gap [row_gaps $row $taken] {
                lassign $gap g0 g1
                set g0 [expr {max($g0, $tx)}]
                set g1 [expr {min($g1, $tx + $tile)}]
                if {$g1 > $g0} {
                    set free [expr {$free + double($g1 - $g0) * ($y1 - $y0)}]
                }
            }
        }
        if {$free < $spare_tile_rows * $tile * $tile} {
            continue
        }
        set cx [expr {$tx + $tile / 2}]
        set cy [expr {$ty + $tile / 2}]
        set place [free_place $cx $cy [masters_width [group_masters $spare_spread_flops]]]
        if {$place eq ""} {
            continue
        }
        lassign $place px py
        set crowded 0
        foreach group $groups {
            lassign $group name gx gy
            if {abs($gx - $px) + abs($gy - $py) < $reach} {
                set crowded 1
            }
        }
        if {!$crowded} {
            place_group [format spare_tile_%02d $index] $cx $cy core_clk $spare_spread_flops
            incr index
        }
    }
}

# Groups where logic is still out of reach
# A channel that is closed at one end, as in the square derivative's west
# column, can leave cells far from every tile group, so each such cell in
# turn gets a group at the nearest free place.
set logic {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        lappend logic [$inst getLocation]
    }
}
set reach_limit [expr {round($spare_reach * $dbu)}]
for {set index 0} {$index < 8} {incr index} {
    set farthest 0
    foreach place $logic {
        lassign $place x y
        set nearest {}
        foreach group $groups {
            lassign $group name gx gy
            set distance [expr {abs($gx - $x) + abs($gy - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set target $place
        }
    }
    if {$farthest <= $reach_limit} {
        break
    }
    lassign $target x y
    place_group [format spare_reach_%02d $index] $x $y core_clk $spare_spread_flops
    lassign [lindex $groups end] name gx gy
    if {abs($gx - $x) + abs($gy - $y) > $reach_limit} {
        puts "Spares: no free row within reach of the cell at [expr {$x / $dbu}] [expr {$y / $dbu}] um"
        break
    }
}

# Record
set cells 0
set flops {axi_clk 0 core_clk 0}
file mkdir $build/reports
set file [open $build/reports/spares.txt w]
foreach group $groups {
    lassign $group name x y clock count
    puts $file [format "%-22s %8.2f %8.2f %-8s %d" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        $clock $count]
    dict incr flops $clock $count
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr cells
    }
}
close $file
puts "Spares: [llength $groups] groups, $cells cells, flops [dict get $flops core_clk] on core_clk and\
      [dict get $flops axi_clk] on axi_clk"
