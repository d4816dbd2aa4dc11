// Whole-frame reference model of the reconstruction unit
package fru_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAME_WIDTH = 4096;
  localparam int TILE = 64;
  localparam int TILE_COLUMNS = 64;
  localparam int STRIPS = 4;
  localparam int LINE_BEATS = 512;

  typedef struct packed {
    logic [255:0] data;
    logic [3:0]   user;
    logic         last;
  } fabric_beat_t;

  typedef fabric_beat_t beat_queue_t[$];

  // Deterministic generator, so that every simulator sees the same stimulus
  class fru_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    // Inclusive range
    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    // True with the given chance in percent
    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  class fru_model;
    int  height;
    bit  eye;
    int  gaze_x;
    int  gaze_y;
    int  band_shift;
    int  ring_shift;
    int  coef[4][4];

    // Self-test only: fault 1 drops the rounding of the vertical pass, and
    // own_only leaves out the cross-fade
    int  fault;
    bit  own_only;

    bit [3:0] map_nibble[64][64];
    int  rows_above[64][65];
    int  pixel[];
    int  expected[];

    // Input rows: for each row n + 3 and strip, the tile columns and coarse rows sent
    int  sent_column[][STRIPS][$];
    int  sent_row[][STRIPS][$];

    // Per line scratch of the two passes: V of coarse columns -1 .. W + 1 and
    // BV of coarser columns 0 .. W2 of each tile column, three colours each
    int  vertical[TILE_COLUMNS * 67 * 3];
    int  coarser[TILE_COLUMNS * 33 * 3];

    function new(int height_tiles, bit eye_index);
      height = height_tiles;
      eye = eye_index;
      set_frame_word(32'(height_tiles));
      set_band_word(32'h0000_0204);
      set_gaze_word(32'h0800_0800);
      set_coef_word(0, 32'h0000_4000);
      set_coef_word(1, 32'hFE0F_37FC);
      set_coef_word(2, 32'hFC24_24FC);
      set_coef_word(3, 32'hFC37_0FFE);
      fault = 0;
      own_only = 1'b0;
      foreach (map_nibble[ty, tx]) map_nibble[ty][tx] = 4'd0;
      prepare();
    endfunction

    // Register words

    function void set_frame_word(bit [31:0] word);
      int value;
      value = int'(word[6:0]);
      height = (value == 0 || value > 64) ? 64 : value;
    endfunction

    function void set_band_word(bit [31:0] word);
      band_shift = (word[2:0] > 5) ? 5 : int'(word[2:0]);
      ring_shift = (word[10:8] > 5) ? 5 : int'(word[10:8]);
    endfunction

    function void set_gaze_word(bit [31:0] word);
      gaze_x = int'(word[11:0]);
      gaze_y = int'(word[27:16]);
    endfunction

    function void set_coef_word(int phase, bit [31:0] word);
      for (int tap = 0; tap < 4; tap++) begin
        coef[phase][tap] = int'($signed(word[8 * tap +: 8]));
      end
    endfunction

    function bit [31:0] coef_word(int phase);
      bit [31:0] word;
      for (int tap = 0; tap < 4; tap++) word[8 * tap +: 8] = 8'(coef[phase][tap]);
      return word;
    endfunction

    function bit [31:0] band_word();
      return {21'd0, 3'(ring_shift), 5'd0, 3'(band_shift)};
    endfunction

    function bit [31:0] gaze_word();
      return {4'd0, 12'(gaze_y), 4'd0, 12'(gaze_x)};
    endfunction

    // Map word 4 * ty + s holds tiles 16s .. 16s + 15 of tile row ty
    function void set_map_word(int word_index, bit [63:0] word);
      int ty;
      int strip;
      ty = word_index / 4;
      strip = word_index % 4;
      for (int k = 0; k < 16; k++) map_nibble[ty][16 * strip + k] = word[4 * k +: 4];
    endfunction

    function bit [63:0] map_word(int word_index);
      bit [63:0] word;
      int ty;
      int strip;
      ty = word_index / 4;
      strip = word_index % 4;
      for (int k = 0; k < 16; k++) word[4 * k +: 4] = map_nibble[ty][16 * strip + k];
      return word;
    endfunction

    function void set_rate_code(int tx, int ty, bit [1:0] code);
      map_nibble[ty][tx][1:0] = code;
    endfunction

    // Geometry

    function int rate(int tx, int ty);
      case (map_nibble[ty][tx][1:0])
        2'd0: return 1;
        2'd1: return 2;
        default: return 4;
      endcase
    endfunction

    function int coarse_rows(int tx);
      return rows_above[tx][height];
    endfunction

    // Recompute the row tables and clear the pixels after the map or height changed
    function void prepare();
      foreach (rows_above[tx]) begin
        rows_above[tx][0] = 0;
        for (int ty = 0; ty < 64; ty++) begin
          rows_above[tx][ty + 1] = rows_above[tx][ty] + ((ty < height) ? TILE / rate(tx, ty) : 0);
        end
      end
      pixel = new[TILE_COLUMNS * TILE * height * TILE];
      expected = new[FRAME_WIDTH * TILE * height];
    endfunction

    function int pixel_index(int tx, int row, int k);
      return ((tx * TILE * height) + row) * TILE + k;
    endfunction

    // Tile row that holds coarse row g of column tx
    function int tile_row_of(int tx, int row);
      for (int ty = 0; ty < height; ty++) begin
        if (row < rows_above[tx][ty + 1]) return ty;
      end
      return height - 1;
    endfunction

    function void set_coarse(int tx, int ty, int i, int k, int value);
      pixel[pixel_index(tx, rows_above[tx][ty] + i, k)] = value & 32'h3FFF_FFFF;
    endfunction

    function int coarse(int tx, int ty, int i, int k);
      return pixel[pixel_index(tx, rows_above[tx][ty] + i, k)];
    endfunction

    function bit in_frame(int tx, int ty);
      return tx >= 0 && tx < TILE_COLUMNS && ty >= 0 && ty < height;
    endfunction

    function bit joined(int tx, int ty, int dx, int dy);
      if (!in_frame(tx + dx, ty + dy)) return 1'b0;
      return rate(tx + dx, ty + dy) == rate(tx, ty);
    endfunction

    function int ring(int tx, int ty);
      int gx;
      int gy;
      int distance;
      gx = gaze_x / TILE;
      gy = gaze_y / TILE;
      distance = ((tx > gx) ? tx - gx : gx - tx) + ((ty > gy) ? ty - gy : gy - ty);
      return distance >> ring_shift;
    endfunction

    function bit band_flag(int tx, int ty, int dx, int dy);
      if (!in_frame(tx + dx, ty + dy)) return 1'b0;
      return ring(tx + dx, ty + dy) != ring(tx, ty);
    endfunction

    // Test patterns on coarse pixels, by the output position they cover

    // kind 0 random, 1 constant colour, 2 ramps across the strip edges, 3 vertical step ramp
    function void fill(int kind, int value, fru_random generator);
      for (int tx = 0; tx < TILE_COLUMNS; tx++) begin
        for (int ty = 0; ty < height; ty++) begin
          int r;
          r = rate(tx, ty);
          for (int i = 0; i < TILE / r; i++) begin
            for (int k = 0; k < TILE / r; k++) begin
              int x0;
              int y0;
              int level;
              x0 = TILE * tx + k * r;
              y0 = TILE * ty + i * r;
              case (kind)
                0: set_coarse(tx, ty, i, k, int'(generator.next()));
                1: set_coarse(tx, ty, i, k, value);
                2: begin
                  // Rises by 1 a pixel through x = 1024, 2048 and 3072, turning 256 away
                  int phase;
                  phase = (x0 + 256) % 1024;
                  level = 100 + ((phase < 512) ? phase : 1024 - phase) + y0 / 8;
                  set_coarse(tx, ty, i, k, {level[9:0], 10'(level + 200), 10'(900 - level)});
                end
                default: begin
                  level = value + i;
                  set_coarse(tx, ty, i, k, {level[9:0], level[9:0], level[9:0]});
                end
              endcase
            end
          end
        end
      end
    endfunction

    // Input order

    function void plan_input();
      int rows;
      rows = TILE * height + 3;
      sent_column = new[rows];
      sent_row = new[rows];
      for (int n = -3; n < TILE * height; n++) begin
        for (int tx = 0; tx < TILE_COLUMNS; tx++) begin
          int row;
          row = -1;
          if (n < 0) begin
            row = n + 3;
          end else begin
            int ty;
            int v;
            int r;
            ty = n / TILE;
            v = n % TILE;
            r = rate(tx, ty);
            if (v % r == 0) row = rows_above[tx][ty] + v / r + 3;
            if (row >= coarse_rows(tx)) row = -1;
          end
          if (row >= 0) begin
            sent_column[n + 3][tx / 16].push_back(tx);
            sent_row[n + 3][tx / 16].push_back(row);
          end
        end
      end
    endfunction

    function int input_rows();
      return TILE * height + 3;
    endfunction

    // Beats of one strip in one input row, west to east
    function void strip_beats(int row_slot, int strip, fru_random generator, ref beat_queue_t beats);
      beats.delete();
      for (int entry = 0; entry < sent_column[row_slot][strip].size(); entry++) begin
        int tx;
        int row;
        int width;
        tx = sent_column[row_slot][strip][entry];
        row = sent_row[row_slot][strip][entry];
        width = TILE / rate(tx, tile_row_of(tx, row));
        for (int first = 0; first < width; first += 8) begin
          fabric_beat_t beat;
          beat.data = '0;
          for (int p = 0; p < 8; p++) begin
            beat.data[32 * p +: 32] = {2'(generator.next()), 30'(pixel[pixel_index(tx, row, first + p)])};
          end
          beat.user = {eye, 1'b0, 2'(strip)};
          beat.last = 1'b0;
          beats.push_back(beat);
        end
      end
    endfunction

    // The whole input of the frame. Strips take turns with runs of up to run_length
    // beats (exactly run_length unless shuffle is set).
    function void beat_stream(int run_length, bit shuffle, fru_random generator, ref beat_queue_t stream);
      beat_queue_t pending[STRIPS];
      stream.delete();
      plan_input();
      for (int slot = 0; slot < input_rows(); slot++) begin
        int left;
        int strip;
        int row_start;
        left = 0;
        for (int s = 0; s < STRIPS; s++) begin
          strip_beats(slot, s, generator, pending[s]);
          left += pending[s].size();
        end
        row_start = stream.size();
        strip = shuffle ? generator.range(0, 3) : 0;
        while (left > 0) begin
          int run;
          if (pending[strip].size() > 0) begin
            run = shuffle ? generator.range(1, run_length) : run_length;
            if (run > pending[strip].size()) run = pending[strip].size();
            for (int count = 0; count < run; count++) stream.push_back(pending[strip].pop_front());
            left -= run;
          end
          strip = shuffle ? generator.range(0, 3) : (strip + 1) % STRIPS;
        end
        if (stream.size() > row_start) stream[stream.size() - 1].last = 1'b1;
      end
      if (stream.size() > 0) stream[0].user[2] = 1'b1;
    endfunction

    // Output arithmetic

    // Vertical polyphase and vertical bilinear of every tile column for line y.
    // Each tile's row of V values is extended by its west column -1 and east
    // columns W and W + 1 (from the joined neighbour or by clamping), and its
    // row of BV values by the east column W2, so that the horizontal pass
    // needs no edge tests.
    function void vertical_pass(int y);
      int ty;
      int v;
      ty = y / TILE;
      v = y % TILE;
      for (int tx = 0; tx < TILE_COLUMNS; tx++) begin
        int r;
        int width;
        int top;
        int iv;
        int qv;
        int base[4];
        int tap[4];
        int j0;
        int j1;
        int fy;
        int near_first;
        int near_second;
        int far_first;
        int far_second;
        r = rate(tx, ty);
        width = TILE / r;
        top = rows_above[tx][ty];
        iv = v / r;
        qv = (v % r) * 4 / r;
        for (int t = 0; t < 4; t++) begin
          int row;
          row = iv - 1 + t;
          if (row < 0 && !joined(tx, ty, 0, -1)) row = 0;
          if (row >= width && !joined(tx, ty, 0, 1)) row = width - 1;
          base[t] = pixel_index(tx, top + row, 0);
          tap[t] = coef[qv][t];
        end
        for (int k = 0; k < width; k++) begin
          int p0;
          int p1;
          int p2;
          int p3;
          p0 = pixel[base[0] + k];
          p1 = pixel[base[1] + k];
          p2 = pixel[base[2] + k];
          p3 = pixel[base[3] + k];
          for (int c = 0; c < 3; c++) begin
            int sum;
            int shift;
            shift = 10 * c;
            sum = tap[0] * ((p0 >> shift) & 1023) + tap[1] * ((p1 >> shift) & 1023)
                + tap[2] * ((p2 >> shift) & 1023) + tap[3] * ((p3 >> shift) & 1023);
            vertical[((tx * 67) + k + 1) * 3 + c] = (fault == 1) ? (sum >>> 6) : ((sum + 32) >>> 6);
          end
        end

        j0 = v / (2 * r);
        fy = (v % (2 * r)) * 4 / r;
        j1 = j0 + 1;
        if (j1 >= width / 2 && !joined(tx, ty, 0, 1)) j1 = width / 2 - 1;
        near_first = pixel_index(tx, top + 2 * j0, 0);
        near_second = pixel_index(tx, top + 2 * j0 + 1, 0);
        far_first = pixel_index(tx, top + 2 * j1, 0);
        far_second = pixel_index(tx, top + 2 * j1 + 1, 0);
        for (int m = 0; m < width / 2; m++) begin
          for (int c = 0; c < 3; c++) begin
            int shift;
            int a;
            int b;
            int near_average;
            int far_average;
            shift = 10 * c;
            a = (((pixel[near_first + 2 * m] >> shift) & 1023) + ((pixel[near_first + 2 * m + 1] >> shift) & 1023) + 1) >> 1;
            b = (((pixel[near_second + 2 * m] >> shift) & 1023) + ((pixel[near_second + 2 * m + 1] >> shift) & 1023) + 1) >> 1;
            near_average = (a + b + 1) >> 1;
            a = (((pixel[far_first + 2 * m] >> shift) & 1023) + ((pixel[far_first + 2 * m + 1] >> shift) & 1023) + 1) >> 1;
            b = (((pixel[far_second + 2 * m] >> shift) & 1023) + ((pixel[far_second + 2 * m + 1] >> shift) & 1023) + 1) >> 1;
            far_average = (a + b + 1) >> 1;
            coarser[((tx * 33) + m) * 3 + c] = (8 - fy) * near_average + fy * far_average;
          end
        end
      end

      // Edge columns
      for (int tx = 0; tx < TILE_COLUMNS; tx++) begin
        int width;
        bit join_west;
        bit join_east;
        width = TILE / rate(tx, ty);
        join_west = joined(tx, ty, -1, 0);
        join_east = joined(tx, ty, 1, 0);
        for (int c = 0; c < 3; c++) begin
          vertical[(tx * 67) * 3 + c] = join_west ? vertical[((tx - 1) * 67 + width) * 3 + c] : vertical[((tx * 67) + 1) * 3 + c];
          for (int extra = 0; extra < 2; extra++) begin
            vertical[((tx * 67) + width + 1 + extra) * 3 + c] =
                join_east ? vertical[((tx + 1) * 67 + 1 + extra) * 3 + c] : vertical[((tx * 67) + width) * 3 + c];
          end
          coarser[((tx * 33) + width / 2) * 3 + c] =
              join_east ? coarser[((tx + 1) * 33) * 3 + c] : coarser[((tx * 33) + width / 2 - 1) * 3 + c];
        end
      end
    endfunction

    // Horizontal polyphase, bilinear and cross-fade of line y, after vertical_pass(y)
    function void horizontal_pass(int y);
      int ty;
      int v;
      int band;
      ty = y / TILE;
      v = y % TILE;
      band = 1 << band_shift;
      for (int tx = 0; tx < TILE_COLUMNS; tx++) begin
        int r;
        int vertical_weight;
        bit flag_west;
        bit flag_east;
        r = rate(tx, ty);
        flag_west = band_flag(tx, ty, -1, 0);
        flag_east = band_flag(tx, ty, 1, 0);
        vertical_weight = 0;
        if (band_flag(tx, ty, 0, -1) && v < band) vertical_weight = band - v;
        if (band_flag(tx, ty, 0, 1) && 63 - v < band && band - (63 - v) > vertical_weight) vertical_weight = band - (63 - v);
        for (int u = 0; u < TILE; u++) begin
          int qh;
          int first;
          int m0;
          int fx;
          int weight;
          int result;
          qh = (u % r) * 4 / r;
          first = ((tx * 67) + u / r) * 3;
          m0 = ((tx * 33) + u / (2 * r)) * 3;
          fx = (u % (2 * r)) * 4 / r;

          weight = vertical_weight;
          if (flag_west && u < band && band - u > weight) weight = band - u;
          if (flag_east && 63 - u < band && band - (63 - u) > weight) weight = band - (63 - u);
          if (own_only) weight = 0;

          result = 0;
          for (int c = 0; c < 3; c++) begin
            int own;
            int bilinear;
            own = (coef[qh][0] * vertical[first + c] + coef[qh][1] * vertical[first + 3 + c]
                 + coef[qh][2] * vertical[first + 6 + c] + coef[qh][3] * vertical[first + 9 + c] + 32) >>> 6;
            if (own < 0) own = 0;
            if (own > 1023) own = 1023;
            bilinear = ((8 - fx) * coarser[m0 + c] + fx * coarser[m0 + 3 + c] + 32) >> 6;
            result |= ((own * (band - weight) + bilinear * weight + band / 2) >> band_shift) << (10 * c);
          end
          expected[y * FRAME_WIDTH + TILE * tx + u] = result;
        end
      end
    endfunction

    function void compute();
      for (int y = 0; y < TILE * height; y++) begin
        vertical_pass(y);
        horizontal_pass(y);
      end
    endfunction

    function int band_weight(int x, int y);
      int tx;
      int ty;
      int u;
      int v;
      int band;
      int weight;
      tx = x / TILE;
      ty = y / TILE;
      u = x % TILE;
      v = y % TILE;
      band = 1 << band_shift;
      weight = 0;
      if (band_flag(tx, ty, 0, -1) && v < band) weight = band - v;
      if (band_flag(tx, ty, 0, 1) && 63 - v < band && band - (63 - v) > weight) weight = band - (63 - v);
      if (band_flag(tx, ty, -1, 0) && u < band && band - u > weight) weight = band - u;
      if (band_flag(tx, ty, 1, 0) && 63 - u < band && band - (63 - u) > weight) weight = band - (63 - u);
      return weight;
    endfunction

    function int lines();
      return TILE * height;
    endfunction

    function bit [239:0] display_beat(int y, int b);
      bit [239:0] data;
      for (int p = 0; p < 8; p++) data[30 * p +: 30] = 30'(expected[y * FRAME_WIDTH + 8 * b + p]);
      return data;
    endfunction
  endclass

endpackage
