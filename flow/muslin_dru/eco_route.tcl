# Routing of a metal-only change on Metal1 to Metal4
#
# The router moves sound wires to make way for new ones, also on Metal5 and
# under dont_touch, and a moved Metal5 wire or Via4 changes a frozen mask.
# So every net with wire on those masks becomes a special net here, with its
# wires as special wires, which the router neither routes nor moves. The
# other nets may move on Metal1 to Metal4, and their routes leave this
# session (eco_splice.py). A session read from the DEF is used, since the
# conversion fails on a loaded database.

source flow/muslin_dru/setup.tcl
read_def $build/eco_edited.def
set block [ord::get_db_block]

set file [open $build/eco_changed.txt]
set changed [split [string trim [read $file]] "\n"]
close $file

# Held nets: those with wires on the frozen masks
set frozen_layers {Via4 Metal5 TopVia1 TopMetal1}

proc frozen_shape {shape} {
    if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [[$shape getVia] getTechVia]
        }
        if {$via ne "NULL"} {
            return [expr {[[$via getBottomLayer] getName] eq "Metal4" || [[$via getTopLayer] getName] ni {Metal1 Metal2 Metal3 Metal4}}]
        }
        return 1
    }
    expr {[[$shape getTechLayer] getName] in $::frozen_layers}
}

set held {}
foreach net [$block getNets] {
    if {[$net getName] in $changed || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set frozen 0
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[frozen_shape $shape]} {
            set frozen 1
            break
        }
    }
    if {!$frozen} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "ECO route: [llength $held] nets with frozen wires held, [llength $changed] to route"

# Changed nets
set_route_layers Metal4
global_route
detailed_route -skip_antennas -output_drc $build/reports/eco_route_drc.rpt

# Only the routes of the nets that were free to move leave the session.
set file [open $build/eco_held.txt w]
foreach net $held {
    puts $file [$net getName]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
close $file
write_def $build/eco_routed.def
