--- a/tb/dru_tb_pkg.sv
+++ b/tb/dru_tb_pkg.sv
@@ -22,6 +22,7 @@
   typedef struct packed {
     bit [23:0] k;
     bit        shift_right;
+    bit        keep_holes;
   } frame_settings_t;
 
   // One set of settings that a frame may have taken, with the rows rectified on it
@@ -82,11 +83,24 @@
       dru_frame_choice choice = choices[c];
       for (int r = y - REACH; r <= y + REACH; r++) begin
         if (r < 0 || r >= HEIGHT || choice.rect_ready[r]) continue;
-        rectify_row(pixels, r, choice.s.k, choice.s.shift_right, recip, choice.rect);
+        rectify_row(pixels, r, choice.s.k, choice.s.shift_right, choice.s.keep_holes, recip, choice.rect);
         choice.rect_ready[r] = 1;
       end
       output_row(choice.rect, mesh, y, row, misses);
     endfunction
+
+    // Pixels of rectified row y that KEEP_HOLES changes, on the frame's first choice of settings
+    function int hole_pixels(int y);
+      bit [15:0] code[WIDTH];
+      depth_t    kept[WIDTH], filled[WIDTH];
+      int        count = 0;
+
+      shift_row(pixels, y, choices[0].s.k, choices[0].s.shift_right, recip, code);
+      drain_row(code, 1, kept);
+      drain_row(code, 0, filled);
+      for (int x = 0; x < WIDTH; x++) if (kept[x] != filled[x]) count++;
+      return count;
+    endfunction
   endclass
 
   // Scenes, meshes and beats are made by static methods of a class. The sign-off build compiles the
@@ -406,7 +420,7 @@
       beat_t    beats[$];
 
       dru_stimulus::scene_natural(in_frame, 99);
-      run_frame(in_frame, 0, 0, recip, identity, out_frame, misses);
+      run_frame(in_frame, 0, 0, 0, recip, identity, out_frame, misses);
       for (int y = 0; y < HEIGHT; y++)
         for (int x = 1; x < WIDTH - 1; x++) begin
           int n = y * WIDTH + x;
@@ -432,6 +446,25 @@
         return $sformatf("model: input normalization gave %0d frames, sticky %05b", count, sticky);
       return "";
     endfunction
+
+    // The hole fill of one line with and without KEEP_HOLES: a hole at column 5, a gap at columns 10
+    // and 11, and empty columns 0 and 1023
+    static function string keep_holes();
+      bit [15:0] code[WIDTH];
+      depth_t    filled[WIDTH], kept[WIDTH];
+      int        wrong = 0;
+
+      for (int t = 0; t < WIDTH; t++)
+        code[t] = t == 0 || t == 5 || t == 10 || t == 11 || t == WIDTH - 1 ? 0 : 16'(1000 + t);
+      drain_row(code, 0, filled);
+      drain_row(code, 1, kept);
+      for (int t = 0; t < WIDTH; t++) begin
+        if (kept[t] != depth_code(code[t])) wrong++;
+        if (filled[t] != (t == 5 ? depth_code(1004) : depth_code(code[t]))) wrong++;
+      end
+      if (wrong != 0) return $sformatf("model: the hole fill with and without KEEP_HOLES has %0d wrong pixels", wrong);
+      return "";
+    endfunction
   endclass
 
 endpackage
--- a/tb/muslin_dru_tb.sv
+++ b/tb/muslin_dru_tb.sv
@@ -156,6 +156,7 @@
   // register shadows, as the last accepted writes left them
   bit          reg_run = 0;
   bit          reg_shift_right = 0;
+  bit          reg_keep_holes = 0;
   bit [23:0]   reg_k = 0;
   longint      run_changed = 0;
   word_t       shadow_recip[256];
@@ -212,6 +213,12 @@
   longint      row_first[HEIGHT];
   longint      row_last[HEIGHT];
 
+  // KEEP_HOLES runs
+  bit          count_holes = 0;
+  int          rows_kept = 0;
+  int          rows_filled = 0;
+  longint      changed_pixels = 0;
+
   // resets
   bit          core_in_reset = 1;
   longint      core_reset_start = 0;
@@ -242,7 +249,7 @@
   longint      write_taken = 0;
 
   function automatic frame_settings_t settings_now();
-    return frame_settings_t'{k: reg_k, shift_right: reg_shift_right};
+    return frame_settings_t'{k: reg_k, shift_right: reg_shift_right, keep_holes: reg_keep_holes};
   endfunction
 
   function automatic void note_settings(longint may, longint sure);
@@ -430,6 +437,16 @@
     end
   endfunction
 
+  // Every row that a KEEP_HOLES run checks must have pixels that the bit changes, or the row would pass
+  // with either setting. The runs use the identity mesh, so all of these pixels reach the output.
+  function automatic void note_holes(dru_frame_record f, int y);
+    int changed = f.hole_pixels(y);
+    if (changed == 0) fail($sformatf("frame %0d row %0d has no pixel that KEEP_HOLES changes", f.number, y));
+    if (f.choices[0].s.keep_holes) rows_kept++;
+    else rows_filled++;
+    changed_pixels += changed;
+  endfunction
+
   // Every output row is compared with the model on each of the frame's choices of settings. The choices
   // that give another row are dropped, so that the whole frame keeps to one of them.
   function automatic void check_output_row(dru_frame_record f, int y);
@@ -472,8 +489,9 @@
     end
     for (int c = choices - 1; c >= 0; c--) if (wrong[c] != wrong[best] || (c != best && wrong[best] > 0)) f.choices.delete(c);
     if (choices > 1 && f.choices.size() == 1)
-      $display("[%0t] frame %0d took K %0d, SHIFT_RIGHT %0d, of its %0d allowed settings", $time, f.number,
-               f.choices[0].s.k, f.choices[0].s.shift_right, choices);
+      $display("[%0t] frame %0d took K %0d, SHIFT_RIGHT %0d, KEEP_HOLES %0d, of its %0d allowed settings", $time,
+               f.number, f.choices[0].s.k, f.choices[0].s.shift_right, f.choices[0].s.keep_holes, choices);
+    if (count_holes) note_holes(f, y);
 
     latency = cycle - f.row_start[y];
     slack   = stall_count - f.row_stall[y];
@@ -732,6 +750,7 @@
     if (addr == ADDR_CTRL && strb[0]) begin
       reg_run         = data[0];
       reg_shift_right = data[1];
+      reg_keep_holes  = data[2];
     end
     if (addr == ADDR_DISP_K) reg_k = (reg_k & ~mask[23:0]) | (data[23:0] & mask[23:0]);
   endfunction
@@ -948,8 +967,8 @@
     write_expect(addr, data, OKAY, strb);
   endtask
 
-  task automatic set_ctrl(input bit run, input bit shift_right);
-    reg_write(ADDR_CTRL, {30'd0, shift_right, run});
+  task automatic set_ctrl(input bit run, input bit shift_right, input bit keep_holes = 0);
+    reg_write(ADDR_CTRL, {29'd0, keep_holes, shift_right, run});
   endtask
 
   task automatic load_tables(const ref word_t recip[256], const ref word_t mesh[256]);
@@ -1098,6 +1117,7 @@
     if (reg_run) run_changed = cycle;
     reg_run         = 0;
     reg_shift_right = 0;
+    reg_keep_holes  = 0;
     reg_k           = 0;
     note_settings(cycle, cycle + AXI_RESET_CYCLES);
     exp_sticky      = 0;
@@ -1392,7 +1412,7 @@
     read_expect(ADDR_REACH_MISS, 0, OKAY);
     read_expect(ADDR_FRAME_COUNT, 0, OKAY);
     reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
-    read_expect(ADDR_CTRL, 32'h2, OKAY);
+    read_expect(ADDR_CTRL, 32'h6, OKAY);
     reg_write(ADDR_CTRL, 32'h0);
     reg_write(ADDR_DISP_K, 32'hFFFF_FFFF);
     read_expect(ADDR_DISP_K, 32'h00FF_FFFF, OKAY);
@@ -1836,6 +1856,174 @@
     wait_idle("random_start");
   endtask
 
+  // KEEP_HOLES
+
+  // A frame's settings are known once its first output row has been checked
+  task automatic wait_resolved(dru_frame_record f);
+    while (f.choices.size() == 0) @(negedge core_clk);
+  endtask
+
+  // The later frame must start no more than a row time after the last row of the earlier one began, so
+  // that the whole drain of that row falls in the later frame, and must have the other setting.
+  task automatic check_handover(dru_frame_record earlier, dru_frame_record later);
+    longint gap = later.row_start[0] - earlier.row_start[HEIGHT - 1];
+    wait_resolved(earlier);
+    wait_resolved(later);
+    $display("[%0t] frame %0d (KEEP_HOLES %0d) started %0d cycles after row 767 of frame %0d (KEEP_HOLES %0d) began",
+             $time, later.number, later.choices[0].s.keep_holes, gap, earlier.number, earlier.choices[0].s.keep_holes);
+    if (gap > WIDTH + 8)
+      fail($sformatf("frame %0d started %0d cycles after row 767 of frame %0d began, so that row drained first",
+                     later.number, gap, earlier.number));
+    if (later.choices[0].s.keep_holes == earlier.choices[0].s.keep_holes)
+      fail($sformatf("frames %0d and %0d both have KEEP_HOLES %0d", earlier.number, later.number,
+                     later.choices[0].s.keep_holes));
+  endtask
+
+  function automatic void report_holes(string where);
+    $display("[%0t] %s: %0d rows with holes kept, %0d with holes filled, %0d pixels that KEEP_HOLES changes",
+             $time, where, rows_kept, rows_filled, changed_pixels);
+    if (rows_kept == 0 || rows_filled == 0)
+      fail($sformatf("%s: no row checked with holes kept, or none with holes filled", where));
+  endfunction
+
+  // Read-back and byte strobes of the bit, then a frame that fills its holes and one that keeps them,
+  // back to back. The second setting is written in mid-frame, together with SHIFT_RIGHT.
+  task automatic run_keep_holes();
+    string problem = dru_model_check::keep_holes();
+    if (problem != "") fail(problem);
+
+    // reset value, read-back and byte strobes
+    read_expect(ADDR_CTRL, 0, OKAY);
+    reg_write(ADDR_CTRL, 32'h4);
+    read_expect(ADDR_CTRL, 32'h4, OKAY);
+    reg_write(ADDR_CTRL, 32'hFFFF_FFFB, 4'b1110);
+    read_expect(ADDR_CTRL, 32'h4, OKAY);
+    reg_write(ADDR_CTRL, 32'hFFFF_FFFB, 4'b0001);
+    read_expect(ADDR_CTRL, 32'h3, OKAY);
+    set_ctrl(0, 0);
+    read_expect(ADDR_CTRL, 0, OKAY);
+
+    // frame 0 fills, frame 1 keeps, on the setting written in mid-frame 0 together with SHIFT_RIGHT
+    count_holes = 1;
+    start_run(60000, 0, identity);
+    dru_stimulus::scene_holes(scene, 60000, recommended_recip, 51);
+    push_frame(scene);
+    dru_stimulus::scene_holes(scene, 60000, recommended_recip, 52);
+    push_rows(scene, 0, 16);
+    wait_rows_out(300);
+    set_ctrl(1, 1, 1);
+    read_expect(ADDR_CTRL, 32'h7, OKAY);
+    wait_frames_in(2);
+    check_handover(frames[0], frames[1]);
+
+    // back to filling, which no frame here takes up; frame 1 keeps its holes
+    wait_frames_out(1);
+    wait_rows_out(rows_out + 4);
+    set_ctrl(1, 0, 0);
+    wait_rows_out(rows_out + 6);
+    check_busy();
+    reset_pulse(1, 0, 4, 1);
+    repeat (300) @(posedge core_clk);
+    report_holes("keep_holes");
+    wait_idle("keep_holes");
+  endtask
+
+  // A frame that keeps its holes goes on keeping them through an AXI reset, which clears the bit for
+  // the frame after. A core reset keeps the bit, and the frame after the reset takes it up. Each reset
+  // is followed by an access in its first cycle.
+  task automatic run_keep_holes_resets();
+    depth_t held_depth;
+    int     other_word;
+
+    count_holes = 1;
+    load_tables(recommended_recip, identity);
+    reg_write(ADDR_DISP_K, 32'd60000);
+    repeat (30) @(posedge core_clk);
+
+    // frame 0 waits for RUN and takes KEEP_HOLES from the same write
+    dru_stimulus::scene_holes(scene, 60000, recommended_recip, 61);
+    push_frame(scene);
+    dru_stimulus::scene_holes(scene, 60000, recommended_recip, 62);
+    push_rows(scene, 0, 12);
+    wait_frames_in(1);
+    repeat (200) @(posedge core_clk);
+    set_ctrl(1, 0, 1);
+
+    // AXI reset alone in frame 0, then RUN and K alone for frame 1
+    wait_rows_out(100);
+    fork
+      reset_pulse(0, 1, 4, 0);
+      begin
+        wait (!axi_rst_n);
+        wait (axi_rst_n);
+        read_expect(ADDR_CTRL, 0, OKAY);
+      end
+    join
+    check_busy();
+    reg_write(ADDR_DISP_K, 32'd60000);
+    set_ctrl(1, 0);
+    wait_frames_in(2);
+    check_handover(frames[0], frames[1]);
+    wait_frames_out(1);
+    wait_rows_out(rows_out + 4);
+
+    // core reset alone in frame 1 with the bit set for the next frame; frame 2 takes it up
+    set_ctrl(1, 0, 1);
+    wait_rows_out(rows_out + 2);
+    fork
+      reset_pulse(1, 0, 4, 1);
+      begin
+        wait (!core_rst_n);
+        wait (core_rst_n);
+        read_expect(ADDR_CTRL, 32'h5, OKAY);
+      end
+    join
+    dru_stimulus::scene_holes(scene, 60000, recommended_recip, 63);
+    push_rows(scene, 0, 20);
+    wait_frames_in(3);
+    wait_resolved(frames[0]);
+    if (!frames[0].choices[0].s.keep_holes) fail("frame 2 after a core reset does not keep its holes");
+    wait_rows_out(rows_out + 8);
+
+    // Core reset alone in frame 2 after an odd number of rows, so that line 1 would be next without the
+    // reset. Row 0 of frame 3 goes to line 0 instead, and the input pauses after it, so that the row
+    // drains before row 1 of frame 3 notes its setting.
+    //
+    // The reset also comes after a run of depths on one reciprocal table word, a table read then leaves
+    // another word at the table's output, and the first depths of frame 3 are on the word of the run.
+    // The converter must read its word again, because neither the reset nor the read leaves it there.
+    while (open_frame == null || open_frame.rows_started % 2 == 0 || in_state.col < 100 || !same_word_taken(8))
+      @(negedge core_clk);
+    held_depth = open_frame.pixels[in_state.row * WIDTH + in_state.col - 1];
+    $display("[%0t] core reset in row %0d of frame 2, after depth %0d on table word %0d", $time,
+             open_frame.rows_started - 1, held_depth, recip_index(held_depth));
+    fork
+      reset_pulse(1, 0, 4, 0);
+      begin
+        wait (!core_rst_n);
+        wait (core_rst_n);
+        read_expect(ADDR_CTRL, 32'h5, OKAY);
+      end
+    join
+    set_ctrl(0, 0, 0);
+    other_word = recip_index(held_depth) ^ 128;
+    read_expect(ADDR_RECIP + 12'(4 * other_word), shadow_recip[other_word], OKAY);
+    set_ctrl(1, 0, 0);
+    dru_stimulus::scene_holes(scene, 60000, recommended_recip, 64);
+    for (int x = 0; x < 100; x++) scene[x] = 0;
+    for (int x = 100; x < 116; x++) scene[x] = held_depth;
+    push_rows(scene, 0, 1);
+    wait_frames_in(4);
+    while (source.size() > 0) @(negedge core_clk);
+    repeat (2000) @(posedge core_clk);
+    push_rows(scene, 1, 11);
+    wait_rows_out(rows_out + 4);
+    reset_pulse(1, 0, 4, 1);
+    repeat (300) @(posedge core_clk);
+    report_holes("keep_holes_resets");
+    wait_idle("keep_holes_resets");
+  endtask
+
   // Settings that reach a frame (K1 of the design review) and the reciprocal table's held word
 
   // The word of the reciprocal table that a nonzero depth reads
@@ -1857,14 +2045,16 @@
   endfunction
 
   // The settings that the last frame taken kept to, once its first output rows are checked
-  task automatic expect_settings(input string where, input bit [23:0] k, input bit shift_right);
+  task automatic expect_settings(input string where, input bit [23:0] k, input bit shift_right,
+                                 input bit keep_holes = 0);
     dru_frame_record f = frames[frames.size() - 1];
     while (f.choices.size() == 0) @(negedge core_clk);
-    $display("[%0t] %s: frame %0d took K %0d, SHIFT_RIGHT %0d", $time, where, f.number, f.choices[0].s.k,
-             f.choices[0].s.shift_right);
-    if (f.choices.size() != 1 || f.choices[0].s.k != k || f.choices[0].s.shift_right != shift_right)
-      fail($sformatf("%s: frame %0d has %0d allowed settings, expected only K %0d, SHIFT_RIGHT %0d", where, f.number,
-                     f.choices.size(), k, shift_right));
+    $display("[%0t] %s: frame %0d took K %0d, SHIFT_RIGHT %0d, KEEP_HOLES %0d", $time, where, f.number,
+             f.choices[0].s.k, f.choices[0].s.shift_right, f.choices[0].s.keep_holes);
+    if (f.choices.size() != 1 || f.choices[0].s.k != k || f.choices[0].s.shift_right != shift_right ||
+        f.choices[0].s.keep_holes != keep_holes)
+      fail($sformatf("%s: frame %0d has %0d allowed settings, expected only K %0d, SHIFT_RIGHT %0d, KEEP_HOLES %0d",
+                     where, f.number, f.choices.size(), k, shift_right, keep_holes));
   endtask
 
   // DISP_K written around a frame's start: the write begins 2 * offset cycles before the source lets
@@ -2015,9 +2205,9 @@
   // Frame 0 has rows 0 to 127 with TVALID high in about 70% of cycles, rows 128 to 255 in about 85%,
   // rows 256 to 383 in bursts at the full rate with line blanking of 1 to 1,024 cycles after each TLAST,
   // and rows 384 to 699 at the full rate; the output is always ready. Frame 0 is cut in row 700 by the
-  // TUSER of frame 1, which follows with no gap. DISP_K and SHIFT_RIGHT are written while the input pads
-  // frame 0, so frame 1, which starts once the padding is done, takes the new values. Frame 1 is cut by
-  // a core reset once 8 of its rows are out.
+  // TUSER of frame 1, which follows with no gap. DISP_K, SHIFT_RIGHT and KEEP_HOLES are written while the
+  // input pads frame 0, so frame 1, which starts once the padding is done, takes the new values. Frame 1
+  // is cut by a core reset once 8 of its rows are out.
   task automatic run_gaps();
     word_t mesh[256];
 
@@ -2041,11 +2231,11 @@
 
     wait_frames_in(2);
     repeat (5000) @(posedge core_clk);
-    $display("[%0t] DISP_K and SHIFT_RIGHT written while frame 0 is padded; frame 1 waits in the input buffer", $time);
+    $display("[%0t] DISP_K, SHIFT_RIGHT and KEEP_HOLES written while frame 0 is padded; frame 1 waits in the input buffer", $time);
     reg_write(ADDR_DISP_K, 32'd40000);
-    set_ctrl(1, 1);
+    set_ctrl(1, 1, 1);
     wait_rows_out(HEIGHT + 8);
-    expect_settings("written in the padding", 40000, 1);
+    expect_settings("written in the padding", 40000, 1, 1);
     reset_pulse(1, 0, 4, 0);
     repeat (300) @(posedge core_clk);
     wait_idle("gaps");
@@ -2055,9 +2245,9 @@
   // Frame 0: TREADY low from the start, with the input always valid, until the input has been held for
   // two row times, so the window is full; then rows up to 127 at the full rate. In rows 128 to 255,
   // TVALID is high in about 85% of cycles and TREADY drops for 1 to 4,096 cycles after every 1 to 3 row
-  // times; then the input is always valid again. With RUN cleared in row 600, the TUSER of frame 1 cuts
-  // frame 0 in row 700 and waits. RUN is set, with SHIFT_RIGHT cleared and after a DISP_K write, while
-  // the input pads frame 0, and DISP_K is written again 2,000 cycles later. Frame 1 starts once the
+  // times; then the input is always valid again. With RUN cleared and KEEP_HOLES set in row 600, the TUSER
+  // of frame 1 cuts frame 0 in row 700 and waits. RUN is set, with SHIFT_RIGHT and KEEP_HOLES cleared and
+  // after a DISP_K write, while the input pads frame 0, and DISP_K is written again 2,000 cycles later. Frame 1 starts once the
   // padding is done, on the values that stand then, and its latency counts from there. The output stalls again from row 680 of frame 0 until 6 rows of frame 1 are out,
   // and frame 1 is then cut by a core reset.
   task automatic run_stalls();
@@ -2084,7 +2274,7 @@
     sink_block = 0;
     source_valid_pct = 100;
     wait_rows_in(600);
-    set_ctrl(0, 1);
+    set_ctrl(0, 1, 1);
     wait_rows_in(680);
     $display("[%0t] output stalls from row 680", $time);
     stall_left = $urandom_range(3 * WIDTH, WIDTH);
@@ -2143,6 +2333,8 @@
         "core_reset":   run_core_reset();
         "random_start": run_random_start();
         "settings":     run_settings();
+        "keep_holes":   run_keep_holes();
+        "keep_holes_resets": run_keep_holes_resets();
         default:        fail($sformatf("no run named %s", test_name));
       endcase
       if (!latency_reported) report_latency();
