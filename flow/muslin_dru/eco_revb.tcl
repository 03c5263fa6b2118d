# Revision B: output stream pins to the north edge, on revision A's routed layout

source flow/muslin_dru/setup.tcl
set ::clock_tree_built 1
open_layout $::env(REVB_START)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $build/reports
set final $build/final
file mkdir $reports $final

# Port slack
proc report_stream_ports {file} {
    set channel [open $file w]
    foreach {label options} {
        "m_axis outputs" {-to m_axis_t*}
        "m_axis_tready" {-from m_axis_tready}
        "s_axis inputs" {-from s_axis_t*}
        "s_axis_tready" {-to s_axis_tready}
    } {
        lassign $options direction pattern
        if {$direction eq "-to"} {
            set ports [get_ports -quiet $pattern -filter "direction == output"]
        } else {
            set ports [get_ports -quiet $pattern -filter "direction == input"]
        }
        foreach type {max min} {
            set path [lindex [find_timing_paths $direction $ports -path_delay $type] 0]
            puts $channel [format "%-16s %s slack %7.3f ns" $label $type [get_property $path slack]]
        }
    }
    close $channel
}

time_routed_wires $extraction_rules $build/parasitics/revb_start
report_stream_ports $reports/revb_start_ports.txt

# Worst path from the ready input, before and after
proc report_ready_path {file} {
    report_checks -from [get_ports m_axis_tready] -path_delay max -fields {cap slew} -digits 3 > $file
}
report_ready_path $reports/revb_start_ready_path.txt

# Weak drivers behind the ready input
# The new pin costs the ready input about 0.1 ns. Where a path from it has
# less than 0.5 ns and a driver on it is too weak for its wire, a buffer
# beside the driver takes the wire. No cell around these drivers has room to
# grow, so none is resized.
set weak_drivers {}
foreach path [find_timing_paths -from [get_ports m_axis_tready] -path_delay max \
                  -group_path_count 200 -endpoint_path_count 1 -slack_max 0.5] {
    foreach point [get_property $path points] {
        set driver [get_property $point pin]
        if {[get_property $driver direction] ne "output" || [get_property $driver slew_max] <= 0.45} {
            continue
        }
        set db_pin [sta::sta_to_db_pin $driver]
        if {$db_pin eq "NULL"} {
            continue
        }
        set net [$db_pin getNet]
        if {$net ni $weak_drivers} {
            lappend weak_drivers $net [$db_pin getInst]
        }
    }
}
puts "Weak drivers behind m_axis_tready: [expr {[llength $weak_drivers] / 2}]"

# Pins and nets of the output stream
# West to east, the data bits in order, then the controls. The group ends
# 20 um west of the PLL keep-out, on Metal2 like the pins of the south edge.
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set keepout_x0 [expr {round($die_width * 3.0 / 4.0 / 0.005) * 0.005}]
set track 0.48
set pin_pitch [expr {4 * $track}]
set stream_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend stream_pins "m_axis_tdata\[$bit\]"
}
lappend stream_pins m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready
set east_x [expr {floor(($keepout_x0 - 20.0) / $track) * $track}]
set pin_y [expr {$die_height - 0.36}]

set stream_nets {}
foreach name $stream_pins {
    lappend stream_nets [[$block findBTerm $name] getNet]
}

# Edits and reroute
set_route_layers
global_route -start_incremental

set index 0
set new_buffers {}
set moved {}
foreach name $stream_pins net $stream_nets {
    set pin_x [expr {$east_x - (19 - $index) * $pin_pitch}]
    place_pin -pin_name $name -layer Metal2 -location [list $pin_x $pin_y] -pin_size {0.2 0.72} \
        -placed_status
    set port_buffer_location [list $pin_x [expr {$pin_y - 12.0}]]

    if {$name eq "m_axis_tready"} {
        # Revision A's input buffer sits by the old pin on the east edge,
        # about 330 um east of its loads, so the path from the north edge
        # would run there and back. It is made larger and moved to the
        # middle of the straight line from the new pin buffer to its loads,
        # where it repeats the long wire.
        set input_buffer [[lindex [$net getITerms] 0] getInst]
        set load_x 0.0
        set load_y 0.0
        set loads 0
        foreach iterm [[[$input_buffer findITerm X] getNet] getITerms] {
            if {[$iterm getInst] eq $input_buffer} {
                continue
            }
            set box [[$iterm getInst] getBBox]
            set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            incr loads
        }
        set load_x [expr {$load_x / $loads}]
        set load_y [expr {$load_y / $loads}]
        $input_buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        $input_buffer setLocation [expr {round(($pin_x + $load_x) / 2.0 * $dbu)}] \
                                  [expr {round(([lindex $port_buffer_location 1] + $load_y) / 2.0 * $dbu)}]
        lappend moved $input_buffer
        lappend new_buffers [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
            -location $port_buffer_location -buffer_name revb_port_ -net_name revb_port_]
    } else {
        # Revision A's output buffer (a buf_1) gets a strong buffer beside it
        # for the long wire north, and the port a buffer of its own.
        set driver [lindex [$net getITerms] 0]
        set driver_location [[$driver getInst] getLocation]
        set drive_location [list [expr {[lindex $driver_location 0] / double($dbu) - 6.0}] \
                                 [expr {[lindex $driver_location 1] / double($dbu)}]]
        lappend new_buffers [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
            -location $drive_location -buffer_name revb_drive_ -net_name revb_drive_]
        lappend new_buffers [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
            -location $port_buffer_location -buffer_name revb_port_ -net_name revb_port_]
    }
    incr index
}
foreach {net driver} $weak_drivers {
    set box [$driver getBBox]
    set location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    lappend new_buffers [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
        -location $location -buffer_name revb_weak_ -net_name revb_weak_]
}

set new_buffers [lmap buffer $new_buffers {
    if {[catch {get_full_name $buffer} name]} {
        set name $buffer
    }
    $block findInst $name
}]

# Room for the new and moved buffers
# Only the fill cells right around each of them are taken out.
set fill_removed 0
foreach buffer [concat $new_buffers $moved] {
    set box [$buffer getBBox]
    set x0 [expr {[$box xMin] - round(12 * $dbu)}]
    set x1 [expr {[$box xMax] + round(12 * $dbu)}]
    set y0 [expr {[$box yMin] - round(3.78 * $dbu)}]
    set y1 [expr {[$box yMax] + round(3.78 * $dbu)}]
    foreach inst [$block getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            continue
        }
        set fill [$inst getBBox]
        if {[$fill xMax] > $x0 && [$fill xMin] < $x1 && [$fill yMax] > $y0 && [$fill yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr fill_removed
        }
    }
}
puts "Fill cells taken out: $fill_removed"

# Only the new and moved buffers move. Every other cell is held in place
# for the legalizer and gets its own status back after it.
set held {}
foreach inst [$block getInsts] {
    if {$inst in $new_buffers || $inst in $moved} {
        continue
    }
    lappend held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement

# Wires of the touched nets
set touched {}
foreach inst [concat $new_buffers $moved] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} {
            lappend touched $net
        }
    }
}
foreach net $stream_nets {
    if {$net ni $touched} {
        lappend touched $net
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "Nets rerouted: [llength $touched], buffers added: [llength $new_buffers], moved: [llength $moved]"

global_route -end_incremental
detailed_route -output_drc $reports/revb_route_drc.rpt

filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement

# Final layout
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v
write_sdc -map_hpins $final/$design.sdc

# Reports
time_routed_wires $extraction_rules $build/parasitics/revb_final
report_stream_ports $reports/revb_final_ports.txt
report_ready_path $reports/revb_final_ready_path.txt
report_worst_slack -max -digits 3 > $reports/revb_final_worst_slack.txt
report_worst_slack -min -digits 3 >> $reports/revb_final_worst_slack.txt
report_tns -digits 3 > $reports/revb_final_tns.txt
report_check_types -max_slew -max_capacitance -max_fanout > $reports/revb_final_limits.txt
check_antennas -report_file $reports/revb_final_antennas.txt
