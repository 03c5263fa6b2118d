--- a/model/dru_model_pkg.sv
+++ b/model/dru_model_pkg.sv
@@ -100,12 +100,13 @@
     end
   endfunction
 
-  // Single-column holes take the farther neighbour, decided on the codes as read
-  function automatic void drain_row(input bit [15:0] code[WIDTH], output depth_t rect_row[WIDTH]);
+  // Single-column holes take the farther neighbour, decided on the codes as read, or stay empty where the
+  // frame keeps its holes
+  function automatic void drain_row(input bit [15:0] code[WIDTH], input bit keep_holes, output depth_t rect_row[WIDTH]);
     for (int t = 0; t < WIDTH; t++) begin
       bit [15:0] c = code[t];
 
-      if (c == 0 && t > 0 && t < WIDTH - 1 && code[t - 1] != 0 && code[t + 1] != 0)
+      if (!keep_holes && c == 0 && t > 0 && t < WIDTH - 1 && code[t - 1] != 0 && code[t + 1] != 0)
         c = code[t - 1] < code[t + 1] ? code[t - 1] : code[t + 1];
 
       rect_row[t] = depth_code(c);
@@ -113,13 +114,13 @@
   endfunction
 
   function automatic void rectify_row(const ref depth_t in_frame[], input int y, input bit [23:0] k,
-                                      input bit shift_right, const ref word_t recip[256],
+                                      input bit shift_right, input bit keep_holes, const ref word_t recip[256],
                                       ref depth_t rect_frame[]);
     bit [15:0] code[WIDTH];
     depth_t    rect_row[WIDTH];
 
     shift_row(in_frame, y, k, shift_right, recip, code);
-    drain_row(code, rect_row);
+    drain_row(code, keep_holes, rect_row);
     for (int x = 0; x < WIDTH; x++) rect_frame[y * WIDTH + x] = rect_row[x];
   endfunction
 
@@ -193,19 +194,19 @@
   // Whole frame
 
   function automatic void rectify_frame(const ref depth_t in_frame[], input bit [23:0] k, input bit shift_right,
-                                        const ref word_t recip[256], ref depth_t rect_frame[]);
+                                        input bit keep_holes, const ref word_t recip[256], ref depth_t rect_frame[]);
     rect_frame = new[PIXELS];
-    for (int y = 0; y < HEIGHT; y++) rectify_row(in_frame, y, k, shift_right, recip, rect_frame);
+    for (int y = 0; y < HEIGHT; y++) rectify_row(in_frame, y, k, shift_right, keep_holes, recip, rect_frame);
   endfunction
 
   function automatic void run_frame(const ref depth_t in_frame[], input bit [23:0] k, input bit shift_right,
-                                    const ref word_t recip[256], const ref word_t mesh[256],
+                                    input bit keep_holes, const ref word_t recip[256], const ref word_t mesh[256],
                                     ref depth_t out_frame[], output int reach_misses);
     depth_t rect_frame[];
     depth_t out_row[WIDTH];
     int     misses;
 
-    rectify_frame(in_frame, k, shift_right, recip, rect_frame);
+    rectify_frame(in_frame, k, shift_right, keep_holes, recip, rect_frame);
     out_frame = new[PIXELS];
     reach_misses = 0;
     for (int y = 0; y < HEIGHT; y++) begin
