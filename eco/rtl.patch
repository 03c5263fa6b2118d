--- a/rtl/dru_axil_regs.sv
+++ b/rtl/dru_axil_regs.sv
@@ -31,6 +31,7 @@
 
   output logic        cfg_run,
   output logic        cfg_shift_right,
+  output logic        cfg_keep_holes,
   output logic [23:0] cfg_k,
 
   input  logic        idle,
@@ -165,9 +166,11 @@
     if (axi_reset) begin
       cfg_run         <= 1'b0;
       cfg_shift_right <= 1'b0;
+      cfg_keep_holes  <= 1'b0;
     end else if (register_write && hit_ctrl && write_strobe[0]) begin
       cfg_run         <= write_data[0];
       cfg_shift_right <= write_data[1];
+      cfg_keep_holes  <= write_data[2];
     end
   end
 
@@ -213,7 +216,7 @@
 
   always_comb begin
     case (word)
-      10'h000: register_value = {30'd0, cfg_shift_right, cfg_run};
+      10'h000: register_value = {29'd0, cfg_keep_holes, cfg_shift_right, cfg_run};
       10'h001: register_value = {19'd0, sticky, 6'd0, core_in_reset, idle};
       10'h002: register_value = {8'd0, cfg_k};
       10'h003: register_value = reach_count;
--- a/rtl/dru_line_drain.sv
+++ b/rtl/dru_line_drain.sv
@@ -3,13 +3,17 @@
 // clearing it one edge after the read. A word is finished only once the next
 // word has arrived, so that single-column holes at both of its ends see their
 // neighbours. A hole takes the smaller neighbouring code, which is the farther
-// surface, and every code is then turned back into a depth.
+// surface, and every code is then turned back into a depth. With the frame's
+// KEEP_HOLES bit set, holes stay empty.
 module dru_line_drain (
   input  logic        clk,
   input  logic        reset,
   input  logic        scan_en,
 
   input  logic        drain_start,
+  input  logic        drain_line,
+  input  logic        row_start,
+  input  logic        frame_keep_holes,
 
   output logic        drain_read_enable,
   output logic [7:0]  drain_read_addr,
@@ -87,6 +91,30 @@
     end
   end
 
+  // KEEP_HOLES of each line
+  //
+  // A row goes into line 0 or 1 of the shift buffer by turns, and the frame's
+  // bit is noted for the line at the row's first pixel. The line drained is
+  // noted afresh only once it has drained, so a frame's last row keeps its
+  // frame's bit when it drains after the next frame has begun.
+  logic       fill_line;
+  logic [1:0] line_keep;
+  logic       keep_holes;
+
+  always_ff @(posedge clk or posedge reset) begin
+    if (reset)
+      fill_line <= 1'b0;
+    else if (row_start)
+      fill_line <= !fill_line;
+  end
+
+  always_ff @(posedge clk) begin
+    if (row_start)
+      line_keep[fill_line] <= frame_keep_holes;
+  end
+
+  assign keep_holes = line_keep[drain_line];
+
   // Hole fill
   //
   // The held word is finished while the next one sits on drain_rdata. The
@@ -107,7 +135,7 @@
       left  = column[k];
       right = column[k + 2];
       outer = (k == 0 && word_addr == 8'd0) || (k == 3 && word_addr == 8'd255);
-      hole  = column[k + 1] == 16'd0 && left != 16'd0 && right != 16'd0 && !outer;
+      hole  = column[k + 1] == 16'd0 && left != 16'd0 && right != 16'd0 && !outer && !keep_holes;
       filled_word[16 * k +: 16] = hole ? (left < right ? left : right) : column[k + 1];
     end
   end
--- a/rtl/dru_stream_in.sv
+++ b/rtl/dru_stream_in.sv
@@ -18,6 +18,7 @@
 
   input  logic        cfg_run,
   input  logic        cfg_shift_right,
+  input  logic        cfg_keep_holes,
   input  logic [23:0] cfg_k,
   input  logic        row_start_ok,
   input  logic        clearing,
@@ -31,6 +32,7 @@
   output logic        pix_frame_end,
   output logic [23:0] frame_k,
   output logic        frame_shift_right,
+  output logic        frame_keep_holes,
   output logic        frame_taken,
 
   output logic        evt_short_row,
@@ -305,6 +307,7 @@
   always_ff @(posedge settings_clk) begin
     frame_k           <= cfg_k;
     frame_shift_right <= cfg_shift_right;
+    frame_keep_holes  <= cfg_keep_holes;
   end
 
 endmodule
--- a/rtl/muslin_dru.sv
+++ b/rtl/muslin_dru.sv
@@ -75,6 +75,7 @@
   // Registers
   logic        cfg_run;
   logic        cfg_shift_right;
+  logic        cfg_keep_holes;
   logic [23:0] cfg_k;
 
   // Input stage
@@ -89,6 +90,7 @@
   logic        pix_frame_end;
   logic [23:0] frame_k;
   logic        frame_shift_right;
+  logic        frame_keep_holes;
   logic        frame_taken;
   logic        evt_short_row;
   logic        evt_long_row;
@@ -107,6 +109,7 @@
     .s_axis_tready     (s_axis_tready),
     .cfg_run           (cfg_run),
     .cfg_shift_right   (cfg_shift_right),
+    .cfg_keep_holes    (cfg_keep_holes),
     .cfg_k             (cfg_k),
     .row_start_ok      (row_start_ok),
     .clearing          (clearing),
@@ -119,6 +122,7 @@
     .pix_frame_end     (pix_frame_end),
     .frame_k           (frame_k),
     .frame_shift_right (frame_shift_right),
+    .frame_keep_holes  (frame_keep_holes),
     .frame_taken       (frame_taken),
     .evt_short_row     (evt_short_row),
     .evt_long_row      (evt_long_row),
@@ -209,6 +213,8 @@
   );
 
   // Line drain
+  // input_row_start is the window control's too (below).
+  logic        input_row_start;
   logic        drain_start;
   logic        drain_done;
   logic        rb_write_enable;
@@ -220,6 +226,9 @@
     .reset              (core_reset),
     .scan_en            (scan_en),
     .drain_start        (drain_start),
+    .drain_line         (drain_line),
+    .row_start          (input_row_start),
+    .frame_keep_holes   (frame_keep_holes),
     .drain_read_enable  (drain_read_enable),
     .drain_read_addr    (drain_read_addr),
     .drain_clear_enable (drain_clear_enable),
@@ -257,7 +266,6 @@
   );
 
   // Window control
-  logic       input_row_start;
   logic [9:0] out_next_y;
   logic       out_row_start;
   logic       out_row_read;
@@ -409,6 +417,7 @@
     .s_axil_rready    (s_axil_rready),
     .cfg_run          (cfg_run),
     .cfg_shift_right  (cfg_shift_right),
+    .cfg_keep_holes   (cfg_keep_holes),
     .cfg_k            (cfg_k),
     .idle             (idle),
     .evt_short_row    (evt_short_row),
