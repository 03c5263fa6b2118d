# Floorplan

source flow/muslin_dru/setup.tcl

read_verilog $build/synth/$design.v
link_design $design
read_sdc $::env(SDC_FILE)
set_wire_values

# The synthesis buffers are placed anew, once the cells have places.
remove_buffers

# Die and core
# The core is held to the site and row grid from the die's origin, so that
# the rows and the routing tracks start at its corner.
set site_width 0.48
set row_height 3.78
set die_width $::env(DIE_WIDTH_UM)
set die_height $::env(DIE_HEIGHT_UM)
set margin $::env(CORE_MARGIN_UM)
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + floor(($die_width - $margin - $core_x0) / $site_width) * $site_width}]
set core_y1 [expr {$core_y0 + floor(($die_height - $margin - $core_y0) / $row_height) * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
align_tracks

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Keep-out for the chip's PLL
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout_dbu [keepout_box]
set keepout [lmap value $keepout_dbu { expr {double($value) / $dbu} }]
lassign $keepout keepout_x0 keepout_y0

source flow/muslin_dru/macro_place.tcl

# Cells, wires and supply shapes stay out of the keep-out.
create_blockage -region $keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    create_obstruction -region $keepout -layer $layer
}

# Rows
# Rows are cut around the macros and end at the keep-out's west edge.
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)
set block [ord::get_db_block]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [lindex $keepout_dbu 1] || [$box xMax] <= [lindex $keepout_dbu 0]} {
        continue
    }
    set site [$row getSite]
    set sites [expr {([lindex $keepout_dbu 0] - [$box xMin]) / [$site getWidth]}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}

# Pins
# Each group of ports takes a stretch of one edge, placed from a point of
# that edge: its start (west or south end), its middle, or the keep-out.
proc ports_named {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
foreach {patterns side anchor from to} $::env(PIN_PLAN) {
    set along [expr {$side in {west east} ? $die_height : $die_width}]
    set start [dict get [list start 0.0 middle [expr {$along / 2}] \
                             keepout [expr {$side in {west east} ? $keepout_y0 : $keepout_x0}]] $anchor]
    set edge [dict get {west left east right south bottom north top} $side]
    set_io_pin_constraint -region $edge:[expr {$start + $from}]-[expr {$start + $to}] \
        -pin_names [ports_named $patterns]
}
place_pins -hor_layers Metal3 -ver_layers Metal2

# Scan flops
source flow/muslin_dru/scan_swap.tcl

connect_supplies
save_stage 2_floorplan
report_design_area
