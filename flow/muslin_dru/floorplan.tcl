# Floorplan

source flow/muslin_dru/setup.tcl

read_verilog $build/synth/$design.v
link_design $design
read_sdc $::env(SDC_FILE)
set_wire_values

# The synthesis buffers are placed anew, once the cells have places.
remove_buffers

# Die and core
# The die is 3:2. The core is held to the site and row grid from the die's
# origin, so that the rows and the routing tracks start at its corner.
set site_width 0.48
set row_height 3.78
set die_width $::env(DIE_WIDTH_UM)
set die_height [expr {round($die_width * 2.0 / 3.0 / 0.005) * 0.005}]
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
# It takes a quarter of the die's width and a third of its height.
set keepout_x0 [expr {round($die_width * 3.0 / 4.0 / 0.005) * 0.005}]
set keepout_y0 [expr {round($die_height * 2.0 / 3.0 / 0.005) * 0.005}]
set keepout [list $keepout_x0 $keepout_y0 $die_width $die_height]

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
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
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
# Signal pins sit on Metal3 at the side edges and on Metal2 at the south edge.
proc ports_named {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set middle [expr {$die_width / 2.0}]
set_io_pin_constraint -region left:[expr {$die_height / 2 - 100}]-[expr {$die_height / 2 + 100}] \
    -pin_names [ports_named s_axis_*]
set_io_pin_constraint -region right:[expr {$keepout_y0 - 260}]-[expr {$keepout_y0 - 20}] \
    -pin_names [ports_named m_axis_*]
set_io_pin_constraint -region bottom:[expr {$middle - 15}]-[expr {$middle + 15}] \
    -pin_names [ports_named {core_clk axi_clk}]
set_io_pin_constraint -region bottom:[expr {$middle - 70}]-[expr {$middle - 20}] \
    -pin_names [ports_named {core_rst_n axi_rst_n}]
set_io_pin_constraint -region bottom:[expr {$middle - 400}]-[expr {$middle - 80}] \
    -pin_names [ports_named scan_*]
set_io_pin_constraint -region bottom:[expr {$middle + 20}]-[expr {$middle + 560}] \
    -pin_names [ports_named s_axil_*]
place_pins -hor_layers Metal3 -ver_layers Metal2

# Scan flops
source flow/muslin_dru/scan_swap.tcl

connect_supplies
save_stage 2_floorplan
report_design_area
