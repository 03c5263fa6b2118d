// Sampler. Each output pixel reads the rectified sample nearest to its source
// coordinate (u, v) from the row buffer, or gives 0 when v is beyond the
// vertical reach or (u, v) lies outside the frame. The read request leaves
// from flops, the row buffer returns every slot's lane-selected word two edges
// later, and the slot of the request picks one of them into the output
// register.
module dru_sampler #(
  parameter int ROWS = 10
) (
  input  logic               clk,
  input  logic               reset,

  input  logic               mi_valid,
  input  logic [9:0]         mi_x,
  input  logic [9:0]         mi_y,
  input  logic signed [11:0] mi_u,
  input  logic signed [11:0] mi_v,
  input  logic               mi_first,
  input  logic               mi_row_end,
  input  logic               mi_frame_end,

  output logic               read_enable,
  output logic [3:0]         read_slot,
  output logic [7:0]         read_addr,
  output logic [1:0]         read_lane,
  input  logic [ROWS*16-1:0] slot_data,

  output logic               smp_valid,
  output logic [15:0]        smp_depth,
  output logic               smp_first,
  output logic               smp_row_end,
  output logic               smp_frame_end,
  output logic               out_row_read,
  output logic               reach_miss
);

  localparam int REACH = (ROWS - 2) / 2;

  // Slot of the current output row
  logic [3:0] row_slot;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      row_slot <= '0;
    end else if (mi_valid && mi_row_end) begin
      row_slot <= (row_slot == 4'(ROWS - 1)) ? 4'd0 : row_slot + 4'd1;
    end
  end

  // Reach, frame and slot

  logic signed [12:0] offset;
  logic               beyond;
  logic               outside;
  logic signed [5:0]  slot_sum;
  logic [3:0]         slot;

  assign offset  = 13'(mi_v) - $signed({3'b000, mi_y});
  assign beyond  = (offset > 13'(REACH)) || (offset < -13'(REACH));
  assign outside = (mi_u[11:10] != 2'b00) || (mi_v[11:10] != 2'b00) || (mi_v[9:8] == 2'b11);

  assign slot_sum = $signed({2'b00, row_slot}) + offset[5:0];

  always_comb begin
    if (slot_sum < 0) begin
      slot = 4'(slot_sum + 6'(ROWS));
    end else if (slot_sum >= 6'(ROWS)) begin
      slot = 4'(slot_sum - 6'(ROWS));
    end else begin
      slot = 4'(slot_sum);
    end
  end

  // Read request

  logic       hit_1;
  logic       valid_1;
  logic [2:0] flags_1;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      valid_1      <= 1'b0;
      read_enable  <= 1'b0;
      out_row_read <= 1'b0;
      reach_miss   <= 1'b0;
    end else begin
      valid_1      <= mi_valid;
      read_enable  <= mi_valid && !beyond && !outside;
      out_row_read <= mi_valid && mi_row_end;
      reach_miss   <= mi_valid && beyond;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= slot;
    read_addr <= mi_u[9:2];
    read_lane <= mi_u[1:0];
    flags_1   <= {mi_first, mi_row_end, mi_frame_end};
  end

  assign hit_1 = read_enable;

  // Wait for the row buffer

  logic       valid_2, valid_3;
  logic       hit_2, hit_3;
  logic [3:0] slot_2, slot_3;
  logic [2:0] flags_2, flags_3;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      hit_2   <= 1'b0;
      hit_3   <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      hit_2   <= hit_1;
      hit_3   <= hit_2;
    end
  end

  always_ff @(posedge clk) begin
    slot_2  <= read_slot;
    slot_3  <= slot_2;
    flags_2 <= flags_1;
    flags_3 <= flags_2;
  end

  // Slot select

  logic [15:0] selected;

  always_comb begin
    selected = '0;
    for (int s = 0; s < ROWS; s++) begin
      if (slot_3 == 4'(s)) begin
        selected = slot_data[16*s +: 16];
      end
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      smp_valid <= 1'b0;
    end else begin
      smp_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    smp_depth <= hit_3 ? selected : 16'd0;
    {smp_first, smp_row_end, smp_frame_end} <= flags_3;
  end

endmodule
