// Output stage. A 16-entry FIFO, whose head entry is the register that drives
// the m_axis pins, absorbs the difference between the pipeline and TREADY. The
// mesh may issue a pixel only while the FIFO has room for it and for every
// pixel already issued, so nothing upstream ever has to stall.
module dru_stream_out (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        smp_valid,
  input  logic [15:0] smp_depth,
  input  logic        smp_first,
  input  logic        smp_row_end,
  input  logic        smp_frame_end,
  input  logic        issue,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        issue_credit,
  output logic        out_frame_done
);

  localparam int DEPTH = 16;
  localparam int STORED_MAX = DEPTH - 1;

  // Storage behind the port register

  logic [18:0] entry [STORED_MAX];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  stored;

  logic        transfer;
  logic        port_free;
  logic        bypass;
  logic        push;
  logic        pop;
  logic        port_load;
  logic [18:0] port_word;
  logic        port_frame_end;

  assign transfer  = m_axis_tvalid && m_axis_tready;
  assign port_free = !m_axis_tvalid || m_axis_tready;
  assign bypass    = port_free && (stored == 5'd0) && smp_valid;
  assign pop       = port_free && (stored != 5'd0);
  assign push      = smp_valid && !bypass;
  assign port_load = bypass || pop;

  for (genvar e = 0; e < STORED_MAX; e++) begin : g_entry
    logic        entry_clk;
    logic [18:0] word;

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == 4'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {smp_frame_end, smp_row_end, smp_first, smp_depth};
    end

    assign entry[e] = word;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 4'(STORED_MAX - 1)) ? 4'd0 : write_ptr + 4'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 4'(STORED_MAX - 1)) ? 4'd0 : read_ptr + 4'd1;
      end
      stored    <= stored + 5'(push) - 5'(pop);
    end
  end

  // Port register

  logic port_clk;

  assign port_word = (stored == 5'd0) ? {smp_frame_end, smp_row_end, smp_first, smp_depth}
                                      : entry[read_ptr];

  dru_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    m_axis_tdata <= port_word[15:0];
  end

  // The markers are reset so that no control output is unknown before the
  // first beat.
  always_ff @(posedge port_clk or posedge reset) begin
    if (reset)
      {port_frame_end, m_axis_tlast, m_axis_tuser} <= 3'b000;
    else
      {port_frame_end, m_axis_tlast, m_axis_tuser} <= port_word[18:16];
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      m_axis_tvalid  <= 1'b0;
      out_frame_done <= 1'b0;
    end else begin
      if (port_free) begin
        m_axis_tvalid <= port_load;
      end
      out_frame_done <= transfer && port_frame_end;
    end
  end

  // Credit
  //
  // Pixels issued and not yet transferred are in flight or in the FIFO. The
  // credit is registered from the count after this cycle's issue and transfer.
  // Full rate holds only while a pixel takes at most 13 cycles from its issue
  // to smp_valid. With more, the port register and the pipeline use up all
  // 16 credits, and a single stall then keeps recurring.

  logic [4:0] used;
  logic [4:0] used_next;

  assign used_next = used + 5'(issue) - 5'(transfer);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      used         <= '0;
      issue_credit <= 1'b0;
    end else begin
      used         <= used_next;
      issue_credit <= (used_next < 5'(DEPTH));
    end
  end

endmodule
