# Clock tree queries shared by the tree stage and the clock slew check

# Clock-path slew limit of a constraints file, sourced files included; empty
# where it sets none
proc clock_path_limit {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {line limit} [regexp -all -inline -line {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path} $text] {
        return $limit
    }
    foreach {line sourced} [regexp -all -inline -line {^\s*source\s+(constraints/\S+)} $text] {
        set limit [clock_path_limit $sourced]
        if {$limit ne ""} {
            return $limit
        }
    }
    return ""
}

# Nets of the clock trees, from each clock port through buffers, inverters,
# delay cells and clock gates to the clock pins of registers, latches and
# macros
proc passes_clock {master} {
    foreach pattern {sg13g2_buf_* sg13g2_inv_* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_dlygate*} {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc clock_tree_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set pending {}
    foreach port {core_clk axi_clk} {
        lappend pending [[$block findBTerm $port] getNet]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![passes_clock [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    dict values $nets
}

# Every input and output pin on the tree nets
proc clock_tree_pins {} {
    set pins {}
    foreach net [clock_tree_nets] {
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}
