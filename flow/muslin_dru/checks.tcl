# Checks on a placed stage

source flow/muslin_dru/setup.tcl
read_db $build/$::env(CHECK_STAGE).odb
set failures {}

# Constraints
# Every object query of the SDC must find something.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query ::checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
    rename $query {}
    rename ::checked_$query $query
}
foreach query $empty_queries {
    lappend failures "constraint matches nothing: $query"
}
set_wire_values
estimate_parasitics -placement
if {![check_setup -verbose -unconstrained_endpoints]} {
    lappend failures "unconstrained endpoints (listed above)"
}

# Macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [expr {round(0.005 * $dbu)}]
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout [odb::Rect {*}[keepout_box]]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {[$box xMax] > [$keepout xMin] && [$box yMax] > [$keepout yMin]} {
        lappend failures "macro $name reaches into the keep-out"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} {
            continue
        }
        set next [$other getBBox]
        if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
        }
    }
}
# Cells join the rails only once they are legalized, so a global placement is
# checked as a floorplan: the grid and the macros' supply pins.
set grid_options {}
if {[string match *global* $::env(CHECK_STAGE)]} {
    set grid_options -floorplanning
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        lappend failures "supply net $net: $message"
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "Checks on $::env(CHECK_STAGE): [llength $failures] failures"
    exit 1
}
puts "Checks on $::env(CHECK_STAGE): all passed"
