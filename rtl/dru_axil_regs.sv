// AXI4-Lite register file and table access agent. The AXI half on axi_clk
// takes one transaction at a time, holds CTRL, DISP_K and the sticky STATUS
// bits, and hands table accesses to the core half as a held request. The core
// half on core_clk carries out each table access once, answers with a response
// held for two core cycles, and keeps the reach-miss and frame counters. Both
// clocks come from one source, so every crossing here is a synchronous path.
module dru_axil_regs (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        cfg_run,
  output logic        cfg_shift_right,
  output logic [23:0] cfg_k,

  input  logic        idle,
  input  logic        evt_short_row,
  input  logic        evt_long_row,
  input  logic        evt_short_frame,
  input  logic        evt_extra_rows,
  input  logic        evt_dropped,
  input  logic        reach_miss,
  input  logic        out_frame_done,

  output logic        tbl_recip_enable,
  output logic        tbl_mesh_enable,
  output logic        tbl_write,
  output logic [7:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  output logic [31:0] tbl_wmask,
  input  logic [31:0] tbl_recip_rdata,
  input  logic [31:0] tbl_mesh_rdata
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // AXI half

  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_ACCEPT,
    BUS_TABLE,
    BUS_RESPOND
  } bus_state_t;

  bus_state_t  bus_state;
  logic        write_ready;
  logic        read_ready;
  logic        table_request;
  logic        core_in_reset;

  logic [9:0]  word;
  logic        access_write;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  logic        table_done;
  logic        table_error;
  logic [31:0] table_read_data;
  logic [4:0]  event_hold;
  logic        reach_clear;
  logic [31:0] reach_count;
  logic [31:0] frame_count;

  assign s_axil_awready = write_ready;
  assign s_axil_wready  = write_ready;
  assign s_axil_arready = read_ready;

  // Core reset as seen from axi_clk
  // The flag flop gives the AXI side a plain register-to-register path from
  // the core reset.
  logic core_reset_flag;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) core_reset_flag <= 1'b1;
    else       core_reset_flag <= 1'b0;
  end

  always_ff @(posedge axi_clk) begin
    core_in_reset <= core_reset_flag;
  end

  // Transaction start
  logic start_write;
  logic start_read;

  assign start_write = bus_state == BUS_IDLE && !axi_reset && s_axil_awvalid && s_axil_wvalid;
  assign start_read  = bus_state == BUS_IDLE && !axi_reset && s_axil_arvalid &&
                       !(s_axil_awvalid && s_axil_wvalid);

  // Address and data capture
  // These flops have no reset, so an AXI reset leaves a table access that the
  // core is still carrying out with a stable address and data.
  logic address_clk;
  logic data_clk;

  dru_clock_gate u_address_gate (
    .clk         (axi_clk),
    .enable      (start_write | start_read),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  dru_clock_gate u_data_gate (
    .clk         (axi_clk),
    .enable      (start_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  logic [3:0] unused_address;
  assign unused_address = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  always_ff @(posedge address_clk) begin
    word         <= start_write ? s_axil_awaddr[11:2] : s_axil_araddr[11:2];
    access_write <= start_write;
  end

  always_ff @(posedge data_clk) begin
    write_data   <= s_axil_wdata;
    write_strobe <= s_axil_wstrb;
  end

  // Address decode
  logic hit_ctrl;
  logic hit_status;
  logic hit_k;
  logic hit_reach;
  logic hit_register;
  logic hit_table;

  assign hit_ctrl     = word == 10'h000;
  assign hit_status   = word == 10'h001;
  assign hit_k        = word == 10'h002;
  assign hit_reach    = word == 10'h003;
  assign hit_register = word[9:3] == 7'd0 && word[2:0] <= 3'd4;
  assign hit_table    = word[9:8] == 2'b01 || word[9:8] == 2'b10;

  logic register_write;
  assign register_write = bus_state == BUS_ACCEPT && access_write;

  // CTRL
  always_ff @(posedge axi_clk or posedge axi_reset) begin
    if (axi_reset) begin
      cfg_run         <= 1'b0;
      cfg_shift_right <= 1'b0;
    end else if (register_write && hit_ctrl && write_strobe[0]) begin
      cfg_run         <= write_data[0];
      cfg_shift_right <= write_data[1];
    end
  end

  // DISP_K, one gated byte per strobe
  for (genvar b = 0; b < 3; b++) begin : g_k_byte
    logic       byte_clk;
    logic [7:0] value;

    dru_clock_gate u_gate (
      .clk         (axi_clk),
      .enable      (register_write && hit_k && write_strobe[b]),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk or posedge axi_reset) begin
      if (axi_reset) value <= 8'd0;
      else           value <= write_data[8*b +: 8];
    end

    assign cfg_k[8*b +: 8] = value;
  end

  // STATUS sticky bits
  logic [4:0] sticky;
  logic [4:0] sticky_clear;

  assign sticky_clear = (register_write && hit_status && write_strobe[1]) ? write_data[12:8] : 5'd0;

  always_ff @(posedge axi_clk or posedge axi_reset) begin
    if (axi_reset) sticky <= 5'd0;
    else           sticky <= (sticky & ~sticky_clear) | event_hold;
  end

  // REACH_MISS clear strobe, one axi_clk cycle
  always_ff @(posedge axi_clk or posedge axi_reset) begin
    if (axi_reset) reach_clear <= 1'b0;
    else           reach_clear <= register_write && hit_reach;
  end

  // Register read value
  logic [31:0] register_value;

  always_comb begin
    case (word)
      10'h000: register_value = {30'd0, cfg_shift_right, cfg_run};
      10'h001: register_value = {19'd0, sticky, 6'd0, core_in_reset, idle};
      10'h002: register_value = {8'd0, cfg_k};
      10'h003: register_value = reach_count;
      10'h004: register_value = frame_count;
      default: register_value = 32'd0;
    endcase
  end

  // Response selection
  logic        finish_accept;
  logic        finish_table;
  logic        finish;
  logic        finish_okay;
  logic [31:0] read_value;

  assign finish_accept = bus_state == BUS_ACCEPT && !(hit_table && !core_in_reset);
  assign finish_table  = bus_state == BUS_TABLE && (table_done || core_in_reset);
  assign finish        = finish_accept || finish_table;
  assign finish_okay   = finish_accept ? hit_register : table_done && !table_error;

  always_comb begin
    if (finish_accept)    read_value = register_value;
    else if (finish_okay) read_value = table_read_data;
    else                  read_value = 32'd0;
  end

  // Transaction state
  always_ff @(posedge axi_clk or posedge axi_reset) begin
    if (axi_reset) begin
      bus_state     <= BUS_IDLE;
      write_ready   <= 1'b0;
      read_ready    <= 1'b0;
      table_request <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp  <= OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp  <= OKAY;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          if (start_write) begin
            write_ready <= 1'b1;
            bus_state   <= BUS_ACCEPT;
          end else if (start_read) begin
            read_ready <= 1'b1;
            bus_state  <= BUS_ACCEPT;
          end
        end

        BUS_ACCEPT: begin
          write_ready <= 1'b0;
          read_ready  <= 1'b0;
          if (!finish) begin
            table_request <= 1'b1;
            bus_state     <= BUS_TABLE;
          end
        end

        BUS_TABLE: begin
          if (finish) table_request <= 1'b0;
        end

        BUS_RESPOND: begin
          if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
            bus_state     <= BUS_IDLE;
          end
        end

        default: bus_state <= BUS_IDLE;
      endcase

      if (finish) begin
        bus_state <= BUS_RESPOND;
        if (access_write) begin
          s_axil_bvalid <= 1'b1;
          s_axil_bresp  <= finish_okay ? OKAY : SLVERR;
        end else begin
          s_axil_rvalid <= 1'b1;
          s_axil_rresp  <= finish_okay ? OKAY : SLVERR;
        end
      end
    end
  end

  // Read data
  logic rdata_clk;

  dru_clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      (finish && !access_write),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or posedge axi_reset) begin
    if (axi_reset) s_axil_rdata <= 32'd0;
    else           s_axil_rdata <= read_value;
  end

  // Core half

  // axi_clk phase
  // axi_phase toggles at every axi_clk edge, so it differs from its core-side
  // copy exactly in the core cycle that starts at an axi_clk edge. The copy
  // has no reset, so the phase stays right through a core reset.
  logic axi_phase;
  logic phase_seen;
  logic after_axi_edge;

  always_ff @(posedge axi_clk or posedge axi_reset) begin
    if (axi_reset) axi_phase <= 1'b0;
    else           axi_phase <= ~axi_phase;
  end

  always_ff @(posedge clk) begin
    phase_seen <= axi_phase;
  end

  assign after_axi_edge = axi_phase ^ phase_seen;

  // Table port, straight from the AXI capture flops
  assign tbl_write = access_write;
  assign tbl_addr  = word[7:0];
  assign tbl_wdata = write_data;
  assign tbl_wmask = {{8{write_strobe[3]}}, {8{write_strobe[2]}},
                      {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Table access agent
  // A request is taken only at the core edge that follows an axi_clk edge,
  // and the answer is held for two core cycles. The AXI half drops the request
  // at the edge that sees the answer, and the agent stays busy until then, so
  // one request is never taken twice. An access ends 5 core cycles after it is
  // taken, well inside the shortest AXI reset, so an answer dropped by an AXI
  // reset is gone before the next request can be raised.
  typedef enum logic [2:0] {
    TABLE_IDLE,
    TABLE_ENABLE,
    TABLE_MACRO,
    TABLE_DATA,
    TABLE_ANSWER,
    TABLE_HOLD
  } table_state_t;

  table_state_t table_state;
  logic         accept;
  logic         permitted;

  assign accept    = table_state == TABLE_IDLE && after_axi_edge && table_request;
  assign permitted = !cfg_run && idle;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      table_state      <= TABLE_IDLE;
      tbl_recip_enable <= 1'b0;
      tbl_mesh_enable  <= 1'b0;
      table_done       <= 1'b0;
      table_error      <= 1'b0;
    end else begin
      case (table_state)
        TABLE_IDLE: begin
          if (accept && permitted) begin
            tbl_recip_enable <= !word[9];
            tbl_mesh_enable  <= word[9];
            table_state      <= TABLE_ENABLE;
          end else if (accept) begin
            table_done  <= 1'b1;
            table_error <= 1'b1;
            table_state <= TABLE_HOLD;
          end
        end

        TABLE_ENABLE: begin
          tbl_recip_enable <= 1'b0;
          tbl_mesh_enable  <= 1'b0;
          table_state      <= TABLE_MACRO;
        end

        TABLE_MACRO: table_state <= TABLE_DATA;

        TABLE_DATA: begin
          table_done  <= 1'b1;
          table_error <= 1'b0;
          table_state <= TABLE_ANSWER;
        end

        TABLE_ANSWER: table_state <= TABLE_HOLD;

        TABLE_HOLD: begin
          table_done  <= 1'b0;
          table_state <= TABLE_IDLE;
        end

        default: table_state <= TABLE_IDLE;
      endcase
    end
  end

  // Table read data
  // Taken in the one cycle it is valid, because a mesh prefetch may reuse the
  // capture register right after.
  logic table_data_clk;

  dru_clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (table_state == TABLE_DATA),
    .test_enable (scan_en),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_data_clk) begin
    table_read_data <= word[9] ? tbl_mesh_rdata : tbl_recip_rdata;
  end

  // Status events, stretched to two core cycles
  logic [4:0] event_pulse;
  logic [4:0] event_delay;

  assign event_pulse = {evt_dropped, evt_extra_rows, evt_short_frame, evt_long_row, evt_short_row};

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      event_delay <= 5'd0;
      event_hold  <= 5'd0;
    end else begin
      event_delay <= event_pulse;
      event_hold  <= event_pulse | event_delay;
    end
  end

  // REACH_MISS counter
  // The clear wins over a miss at the same edge.
  logic reach_clear_now;
  logic reach_clk;

  assign reach_clear_now = reach_clear && after_axi_edge;

  dru_clock_gate u_reach_gate (
    .clk         (clk),
    .enable      (reach_miss || reach_clear_now),
    .test_enable (scan_en),
    .gated_clk   (reach_clk)
  );

  always_ff @(posedge reach_clk or posedge reset) begin
    if (reset)                reach_count <= 32'd0;
    else if (reach_clear_now) reach_count <= 32'd0;
    else                      reach_count <= reach_count + 32'd1;
  end

  // FRAME_COUNT counter
  logic frame_clk;

  dru_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (out_frame_done),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk or posedge reset) begin
    if (reset) frame_count <= 32'd0;
    else       frame_count <= frame_count + 32'd1;
  end

endmodule
