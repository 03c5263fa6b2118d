rtl/dru_sram_1p.sv
rtl/dru_sram_2p.sv
rtl/dru_clock_gate.sv
rtl/dru_reset_sync.sv
rtl/dru_stream_in.sv
rtl/dru_disparity.sv
rtl/dru_forward_shift.sv
rtl/dru_line_drain.sv
rtl/dru_row_buffer.sv
rtl/dru_window_ctrl.sv
rtl/dru_mesh_interp.sv
rtl/dru_sampler.sv
rtl/dru_stream_out.sv
rtl/dru_axil_regs.sv
rtl/muslin_dru.sv
