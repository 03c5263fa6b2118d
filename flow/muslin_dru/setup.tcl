# Set-up for every stage

set design $::env(DESIGN_NAME)
set build $::env(BUILD_DIR)
set_thread_count $::env(NUM_THREADS)
source $::env(PNR_HOOKS)
source flow/muslin_dru/settings.tcl
# A level may change some settings in a file of its own.
if {[info exists ::env(LEVEL_SETTINGS_FILE)] && $::env(LEVEL_SETTINGS_FILE) ne ""} {
    source $::env(LEVEL_SETTINGS_FILE)
}

# Corners
# A session for one corner's views or reports names it in CORNERS.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env([string toupper $corner]_LIBS) {
        read_liberty -corner $corner $lib
    }
}

# LEF
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}

# The placement estimates below replace the cut resistance in the database's
# technology, and a saved stage keeps theirs, so the LEF's is noted first.
set lef_cut_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        dict set lef_cut_resistance [$layer getName] [$layer getResistance]
    }
}

# Wire values, fitted for the kit's flow
proc set_wire_values {} {
    set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
    set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
    set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
    set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
    set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
    set_layer_rc -via Via1 -resistance 2.0E-3
    set_layer_rc -via Via2 -resistance 2.0E-3
    set_layer_rc -via Via3 -resistance 2.0E-3
    set_layer_rc -via Via4 -resistance 2.0E-3
    set_layer_rc -via TopVia1 -resistance 0.4E-3
    set_layer_rc -via TopVia2 -resistance 0.22E-3
    set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
    set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# Keep-out for the chip's PLL, in the die's north-east corner (database units)
proc keepout_box {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    list [expr {[$die xMax] - round($::env(KEEPOUT_WIDTH_UM) * $dbu)}] \
        [expr {[$die yMax] - round($::env(KEEPOUT_HEIGHT_UM) * $dbu)}] [$die xMax] [$die yMax]
}

# Supply connections
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# Saved stages and routed databases
proc load_stage {name {sdc {}}} {
    open_layout $::build/$name.odb $sdc
}

proc open_layout {odb {sdc {}}} {
    if {$sdc eq ""} {
        set sdc $::env(SDC_FILE)
    }
    read_db $odb
    read_sdc $sdc
    set_wire_values
}

proc save_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# Routing layers
# Signals and clocks stay on Metal1 to Metal5, or lower for a metal-only change.
proc set_route_layers {{top {}}} {
    if {$top eq ""} {
        set top $::env(MAX_ROUTING_LAYER)
    }
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top -clock $::env(MIN_ROUTING_LAYER)-$top
    foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

# Extraction rules of the kit's flow, which sign-off uses too
set extraction_rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules

# Routed wires
# Sign-off extracts with the LEF's cut resistance and scales the capacitance
# of each corner, so the flow does the same wherever it times routed wires.
# The scale goes into the SPEF's capacitance unit, one file a corner.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}

# Rules with a corner's capacitance scale, for steps that extract by themselves
proc corner_rules {rules corner} {
    set scaled $::build/rules/$corner.rules
    file mkdir [file dirname $scaled]
    exec python3 flow/muslin_dru/scale_rules.py $rules [dict get $::capacitance_scale $corner] $scaled
    return $scaled
}

proc use_lef_cut_resistance {} {
    dict for {name ohms} $::lef_cut_resistance {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
}

proc time_routed_wires {rules spef_prefix} {
    use_lef_cut_resistance
    extract_for_timing $rules
    file mkdir [file dirname $spef_prefix]
    write_spef $spef_prefix.spef
    set file [open $spef_prefix.spef]
    set text [read $file]
    close $file
    file delete $spef_prefix.spef
    foreach corner $::corners {
        set scaled $text
        if {![regsub {\*C_UNIT 1 PF} $scaled "*C_UNIT [dict get $::capacitance_scale $corner] PF" scaled]} {
            error "no C_UNIT in the SPEF of $spef_prefix"
        }
        set file [open ${spef_prefix}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner ${spef_prefix}_$corner.spef
    }
}
