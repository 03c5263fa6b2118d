# Muslin-DRU revision B, mode func

# Clocks, exceptions and every other port as in revision A
source constraints/muslin_dru_func.sdc

# The stream budgets below replace revision A's 3.0 ns, because a port delay
# given again for the same clock and edge overrides the earlier one.

# Input stream, half the core period
set_input_delay {*}$core_outside -max 3.76 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 3.76 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

# Output stream, 55% of the core period
set_input_delay {*}$core_outside -max 4.14 [get_ports m_axis_tready]
set_input_delay {*}$core_outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$core_outside -max 4.14 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs
