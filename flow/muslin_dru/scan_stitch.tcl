# Scan chains
#
# The axi_clk flops come first in one serpentine order through the die, so
# that only one chain passes from axi_clk to core_clk, through a lockup latch.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set band [expr {40 * $dbu}]

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc serpentine_key {inst} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $::band}]
    list $row [expr {$row % 2 ? -$x : $x}]
}

# Flops by clock
set flops {axi_clk {} core_clk {}}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SCAN_FLOP)} {
        continue
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $flops $port]} {
        error "scan: [$inst getName] is clocked from '$port'"
    }
    dict lappend flops $port [list {*}[serpentine_key $inst] $inst]
}
set order {}
foreach port {axi_clk core_clk} {
    foreach entry [lsort -index 0 -integer [lsort -index 1 -integer [dict get $flops $port]]] {
        lappend order [lindex $entry 2]
    }
}
set axi_count [llength [dict get $flops axi_clk]]

# A synchronizer's first stage takes a port on D and drives only its second
# stage. No chain may end on one, since its output would reach scan_out.
proc first_stage {inst} {
    if {![llength [[[$inst findITerm D] getNet] getBTerms]]} {
        return 0
    }
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
        return 0
    }
    set loads 0
    foreach iterm [$q getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    expr {$loads == 1}
}

# Chains of equal length
set total [llength $order]
set start 0
set chain_flops {}
for {set i 0} {$i < $chains} {incr i} {
    set length [expr {$total / $chains + ($i < $total % $chains)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    if {[first_stage [lindex $members end]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
    lappend chain_flops [list $start $members]
    incr start $length
}

# Lockup latches take their RESET_B from a tie cell of their own.
proc lockup_latch {from index} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie_$index]
    set high [odb::dbNet_create $block scan_lockup_high_$index]
    [$tie findITerm L_HI] connect $high
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LOCKUP_LATCH)] scan_lockup_$index]
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    set out [odb::dbNet_create $block scan_lockup_out_$index]
    [$latch findITerm Q] connect $out
    foreach inst [list $tie $latch] {
        $inst setLocation {*}[$from getLocation]
        $inst setPlacementStatus PLACED
    }
    list $latch $out
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Stitch
set latches 0
for {set i 0} {$i < $chains} {incr i} {
    lassign [lindex $chain_flops $i] position members
    set scan_in [$block findBTerm "scan_in\[$i\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$i\]"]
        $scan_in connect $net
    }
    set previous ""
    foreach inst $members {
        if {$previous ne "" && $position == $axi_count} {
            lassign [lockup_latch $previous $latches] latch out
            [$latch findITerm D] connect $net
            set net $out
            incr latches
        }
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
        set previous $inst
        incr position
    }

    # scan_out[i] leaves its tie cell for the chain's last flop.
    set scan_out [$block findBTerm "scan_out\[$i\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq "sg13g2_tielo" && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} {
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $net
    puts "Scan: chain $i, [llength $members] flops"
}
puts "Scan: $total flops in $chains chains, $axi_count on axi_clk, $latches lockup latches"
