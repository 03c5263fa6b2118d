// Bit-exact reference model of Muslin-DRU at frame level
package dru_model_pkg;

  localparam int WIDTH  = 1024;
  localparam int HEIGHT = 768;
  localparam int PIXELS = WIDTH * HEIGHT;
  localparam int ROWS   = 10;
  localparam int REACH  = (ROWS - 2) / 2;

  localparam int MESH_COLUMNS = 17;
  localparam int MESH_ROWS    = 13;

  // STATUS bits
  localparam int STATUS_IDLE        = 0;
  localparam int STATUS_CORE_RESET  = 1;
  localparam int STATUS_SHORT_ROW   = 8;
  localparam int STATUS_LONG_ROW    = 9;
  localparam int STATUS_SHORT_FRAME = 10;
  localparam int STATUS_EXTRA_ROWS  = 11;
  localparam int STATUS_DROPPED     = 12;

  typedef bit [15:0] depth_t;
  typedef bit [31:0] word_t;

  typedef struct packed {
    bit [15:0] data;
    bit        user;
    bit        last;
  } beat_t;

  // Reciprocal table

  function automatic int recommended_seed(input int i);
    return ((1 << 26) + (256 + i)) / (2 * (256 + i));
  endfunction

  function automatic word_t recommended_recip_word(input int i);
    int seed  = recommended_seed(i);
    int slope = seed - recommended_seed(i + 1);
    return word_t'(slope) << 18 | word_t'(seed);
  endfunction

  function automatic void recommended_recip_table(output word_t recip[256]);
    for (int i = 0; i < 256; i++) recip[i] = recommended_recip_word(i);
  endfunction

  // Disparity converter

  function automatic int disparity(input bit [23:0] k, input depth_t depth, const ref word_t recip[256]);
    int     e;
    depth_t m;
    int     index, fraction;
    longint seed, slope, r, p, d;

    if (depth == 0) return 0;

    e = 15;
    while (!depth[e]) e--;
    m = depth << (15 - e);

    index    = int'(m[14:7]);
    fraction = int'(m[6:0]);
    seed     = longint'(recip[index][17:0]);
    slope    = longint'(recip[index][31:18]);

    r = seed - (slope * fraction) / 128;
    if (r < 0) r = 0;

    p = longint'(k) * r;
    d = (p + (longint'(1) << (16 + e))) >> (17 + e);
    return d > 1023 ? 1023 : int'(d);
  endfunction

  // Forward shift and line drain

  function automatic bit [15:0] depth_code(input depth_t depth);
    return 16'(17'h10000 - 17'(depth));
  endfunction

  // Codes of one line after every sample of input row y has been merged
  function automatic void shift_row(const ref depth_t in_frame[], input int y, input bit [23:0] k,
                                    input bit shift_right, const ref word_t recip[256],
                                    output bit [15:0] code[WIDTH]);
    for (int t = 0; t < WIDTH; t++) code[t] = 0;

    for (int x = 0; x < WIDTH; x++) begin
      depth_t    depth = in_frame[y * WIDTH + x];
      int        d, t;
      bit [15:0] c;

      if (depth == 0) continue;

      d = disparity(k, depth, recip);
      t = shift_right ? x + d : x - d;
      if (t < 0 || t >= WIDTH) continue;

      // a tie keeps the sample that arrived first
      c = depth_code(depth);
      if (c > code[t]) code[t] = c;
    end
  endfunction

  // Single-column holes take the farther neighbour, decided on the codes as read
  function automatic void drain_row(input bit [15:0] code[WIDTH], output depth_t rect_row[WIDTH]);
    for (int t = 0; t < WIDTH; t++) begin
      bit [15:0] c = code[t];

      if (c == 0 && t > 0 && t < WIDTH - 1 && code[t - 1] != 0 && code[t + 1] != 0)
        c = code[t - 1] < code[t + 1] ? code[t - 1] : code[t + 1];

      rect_row[t] = depth_code(c);
    end
  endfunction

  function automatic void rectify_row(const ref depth_t in_frame[], input int y, input bit [23:0] k,
                                      input bit shift_right, const ref word_t recip[256],
                                      ref depth_t rect_frame[]);
    bit [15:0] code[WIDTH];
    depth_t    rect_row[WIDTH];

    shift_row(in_frame, y, k, shift_right, recip, code);
    drain_row(code, rect_row);
    for (int x = 0; x < WIDTH; x++) rect_frame[y * WIDTH + x] = rect_row[x];
  endfunction

  // Mesh interpolator

  function automatic word_t mesh_word(input int u16, input int v16);
    return {16'(v16), 16'(u16)};
  endfunction

  // Node coordinates (1/16 pixel) of the identity map
  function automatic void identity_mesh(output word_t mesh[256]);
    for (int n = 0; n < 256; n++) mesh[n] = 0;
    for (int j = 0; j < MESH_ROWS; j++)
      for (int i = 0; i < MESH_COLUMNS; i++)
        mesh[MESH_COLUMNS * j + i] = mesh_word(64 * 16 * i, 64 * 16 * j);
  endfunction

  function automatic longint mesh_node(const ref word_t mesh[256], input int i, input int j, input bit use_v);
    word_t w = mesh[MESH_COLUMNS * j + i];
    return use_v ? longint'($signed(w[31:16])) : longint'($signed(w[15:0]));
  endfunction

  // Column value C(i) of output row y, in 1/1024 pixel
  function automatic longint mesh_column(const ref word_t mesh[256], input int i, input int y, input bit use_v);
    int     j  = y >> 6;
    int     fy = y & 63;
    longint n0 = mesh_node(mesh, i, j, use_v);
    longint n1 = mesh_node(mesh, i, j + 1, use_v);
    return 64 * n0 + (n1 - n0) * fy;
  endfunction

  function automatic int mesh_coordinate(const ref word_t mesh[256], input int x, input int y, input bit use_v);
    int     i  = x >> 6;
    int     fx = x & 63;
    longint c0 = mesh_column(mesh, i, y, use_v);
    longint c1 = mesh_column(mesh, i + 1, y, use_v);
    longint q  = 64 * c0 + (c1 - c0) * fx;
    return int'((q + (longint'(1) << 15)) >>> 16);
  endfunction

  function automatic void mesh_source(const ref word_t mesh[256], input int x, input int y,
                                      output int u, output int v);
    u = mesh_coordinate(mesh, x, y, 1'b0);
    v = mesh_coordinate(mesh, x, y, 1'b1);
  endfunction

  // Sampler

  function automatic bit beyond_reach(input int v, input int y);
    return v - y > REACH || y - v > REACH;
  endfunction

  function automatic depth_t sample(const ref depth_t rect_frame[], input int u, input int v, input int y);
    if (beyond_reach(v, y)) return 0;
    if (u < 0 || u >= WIDTH || v < 0 || v >= HEIGHT) return 0;
    return rect_frame[v * WIDTH + u];
  endfunction

  // Output row y reads rectified rows y - REACH to y + REACH only
  function automatic void output_row(const ref depth_t rect_frame[], const ref word_t mesh[256], input int y,
                                     output depth_t out_row[WIDTH], output int misses);
    misses = 0;
    for (int x = 0; x < WIDTH; x++) begin
      int u, v;
      mesh_source(mesh, x, y, u, v);
      if (beyond_reach(v, y)) misses++;
      out_row[x] = sample(rect_frame, u, v, y);
    end
  endfunction

  // Whole frame

  function automatic void rectify_frame(const ref depth_t in_frame[], input bit [23:0] k, input bit shift_right,
                                        const ref word_t recip[256], ref depth_t rect_frame[]);
    rect_frame = new[PIXELS];
    for (int y = 0; y < HEIGHT; y++) rectify_row(in_frame, y, k, shift_right, recip, rect_frame);
  endfunction

  function automatic void run_frame(const ref depth_t in_frame[], input bit [23:0] k, input bit shift_right,
                                    const ref word_t recip[256], const ref word_t mesh[256],
                                    ref depth_t out_frame[], output int reach_misses);
    depth_t rect_frame[];
    depth_t out_row[WIDTH];
    int     misses;

    rectify_frame(in_frame, k, shift_right, recip, rect_frame);
    out_frame = new[PIXELS];
    reach_misses = 0;
    for (int y = 0; y < HEIGHT; y++) begin
      output_row(rect_frame, mesh, y, out_row, misses);
      reach_misses += misses;
      for (int x = 0; x < WIDTH; x++) out_frame[y * WIDTH + x] = out_row[x];
    end
  endfunction

  // Input normalization

  typedef struct {
    bit       open;        // a frame is in progress and has rows to come
    bit       seen_frame;  // a frame was taken since the core reset
    bit       dropping;    // a row ran past column 1023, dropping up to its TLAST
    int       row;
    int       col;
    bit [4:0] sticky;      // STATUS bits 12:8
  } input_state_t;

  typedef struct {
    bit close_before;  // the open frame ends before this beat, completed with invalid pixels
    bit write;         // the beat is pixel (x, y) of the open frame
    bit start;         // the beat is pixel (0, 0) of a new frame
    int x;
    int y;
    bit row_done;      // row y is complete after this beat
    bit close_after;   // the frame is complete after this beat
  } input_step_t;

  function automatic void input_reset(output input_state_t s);
    s.open       = 0;
    s.seen_frame = 0;
    s.dropping   = 0;
    s.row        = 0;
    s.col        = 0;
    s.sticky     = 0;
  endfunction

  function automatic void set_sticky(inout input_state_t s, input int status_bit);
    s.sticky[status_bit - STATUS_SHORT_ROW] = 1'b1;
  endfunction

  // A TUSER beat on the input ends an unfinished frame even while it is held
  function automatic bit input_tuser_seen(inout input_state_t s);
    if (!s.open) return 0;
    set_sticky(s, STATUS_SHORT_FRAME);
    s.open = 0;
    return 1;
  endfunction

  // With CTRL.RUN at 0 a TUSER beat waits in the input buffer, and the input takes nothing more until
  // RUN is set and the frame starts
  function automatic bit input_holds(input beat_t b, input bit run);
    return b.user && !run;
  endfunction

  // One beat taken at the input. A row that runs past column 1023 drops beats up to its TLAST, the last
  // row of a frame included, and only then do the beats after row 767 count as extra rows.
  function automatic input_step_t input_beat(inout input_state_t s, input beat_t b);
    input_step_t step = '{default: 0};

    if (b.user) begin
      step.close_before = input_tuser_seen(s);
      step.start        = 1;
      s.open            = 1;
      s.seen_frame      = 1;
      s.dropping        = 0;
      s.row             = 0;
      s.col             = 0;
    end else if (s.dropping) begin
      set_sticky(s, STATUS_LONG_ROW);
      if (b.last) s.dropping = 0;
      return step;
    end else if (!s.open) begin
      set_sticky(s, s.seen_frame ? STATUS_EXTRA_ROWS : STATUS_DROPPED);
      return step;
    end

    step.write = 1;
    step.x     = s.col;
    step.y     = s.row;

    if (b.last || s.col == WIDTH - 1) begin
      if (s.col < WIDTH - 1) set_sticky(s, STATUS_SHORT_ROW);
      s.dropping    = !b.last;
      step.row_done = 1;
      s.col         = 0;
      s.row++;
      if (s.row == HEIGHT) begin
        s.open           = 0;
        step.close_after = 1;
      end
    end else begin
      s.col++;
    end

    return step;
  endfunction

  // Frames that a sequence of taken beats starts, back to back in frames with missing pixels 0;
  // returns their number
  function automatic int normalize_beats(const ref beat_t beats[$], ref depth_t frames[], output bit [4:0] sticky);
    input_state_t s;
    int           count = 0;

    input_reset(s);
    frames = new[0];
    foreach (beats[n]) begin
      input_step_t step = input_beat(s, beats[n]);
      if (step.start) begin
        frames = new[(count + 1) * PIXELS](frames);
        count++;
      end
      if (step.write) frames[(count - 1) * PIXELS + step.y * WIDTH + step.x] = beats[n].data;
    end
    sticky = s.sticky;
    return count;
  endfunction

  function automatic word_t status_word(input bit idle, input bit core_reset, input bit [4:0] sticky);
    return {19'd0, sticky, 6'd0, core_reset, idle};
  endfunction

endpackage
