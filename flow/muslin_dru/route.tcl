# Detailed routing

source flow/muslin_dru/setup.tcl
set ::clock_tree_built 1
load_stage 5_1_global_route
set reports $build/reports

# The saved stage keeps no guides, so the nets are routed globally again.
set_route_layers
global_route -congestion_report_file $reports/5_2_congestion.rpt

# Fill cells go in ahead of the router. Decap cells break M1.b.
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement

detailed_route -output_drc $reports/5_2_route_drc.rpt

# Metal1 beside the macros
# The router spaces a wire from a macro's Metal1 obstruction as from a
# narrow shape, 0.18 um, but the kit's rules want 0.22 um along a wide shape
# over more than 1 um. Nets that run so close are routed again with strips
# of 0.05 um around every macro, which keep the router that far off.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spacing [expr {round(0.22 * $dbu)}]
set run [expr {round(1.0 * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set crowded {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial]} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal1"} {
            continue
        }
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] sx0 sy0 sx1 sy1
        foreach box $macro_boxes {
            lassign $box mx0 my0 mx1 my1
            set along_x [expr {min($sx1, $mx1) - max($sx0, $mx0)}]
            set along_y [expr {min($sy1, $my1) - max($sy0, $my0)}]
            set gap_y [expr {max($sy0 - $my1, $my0 - $sy1)}]
            set gap_x [expr {max($sx0 - $mx1, $mx0 - $sx1)}]
            if {($along_x > $run && $gap_y >= 0 && $gap_y < $spacing)
                || ($along_y > $run && $gap_x >= 0 && $gap_x < $spacing)} {
                lappend crowded $net
                break
            }
        }
        if {[lindex $crowded end] eq $net} {
            break
        }
    }
}
puts "Metal1 beside the macros: [llength $crowded] nets closer than 0.22 um"
if {[llength $crowded]} {
    set metal1 [[ord::get_db_tech] findLayer Metal1]
    set strip [expr {round(0.05 * $dbu)}]
    set strips {}
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        foreach region [list [list $x0 $y1 $x1 [expr {$y1 + $strip}]] [list $x0 [expr {$y0 - $strip}] $x1 $y0] \
                            [list [expr {$x0 - $strip}] $y0 $x0 $y1] [list $x1 $y0 [expr {$x1 + $strip}] $y1]] {
            lappend strips [odb::dbObstruction_create $block $metal1 {*}$region]
        }
    }
    global_route -start_incremental
    foreach net $crowded {
        puts "  [$net getName]"
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/5_2_route_drc.rpt
    foreach obstruction $strips {
        odb::dbObstruction_destroy $obstruction
    }
}

save_stage 5_2_route

# Reports
time_routed_wires $extraction_rules $build/parasitics/5_2_route
report_worst_slack -max -digits 3 > $reports/5_2_route_worst_slack.txt
report_worst_slack -min -digits 3 >> $reports/5_2_route_worst_slack.txt
report_tns -digits 3 > $reports/5_2_route_tns.txt
check_antennas -report_file $reports/5_2_route_antennas.txt
