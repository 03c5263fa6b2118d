# Macro placement by data flow
#
# Every macro has its signal pins on the bottom edge. Macros are placed in
# facing pairs, the lower one mirrored (MX) and the upper one upright (R0), so
# that both pin edges face a channel between them.

set halo $::env(MACRO_HALO_UM)
set channel $::env(MACRO_CHANNEL_UM)
set pair_gap $::env(MACRO_PAIR_GAP_UM)
set region_gap $::env(MACRO_REGION_GAP_UM)

# The shift buffer's channels open only towards the row buffer column, so a
# level may give that gap more room.
set column_gap $region_gap
if {[info exists ::env(MACRO_COLUMN_GAP_UM)] && $::env(MACRO_COLUMN_GAP_UM) ne ""} {
    set column_gap $::env(MACRO_COLUMN_GAP_UM)
}

proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc on_grid {value} {
    expr {round($value / 0.005) * 0.005}
}

proc place_at {name x y orient} {
    place_macro -macro_name $name -location [list [on_grid $x] [on_grid $y]] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Places facing pairs from the top edge y down; returns the bottom of the stack.
proc place_pairs_down {names x top} {
    foreach {upper lower} $names {
        lassign [macro_size $upper] width height
        place_at $upper $x [expr {$top - $height}] R0
        set top [expr {$top - 2 * $height - $::channel}]
        place_at $lower $x $top MX
        set top [expr {$top - $::pair_gap}]
    }
    expr {$top + $::pair_gap}
}

# Places facing pairs from the bottom edge y up; returns the top of the stack.
proc place_pairs_up {names x bottom} {
    foreach {upper lower} $names {
        lassign [macro_size $upper] width height
        place_at $lower $x $bottom MX
        place_at $upper $x [expr {$bottom + $height + $::channel}] R0
        set bottom [expr {$bottom + 2 * $height + $::channel + $::pair_gap}]
    }
    expr {$bottom - $::pair_gap}
}

set shift_buffer [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist u_forward_shift.*]
set recip_table [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist u_disparity.*]
set mesh_table [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist u_mesh_interp.*]
set row_buffer [macros_of RM_IHPSG13_1P_256x64_c2_bm_bist u_row_buffer.*]
puts "Macros: [llength $shift_buffer] shift buffer, [llength $recip_table] reciprocal table,\
      [llength $mesh_table] mesh table, [llength $row_buffer] row buffer"

# The data flow runs from the input pins' edge to the output pins' edge.
foreach {patterns side anchor from to} $::env(PIN_PLAN) {
    if {"s_axis_*" in $patterns} {
        set input_side $side
    }
    if {"m_axis_*" in $patterns} {
        set output_side $side
    }
}
lassign [macro_size [lindex $row_buffer 0]] row_width row_height_um
set pair_height [expr {2 * $row_height_um + $channel}]
puts "Data flow from the $input_side edge to the $output_side edge"

switch "$input_side $output_side" {
    "west east" {
        # Shift buffer, two facing pairs in the north-west corner
        set west_bottom [place_pairs_down $shift_buffer $core_x0 $core_y1]
        set west_x1 [expr {$core_x0 + [lindex [macro_size [lindex $shift_buffer 0]] 0]}]

        # Reciprocal table in the south-west corner, pins facing north
        place_at [lindex $recip_table 0] $core_x0 $core_y0 MX

        # Row buffer, a column of facing pairs east of the west region
        set column_pairs [expr {int(($core_y1 - $core_y0 + $pair_gap) / ($pair_height + $pair_gap))}]
        set column_pairs [expr {min($column_pairs, [llength $row_buffer] / 2)}]
        set column [lrange $row_buffer 0 [expr {2 * $column_pairs - 1}]]
        set rest [lrange $row_buffer [expr {2 * $column_pairs}] end]

        # Pairs that the column cannot hold go to the east region if it is wide
        # enough, else below the shift buffer, which then widens the west region.
        set east_width [expr {$core_x1 - ($west_x1 + $region_gap + $row_width) - $region_gap}]
        set rest_east [expr {[llength $rest] && $east_width >= 800}]
        if {[llength $rest] && !$rest_east} {
            set west_x1 [expr {max($west_x1, $core_x0 + $row_width)}]
            place_pairs_down $rest $core_x0 [expr {$west_bottom - $region_gap}]
        }
        set column_x0 [expr {$west_x1 + $column_gap}]
        set column_x1 [expr {$column_x0 + $row_width}]
        place_pairs_down $column $column_x0 $core_y1
        if {$rest_east} {
            place_pairs_up $rest [expr {$core_x1 - $row_width}] $core_y0
        }
        puts "Row buffer: $column_pairs pairs in the column, [expr {[llength $rest] / 2}]\
              [expr {$rest_east ? "in the east region" : "below the shift buffer"}]"

        # Mesh table between the row buffer column and the keep-out, just below it
        lassign [macro_size [lindex $mesh_table 0]] mesh_width mesh_height
        place_at [lindex $mesh_table 0] [expr {$column_x1 + $region_gap}] [expr {$keepout_y0 - $region_gap - $mesh_height}] R0
    }
    "north south" {
        # Two columns along the west and east edges, with a spine between them
        # into which every channel opens. The shift buffer heads the west
        # column, by the input pins, and the column under the keep-out takes
        # as many row buffer pairs as fit.
        set west_bottom [place_pairs_down $shift_buffer $core_x0 $core_y1]
        set east_x0 [expr {$core_x1 - $row_width}]
        set east_top [expr {$keepout_y0 - $region_gap}]
        set east_pairs [expr {int(($east_top - $core_y0 + $pair_gap) / ($pair_height + $pair_gap))}]
        set east_pairs [expr {min($east_pairs, [llength $row_buffer] / 2)}]
        set east [lrange $row_buffer 0 [expr {2 * $east_pairs - 1}]]
        set west [lrange $row_buffer [expr {2 * $east_pairs}] end]
        place_pairs_down $east $east_x0 $east_top
        set west_end [place_pairs_down $west $core_x0 [expr {$west_bottom - $region_gap}]]
        if {$west_end < $core_y0} {
            error "macros: the west column ends [expr {$core_y0 - $west_end}] um below the core"
        }
        puts "Row buffer: $east_pairs pairs under the keep-out, [expr {[llength $west] / 2}] below the shift buffer;\
              spine [expr {$east_x0 - $core_x0 - $row_width}] um"

        # Reciprocal table at the head of the spine against the keep-out, the
        # mesh table in the corner at the output edge, pins facing the core
        lassign [macro_size [lindex $recip_table 0]] table_width table_height
        place_at [lindex $recip_table 0] [expr {$keepout_x0 - $region_gap - $table_width}] \
            [expr {$core_y1 - $table_height}] R0
        lassign [macro_size [lindex $mesh_table 0]] mesh_width mesh_height
        place_at [lindex $mesh_table 0] [expr {$core_x1 - $mesh_width}] $core_y0 MX
    }
    default {
        error "macros: no arrangement for a flow from the $input_side edge to the $output_side edge"
    }
}

# Halos
foreach name [concat $shift_buffer $recip_table $mesh_table $row_buffer] {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    create_blockage -region [list \
        [expr {max($core_x0, double([$box xMin]) / $dbu - $halo)}] \
        [expr {max($core_y0, double([$box yMin]) / $dbu - $halo)}] \
        [expr {min($core_x1, double([$box xMax]) / $dbu + $halo)}] \
        [expr {min($core_y1, double([$box yMax]) / $dbu + $halo)}]]
}
