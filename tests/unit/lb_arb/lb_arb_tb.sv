// Stress test of the line-buffer arbiter, run with the slice's input buffer,
// banks and decimator. The bench plays the top (beats under credits) and the
// back end (descriptor slots, tap reads, keep_from), and checks every bank
// write, every tap read and every row count against its own model.

// Rates, geometry and pixel values of one frame
class frame_plan;
  localparam int COLUMNS = 18;
  localparam int MAX_TILE_ROWS = 4;

  int unsigned seed;
  int          frame;
  int          height;
  int          rate_code [COLUMNS][MAX_TILE_ROWS];
  int          read_mode;
  int          send_percent;

  function int rate_of(int x, int tile_row);
    int code = rate_code[x][tile_row];
    return (code == 0) ? 1 : (code == 1) ? 2 : 4;
  endfunction

  function int rows_above(int x, int tile_row);
    int sum = 0;
    for (int t = 0; t < tile_row; t++) begin
      sum += 64 / rate_of(x, t);
    end
    return sum;
  endfunction

  function int total_rows(int x);
    return rows_above(x, height);
  endfunction

  function int tile_of_row(int x, int row);
    int t = 0;
    while (t < height - 1 && row >= rows_above(x, t + 1)) begin
      t++;
    end
    return t;
  endfunction

  function int row_rate(int x, int row);
    return rate_of(x, tile_of_row(x, row));
  endfunction

  function int centre(int x, int line);
    int tile_row = line / 64;
    return rows_above(x, tile_row) + (line % 64) / rate_of(x, tile_row);
  endfunction

  // Rows needed before a column of a line may be read
  function int rows_needed(int x, int line);
    int tile_row = line / 64;
    int last_row = rows_above(x, tile_row + 1);
    int need = centre(x, line) + 4;
    if (tile_row == height - 1 && need > last_row) begin
      need = last_row;
    end
    return need;
  endfunction

  // Coarse row g of column x, input row n (negative for the three lead rows)
  function bit sends(int x, int input_row, output int row);
    int tile_row;
    int v;
    int rate;
    if (input_row < 0) begin
      row = input_row + 3;
    end else begin
      tile_row = input_row / 64;
      v = input_row % 64;
      rate = rate_of(x, tile_row);
      if (v % rate != 0) begin
        row = -1;
        return 1'b0;
      end
      row = rows_above(x, tile_row) + v / rate + 3;
    end
    return row < total_rows(x);
  endfunction

  // Pixel values
  function logic [31:0] pixel(int x, int row, int index);
    logic [31:0] h;
    h = seed ^ (32'(frame) * 32'h9e3779b9) ^ (32'(x) * 32'h85ebca6b)
        ^ (32'(row) * 32'hc2b2ae35) ^ (32'(index) * 32'h27d4eb2f);
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    h = h * 32'h297a2d39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function logic [127:0] own_word(int x, int row, int word);
    logic [127:0] value;
    logic [31:0]  value_pixel;
    for (int p = 0; p < 4; p++) begin
      value_pixel = pixel(x, row, 4 * word + p);
      value[32*p +: 32] = {2'b00, value_pixel[29:0]};
    end
    return value;
  endfunction

  function logic [9:0] average(logic [9:0] first, logic [9:0] second);
    logic [10:0] sum = {1'b0, first} + {1'b0, second} + 11'd1;
    return sum[10:1];
  endfunction

  function logic [63:0] coarse_word(int x, int coarse_row, int word);
    logic [63:0] value = '0;
    logic [31:0] top0;
    logic [31:0] top1;
    logic [31:0] bottom0;
    logic [31:0] bottom1;
    for (int i = 0; i < 2; i++) begin
      top0 = pixel(x, 2 * coarse_row, 4 * word + 2 * i);
      top1 = pixel(x, 2 * coarse_row, 4 * word + 2 * i + 1);
      bottom0 = pixel(x, 2 * coarse_row + 1, 4 * word + 2 * i);
      bottom1 = pixel(x, 2 * coarse_row + 1, 4 * word + 2 * i + 1);
      for (int colour = 0; colour < 3; colour++) begin
        value[32*i + 10*colour +: 10] = average(average(top0[10*colour +: 10], top1[10*colour +: 10]),
                                                average(bottom0[10*colour +: 10], bottom1[10*colour +: 10]));
      end
    end
    return value;
  endfunction

endclass

module lb_arb_tb;
  // Lowest row still read: one above the centre, never below row 0
  function automatic logic [12:0] keep_row(int centre);
    return (centre > 0) ? 13'(centre - 1) : 13'd0;
  endfunction
  import fru_pkg::*;

  localparam int MAX_FRAMES = 8;
  localparam int MAX_TILE_ROWS = 4;
  localparam int COLUMNS = 18;
  localparam int WEST = 0;
  localparam int EAST = 17;

  localparam int MODE_REGULAR = 0;
  localparam int MODE_JITTER = 1;
  localparam int MODE_BURST = 2;
  localparam int MODE_DENSE = 3;

  // Test settings
  int unsigned seed;
  int          frames;
  int          tile_rows;
  frame_plan   plan [MAX_FRAMES];

  // Clock and reset
  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Error count
  int errors = 0;

  function automatic void fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 20) begin
      $fatal(1, "too many errors");
    end
  endfunction

  // Device under test
  logic         in_valid = 1'b0;
  logic [2:0]   in_kind;
  logic [3:0]   in_col;
  logic         in_last;
  logic [255:0] in_data;
  logic         in_credit;

  logic         desc_valid;
  logic [169:0] desc_data;
  logic         desc_ready;
  logic         cfg_valid;
  logic [130:0] cfg_data;
  logic         frame_idle = 1'b1;

  logic         rd_valid = 1'b0;
  logic [7:0]   rd_addr = 8'd0;
  logic [2:0]   rd_own_bank [4] = '{3'd0, 3'd0, 3'd0, 3'd0};
  logic [1:0]   rd_coarse_bank [2] = '{2'd0, 2'd0};
  logic         rd_ready;
  logic         tap_valid;
  logic [127:0] tap_own [4];
  logic [63:0]  tap_coarse [2];

  logic [207:0] keep_from = '0;
  logic [12:0]  keep_from_west = '0;
  logic [12:0]  keep_from_east = '0;
  logic [207:0] wr_rows;
  logic [12:0]  halo_west_rows;
  logic [12:0]  halo_east_rows;
  logic [179:0] halo_west_px;
  logic [359:0] halo_east_px;

  logic         pix_valid;
  logic [3:0]   pix_col;
  logic         pix_last;
  logic [239:0] pix_data;
  logic         pix_ready;
  logic         writer_idle;
  logic         frame_clear;
  logic         in_empty;

  logic [5:0]   own_ce;
  logic [5:0]   own_we;
  logic [47:0]  own_addr;
  logic [127:0] own_wdata;
  logic [2:0]   coarse_ce;
  logic [2:0]   coarse_we;
  logic [23:0]  coarse_addr;
  logic         tap_load;
  logic [23:0]  tap_own_sel;
  logic [5:0]   tap_coarse_sel;
  logic         upper_load;
  logic [5:0]   upper_sel;
  logic [119:0] upper;

  logic         dec_issue;
  logic         dec_write;
  logic         dec_last;
  logic [3:0]   dec_col;
  logic [7:0]   dec_addr;
  logic [1:0]   dec_bank;
  logic [119:0] dec_lower;
  logic         dec_space;
  logic         dec_empty;
  logic         head_valid;
  logic         head_write;
  logic         head_last;
  logic [3:0]   head_col;
  logic [7:0]   head_addr;
  logic [1:0]   head_bank;
  logic [63:0]  head_data;
  logic         head_pop;

  fru_slice_in u_in (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_col(in_col),
    .in_last(in_last),
    .in_data(in_data),
    .in_credit(in_credit),
    .pix_valid(pix_valid),
    .pix_col(pix_col),
    .pix_last(pix_last),
    .pix_data(pix_data),
    .pix_ready(pix_ready),
    .writer_idle(writer_idle),
    .frame_clear(frame_clear),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .frame_idle(frame_idle),
    .keep_from_west(keep_from_west),
    .keep_from_east(keep_from_east),
    .halo_west_rows(halo_west_rows),
    .halo_east_rows(halo_east_rows),
    .halo_west_px(halo_west_px),
    .halo_east_px(halo_east_px),
    .empty(in_empty)
  );

  fru_lb_arb u_arb (
    .clk(clk),
    .rst_n(rst_n),
    .pix_valid(pix_valid),
    .pix_col(pix_col),
    .pix_last(pix_last),
    .pix_data(pix_data),
    .pix_ready(pix_ready),
    .frame_clear(frame_clear),
    .writer_idle(writer_idle),
    .keep_from(keep_from),
    .wr_rows(wr_rows),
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
    .own_ce(own_ce),
    .own_we(own_we),
    .own_addr(own_addr),
    .own_wdata(own_wdata),
    .coarse_ce(coarse_ce),
    .coarse_we(coarse_we),
    .coarse_addr(coarse_addr),
    .tap_load(tap_load),
    .tap_own_sel(tap_own_sel),
    .tap_coarse_sel(tap_coarse_sel),
    .upper_load(upper_load),
    .upper_sel(upper_sel),
    .dec_issue(dec_issue),
    .dec_write(dec_write),
    .dec_last(dec_last),
    .dec_col(dec_col),
    .dec_addr(dec_addr),
    .dec_bank(dec_bank),
    .dec_lower(dec_lower),
    .dec_space(dec_space),
    .dec_empty(dec_empty),
    .head_valid(head_valid),
    .head_write(head_write),
    .head_last(head_last),
    .head_col(head_col),
    .head_addr(head_addr),
    .head_bank(head_bank),
    .head_pop(head_pop)
  );

  fru_lb u_lb (
    .clk(clk),
    .own_ce(own_ce),
    .own_we(own_we),
    .own_addr(own_addr),
    .own_wdata(own_wdata),
    .coarse_ce(coarse_ce),
    .coarse_we(coarse_we),
    .coarse_addr(coarse_addr),
    .coarse_wdata(head_data),
    .tap_load(tap_load),
    .tap_own_sel(tap_own_sel),
    .tap_coarse_sel(tap_coarse_sel),
    .upper_load(upper_load),
    .upper_sel(upper_sel),
    .tap_own0(tap_own[0]),
    .tap_own1(tap_own[1]),
    .tap_own2(tap_own[2]),
    .tap_own3(tap_own[3]),
    .tap_coarse0(tap_coarse[0]),
    .tap_coarse1(tap_coarse[1]),
    .upper(upper)
  );

  fru_decim u_decim (
    .clk(clk),
    .rst_n(rst_n),
    .issue(dec_issue),
    .issue_write(dec_write),
    .issue_last(dec_last),
    .issue_col(dec_col),
    .issue_addr(dec_addr),
    .issue_bank(dec_bank),
    .issue_lower(dec_lower),
    .space(dec_space),
    .empty(dec_empty),
    .upper(upper),
    .head_valid(head_valid),
    .head_write(head_write),
    .head_last(head_last),
    .head_col(head_col),
    .head_addr(head_addr),
    .head_bank(head_bank),
    .head_data(head_data),
    .head_pop(head_pop)
  );

  function automatic logic [255:0] random_bits();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // Beat stream of the top
  typedef struct packed {
    logic [7:0]   frame;
    logic [2:0]   kind;
    logic [3:0]   col;
    logic [1:0]   rate;
    logic         last;
    logic [255:0] data;
  } beat_t;

  beat_t        beats [$];
  logic [169:0] desc_expect [$];
  int           desc_frame [$];
  logic [130:0] cfg_expect [$];

  function automatic beat_t row_beat(int frame, int x, int row, int index, logic [2:0] kind);
    beat_t beat;
    int rate = plan[frame].row_rate(x, row);
    beat.frame = 8'(frame);
    beat.kind = kind;
    beat.col = 4'(x - 1);
    beat.rate = 2'(plan[frame].rate_code[x][plan[frame].tile_of_row(x, row)]);
    beat.last = index == 8 / rate - 1;
    for (int p = 0; p < 8; p++) begin
      beat.data[32*p +: 32] = plan[frame].pixel(x, row, 8 * index + p);
    end
    return beat;
  endfunction

  task automatic push_descriptor(int frame, int tile_row);
    beat_t beat;
    logic [255:0] data = random_bits();
    for (int k = 0; k < 16; k++) begin
      data[10*k +: 2] = 2'(plan[frame].rate_code[k + 1][tile_row]);
    end
    data[161:160] = 2'(plan[frame].rate_code[WEST][tile_row]);
    data[165:164] = 2'(plan[frame].rate_code[EAST][tile_row]);
    data[168] = tile_row == 0;
    data[169] = tile_row == plan[frame].height - 1;
    beat.frame = 8'(frame);
    beat.kind = KIND_DESCRIPTOR;
    beat.col = 4'($urandom_range(15));
    beat.rate = 2'd0;
    beat.last = 1'b0;
    beat.data = data;
    beats.push_back(beat);
    desc_expect.push_back(data[169:0]);
    desc_frame.push_back(frame);
  endtask

  task automatic generate_frame(int frame);
    beat_t beat;
    beat_t row_beats [$];
    int    row;

    // configuration, then the first descriptor
    beat.frame = 8'(frame);
    beat.kind = KIND_CONFIG;
    beat.col = 4'd0;
    beat.rate = 2'd0;
    beat.last = 1'b0;
    beat.data = random_bits();
    beats.push_back(beat);
    cfg_expect.push_back(beat.data[130:0]);
    push_descriptor(frame, 0);

    for (int n = -3; n < 64 * plan[frame].height; n++) begin
      if (n >= 0 && n % 64 == 48 && n / 64 + 1 < plan[frame].height) begin
        push_descriptor(frame, n / 64 + 1);
      end
      row_beats.delete();
      for (int x = 1; x <= 16; x++) begin
        if (plan[frame].sends(x, n, row)) begin
          for (int index = 0; index < 8 / plan[frame].row_rate(x, row); index++) begin
            row_beats.push_back(row_beat(frame, x, row, index, KIND_PIXEL));
          end
        end
      end
      if (plan[frame].sends(WEST, n, row)) begin
        beat = row_beat(frame, WEST, row, 8 / plan[frame].row_rate(WEST, row) - 1, KIND_HALO_WEST);
        row_beats.insert($urandom_range(row_beats.size()), beat);
      end
      if (plan[frame].sends(EAST, n, row)) begin
        beat = row_beat(frame, EAST, row, 0, KIND_HALO_EAST);
        row_beats.insert($urandom_range(row_beats.size()), beat);
      end
      foreach (row_beats[i]) begin
        beats.push_back(row_beats[i]);
      end
    end
  endtask

  // Top: beats under credits, credit return through two register stages
  int         credits = SLICE_CREDITS;
  logic [1:0] credit_delay = 2'b00;
  longint     beats_sent = 0;

  always @(posedge clk) begin
    beat_t beat;
    if (rst_n) begin
      credit_delay <= {credit_delay[0], in_credit};
      if (credit_delay[1]) begin
        credits++;
      end
      if (credits > SLICE_CREDITS) begin
        fail("more credits returned than beats sent");
      end
      in_valid <= 1'b0;
      if (credits > 0 && beats.size() > 0) begin
        if ($urandom_range(99) < plan[beats[0].frame].send_percent) begin
          beat = beats.pop_front();
          in_valid <= 1'b1;
          in_kind <= beat.kind;
          in_col <= beat.col;
          in_last <= beat.last;
          in_data <= beat.data;
          credits--;
          beats_sent++;
        end
      end
    end
  end

  // Back end: descriptor slots and configuration
  int desc_taken [MAX_FRAMES];
  int desc_received = 0;
  int tile_rows_done = 0;

  assign desc_ready = (desc_received - tile_rows_done) < 2;

  always @(posedge clk) begin
    if (rst_n) begin
      if (desc_valid && desc_ready) begin
        if (desc_expect.size() == 0) begin
          fail("descriptor not sent");
        end else begin
          if (desc_data !== desc_expect[0]) begin
            fail($sformatf("descriptor %h, expected %h", desc_data, desc_expect[0]));
          end
          desc_taken[desc_frame[0]] <= desc_taken[desc_frame[0]] + 1;
          desc_received <= desc_received + 1;
          void'(desc_expect.pop_front());
          void'(desc_frame.pop_front());
        end
      end
      if (cfg_valid) begin
        if (cfg_expect.size() == 0) begin
          fail("configuration not sent");
        end else begin
          if (cfg_data !== cfg_expect[0]) begin
            fail("configuration data");
          end
          void'(cfg_expect.pop_front());
        end
      end
    end
  end

  // Back end: tap reads
  typedef struct packed {
    logic [3:0][127:0] own;
    logic [1:0][63:0]  coarse;
  } taps_t;

  taps_t  taps_expect [$];
  longint read_stamp [$];
  longint reads = 0;
  int     debt = 0;
  int     back_frame = 0;

  task automatic read_gap(int mode, int rate);
    int idle = 0;
    case (mode)
      MODE_REGULAR: idle = 2 * rate - 1;
      MODE_JITTER: idle = $urandom_range(4 * rate - 2);
      MODE_BURST: begin
        debt += 2 * rate - 1;
        if ($urandom_range(3) == 0) begin
          idle = debt;
          debt = 0;
        end
      end
      default: idle = 0;
    endcase
    repeat (idle) @(posedge clk);
  endtask

  task automatic wait_halo(int frame, int line, int x);
    int need = plan[frame].rows_needed(x, line);
    int rows = plan[frame].total_rows(x);
    int c = plan[frame].centre(x, line);
    int row;
    int slot;
    logic [31:0] first_pixel;
    logic [31:0] second_pixel;
    logic [59:0] expected;
    if (x == WEST) begin
      while (halo_west_rows < 13'(need)) @(posedge clk);
    end else begin
      while (halo_east_rows < 13'(need)) @(posedge clk);
    end
    for (int t = 0; t < 4; t++) begin
      row = c - 1 + t;
      row = (row < 0) ? 0 : (row >= rows) ? rows - 1 : row;
      slot = row % 6;
      if (x == WEST) begin
        first_pixel = plan[frame].pixel(x, row, 64 / plan[frame].row_rate(x, row) - 1);
        expected = {30'd0, first_pixel[29:0]};
        if (halo_west_px[30*slot +: 30] !== expected[29:0]) begin
          fail($sformatf("west halo row %0d", row));
        end
      end else begin
        first_pixel = plan[frame].pixel(x, row, 0);
        second_pixel = plan[frame].pixel(x, row, 1);
        expected = {second_pixel[29:0], first_pixel[29:0]};
        if (halo_east_px[60*slot +: 60] !== expected) begin
          fail($sformatf("east halo row %0d", row));
        end
      end
    end
    if (line + 1 < 64 * plan[frame].height) begin
      if (x == WEST) begin
        keep_from_west <= keep_row(plan[frame].centre(x, line + 1));
      end else begin
        keep_from_east <= keep_row(plan[frame].centre(x, line + 1));
      end
    end
  endtask

  task automatic read_column(int frame, int line, int col);
    int x = col + 1;
    int tile_row = line / 64;
    int rate = plan[frame].rate_of(x, tile_row);
    int first = plan[frame].rows_above(x, tile_row);
    int width = 64 / rate;
    int c = plan[frame].centre(x, line);
    bit north = tile_row > 0 && plan[frame].rate_of(x, tile_row - 1) == rate;
    bit south = tile_row < plan[frame].height - 1 && plan[frame].rate_of(x, tile_row + 1) == rate;
    int rows [4];
    int coarse_rows [2];
    taps_t expected;

    for (int t = 0; t < 4; t++) begin
      rows[t] = c - 1 + t;
      if (rows[t] < first && !north) begin
        rows[t] = first;
      end
      if (rows[t] >= first + width && !south) begin
        rows[t] = first + width - 1;
      end
    end
    coarse_rows[0] = c / 2;
    coarse_rows[1] = c / 2 + 1;
    if (coarse_rows[1] >= (first + width) / 2 && !south) begin
      coarse_rows[1] = (first + width) / 2 - 1;
    end

    if (col == 0) begin
      wait_halo(frame, line, WEST);
    end
    if (col == 15) begin
      wait_halo(frame, line, EAST);
    end
    while (wr_rows[13*col +: 13] < 13'(plan[frame].rows_needed(x, line))) @(posedge clk);

    for (int word = 0; word < 16 / rate; word++) begin
      for (int t = 0; t < 4; t++) begin
        expected.own[t] = plan[frame].own_word(x, rows[t], word);
        rd_own_bank[t] <= 3'(rows[t] % 6);
      end
      for (int t = 0; t < 2; t++) begin
        expected.coarse[t] = plan[frame].coarse_word(x, coarse_rows[t], word);
        rd_coarse_bank[t] <= 2'(coarse_rows[t] % 3);
      end
      rd_valid <= 1'b1;
      rd_addr <= 8'(16 * col + word);
      taps_expect.push_back(expected);
      @(posedge clk);
      rd_valid <= 1'b0;
      read_gap(plan[frame].read_mode, rate);
    end

    if (line + 1 < 64 * plan[frame].height) begin
      keep_from[13*col +: 13] <= keep_row(plan[frame].centre(x, line + 1));
    end
  endtask

  task automatic back_end();
    for (int frame = 0; frame < frames; frame++) begin
      while (desc_taken[frame] == 0) @(posedge clk);
      frame_idle <= 1'b0;
      back_frame = frame;
      for (int line = 0; line < 64 * plan[frame].height; line++) begin
        while (desc_taken[frame] < line / 64 + 1) @(posedge clk);
        for (int col = 0; col < 16; col++) begin
          read_column(frame, line, col);
        end
        if (line % 64 == 63) begin
          tile_rows_done <= tile_rows_done + 1;
        end
      end
      repeat (4) @(posedge clk);
      keep_from <= '0;
      keep_from_west <= '0;
      keep_from_east <= '0;
      frame_idle <= 1'b1;
      $display("frame %0d done at cycle %0d", frame, cycle);
    end
  endtask

  always @(posedge clk) begin
    taps_t  expected;
    longint stamp;
    if (rst_n) begin
      if (rd_valid) begin
        if (!rd_ready) begin
          fail("read refused");
        end
        read_stamp.push_back(cycle);
        reads++;
      end
      if (tap_valid) begin
        if (taps_expect.size() == 0 || read_stamp.size() == 0) begin
          fail("tap data without a read");
        end else begin
          expected = taps_expect.pop_front();
          stamp = read_stamp.pop_front();
          if (cycle - stamp != 2) begin
            fail($sformatf("tap data %0d cycles after the read", cycle - stamp));
          end
          for (int t = 0; t < 4; t++) begin
            if (tap_own[t] !== expected.own[t]) begin
              fail($sformatf("own tap %0d: %h, expected %h", t, tap_own[t], expected.own[t]));
            end
          end
          for (int t = 0; t < 2; t++) begin
            if (tap_coarse[t] !== expected.coarse[t]) begin
              fail($sformatf("coarser tap %0d: %h, expected %h", t, tap_coarse[t], expected.coarse[t]));
            end
          end
        end
      end
    end
  end

  // Write order, data and keep rule at the bank pins
  int     write_frame = -1;
  int     next_row [16];
  int     next_word [16];
  int     next_coarse_row [16];
  int     next_coarse_word [16];
  int     last_wr_rows [16];
  int     last_west_rows = 0;
  int     last_east_rows = 0;
  longint pixel_stamp [$];
  longint latency_min = 1000;
  longint latency_max = 0;
  longint last_progress = 0;
  longint own_writes = 0;
  longint coarse_writes = 0;

  always @(posedge clk) begin
    int     col;
    int     word;
    int     x;
    int     wr;
    int     row;
    longint latency;
    if (rst_n) begin
      if (frame_clear) begin
        write_frame++;
        for (int c = 0; c < 16; c++) begin
          next_row[c] = 0;
          next_word[c] = 0;
          next_coarse_row[c] = 0;
          next_coarse_word[c] = 0;
          last_wr_rows[c] = 0;
        end
        last_west_rows = 0;
        last_east_rows = 0;
      end

      if (in_valid && in_kind == KIND_PIXEL) begin
        pixel_stamp.push_back(cycle);
      end

      // own-rate writes
      for (int bank = 0; bank < 6; bank++) begin
        if (own_ce[bank] && own_we[bank]) begin
          col = int'(own_addr[8*bank + 4 +: 4]);
          word = int'(own_addr[8*bank +: 4]);
          x = col + 1;
          row = next_row[col];
          own_writes++;
          last_progress = cycle;
          if (write_frame < 0 || row >= plan[write_frame].total_rows(x)) begin
            fail($sformatf("own write to column %0d beyond its rows", col));
          end else begin
            if (bank != row % 6 || word != next_word[col]) begin
              fail($sformatf("column %0d: write of bank %0d word %0d, expected row %0d word %0d",
                             col, bank, word, row, next_word[col]));
            end
            if (own_wdata !== plan[write_frame].own_word(x, row, next_word[col])) begin
              fail($sformatf("column %0d row %0d word %0d: data", col, row, word));
            end
            if (row > int'(keep_from[13*col +: 13]) + 5) begin
              fail($sformatf("column %0d: row %0d written while row %0d is kept",
                             col, row, int'(keep_from[13*col +: 13])));
            end
            if (rd_valid && (rd_own_bank[0] == bank || rd_own_bank[1] == bank
                             || rd_own_bank[2] == bank || rd_own_bank[3] == bank)) begin
              fail("write into a bank being read");
            end
            next_word[col]++;
            if (next_word[col] == 16 / plan[write_frame].row_rate(x, row)) begin
              next_word[col] = 0;
              next_row[col]++;
            end
          end
          if (own_addr[8*bank]) begin
            if (pixel_stamp.size() == 0) begin
              fail("own write without a pixel beat");
            end else begin
              latency = cycle - pixel_stamp.pop_front();
              latency_min = (latency < latency_min) ? latency : latency_min;
              latency_max = (latency > latency_max) ? latency : latency_max;
            end
          end
        end
      end

      // coarser writes
      for (int bank = 0; bank < 3; bank++) begin
        if (coarse_ce[bank] && coarse_we[bank]) begin
          col = int'(coarse_addr[8*bank + 4 +: 4]);
          word = int'(coarse_addr[8*bank +: 4]);
          x = col + 1;
          row = next_coarse_row[col];
          coarse_writes++;
          if (write_frame < 0 || 2 * row + 1 >= next_row[col] + 1) begin
            fail($sformatf("coarser write to column %0d ahead of its rows", col));
          end else begin
            if (bank != row % 3 || word != next_coarse_word[col]) begin
              fail($sformatf("column %0d: coarser write of bank %0d word %0d, expected row %0d word %0d",
                             col, bank, word, row, next_coarse_word[col]));
            end
            if (head_data !== plan[write_frame].coarse_word(x, row, next_coarse_word[col])) begin
              fail($sformatf("column %0d coarser row %0d word %0d: %h, expected %h", col, row, word,
                             head_data, plan[write_frame].coarse_word(x, row, next_coarse_word[col])));
            end
            if (rd_valid && (rd_coarse_bank[0] == bank || rd_coarse_bank[1] == bank)) begin
              fail("coarser write into a bank being read");
            end
            next_coarse_word[col]++;
            if (next_coarse_word[col] == 16 / plan[write_frame].row_rate(x, 2 * row)) begin
              next_coarse_word[col] = 0;
              next_coarse_row[col]++;
            end
          end
        end
      end

      // row counts: one at a time, after the row and its coarser row
      if (!frame_clear) begin
        for (int c = 0; c < 16; c++) begin
          wr = int'(wr_rows[13*c +: 13]);
          if (wr != last_wr_rows[c]) begin
            if (wr != last_wr_rows[c] + 1) begin
              fail($sformatf("column %0d: wr_rows from %0d to %0d", c, last_wr_rows[c], wr));
            end
            if (next_row[c] < wr || (wr % 2 == 0 && next_coarse_row[c] < wr / 2)) begin
              fail($sformatf("column %0d: row %0d counted before it was written", c, wr - 1));
            end
            last_wr_rows[c] = wr;
          end
        end
        if (int'(halo_west_rows) != last_west_rows) begin
          if (int'(halo_west_rows) != last_west_rows + 1 || last_west_rows > int'(keep_from_west) + 5) begin
            fail("west halo row count or keep rule");
          end
          last_west_rows = int'(halo_west_rows);
          last_progress = cycle;
        end
        if (int'(halo_east_rows) != last_east_rows) begin
          if (int'(halo_east_rows) != last_east_rows + 1 || last_east_rows > int'(keep_from_east) + 5) begin
            fail("east halo row count or keep rule");
          end
          last_east_rows = int'(halo_east_rows);
          last_progress = cycle;
        end
      end

      if (rd_valid) begin
        last_progress = cycle;
      end
      if (cycle - last_progress > 20000) begin
        $fatal(1, "no progress for 20000 cycles (deadlock): %0d beats left, write stage %0d, column %0d",
               beats.size(), u_arb.stage_valid, u_arb.stage_col);
      end
    end
  end

  // Stall counts
  longint bank_stalls = 0;
  longint decimator_stalls = 0;
  longint keep_stalls = 0;
  longint coarse_stalls = 0;
  int     bank_run = 0;
  int     coarse_run = 0;
  int     bank_run_max [4] = '{0, 0, 0, 0};
  int     coarse_run_max [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    int mode;
    if (rst_n) begin
      mode = plan[back_frame].read_mode;
      if (u_arb.stage_valid && u_arb.bank_busy) begin
        bank_stalls++;
        bank_run++;
        if (bank_run > bank_run_max[mode]) begin
          bank_run_max[mode] = bank_run;
        end
      end else begin
        bank_run = 0;
      end
      if (u_arb.stage_valid && !u_arb.bank_busy && u_arb.needs_decimator && !dec_space) begin
        decimator_stalls++;
      end
      if (pix_valid && u_arb.stage_free && !pix_ready) begin
        keep_stalls++;
      end
      if (head_valid && head_write && u_arb.coarse_busy) begin
        coarse_stalls++;
        coarse_run++;
        if (coarse_run > coarse_run_max[mode]) begin
          coarse_run_max[mode] = coarse_run;
        end
      end else begin
        coarse_run = 0;
      end
    end
  end

  // Frame patterns
  task automatic plan_frame(int frame);
    int pattern = (frame + int'(seed)) % 5;
    int column_rate [COLUMNS];
    plan[frame] = new;
    plan[frame].seed = seed;
    plan[frame].frame = frame;
    plan[frame].height = tile_rows;
    plan[frame].send_percent = 50 + $urandom_range(50);
    for (int x = 0; x < COLUMNS; x++) begin
      column_rate[x] = $urandom_range(2);
    end
    for (int x = 0; x < COLUMNS; x++) begin
      for (int t = 0; t < MAX_TILE_ROWS; t++) begin
        case (pattern)
          0: plan[frame].rate_code[x][t] = 0;
          1: plan[frame].rate_code[x][t] = $urandom_range(3);
          2: plan[frame].rate_code[x][t] = column_rate[x];
          3: plan[frame].rate_code[x][t] = $urandom_range(3);
          default: plan[frame].rate_code[x][t] = (t % 2 == 0) ? 2 : 1;
        endcase
      end
    end
    case (pattern)
      0: plan[frame].read_mode = MODE_REGULAR;
      1: plan[frame].read_mode = MODE_JITTER;
      2: plan[frame].read_mode = MODE_BURST;
      3: plan[frame].read_mode = MODE_DENSE;
      default: plan[frame].read_mode = MODE_REGULAR;
    endcase
    $display("frame %0d: pattern %0d, read mode %0d, %0d%% send rate", frame, pattern,
             plan[frame].read_mode, plan[frame].send_percent);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 5;
    end
    if (!$value$plusargs("tile_rows=%d", tile_rows)) begin
      tile_rows = 2;
    end
    void'($urandom(seed));
    for (int f = 0; f < frames; f++) begin
      plan_frame(f);
      generate_frame(f);
    end
    $display("seed %0d: %0d frames, %0d beats", seed, frames, beats.size());

    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    last_progress = cycle;

    back_end();
    repeat (20) @(posedge clk);

    // End state
    if (beats.size() != 0 || desc_expect.size() != 0 || cfg_expect.size() != 0) begin
      fail("beats left at the end");
    end
    if (credits != SLICE_CREDITS) begin
      fail($sformatf("%0d credits at the end", credits));
    end
    if (taps_expect.size() != 0) begin
      fail("tap reads without data");
    end
    if (latency_min != 3) begin
      fail($sformatf("shortest input-register-to-second-word latency is %0d cycles, not 3", latency_min));
    end
    for (int m = 0; m < 4; m++) begin
      $display("read mode %0d: longest bank wait %0d, longest coarser wait %0d", m,
               bank_run_max[m], coarse_run_max[m]);
    end
    // Reads at least a cycle apart leave every write a free cycle right after
    if (bank_run_max[MODE_REGULAR] > 1 || coarse_run_max[MODE_REGULAR] > 1) begin
      fail("a write waited more than one cycle under regular reads");
    end
    $display("cycles %0d, beats %0d, reads %0d, own writes %0d, coarser writes %0d", cycle,
             beats_sent, reads, own_writes, coarse_writes);
    $display("stalls: bank %0d, decimator queue %0d, keep %0d, coarser bank %0d", bank_stalls,
             decimator_stalls, keep_stalls, coarse_stalls);
    $display("write latency from the input register: %0d to %0d cycles", latency_min, latency_max);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
