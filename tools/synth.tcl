# Synthesis of muslin_dru with gatesyn, driven by tools/tools.mk

set top $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST)

set_thread_count $::env(NUM_THREADS)

# Libraries
# The first Liberty file sets the time unit, so the macros' views come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEFS)] {
    read_lef -library $lef
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Sources
set sources {}
set list_file [open $::env(RTL_FILE_LIST)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list_file
set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $top {*}$defines {*}$sources

# Registers
# Every register of the RTL stays under its own name and polarity, so that
# equivalence and the sign-off register checks can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# The instantiated clock gates stay, even where an enable turns out constant.
set_dont_touch [get_cells -hierarchical *.u_cell]

synthesize -stages $::env(SYNTH_STAGES)

# Results
write_netlist $netlist
report_results
report_cell_usage -flat
report_design_area
report_checks -path_count 10 -format full
