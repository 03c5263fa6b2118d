// Scenes, meshes and frame bookkeeping for the Muslin-DRU testbench
package dru_tb_pkg;

  import dru_model_pkg::*;

  // Pseudo-random numbers

  function automatic int unsigned next_random(inout int unsigned state);
    state = state * 32'd1664525 + 32'd1013904223;
    return state >> 8;
  endfunction

  function automatic int random_range(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % (high - low + 1));
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return next_random(state) % 100 < percent;
  endfunction

  // The settings that a frame latches when it starts
  typedef struct packed {
    bit [23:0] k;
    bit        shift_right;
  } frame_settings_t;

  // One set of settings that a frame may have taken, with the rows rectified on it
  class dru_frame_choice;
    frame_settings_t s;
    depth_t          rect[];
    bit              rect_ready[];

    function new(frame_settings_t s);
      this.s     = s;
      rect       = new[PIXELS];
      rect_ready = new[HEIGHT];
    endfunction
  endclass

  // One frame taken at the input, from its TUSER until its last output row. Its settings are those of
  // one of its choices: a single one, unless a settings write landed within the window in which the
  // frame may have started, and then every value that stood in that window until the output rows show
  // which one the frame took.
  class dru_frame_record;
    int              number;
    depth_t          pixels[];
    dru_frame_choice choices[$];
    word_t           recip[256];
    word_t           mesh[256];
    longint          row_start[];
    longint          row_stall[];
    int              rows_started;
    int              rows_in;
    bit              closed;
    longint          bound_before;    // start of the last row before the frame's own rows
    longint          start_earliest;  // the frame starts in the core no earlier than this cycle
    longint          start_latest;    // and no later than this one, -1 until the ports show it
    int              beats_after;     // beats taken after the TUSER beat, while start_latest is -1
    int              allowed;         // number of settings that the frame was allowed

    function new(int number);
      this.number    = number;
      pixels         = new[PIXELS];
      row_start      = new[HEIGHT];
      row_stall      = new[HEIGHT];
      rows_started   = 0;
      rows_in        = 0;
      closed         = 0;
      bound_before   = -1;
      start_earliest = -1;
      start_latest   = -1;
      beats_after    = 0;
      allowed        = 0;
    endfunction

    function bit rows_available(int y);
      int last = y + REACH > HEIGHT - 1 ? HEIGHT - 1 : y + REACH;
      return closed || rows_in > last;
    endfunction

    function void expected_row(int y, int c, output depth_t row[WIDTH], output int misses);
      dru_frame_choice choice = choices[c];
      for (int r = y - REACH; r <= y + REACH; r++) begin
        if (r < 0 || r >= HEIGHT || choice.rect_ready[r]) continue;
        rectify_row(pixels, r, choice.s.k, choice.s.shift_right, recip, choice.rect);
        choice.rect_ready[r] = 1;
      end
      output_row(choice.rect, mesh, y, row, misses);
    endfunction
  endclass

  // Scenes, meshes and beats are made by static methods of a class. The sign-off build compiles the
  // bench's initial process, with every function inlined into it, without optimization because of its
  // size, while a class method is compiled on its own with it. The scenes of one run took up to two
  // seconds that way.
  class dru_stimulus;

    // Depth that gives a wanted disparity, or 0 where no depth does

    static function void inverse_disparity(input bit [23:0] k, const ref word_t recip[256],
                                           output depth_t depth_for[WIDTH]);
      for (int d = 0; d < WIDTH; d++) depth_for[d] = 0;
      for (int depth = 65535; depth >= 1; depth--) begin
        int d = disparity(k, depth_t'(depth), recip);
        if (depth_for[d] == 0) depth_for[d] = depth_t'(depth);
      end
    endfunction

    // Nearest reachable disparity to d
    static function depth_t depth_near(const ref depth_t depth_for[WIDTH], input int d);
      for (int step = 0; step < WIDTH; step++) begin
        if (d - step >= 0 && d - step < WIDTH && depth_for[d - step] != 0) return depth_for[d - step];
        if (d + step < WIDTH && depth_for[d + step] != 0) return depth_for[d + step];
      end
      return 0;
    endfunction

    // Scenes

    // Slanted floor, boxes, spheres, sky, small near objects and dropouts. Only the first rows rows are
    // made, as the full scene has them: every random number is still drawn, so a scene of fewer rows is
    // the top of the full one. A frame of a few rows thus costs a few rows to make; a full scene took
    // about 65 ms.
    static function void scene_natural(ref depth_t f[], input int unsigned seed, input int rows = HEIGHT);
      int unsigned s = seed;
      int          boxes = random_range(s, 6, 12);
      int          size = rows * WIDTH;

      f = new[size];
      for (int y = 0; y < rows; y++)
        for (int x = 0; x < WIDTH; x++)
          f[y * WIDTH + x] = depth_t'(y < 96 ? 40000 + 20 * x + 7 * y : 2500 + 3 * y + 2 * x);

      for (int b = 0; b < boxes; b++) begin
        int w = random_range(s, 20, 260), h = random_range(s, 10, 200);
        int x0 = random_range(s, -40, WIDTH - 1), y0 = random_range(s, 0, HEIGHT - 1);
        int depth = random_range(s, 600, 2200), slope = random_range(s, -3, 3);
        for (int y = y0; y < y0 + h && y < rows; y++)
          for (int x = x0 < 0 ? 0 : x0; x < x0 + w && x < WIDTH; x++)
            f[y * WIDTH + x] = depth_t'(depth + slope * (x - x0));
      end

      for (int b = 0; b < 4; b++) begin
        int r = random_range(s, 20, 90);
        int cx = random_range(s, 0, WIDTH - 1), cy = random_range(s, 0, HEIGHT - 1);
        int depth = random_range(s, 500, 1500);
        for (int y = cy - r; y <= cy + r && y < rows; y++)
          for (int x = cx - r; x <= cx + r; x++) begin
            int q = (x - cx) * (x - cx) + (y - cy) * (y - cy);
            if (x < 0 || x >= WIDTH || y < 0 || y >= HEIGHT || q > r * r) continue;
            f[y * WIDTH + x] = depth_t'(depth + q / (2 * r));
          end
      end

      for (int b = 0; b < 30; b++) begin
        int x0 = random_range(s, 0, WIDTH - 8), y0 = random_range(s, 0, HEIGHT - 8);
        int depth = random_range(s, 40, 400);
        for (int y = y0; y < y0 + random_range(s, 1, 8); y++)
          for (int x = x0; x < x0 + random_range(s, 1, 8); x++) if (y < rows) f[y * WIDTH + x] = depth_t'(depth);
      end

      for (int n = 0; n < PIXELS / 200; n++) begin
        int at = random_range(s, 0, PIXELS - 1);
        if (at < size) f[at] = 0;
      end
      for (int b = 0; b < 20; b++) begin
        int x0 = random_range(s, 0, WIDTH - 30), y0 = random_range(s, 0, HEIGHT - 30);
        for (int y = y0; y < y0 + random_range(s, 2, 30); y++)
          for (int x = x0; x < x0 + random_range(s, 2, 30); x++) if (y < rows) f[y * WIDTH + x] = 0;
      end
    endfunction

    // Sparse rows with a few far samples, so stale codes of an earlier frame would show; the first rows rows
    static function void scene_sparse(ref depth_t f[], input int unsigned seed, input int rows = HEIGHT);
      int unsigned s = seed;
      f = new[rows * WIDTH];
      for (int n = 0; n < rows * WIDTH; n++) f[n] = chance(s, 3) ? depth_t'(random_range(s, 20000, 65535)) : 0;
    endfunction

    // Dense near rows, the opposite of scene_sparse; the first rows rows
    static function void scene_dense_near(ref depth_t f[], input int unsigned seed, input int rows = HEIGHT);
      int unsigned s = seed;
      f = new[rows * WIDTH];
      for (int n = 0; n < rows * WIDTH; n++) f[n] = depth_t'(random_range(s, 200, 900));
    endfunction

    // Rows that collide in the shift buffer: same column, same word, the other macro, the other line
    static function void scene_collisions(ref depth_t f[], input bit [23:0] k, input bit shift_right,
                                          const ref word_t recip[256], input int unsigned seed);
      int unsigned s = seed;
      depth_t      depth_for[WIDTH];
      int          sign = shift_right ? 1 : -1;

      inverse_disparity(k, recip, depth_for);
      f = new[PIXELS];

      for (int y = 0; y < HEIGHT; y++) begin
        int base = y * WIDTH;

        case (y % 8)
          // clustered targets: runs of up to eight samples aimed into one word
          0: begin
            int center = 0, left = 0, spread = random_range(s, 0, 3);
            for (int x = 0; x < WIDTH; x++) begin
              int t, d;
              if (left == 0) begin
                left   = random_range(s, 1, 8);
                center = x + sign * random_range(s, 4, 200);
              end
              left--;
              if (!chance(s, 85)) continue;
              t = center + random_range(s, 0, spread);
              d = sign * (t - x);
              if (d >= 0 && d < WIDTH) f[base + x] = depth_near(depth_for, d);
            end
          end

          // pairs 1 to 4 apart on one column, one word or one word index of the other macro
          1: begin
            int x = random_range(s, 0, 7);
            while (x < WIDTH - 12) begin
              int gap = random_range(s, 1, 4), d = random_range(s, 4, 120), kind = random_range(s, 0, 3);
              int t = x + sign * d, t2;
              t2 = kind == 0 ? t : kind == 1 ? (t ^ 1) : kind == 2 ? (t ^ 2) : (t ^ 3);
              f[base + x] = depth_near(depth_for, d);
              for (int g = 1; g < gap; g++)
                f[base + x + g] = chance(s, 50) ? 0 : depth_near(depth_for, random_range(s, 200, 400));
              if (sign * (t2 - x - gap) >= 0) f[base + x + gap] = depth_near(depth_for, sign * (t2 - x - gap));
              x += gap + random_range(s, 1, 9);
            end
          end

          // columns t, t, t + 1 from three samples in a row, as at columns 92, 92, 93
          2: begin
            int x = random_range(s, 0, 15);
            while (x < WIDTH - 4) begin
              int d = random_range(s, 2, 100);
              int t = x + sign * d;
              f[base + x]     = depth_near(depth_for, d);
              f[base + x + 1] = depth_near(depth_for, sign * (t - x - 1));
              f[base + x + 2] = depth_near(depth_for, sign * (t + 1 - x - 2));
              x += random_range(s, 3, 14);
            end
            if (!shift_right) begin
              f[base + 100] = depth_near(depth_for, 8);
              f[base + 101] = depth_near(depth_for, 9);
              f[base + 102] = depth_near(depth_for, 9);
            end
          end

          // slanted surfaces, compressed and stretched
          3: begin
            int d0 = random_range(s, 10, 300), rate = random_range(s, -8, 8);
            for (int x = 0; x < WIDTH; x++) begin
              int d = d0 + (rate * x) / 16;
              if (d >= 0 && d < WIDTH) f[base + x] = depth_near(depth_for, d);
            end
          end

          // occluding edges: near boxes in front of a far plane
          4: begin
            int far_d = random_range(s, 0, 20);
            for (int x = 0; x < WIDTH; x++) f[base + x] = depth_near(depth_for, far_d);
            for (int b = 0; b < 8; b++) begin
              int x0 = random_range(s, 0, WIDTH - 1), w = random_range(s, 5, 120), near_d = random_range(s, 30, 250);
              for (int x = x0; x < x0 + w && x < WIDTH; x++) f[base + x] = depth_near(depth_for, near_d);
            end
          end

          // extremes: depth 65535, depth 1, near depths and samples that leave the row at either end
          5: begin
            for (int x = 0; x < WIDTH; x++) begin
              int pick = random_range(s, 0, 9);
              f[base + x] = pick == 0 ? 16'hFFFF : pick == 1 ? 16'd1 : pick < 5 ? depth_t'(random_range(s, 1, 120)) :
                            pick < 8 ? depth_t'(random_range(s, 30000, 65535)) : 0;
            end
            f[base]             = 16'hFFFF;
            f[base + WIDTH - 1] = 16'hFFFF;
          end

          // row ends: the last samples of the row before and the first of this one land in one word index
          6: begin
            for (int x = 0; x < 4; x++) begin
              f[base + x] = depth_near(depth_for, shift_right ? 1020 - x + random_range(s, 0, 3) : 0);
              if (y > 0)
                f[base - 4 + x] = depth_near(depth_for, shift_right ? 0 : WIDTH - 4 + x - random_range(s, 0, 3));
            end
            for (int x = 4; x < WIDTH; x++) f[base + x] = chance(s, 30) ? depth_near(depth_for, random_range(s, 0, 60)) : 0;
          end

          // dense depths in a narrow band, and random depths over the whole range
          default: begin
            int d0 = random_range(s, 5, 400);
            for (int x = 0; x < WIDTH; x++)
              f[base + x] = chance(s, 10) ? 0 : chance(s, 20) ? depth_t'(random_range(s, 1, 65535)) :
                                                  depth_near(depth_for, d0 + random_range(s, -6, 6));
          end
        endcase
      end
    endfunction

    // Flat regions with holes of one, two and three columns, at the row ends and between regions
    static function void scene_holes(ref depth_t f[], input bit [23:0] k, const ref word_t recip[256],
                                     input int unsigned seed);
      int unsigned s = seed;
      depth_t      depth_for[WIDTH];

      inverse_disparity(k, recip, depth_for);
      f = new[PIXELS];

      for (int y = 0; y < HEIGHT; y++) begin
        int base = y * WIDTH, x = 0, d = random_range(s, 10, 100);
        while (x < WIDTH) begin
          int w = random_range(s, 8, 120);
          // disparity steps of 1 and 2 leave one- and two-column gaps after the shift
          d = d + random_range(s, -2, 2);
          if (d < 1) d = 1;
          for (int c = x; c < x + w && c < WIDTH; c++) f[base + c] = depth_near(depth_for, d);
          x += w;
        end

        case (y % 4)
          0: for (int n = 0; n < 40; n++) f[base + random_range(s, 0, WIDTH - 1)] = 0;
          1: for (int n = 0; n < 20; n++) begin
               int c = random_range(s, 0, WIDTH - 3), w = random_range(s, 1, 3);
               for (int i = 0; i < w; i++) f[base + c + i] = 0;
             end
          2: for (int c = random_range(s, 0, 900); c < WIDTH; c += 2) begin
               f[base + c] = 0;
               if (chance(s, 5)) break;
             end
          default: begin
            f[base] = 0;
            f[base + 1] = 0;
            f[base + WIDTH - 1] = 0;
            f[base + WIDTH - 2] = chance(s, 50) ? 0 : f[base + WIDTH - 2];
            for (int n = 0; n < 30; n++) f[base + random_range(s, 0, WIDTH - 1)] = depth_t'(random_range(s, 1, 65535));
          end
        endcase
      end
    endfunction

    // Rows first to first + count - 1 of one scene copied into another
    static function void copy_rows(ref depth_t to[], const ref depth_t from[], input int first, input int count);
      for (int n = first * WIDTH; n < (first + count) * WIDTH; n++) to[n] = from[n];
    endfunction

    // Meshes

    // Mild homography and distortion, vertical offsets within the reach
    static function void mesh_gentle(output word_t mesh[256], input int unsigned seed);
      int unsigned s = seed;
      for (int n = 0; n < 256; n++) mesh[n] = 0;
      for (int j = 0; j < MESH_ROWS; j++)
        for (int i = 0; i < MESH_COLUMNS; i++) begin
          int u = 16 * 64 * i + (64 * i - 512) / 3 + (64 * j - 384) / 20 + random_range(s, -40, 40);
          int v = 16 * 64 * j + (64 * i - 512) / 16 + random_range(s, -40, 40);
          mesh[MESH_COLUMNS * j + i] = mesh_word(u, v);
        end
    endfunction

    // Identity above node row first_row. From there on, jitter and a block of vertical offsets beyond the
    // reach, some exactly at its edge. Sources leave the frame at all four edges.
    static function void mesh_reach(output word_t mesh[256], input int first_row, input int unsigned seed);
      int unsigned s = seed;
      int          offsets[8] = '{6 * 16, -6 * 16, 9 * 16, -12 * 16, 4 * 16 + 8, -(4 * 16 + 8), 5 * 16, -5 * 16};
      for (int n = 0; n < 256; n++) mesh[n] = 0;
      for (int j = 0; j < MESH_ROWS; j++)
        for (int i = 0; i < MESH_COLUMNS; i++) begin
          int u = 16 * 64 * i, v = 16 * 64 * j;
          if (j >= first_row) begin
            u += random_range(s, -64, 64);
            v += random_range(s, -60, 60);
            if (i >= 4 && i <= 11 && j < MESH_ROWS - 1) v = 16 * 64 * j + offsets[(i + j) % 8];
          end
          if (i == 0) u = -24 * 16;
          if (i == MESH_COLUMNS - 1) u = 16 * (WIDTH + 20);
          if (j == 0) v = -56;
          if (j == MESH_ROWS - 1) v = 16 * HEIGHT + 56;
          mesh[MESH_COLUMNS * j + i] = mesh_word(u, v);
        end
    endfunction

    // Beats

    // Beats of the first columns of row y, with TLAST on the last of them when last is set
    static function void append_row(ref beat_t beats[$], const ref depth_t f[], input int y, input int columns,
                                    input bit last);
      for (int x = 0; x < columns; x++)
        beats.push_back(beat_t'{data: f[y * WIDTH + x], user: x == 0 && y == 0, last: last && x == columns - 1});
    endfunction

    static function void append_rows(ref beat_t beats[$], const ref depth_t f[], input int first, input int count);
      for (int y = first; y < first + count && y < HEIGHT; y++) append_row(beats, f, y, WIDTH, 1);
    endfunction
  endclass

  // The model on its own, returning the first problem found or an empty string. K = 0 and the identity
  // mesh give back the input where it has no holes, and the input normalization handles a short row,
  // a long row, a missing final TLAST and a TUSER that cuts the next frame.
  class dru_model_check;
    static function string run(const ref word_t recip[256], const ref word_t identity[256]);
      depth_t   in_frame[], out_frame[], normalized[];
      int       misses, wrong = 0, count;
      bit [4:0] sticky;
      beat_t    beats[$];

      dru_stimulus::scene_natural(in_frame, 99);
      run_frame(in_frame, 0, 0, recip, identity, out_frame, misses);
      for (int y = 0; y < HEIGHT; y++)
        for (int x = 1; x < WIDTH - 1; x++) begin
          int n = y * WIDTH + x;
          if (in_frame[n - 1] != 0 && in_frame[n] != 0 && in_frame[n + 1] != 0 && out_frame[n] != in_frame[n]) wrong++;
          if (in_frame[n] == 0 && in_frame[n - 1] != 0 && in_frame[n + 1] != 0 &&
              out_frame[n] != (in_frame[n - 1] > in_frame[n + 1] ? in_frame[n - 1] : in_frame[n + 1])) wrong++;
        end
      if (wrong != 0 || misses != 0) return $sformatf("model: identity check has %0d wrong pixels, %0d misses", wrong, misses);
      if (disparity(60000, 1500, recip) != 40) return "model: K 60000 at 1500 mm is not 40 pixels";

      for (int n = 0; n < 3; n++) beats.push_back(beat_t'{data: 16'd5, user: 0, last: n == 2});
      for (int y = 0; y < HEIGHT; y++)
        for (int x = 0; x < (y == 1 ? 10 : y == 2 ? WIDTH + 3 : WIDTH); x++)
          beats.push_back(beat_t'{data: 16'(x + 1), user: x == 0 && y == 0,
                            last: (y == 1 && x == 9) || (y == 2 && x == WIDTH + 2) || (x == WIDTH - 1 && y != 2 && y != HEIGHT - 1)});
      beats.push_back(beat_t'{data: 16'd7, user: 1, last: 0});
      beats.push_back(beat_t'{data: 16'd8, user: 0, last: 1});
      beats.push_back(beat_t'{data: 16'd9, user: 1, last: 0});
      count = normalize_beats(beats, normalized, sticky);
      if (count != 3 || sticky != 5'b10111 || normalized[WIDTH + 9] != 10 || normalized[WIDTH + 10] != 0 ||
          normalized[3 * WIDTH] != 1 || normalized[PIXELS] != 7 || normalized[PIXELS + 1] != 8 ||
          normalized[2 * PIXELS] != 9)
        return $sformatf("model: input normalization gave %0d frames, sticky %05b", count, sticky);
      return "";
    endfunction
  endclass

endpackage
