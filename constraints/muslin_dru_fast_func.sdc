# Muslin-DRU, speed grade muslin_dru_fast, mode func
#
# Revision A's constraints, derived by period: the core period comes from the
# level (CORE_PERIOD_NS, set by the level's flow settings and by its sign-off
# configuration), and each port budget is the specification's share of its
# clock's period, rounded up to the picosecond.

if {![info exists ::env(CORE_PERIOD_NS)]} {
    error "muslin_dru_fast_func.sdc: the level gives no CORE_PERIOD_NS"
}
set core_period $::env(CORE_PERIOD_NS)

proc port_budget {share period} {
    expr {ceil($share * $period * 1000.0 - 1e-6) / 1000.0}
}
set setup_uncertainty 0.23
set hold_uncertainty 0.05

# The chip may skew the two clock pins against each other by this much.
set pin_skew 0.10

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

# axi_clk
# The divider sits outside the block, so the generated clock is defined on
# the port, with its rising edges on every other core_clk edge.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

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
# Scan shift is timed in mode shift, so functional timing holds scan_en low
# and sees only the functional data pins of the scan flops and clock gates.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]
set axi_period [expr {2 * $core_period}]

# Shares of the period: the streams 40% of core_clk's, AXI4-Lite 45% of
# axi_clk's, every other port 40% of its clock's.
set stream_budget [port_budget 0.40 $core_period]
set axil_budget [port_budget 0.45 $axi_period]

# Input stream
set stream_inputs [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max $stream_budget $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max $stream_budget [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]
set_input_delay {*}$core_outside -max $stream_budget [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]

# Output stream
set stream_outputs [get_ports {m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_outside -max $stream_budget $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid
                            s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                             s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$axi_outside -max $axil_budget $axil_inputs
set_input_delay {*}$axi_outside -min 0.0 $axil_inputs
set_output_delay {*}$axi_outside -max $axil_budget $axil_outputs
set_output_delay {*}$axi_outside -min 0.0 $axil_outputs

# Resets
set_input_delay {*}$core_outside -max [port_budget 0.40 $core_period] [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$axi_outside -max [port_budget 0.40 $axi_period] [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0.0 [get_ports axi_rst_n]

# Scan ports
set_input_delay {*}$core_outside -max [port_budget 0.40 $core_period] [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max [port_budget 0.40 $core_period] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
