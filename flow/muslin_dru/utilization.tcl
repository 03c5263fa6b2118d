# Utilization: cells and macros over the core less the keep-out

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [keepout_box] keepout_x0 keepout_y0
set core_area [expr {double([$core dx]) * [$core dy]}]
set keepout_area [expr {double(max(0, [$core xMax] - $keepout_x0)) * max(0, [$core yMax] - $keepout_y0)}]

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]
set line [format "Utilization %.1f%%: %d cells of %.0f um2 and macros of %.0f um2 over %.0f um2 (core %.0f um2 less keep-out %.0f um2)" \
    $utilization $cells [expr {$cell_area / $dbu2}] [expr {$macro_area / $dbu2}] \
    [expr {($core_area - $keepout_area) / $dbu2}] [expr {$core_area / $dbu2}] [expr {$keepout_area / $dbu2}]]
puts $line
set out [open $::build/reports/utilization.txt w]
puts $out $line
close $out
