# Muslin-DRU, mode shift

set shift_period 40.0
set setup_uncertainty 0.23
set hold_uncertainty 0.05

# The chip may skew the two clock pins against each other by this much.
set pin_skew 0.10

# Clocks
# Both ports carry the same 25 MHz shift clock, in phase.
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name axi_clk -period $shift_period [get_ports axi_clk]

# Uncertainty
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# Paths between the two clocks carry the pin skew on top of the uncertainty,
# because the block cannot see how the chip delivers the two pins.
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {$setup_uncertainty + $pin_skew}]
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {$hold_uncertainty + $pin_skew}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable
# Shift mode times the chains alone, so scan_en is held high: every scan flop
# takes its scan data, the clock gates are open and the synchronized resets
# are held inactive.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set port_budget [expr {0.4 * $shift_period}]

# Core clock ports
set core_inputs [get_ports {core_rst_n s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready
                            scan_en scan_in*}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid scan_out*}]
set_input_delay {*}$core_outside -max $port_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $port_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# AXI clock ports
set axi_inputs [get_ports {axi_rst_n s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                           s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axi_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                            s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axi_outside -max $port_budget $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max $port_budget $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs
