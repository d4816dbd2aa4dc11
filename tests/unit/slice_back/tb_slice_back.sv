// Unit test of the slice back end against the output pixel arithmetic
`timescale 1ns/1ps

module tb_slice_back;
  import fru_pkg::*;

  localparam int FRAMES = 3;
  localparam int MAX_TILE_ROWS = 2;
  localparam int COLUMNS = 18;

  // Frame plan: tile columns 0 (west halo), 1 to 16 (strip), 17 (east halo)
  int          tile_rows [FRAMES];
  int          rate_code [FRAMES][COLUMNS][MAX_TILE_ROWS];
  bit          west_exists [FRAMES];
  bit          east_exists [FRAMES];
  bit          band_flag [FRAMES][COLUMNS][MAX_TILE_ROWS][4];
  logic [29:0] coarse_pixel [FRAMES][COLUMNS][MAX_TILE_ROWS][64][64];
  int          coef [FRAMES][4][4];
  int          band_shift_raw [FRAMES];
  int          total_lines;
  int          frame_end_line [FRAMES];
  int          tile_size = 64;
  int          cycles = 0;
  int          lines_done = 0;

  localparam int NORTH = 0;
  localparam int EAST = 1;
  localparam int SOUTH = 2;
  localparam int WEST = 3;

  // Frame plan helpers
  function automatic int shift_of(int code);
    return (code == 0) ? 0 : (code == 1) ? 1 : 2;
  endfunction

  function automatic int rshift(int f, int tc, int ty);
    return shift_of(rate_code[f][tc][ty]);
  endfunction

  function automatic bit tile_exists(int f, int tc, int ty);
    if ((ty < 0) || (ty >= tile_rows[f]) || (tc < 0) || (tc >= COLUMNS)) begin
      return 0;
    end
    if (tc == 0) begin
      return west_exists[f];
    end
    if (tc == COLUMNS - 1) begin
      return east_exists[f];
    end
    return 1;
  endfunction

  function automatic bit joined(int f, int tc, int ty, int side);
    int ntc;
    int nty;
    ntc = tc;
    nty = ty;
    case (side)
      NORTH: nty = ty - 1;
      SOUTH: nty = ty + 1;
      WEST: ntc = tc - 1;
      default: ntc = tc + 1;
    endcase
    if (!tile_exists(f, tc, ty) || !tile_exists(f, ntc, nty)) begin
      return 0;
    end
    return rshift(f, ntc, nty) == rshift(f, tc, ty);
  endfunction

  // Reference arithmetic. Every coarse column of the line is filtered
  // vertically once per line, and each pixel is then taken from those values.
  bit join_flag [FRAMES][COLUMNS][MAX_TILE_ROWS][4];
  int line_vertical [COLUMNS][64][3];
  int line_blend [COLUMNS][32][3];
  int colours = 3;
  int taps = 4;
  int column_count = COLUMNS;
  int slot_count = 6;
  int lane_count = LANES;

  function automatic int colour_of(int f, int tc, int ty, int i, int k, int c);
    return int'(coarse_pixel[f][tc][ty][i][k][10*c +: 10]);
  endfunction

  function automatic int coarser_value(int f, int tc, int ty, int j, int m, int c);
    int a;
    int b;
    a = (colour_of(f, tc, ty, 2*j, 2*m, c) + colour_of(f, tc, ty, 2*j, 2*m + 1, c) + 1) >> 1;
    b = (colour_of(f, tc, ty, 2*j + 1, 2*m, c) + colour_of(f, tc, ty, 2*j + 1, 2*m + 1, c) + 1) >> 1;
    return (a + b + 1) >> 1;
  endfunction

  task automatic prepare_line(int f, int y);
    int ty;
    int v;
    int rs;
    int r;
    int w;
    int iv;
    int qv;
    int row;
    int source_ty;
    int source_row;
    int sum;
    int half;
    int j0;
    int j1;
    int lower_ty;
    int fy;
    ty = y / 64;
    v = y % 64;
    for (int tc = 0; tc < column_count; tc++) begin
      if (tile_exists(f, tc, ty)) begin
        rs = rshift(f, tc, ty);
        r = 1 << rs;
        w = 64 >> rs;
        iv = v / r;
        qv = ((v % r) * 4) / r;
        for (int k = 0; k < w; k++) begin
          for (int c = 0; c < colours; c++) begin
            sum = 0;
            for (int t = 0; t < taps; t++) begin
              row = iv - 1 + t;
              if ((row < 0) && !join_flag[f][tc][ty][NORTH]) begin
                row = 0;
              end
              if ((row >= w) && !join_flag[f][tc][ty][SOUTH]) begin
                row = w - 1;
              end
              source_ty = ty;
              source_row = row;
              if (row < 0) begin
                source_ty = ty - 1;
                source_row = w - 1;
              end else if (row >= w) begin
                source_ty = ty + 1;
                source_row = row - w;
              end
              sum += coef[f][qv][t] * colour_of(f, tc, source_ty, source_row, k, c);
            end
            line_vertical[tc][k][c] = (sum + 32) >>> 6;
          end
        end

        half = w / 2;
        j0 = v / (2 * r);
        fy = ((v % (2 * r)) * 4) / r;
        j1 = j0 + 1;
        lower_ty = ty;
        if (j1 >= half) begin
          if (join_flag[f][tc][ty][SOUTH]) begin
            lower_ty = ty + 1;
            j1 = 0;
          end else begin
            j1 = half - 1;
          end
        end
        for (int m = 0; m < half; m++) begin
          for (int c = 0; c < colours; c++) begin
            line_blend[tc][m][c] = (8 - fy) * coarser_value(f, tc, ty, j0, m, c)
                                 + fy * coarser_value(f, tc, lower_ty, j1, m, c);
          end
        end
      end
    end
  endtask

  function automatic logic [29:0] expected_pixel(int f, int x, int y);
    int tc;
    int ty;
    int u;
    int v;
    int rs;
    int r;
    int w;
    int ih;
    int qh;
    int column;
    int sum;
    int own;
    int half;
    int m0;
    int fx;
    int east_tc;
    int east_m;
    int bil;
    int shift;
    int band;
    int weight;
    int distance [4];
    logic [29:0] pixel;
    tc = x / 64 + 1;
    ty = y / 64;
    u = x % 64;
    v = y % 64;
    rs = rshift(f, tc, ty);
    r = 1 << rs;
    w = 64 >> rs;
    ih = u / r;
    qh = ((u % r) * 4) / r;
    half = w / 2;
    m0 = u / (2 * r);
    fx = ((u % (2 * r)) * 4) / r;
    east_tc = tc;
    east_m = m0 + 1;
    if (east_m >= half) begin
      if (join_flag[f][tc][ty][EAST]) begin
        east_tc = tc + 1;
        east_m = 0;
      end else begin
        east_m = half - 1;
      end
    end

    shift = (band_shift_raw[f] > 5) ? 5 : band_shift_raw[f];
    band = 1 << shift;
    distance[NORTH] = v;
    distance[SOUTH] = 63 - v;
    distance[WEST] = u;
    distance[EAST] = 63 - u;
    weight = 0;
    for (int side = 0; side < 4; side++) begin
      if (band_flag[f][tc][ty][side] && (distance[side] < band) && (band - distance[side] > weight)) begin
        weight = band - distance[side];
      end
    end

    for (int c = 0; c < colours; c++) begin
      sum = 0;
      for (int t = 0; t < taps; t++) begin
        column = ih - 1 + t;
        if ((column < 0) && !join_flag[f][tc][ty][WEST]) begin
          column = 0;
        end
        if ((column >= w) && !join_flag[f][tc][ty][EAST]) begin
          column = w - 1;
        end
        if (column < 0) begin
          sum += coef[f][qh][t] * line_vertical[tc - 1][w - 1][c];
        end else if (column >= w) begin
          sum += coef[f][qh][t] * line_vertical[tc + 1][column - w][c];
        end else begin
          sum += coef[f][qh][t] * line_vertical[tc][column][c];
        end
      end
      own = (sum + 32) >>> 6;
      if (own < 0) begin
        own = 0;
      end
      if (own > 1023) begin
        own = 1023;
      end
      bil = ((8 - fx) * line_blend[tc][m0][c] + fx * line_blend[east_tc][east_m][c] + 32) >> 6;
      pixel[10*c +: 10] = 10'((own * (band - weight) + bil * weight + band / 2) >> shift);
    end
    return pixel;
  endfunction

  // Descriptor of one tile row
  function automatic logic [169:0] descriptor(int f, int ty);
    logic [169:0] word;
    int tc;
    word = '0;
    for (int k = 0; k < 16; k++) begin
      tc = k + 1;
      word[10*k +: 2] = 2'(rate_code[f][tc][ty]);
      word[10*k + 2] = band_flag[f][tc][ty][NORTH];
      word[10*k + 3] = band_flag[f][tc][ty][EAST];
      word[10*k + 4] = band_flag[f][tc][ty][SOUTH];
      word[10*k + 5] = band_flag[f][tc][ty][WEST];
      word[10*k + 6] = join_flag[f][tc][ty][NORTH];
      word[10*k + 7] = join_flag[f][tc][ty][EAST];
      word[10*k + 8] = join_flag[f][tc][ty][SOUTH];
      word[10*k + 9] = join_flag[f][tc][ty][WEST];
    end
    word[161:160] = 2'(rate_code[f][0][ty]);
    word[162] = join_flag[f][0][ty][NORTH];
    word[163] = join_flag[f][0][ty][SOUTH];
    word[165:164] = 2'(rate_code[f][COLUMNS-1][ty]);
    word[166] = join_flag[f][COLUMNS-1][ty][NORTH];
    word[167] = join_flag[f][COLUMNS-1][ty][SOUTH];
    word[168] = (ty == 0);
    word[169] = (ty == tile_rows[f] - 1);
    return word;
  endfunction

  // Frames: mixed rates with runs of equal rates so that joins occur
  task automatic plan_frames();
    int seed_value;
    int catmull [4][4];
    catmull = '{'{0, 64, 0, 0}, '{-4, 55, 15, -2}, '{-4, 36, 36, -4}, '{-2, 15, 55, -4}};
    tile_rows = '{2, 2, 1};
    west_exists = '{1, 0, 1};
    east_exists = '{1, 1, 0};
    band_shift_raw = '{2, 7, 0};
    for (int f = 0; f < FRAMES; f++) begin
      for (int ty = 0; ty < tile_rows[f]; ty++) begin
        for (int tc = 0; tc < column_count; tc++) begin
          seed_value = $urandom_range(0, 9);
          if (f == 2) begin
            rate_code[f][tc][ty] = (tc < 9) ? 0 : 1;
          end else if ((tc > 0) && (seed_value < 4)) begin
            rate_code[f][tc][ty] = rate_code[f][tc-1][ty];
          end else if ((ty > 0) && (seed_value < 7)) begin
            rate_code[f][tc][ty] = rate_code[f][tc][ty-1];
          end else begin
            rate_code[f][tc][ty] = $urandom_range(0, 3);
          end
        end
      end
      // strip edges: joined and not joined on both sides
      if (f == 0) begin
        rate_code[f][0][0] = rate_code[f][1][0];
        rate_code[f][COLUMNS-1][0] = (rate_code[f][COLUMNS-2][0] + 1) % 3;
        rate_code[f][0][1] = (rate_code[f][1][1] + 1) % 3;
        rate_code[f][COLUMNS-1][1] = rate_code[f][COLUMNS-2][1];
      end
      if (f == 1) begin
        rate_code[f][COLUMNS-2][0] = 0;
        rate_code[f][COLUMNS-1][0] = 0;
      end
      for (int ty = 0; ty < tile_rows[f]; ty++) begin
        for (int tc = 0; tc < column_count; tc++) begin
          for (int side = 0; side < 4; side++) begin
            join_flag[f][tc][ty][side] = joined(f, tc, ty, side);
          end
          band_flag[f][tc][ty][NORTH] = tile_exists(f, tc, ty - 1) && ($urandom_range(0, 1) == 1);
          band_flag[f][tc][ty][SOUTH] = tile_exists(f, tc, ty + 1) && ($urandom_range(0, 1) == 1);
          band_flag[f][tc][ty][WEST] = tile_exists(f, tc - 1, ty) && ($urandom_range(0, 1) == 1);
          band_flag[f][tc][ty][EAST] = tile_exists(f, tc + 1, ty) && ($urandom_range(0, 1) == 1);
          for (int i = 0; i < tile_size; i++) begin
            for (int k = 0; k < tile_size; k++) begin
              coarse_pixel[f][tc][ty][i][k] = 30'($urandom);
            end
          end
        end
      end
      for (int q = 0; q < 4; q++) begin
        for (int t = 0; t < 4; t++) begin
          coef[f][q][t] = (f == 1) ? $urandom_range(0, 255) - 128 : catmull[q][t];
        end
      end
    end
    // extreme coefficients in the second frame
    coef[1][0] = '{-128, 127, -128, 127};
    total_lines = 0;
    for (int f = 0; f < FRAMES; f++) begin
      total_lines += 64 * tile_rows[f];
      frame_end_line[f] = total_lines;
    end
  endtask

  // Device under test
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic desc_valid = 1'b0;
  logic [169:0] desc_data = '0;
  logic desc_ready;
  logic cfg_valid = 1'b0;
  logic [130:0] cfg_data = '0;
  logic rd_valid;
  logic [7:0] rd_addr;
  logic [2:0] rd_own_bank [4];
  logic [1:0] rd_coarse_bank [2];
  logic rd_ready = 1'b1;
  logic tap_valid = 1'b0;
  logic [127:0] tap_own [4];
  logic [63:0] tap_coarse [2];
  logic [207:0] wr_rows = '0;
  logic [12:0] halo_west_rows = '0;
  logic [12:0] halo_east_rows = '0;
  logic [179:0] halo_west_px = '0;
  logic [359:0] halo_east_px = '0;
  logic [207:0] keep_from;
  logic [12:0] keep_from_west;
  logic [12:0] keep_from_east;
  logic frame_idle;
  logic line_grant = 1'b0;
  logic out_valid;
  logic [SLICE_OUT_BITS-1:0] out_data;
  logic busy;

  always #1 clk = ~clk;

  fru_slice_ctl dut (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_own_bank0(rd_own_bank[0]),
    .rd_own_bank1(rd_own_bank[1]),
    .rd_own_bank2(rd_own_bank[2]),
    .rd_own_bank3(rd_own_bank[3]),
    .rd_coarse_bank0(rd_coarse_bank[0]),
    .rd_coarse_bank1(rd_coarse_bank[1]),
    .rd_ready(rd_ready),
    .tap_valid(tap_valid),
    .tap_own0(tap_own[0]),
    .tap_own1(tap_own[1]),
    .tap_own2(tap_own[2]),
    .tap_own3(tap_own[3]),
    .tap_coarse0(tap_coarse[0]),
    .tap_coarse1(tap_coarse[1]),
    .wr_rows(wr_rows),
    .halo_west_rows(halo_west_rows),
    .halo_east_rows(halo_east_rows),
    .halo_west_px(halo_west_px),
    .halo_east_px(halo_east_px),
    .keep_from(keep_from),
    .keep_from_west(keep_from_west),
    .keep_from_east(keep_from_east),
    .frame_idle(frame_idle),
    .line_grant(line_grant),
    .out_valid(out_valid),
    .out_data(out_data),
    .busy(busy)
  );

  // Input side model: banks, row counters, halo slots, tap reads
  logic [127:0] own_bank [6][256];
  logic [63:0]  coarse_bank [3][256];
  logic [29:0]  west_slot [6];
  logic [59:0]  east_slot [6];
  int           rows_written [COLUMNS];
  int           write_frame = 0;
  bit           write_enable = 0;
  bit           clear_pending = 0;
  int           clear_frame = 0;
  int           write_permille [COLUMNS];
  int           ready_percent = 85;
  logic [127:0] read_own [4];
  logic [63:0]  read_coarse [2];
  logic         read_valid = 1'b0;

  function automatic int column_rows(int f, int tc);
    int sum;
    sum = 0;
    for (int ty = 0; ty < tile_rows[f]; ty++) begin
      sum += 64 >> rshift(f, tc, ty);
    end
    return sum;
  endfunction

  // tile row and local row of global coarse row g of a column
  task automatic locate_row(int f, int tc, int g, output int ty, output int i);
    int base;
    base = 0;
    ty = 0;
    while (g >= base + (64 >> rshift(f, tc, ty))) begin
      base += 64 >> rshift(f, tc, ty);
      ty++;
    end
    i = g - base;
  endtask

  function automatic bit write_done(int f);
    for (int tc = 0; tc < column_count; tc++) begin
      if (tile_exists(f, tc, 0) && (rows_written[tc] < column_rows(f, tc))) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic write_row(int f, int tc, int g);
    int ty;
    int i;
    int width;
    int column;
    logic [127:0] word;
    logic [63:0] coarse_word;
    int a;
    int b;
    locate_row(f, tc, g, ty, i);
    width = 64 >> rshift(f, tc, ty);
    column = tc - 1;
    if (tc == 0) begin
      west_slot[g % 6] = coarse_pixel[f][tc][ty][i][width - 1];
    end else if (tc == COLUMNS - 1) begin
      east_slot[g % 6] = {coarse_pixel[f][tc][ty][i][1], coarse_pixel[f][tc][ty][i][0]};
    end else begin
      for (int w = 0; w < width / 4; w++) begin
        for (int p = 0; p < 4; p++) begin
          word[32*p +: 32] = {2'b00, coarse_pixel[f][tc][ty][i][4*w + p]};
        end
        own_bank[g % 6][16*column + w] = word;
      end
      if (i % 2 == 1) begin
        for (int w = 0; w < width / 4; w++) begin
          for (int p = 0; p < 2; p++) begin
            coarse_word[32*p +: 32] = '0;
            for (int c = 0; c < 3; c++) begin
              a = (colour_of(f, tc, ty, i - 1, 4*w + 2*p, c) + colour_of(f, tc, ty, i - 1, 4*w + 2*p + 1, c) + 1) >> 1;
              b = (colour_of(f, tc, ty, i, 4*w + 2*p, c) + colour_of(f, tc, ty, i, 4*w + 2*p + 1, c) + 1) >> 1;
              coarse_word[32*p + 10*c +: 10] = 10'((a + b + 1) >> 1);
            end
          end
          coarse_bank[((g - 1) / 2) % 3][16*column + w] = coarse_word;
        end
      end
    end
  endtask

  function automatic int keep_of(int tc);
    if (tc == 0) begin
      return int'(keep_from_west);
    end
    if (tc == COLUMNS - 1) begin
      return int'(keep_from_east);
    end
    return int'(keep_from[13*(tc-1) +: 13]);
  endfunction

  always @(posedge clk) begin
    // frame boundary
    if (clear_pending && frame_idle) begin
      for (int tc = 0; tc < column_count; tc++) begin
        rows_written[tc] = 0;
      end
      write_frame = clear_frame;
      write_enable = 1;
      clear_pending = 0;
    end

    // Row writes, never more than five rows past keep_from. The pace of each
    // column changes every 2000 cycles, and the slow paces make the back end
    // wait for rows.
    if (cycles % 2000 == 0) begin
      for (int tc = 0; tc < column_count; tc++) begin
        case ($urandom_range(0, 3))
          0: write_permille[tc] = 2;
          1: write_permille[tc] = 20;
          default: write_permille[tc] = 700;
        endcase
      end
      // The east halo of the second frame stays slow, so that the last
      // read of a line often waits for it.
      if (write_frame == 1) begin
        write_permille[COLUMNS-1] = 1;
      end
    end

    // once the frame's lines are all out, the rest of its input drains fast
    if (lines_done >= frame_end_line[write_frame]) begin
      for (int tc = 0; tc < column_count; tc++) begin
        write_permille[tc] = 1000;
      end
    end
    if (write_enable && rst_n) begin
      for (int tc = 0; tc < column_count; tc++) begin
        if (tile_exists(write_frame, tc, 0)
            && (rows_written[tc] < column_rows(write_frame, tc))
            && (rows_written[tc] <= keep_of(tc) + 5)
            && ($urandom_range(0, 999) < write_permille[tc])) begin
          write_row(write_frame, tc, rows_written[tc]);
          rows_written[tc]++;
        end
      end
    end

    // Reads see the writes of the same edge, which is stricter than the
    // banks, so a read of a row that was just replaced fails.
    tap_valid <= read_valid;
    for (int t = 0; t < taps; t++) begin
      tap_own[t] <= read_own[t];
    end
    for (int j = 0; j < 2; j++) begin
      tap_coarse[j] <= read_coarse[j];
    end
    read_valid <= rd_valid && rd_ready;
    if (rd_valid && rd_ready) begin
      for (int t = 0; t < taps; t++) begin
        read_own[t] <= own_bank[rd_own_bank[t]][rd_addr];
      end
      for (int j = 0; j < 2; j++) begin
        read_coarse[j] <= coarse_bank[rd_coarse_bank[j]][rd_addr];
      end
    end
    rd_ready <= ($urandom_range(0, 99) < ready_percent);

    for (int tc = 1; tc < column_count - 1; tc++) begin
      wr_rows[13*(tc-1) +: 13] <= 13'(rows_written[tc]);
    end
    halo_west_rows <= 13'(rows_written[0]);
    halo_east_rows <= 13'(rows_written[COLUMNS-1]);
    for (int s = 0; s < slot_count; s++) begin
      halo_west_px[30*s +: 30] <= west_slot[s];
      halo_east_px[60*s +: 60] <= east_slot[s];
    end
  end

  // Line grants, at most two lines outstanding
  int lines_granted = 0;
  int grant_percent = 50;

  always @(posedge clk) begin
    if (rst_n && (lines_granted < total_lines) && (lines_granted - lines_done < 2)
        && ($urandom_range(0, 99) < grant_percent)) begin
      line_grant <= 1'b1;
      lines_granted++;
    end else begin
      line_grant <= 1'b0;
    end
  end

  // Output check
  int beat_in_line = 0;
  int check_frame = 0;
  int check_line = 0;
  int errors = 0;
  int pixels_checked = 0;
  int idle_cycles = 0;
  logic [29:0] expected;
  logic [29:0] actual;

  // line duration, first beat to last, for the throughput figure
  int line_first_cycle = 0;
  int line_cycles_min = 1 << 30;

  always @(posedge clk) begin
    if (out_valid && rst_n) begin
      idle_cycles = 0;
      if (beat_in_line == 0) begin
        line_first_cycle = cycles;
      end
      if ((beat_in_line == 1024 / LANES - 1) && (cycles - line_first_cycle + 1 < line_cycles_min)) begin
        line_cycles_min = cycles - line_first_cycle + 1;
      end
      if (lines_done >= total_lines) begin
        errors++;
        $display("ERROR: beat after the last line");
      end else begin
        if (beat_in_line == 0) begin
          prepare_line(check_frame, check_line);
        end
        for (int l = 0; l < lane_count; l++) begin
          expected = expected_pixel(check_frame, LANES * beat_in_line + l, check_line);
          actual = out_data[30*l +: 30];
          pixels_checked++;
          if (actual !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("ERROR: frame %0d line %0d x %0d: got %h expected %h", check_frame, check_line,
                       LANES * beat_in_line + l, actual, expected);
            end
          end
        end
        beat_in_line++;
        if (beat_in_line == 1024 / LANES) begin
          beat_in_line = 0;
          lines_done++;
          check_line++;
          if (check_line == 64 * tile_rows[check_frame]) begin
            check_line = 0;
            check_frame++;
          end
        end
      end
    end else begin
      idle_cycles++;
      if (idle_cycles == 50000) begin
        $display("stalled: busy %0b frame_idle %0b desc_ready %0b lines granted %0d", busy, frame_idle, desc_ready,
                 lines_granted);
        for (int tc = 0; tc < column_count; tc++) begin
          $display("column %0d rows %0d keep_from %0d", tc, rows_written[tc], keep_of(tc));
        end
        $fatal(1, "FAIL: no output for 50000 cycles after %0d lines", lines_done);
      end
    end
  end

  // Descriptor and configuration driver
  logic [169:0] desc_queue [$];
  logic [130:0] config_queue [$];
  int           frame_queue [$];
  int           desc_frame = 0;

  function automatic logic [130:0] config_word(int f);
    logic [130:0] word;
    for (int q = 0; q < 4; q++) begin
      for (int t = 0; t < 4; t++) begin
        word[32*q + 8*t +: 8] = 8'(coef[f][q][t]);
      end
    end
    word[130:128] = 3'(band_shift_raw[f]);
    return word;
  endfunction

  always @(posedge clk) begin
    cfg_valid <= 1'b0;
    if (desc_valid && desc_ready) begin
      if (desc_data[168]) begin
        clear_frame = desc_frame;
        clear_pending = 1;
      end
      desc_valid <= 1'b0;
    end
    if (config_queue.size() != 0) begin
      cfg_valid <= 1'b1;
      cfg_data <= config_queue.pop_front();
    end else if ((!desc_valid || desc_ready) && (desc_queue.size() != 0)) begin
      desc_valid <= 1'b1;
      desc_data <= desc_queue.pop_front();
      desc_frame = frame_queue.pop_front();
    end
  end

  // Sequence of frames
  int seed = 1;

  always @(posedge clk) begin
    cycles++;
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    plan_frames();
    for (int tc = 0; tc < COLUMNS; tc++) begin
      write_permille[tc] = 700;
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (int f = 0; f < FRAMES; f++) begin
      // the next frame's input starts only when the previous input has ended
      if (f > 0) begin
        while (!write_done(f - 1)) begin
          @(posedge clk);
        end
      end

      // configuration, then descriptors as the slots free up
      config_queue.push_back(config_word(f));
      for (int ty = 0; ty < tile_rows[f]; ty++) begin
        desc_queue.push_back(descriptor(f, ty));
        frame_queue.push_back(f);
      end
      while (desc_queue.size() != 0) begin
        @(posedge clk);
      end

      // vary the pace of the grants
      grant_percent = (f == 2) ? 5 : 60;
    end

    while ((lines_done < total_lines) && (idle_cycles < 20000)) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);

    if (lines_done < total_lines) begin
      $display("ERROR: stalled after %0d of %0d lines", lines_done, total_lines);
      errors++;
    end
    if (!frame_idle || busy) begin
      $display("ERROR: not idle at the end (frame_idle %0b, busy %0b)", frame_idle, busy);
      errors++;
    end
    $display("lines %0d, pixels checked %0d, cycles %0d, fastest line %0d cycles, errors %0d", lines_done,
             pixels_checked, cycles, line_cycles_min, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
