// Back end of the slice: line sequencing and the filter datapath.
// For each granted line we read every tile column's words in order, west
// halo first and east halo last, and run them through the vertical pass into
// a small buffer of coarse columns. A second sequencer walks the output
// pixels of the line, picks the horizontal taps and bilinear neighbours out of
// that buffer, and feeds the horizontal pass, the bilinear blend and the
// cross-fade, LANES pixels a clock.
module fru_slice_ctl
  import fru_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // descriptors and configuration
  input  logic                      desc_valid,
  input  logic [169:0]              desc_data,
  output logic                      desc_ready,
  input  logic                      cfg_valid,
  input  logic [130:0]              cfg_data,

  // tap reads
  output logic                      rd_valid,
  output logic [7:0]                rd_addr,
  output logic [2:0]                rd_own_bank0,
  output logic [2:0]                rd_own_bank1,
  output logic [2:0]                rd_own_bank2,
  output logic [2:0]                rd_own_bank3,
  output logic [1:0]                rd_coarse_bank0,
  output logic [1:0]                rd_coarse_bank1,
  input  logic                      rd_ready,
  input  logic                      tap_valid,
  input  logic [127:0]              tap_own0,
  input  logic [127:0]              tap_own1,
  input  logic [127:0]              tap_own2,
  input  logic [127:0]              tap_own3,
  input  logic [63:0]               tap_coarse0,
  input  logic [63:0]               tap_coarse1,

  // row progress
  input  logic [207:0]              wr_rows,
  input  logic [12:0]               halo_west_rows,
  input  logic [12:0]               halo_east_rows,
  input  logic [179:0]              halo_west_px,
  input  logic [359:0]              halo_east_px,
  output logic [207:0]              keep_from,
  output logic [12:0]               keep_from_west,
  output logic [12:0]               keep_from_east,
  output logic                      frame_idle,

  // output lines
  input  logic                      line_grant,
  output logic                      out_valid,
  output logic [SLICE_OUT_BITS-1:0] out_data,
  output logic                      busy
);

  // Units of a line: 0 west halo, 1 to 16 tile columns, 17 east halo.
  // Unit indexes are five bits, and tables indexed by them have 32 entries.
  localparam int UNITS = 18;
  localparam logic [4:0] UNIT_EAST = 5'd17;
  localparam int BEATS = 64 / LANES;
  localparam int BEAT_BITS = (LANES == 1) ? 6 : 5;
  localparam logic [BEAT_BITS-1:0] LAST_BEAT = BEAT_BITS'(BEATS - 1);

  // Column buffer of 16 entries, each a pair of coarse columns
  localparam logic [5:0] BUFFER_PAIRS = 6'd16;

  function automatic logic [1:0] rate_shift(input logic [1:0] rate);
    if (rate == RATE_FULL) begin
      rate_shift = 2'd0;
    end else if (rate == RATE_HALF) begin
      rate_shift = 2'd1;
    end else begin
      rate_shift = 2'd2;
    end
  endfunction

  // Row mod 6 and 3 in two steps: the sum of the base-4 digits (a number
  // has the same remainder by 3), then a small table.
  function automatic logic [4:0] digit_sum(input logic [12:0] value);
    digit_sum = 5'(value[1:0]) + 5'(value[3:2]) + 5'(value[5:4]) + 5'(value[7:6])
              + 5'(value[9:8]) + 5'(value[11:10]) + 5'(value[12]);
  endfunction

  function automatic logic [1:0] mod3(input logic [4:0] digits);
    logic [2:0] folded;
    folded = 3'(digits[1:0]) + 3'(digits[3:2]) + 3'(digits[4]);
    case (folded)
      3'd0, 3'd3, 3'd6: mod3 = 2'd0;
      3'd1, 3'd4, 3'd7: mod3 = 2'd1;
      default: mod3 = 2'd2;
    endcase
  endfunction

  function automatic logic [2:0] mod6(input logic odd, input logic [4:0] digits);
    case ({odd, mod3(digits)})
      {1'b0, 2'd0}: mod6 = 3'd0;
      {1'b1, 2'd1}: mod6 = 3'd1;
      {1'b0, 2'd2}: mod6 = 3'd2;
      {1'b1, 2'd0}: mod6 = 3'd3;
      {1'b0, 2'd1}: mod6 = 3'd4;
      default: mod6 = 3'd5;
    endcase
  endfunction

  // Weight of one band edge at distance d: B - d inside the band, else 0
  function automatic logic [5:0] edge_weight(input logic flag, input logic [5:0] distance,
                                             input logic [5:0] band, input logic [5:0] outside);
    if (flag && ((distance & outside) == 6'd0)) begin
      edge_weight = band - distance;
    end else begin
      edge_weight = 6'd0;
    end
  endfunction

  // Descriptor slots
  logic [169:0] desc_next;
  logic [169:0] desc_cur;
  logic         next_full;
  logic         promote;

  assign desc_ready = !next_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full <= 1'b0;
    end else if (promote) begin
      next_full <= 1'b0;
    end else if (desc_valid) begin
      next_full <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid && !next_full) begin
      desc_next <= desc_data;
    end
    if (promote) begin
      desc_cur <= desc_next;
    end
  end

  // Configuration, pending until the first line of a frame
  logic [127:0] coef_pending;
  logic [2:0]   shift_pending;
  logic [127:0] coef_active;
  logic [2:0]   shift_active;
  logic [5:0]   band_size;
  logic [5:0]   band_outside;

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      coef_pending <= cfg_data[127:0];
      shift_pending <= (cfg_data[130:128] > 3'd5) ? 3'd5 : cfg_data[130:128];
    end
    if (promote && desc_next[168]) begin
      coef_active <= coef_pending;
      shift_active <= shift_pending;
      band_size <= 6'd1 << shift_pending;
      band_outside <= ~((6'd1 << shift_pending) - 6'd1);
    end
  end

  // Unit fields of the current descriptor
  logic [1:0] unit_rate [32];
  logic       unit_north [32];
  logic       unit_south [32];

  always_comb begin
    for (int unit = 0; unit < 32; unit++) begin
      unit_rate[unit] = 2'd0;
      unit_north[unit] = 1'b0;
      unit_south[unit] = 1'b0;
    end
    unit_rate[0] = desc_cur[161:160];
    unit_north[0] = desc_cur[162];
    unit_south[0] = desc_cur[163];
    for (int k = 0; k < STRIP_TILES; k++) begin
      unit_rate[k+1] = desc_cur[10*k +: 2];
      unit_north[k+1] = desc_cur[10*k+6];
      unit_south[k+1] = desc_cur[10*k+8];
    end
    unit_rate[UNITS-1] = desc_cur[165:164];
    unit_north[UNITS-1] = desc_cur[166];
    unit_south[UNITS-1] = desc_cur[167];
  end

  // Line control
  logic [1:0] grants;
  logic [5:0] next_line;
  logic       new_row;
  logic       row_ready;
  logic       reads_idle;
  logic       slot_first_full;
  logic       cur_full;
  logic       request_full;
  logic [4:0] setup_unit;
  logic       setup_launch;
  logic       cur_row_end;
  logic       cur_frame_end;
  logic       line_start;
  logic       line_reads_done;
  logic       setup_active;
  logic [5:0] read_line;
  logic       read_last;
  logic       row_done;
  logic       row_done_frame;
  logic       hand_full;
  logic       idle_seen;
  logic       out_active;
  logic       out_start;
  logic       frame_done;

  // A line starts as soon as the previous line's units are all set up, so
  // that its reads follow without a gap. A new tile row replaces the current
  // descriptor and steps the row bases, so it waits until the previous
  // line's reads are all issued and the output side has finished with it.
  // The first line of a frame also waits until frame_idle has been seen high
  // for a clock with the descriptor in place, so that the input side has
  // cleared its row counters.
  assign new_row = (next_line == 6'd0);
  assign reads_idle = !setup_active && !slot_first_full && !cur_full && !request_full && !row_done;
  assign row_ready = !new_row
                  || (next_full && reads_idle && !out_active && (!desc_next[168] || (frame_idle && idle_seen)));
  assign line_start = !setup_active && !hand_full && (grants != 2'd0) && row_ready;
  assign promote = line_start && new_row;
  assign out_start = !out_active && hand_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grants <= 2'd0;
    end else if (line_grant && !line_start) begin
      grants <= grants + 2'd1;
    end else if (line_start && !line_grant) begin
      grants <= grants - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_line <= 6'd0;
      setup_active <= 1'b0;
      row_done <= 1'b0;
      row_done_frame <= 1'b0;
      hand_full <= 1'b0;
      frame_idle <= 1'b1;
      idle_seen <= 1'b0;
    end else begin
      if (line_start) begin
        next_line <= next_line + 6'd1;
      end

      if (line_start) begin
        setup_active <= 1'b1;
      end else if (setup_launch && (setup_unit == UNIT_EAST)) begin
        setup_active <= 1'b0;
      end

      row_done <= line_reads_done && cur_row_end;
      row_done_frame <= cur_frame_end;

      if (line_start) begin
        hand_full <= 1'b1;
      end else if (out_start) begin
        hand_full <= 1'b0;
      end

      if (promote && desc_next[168]) begin
        frame_idle <= 1'b0;
      end else if (frame_done) begin
        frame_idle <= 1'b1;
      end

      idle_seen <= next_full && desc_next[168] && frame_idle && !promote;
    end
  end

  always_ff @(posedge clk) begin
    if (line_start) begin
      read_line <= next_line;
      read_last <= desc_cur[169] && (next_line == 6'd63);
    end
  end

  // Row base K of every unit, in that unit's own coarse rows. It steps a
  // clock after the last read of a tile row's last line, while the current
  // descriptor still holds that tile row, and it clears at the end of a
  // frame. K steps by whole tiles of 16 rows or more, so its low four bits
  // are always 0 and only bits 12 to 4 are stored, counted from 0 here.
  logic [8:0] row_base [UNITS];
  logic [8:0] unit_base [32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        row_base[unit] <= '0;
      end
    end else if (row_done) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (row_done_frame) begin
          row_base[unit] <= '0;
        end else begin
          row_base[unit] <= row_base[unit] + (9'd4 >> rate_shift(unit_rate[unit]));
        end
      end
    end
  end

  always_comb begin
    for (int unit = 0; unit < 32; unit++) begin
      unit_base[unit] = (unit < UNITS) ? row_base[unit] : '0;
    end
  end

  // Unit setup, four stages and the bank tables. Up to two units are set up
  // ahead of the one being read, so a short unit (a halo) never waits for
  // the next setup.
  typedef struct packed {
    logic [4:0]  unit;
    logic [1:0]  shift;
    logic        wait_rows;
    logic        row_end;
    logic        frame_end;
    logic [11:0] bank;
    logic [3:0]  cbank;
    logic [12:0] need;
    logic [12:0] keep;
    logic [1:0]  phase;
    logic [2:0]  frac;
  } unit_setup_t;

  logic [1:0]  setup_count;
  logic [3:0]  setup_valid;
  logic        slot_take;

  logic [4:0]  s1_unit;
  logic [5:0]  s1_line;
  logic        s1_last;
  logic [1:0]  s1_shift;
  logic        s1_north;
  logic        s1_south;
  logic        s1_wait;
  logic [12:4] s1_base;

  logic [4:0]  s2_unit;
  logic        s2_row_end;
  logic        s2_last;
  logic [1:0]  s2_shift;
  logic        s2_wait;
  logic [12:4] s2_base;
  logic [12:4] s2_base_above;
  logic [5:0]  s2_first_row;
  logic [6:0]  s2_row [1:3];
  logic [4:0]  s2_coarse0;
  logic [5:0]  s2_coarse1;
  logic [6:0]  s2_need;
  logic [6:0]  s2_next_centre;
  logic [1:0]  s2_phase;
  logic [2:0]  s2_frac;

  logic [4:0]  s3_unit;
  logic        s3_row_end;
  logic        s3_last;
  logic [1:0]  s3_shift;
  logic        s3_wait;
  logic [12:0] s3_row [4];
  logic [11:0] s3_coarse [2];
  logic [12:0] s3_need;
  logic [12:0] s3_keep;
  logic [1:0]  s3_phase;
  logic [2:0]  s3_frac;

  logic [4:0]  s4_unit;
  logic        s4_row_end;
  logic        s4_last;
  logic [1:0]  s4_shift;
  logic        s4_wait;
  logic [4:0]  s4_row_digits [4];
  logic        s4_row_odd [4];
  logic [4:0]  s4_coarse_digits [2];
  logic [12:0] s4_need;
  logic [12:0] s4_keep;
  logic [1:0]  s4_phase;
  logic [2:0]  s4_frac;

  assign setup_launch = setup_active && (setup_count != 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_unit <= 5'd0;
      setup_count <= 2'd0;
      setup_valid <= 4'd0;
    end else begin
      if (line_start) begin
        setup_unit <= 5'd0;
      end else if (setup_launch) begin
        setup_unit <= setup_unit + 5'd1;
      end

      if (setup_launch && !slot_take) begin
        setup_count <= setup_count + 2'd1;
      end else if (slot_take && !setup_launch) begin
        setup_count <= setup_count - 2'd1;
      end

      setup_valid <= {setup_valid[2:0], setup_launch};
    end
  end

  // stage 1: unit fields
  always_ff @(posedge clk) begin
    if (setup_launch) begin
      s1_unit <= setup_unit;
      s1_line <= read_line;
      s1_last <= read_last;
      s1_shift <= rate_shift(unit_rate[setup_unit]);
      s1_north <= unit_north[setup_unit];
      s1_south <= unit_south[setup_unit];
      s1_base <= unit_base[setup_unit];
      if (setup_unit == 5'd0) begin
        s1_wait <= desc_cur[9];
      end else if (setup_unit == UNIT_EAST) begin
        s1_wait <= desc_cur[157];
      end else begin
        s1_wait <= 1'b1;
      end
    end
  end

  // stage 2: rows of the taps in the tile, plus one so that row -1 is 0
  logic [5:0] s1_centre;
  logic [6:0] s1_height;
  logic [5:0] s1_half;
  logic [6:0] s1_row [4];
  logic [5:0] s1_coarse1;
  logic [6:0] s1_coarse_need;

  always_comb begin
    s1_centre = s1_line >> s1_shift;
    s1_height = 7'd64 >> s1_shift;
    s1_half = 6'd32 >> s1_shift;
    for (int t = 0; t < 4; t++) begin
      s1_row[t] = 7'(s1_centre) + 7'(t);
      if ((s1_row[t] == 7'd0) && !s1_north) begin
        s1_row[t] = 7'd1;
      end
      if ((s1_row[t] > s1_height) && !s1_south) begin
        s1_row[t] = s1_height;
      end
    end
    s1_coarse1 = (s1_centre >> 1) + 6'd1;
    if (s1_coarse1 >= s1_half) begin
      s1_coarse1 = s1_south ? s1_half : s1_half - 6'd1;
    end
    s1_coarse_need = {s1_coarse1, 1'b0} + 7'd2;
  end

  always_ff @(posedge clk) begin
    s2_unit <= s1_unit;
    s2_row_end <= (s1_line == 6'd63);
    s2_last <= s1_last;
    s2_shift <= s1_shift;
    s2_wait <= s1_wait;
    s2_base <= s1_base;
    // K - 1 always ends in four ones, and the first tap row stays below 64
    s2_base_above <= s1_base - 9'd1;
    s2_first_row <= s1_row[0][5:0];
    for (int t = 1; t < 4; t++) begin
      s2_row[t] <= s1_row[t];
    end
    s2_coarse0 <= s1_centre[5:1];
    s2_coarse1 <= s1_coarse1;
    if ((s1_unit != 5'd0) && (s1_coarse_need > s1_row[3])) begin
      s2_need <= s1_coarse_need;
    end else begin
      s2_need <= s1_row[3];
    end
    if (s1_line == 6'd63) begin
      s2_next_centre <= s1_height;
    end else begin
      s2_next_centre <= 7'((s1_line + 6'd1) >> s1_shift);
    end
    case (s1_shift)
      2'd0: begin
        s2_phase <= 2'd0;
        s2_frac <= {s1_line[0], 2'b00};
      end
      2'd1: begin
        s2_phase <= {s1_line[0], 1'b0};
        s2_frac <= {s1_line[1:0], 1'b0};
      end
      default: begin
        s2_phase <= s1_line[1:0];
        s2_frac <= s1_line[2:0];
      end
    endcase
  end

  // stage 3: global rows; the row kept is the next line's centre row less one
  logic [12:0] s2_base_row;
  logic [12:0] s2_base_above_row;

  assign s2_base_row = {s2_base, 4'h0};
  assign s2_base_above_row = {s2_base_above, 4'hf};

  always_ff @(posedge clk) begin
    s3_unit <= s2_unit;
    s3_row_end <= s2_row_end;
    s3_last <= s2_last;
    s3_shift <= s2_shift;
    s3_wait <= s2_wait;
    s3_row[0] <= s2_base_above_row + 13'(s2_first_row);
    for (int t = 1; t < 4; t++) begin
      s3_row[t] <= s2_base_above_row + 13'(s2_row[t]);
    end
    s3_coarse[0] <= s2_base_row[12:1] + 12'(s2_coarse0);
    s3_coarse[1] <= s2_base_row[12:1] + 12'(s2_coarse1);
    s3_need <= s2_base_row + 13'(s2_need);
    if (s2_last) begin
      s3_keep <= 13'h1fff;
    end else if ((s2_base == '0) && (s2_next_centre == 7'd0)) begin
      s3_keep <= 13'd0;
    end else begin
      s3_keep <= s2_base_above_row + 13'(s2_next_centre);
    end
    s3_phase <= s2_phase;
    s3_frac <= s2_frac;
  end

  // stage 4: digit sums for the banks
  always_ff @(posedge clk) begin
    s4_unit <= s3_unit;
    s4_row_end <= s3_row_end;
    s4_last <= s3_last;
    s4_shift <= s3_shift;
    s4_wait <= s3_wait;
    for (int r = 0; r < 4; r++) begin
      s4_row_digits[r] <= digit_sum(s3_row[r]);
      s4_row_odd[r] <= s3_row[r][0];
    end
    for (int j = 0; j < 2; j++) begin
      s4_coarse_digits[j] <= digit_sum({1'b0, s3_coarse[j]});
    end
    s4_need <= s3_need;
    s4_keep <= s3_keep;
    s4_phase <= s3_phase;
    s4_frac <= s3_frac;
  end

  // stage 5: banks, into a queue of two slots
  unit_setup_t setup_result;
  unit_setup_t slot_first;
  unit_setup_t slot_second;
  logic        slot_second_full;
  logic        slot_deliver;

  always_comb begin
    setup_result.unit = s4_unit;
    setup_result.shift = s4_shift;
    setup_result.wait_rows = s4_wait;
    setup_result.row_end = s4_row_end;
    setup_result.frame_end = s4_last;
    for (int t = 0; t < 4; t++) begin
      setup_result.bank[3*t +: 3] = mod6(s4_row_odd[t], s4_row_digits[t]);
    end
    setup_result.cbank[1:0] = mod3(s4_coarse_digits[0]);
    setup_result.cbank[3:2] = mod3(s4_coarse_digits[1]);
    setup_result.need = s4_need;
    setup_result.keep = s4_keep;
    setup_result.phase = s4_phase;
    setup_result.frac = s4_frac;
  end

  assign slot_deliver = setup_valid[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_first_full <= 1'b0;
      slot_second_full <= 1'b0;
    end else if (slot_take) begin
      slot_first_full <= slot_second_full || slot_deliver;
      slot_second_full <= slot_second_full && slot_deliver;
    end else if (slot_deliver) begin
      slot_first_full <= 1'b1;
      slot_second_full <= slot_first_full;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      slot_first <= slot_second_full ? slot_second : setup_result;
    end else if (slot_deliver && !slot_first_full) begin
      slot_first <= setup_result;
    end
    if (slot_deliver && (slot_take ? slot_second_full : slot_first_full)) begin
      slot_second <= setup_result;
    end
  end

  // Rows written so far, per unit
  logic [12:0] unit_rows [32];

  always_comb begin
    for (int unit = 0; unit < 32; unit++) begin
      unit_rows[unit] = 13'd0;
    end
    unit_rows[0] = halo_west_rows;
    for (int k = 0; k < STRIP_TILES; k++) begin
      unit_rows[k+1] = wr_rows[13*k +: 13];
    end
    unit_rows[UNITS-1] = halo_east_rows;
  end

  // Read issue
  logic [4:0]  cur_unit;
  logic        cur_wait;
  logic        cur_single;
  logic [2:0]  cur_bank [4];
  logic [1:0]  cur_cbank [2];
  logic [12:0] cur_need;
  logic [12:0] cur_keep;
  logic [1:0]  cur_phase;
  logic [2:0]  cur_frac;
  logic [3:0]  cur_word;
  logic [3:0]  cur_word_last;
  logic        cur_last_word;
  logic        cur_ready;
  logic        cur_seen;
  logic        next_seen;
  logic [12:0] cur_rows;
  logic [12:0] next_rows;
  logic        cur_rows_ok;
  logic        next_rows_ok;

  logic        request_load;
  logic        request_take;
  logic [1:0]  request_kind;
  logic [4:0]  request_unit;
  logic        request_last;
  logic [12:0] request_keep;
  logic [2:0]  request_bank [4];
  logic [1:0]  request_cbank [2];
  logic [1:0]  request_phase;
  logic [2:0]  request_frac;

  logic [5:0]  alloc_ptr;
  logic [5:0]  free_ptr;
  logic [5:0]  write_ptr;
  logic        credit_room;

  localparam logic [1:0] ITEM_WORD = 2'd0;
  localparam logic [1:0] ITEM_WEST = 2'd1;
  localparam logic [1:0] ITEM_EAST = 2'd2;

  // Rows are compared one clock after they are picked. They only grow within
  // a frame, so a stale count can only hold a read back by a clock.
  always_ff @(posedge clk) begin
    cur_rows <= unit_rows[cur_unit];
    next_rows <= unit_rows[slot_first.unit];
  end

  assign slot_take = slot_first_full && !cur_full;
  assign cur_rows_ok = !cur_wait || (cur_rows >= cur_need);
  assign next_rows_ok = !slot_first.wait_rows || (next_rows >= slot_first.need);

  assign cur_last_word = (cur_word == cur_word_last);
  assign request_load = !request_full && cur_full && cur_ready && credit_room;
  assign request_take = request_full && ((request_kind != ITEM_WORD) || rd_ready);
  assign line_reads_done = request_load && (cur_unit == UNIT_EAST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_full <= 1'b0;
      cur_ready <= 1'b0;
      cur_seen <= 1'b0;
      next_seen <= 1'b0;
      request_full <= 1'b0;
      rd_valid <= 1'b0;
      alloc_ptr <= 6'd0;
      credit_room <= 1'b0;
    end else begin
      if (slot_take) begin
        cur_full <= 1'b1;
      end else if (request_load && cur_last_word) begin
        cur_full <= 1'b0;
      end

      cur_seen <= cur_full && !slot_take;
      next_seen <= slot_first_full && !slot_take;

      if (slot_take) begin
        cur_ready <= next_seen && next_rows_ok;
      end else if (cur_full) begin
        cur_ready <= cur_ready || (cur_seen && cur_rows_ok);
      end

      if (request_load) begin
        request_full <= 1'b1;
        rd_valid <= (cur_unit != 5'd0) && (cur_unit != UNIT_EAST);
      end else if (request_take) begin
        request_full <= 1'b0;
        rd_valid <= 1'b0;
      end

      if (request_load) begin
        alloc_ptr <= alloc_ptr + (cur_single ? 6'd1 : 6'd2);
      end

      // The credit check is a clock old, which is safe because a request is
      // loaded at most every other clock. It always allows for two pairs.
      credit_room <= (6'(alloc_ptr - free_ptr) <= BUFFER_PAIRS - 6'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_take) begin
      cur_unit <= slot_first.unit;
      cur_wait <= slot_first.wait_rows;
      cur_single <= (slot_first.unit == 5'd0);
      cur_row_end <= slot_first.row_end && (slot_first.unit == UNIT_EAST);
      cur_frame_end <= slot_first.frame_end;
      for (int t = 0; t < 4; t++) begin
        cur_bank[t] <= slot_first.bank[3*t +: 3];
      end
      for (int j = 0; j < 2; j++) begin
        cur_cbank[j] <= slot_first.cbank[2*j +: 2];
      end
      cur_need <= slot_first.need;
      cur_keep <= slot_first.keep;
      cur_phase <= slot_first.phase;
      cur_frac <= slot_first.frac;
      cur_word <= 4'd0;
      if ((slot_first.unit == 5'd0) || (slot_first.unit == UNIT_EAST)) begin
        cur_word_last <= 4'd0;
      end else begin
        cur_word_last <= 4'd15 >> slot_first.shift;
      end
    end else if (request_load) begin
      cur_word <= cur_word + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      if (cur_unit == 5'd0) begin
        request_kind <= ITEM_WEST;
      end else if (cur_unit == UNIT_EAST) begin
        request_kind <= ITEM_EAST;
      end else begin
        request_kind <= ITEM_WORD;
      end
      request_unit <= cur_unit;
      rd_addr <= {4'(cur_unit - 5'd1), cur_word};
      request_bank <= cur_bank;
      request_cbank <= cur_cbank;
      request_phase <= cur_phase;
      request_frac <= cur_frac;
      request_last <= cur_last_word;
      request_keep <= cur_keep;
    end
  end

  assign rd_own_bank0 = request_bank[0];
  assign rd_own_bank1 = request_bank[1];
  assign rd_own_bank2 = request_bank[2];
  assign rd_own_bank3 = request_bank[3];
  assign rd_coarse_bank0 = request_cbank[0];
  assign rd_coarse_bank1 = request_cbank[1];

  // Rows a unit no longer needs, published once its last read is taken.
  // A halo that is not joined is never waited for, so the last line of a
  // frame can finish before all its halo rows are in. That line therefore
  // opens every limit, so the input side can drain the frame. Once the
  // next frame's first descriptor has arrived, all of the frame's input is
  // written, and the limits go to 0, as the next frame needs them.
  logic [12:0] keep_value;

  assign keep_value = (next_full && desc_next[168]) ? 13'd0 : request_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keep_from <= '0;
      keep_from_west <= 13'd0;
      keep_from_east <= 13'd0;
    end else if (desc_valid && !next_full && desc_data[168]) begin
      keep_from <= '0;
      keep_from_west <= 13'd0;
      keep_from_east <= 13'd0;
    end else if (request_take && request_last) begin
      if (request_unit == 5'd0) begin
        keep_from_west <= keep_value;
      end
      for (int k = 0; k < STRIP_TILES; k++) begin
        if (request_unit == 5'(k + 1)) begin
          keep_from[13*k +: 13] <= keep_value;
        end
      end
      if (request_unit == UNIT_EAST) begin
        keep_from_east <= keep_value;
      end
    end
  end

  // Item fields follow the read by two clocks, as the taps do
  logic [1:0] item1_phase;
  logic [2:0] item1_frac;
  logic [1:0] item2_phase;
  logic [2:0] item2_frac;

  always_ff @(posedge clk) begin
    if (request_take) begin
      item1_phase <= request_phase;
      item1_frac <= request_frac;
    end
    item2_phase <= item1_phase;
    item2_frac <= item1_frac;
  end

  // Halo taps take one clock more than the banks: the slots are picked, the
  // east halo's pixel pairs are averaged, and the 2x2 average is finished
  // on the way into the staging registers. A halo item is always followed
  // by a west halo or a tile word at least two clocks later, so the two
  // paths never reach the staging registers together.
  logic [29:0] west_slot [8];
  logic [59:0] east_slot [8];

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      west_slot[s] = halo_west_px[30*s +: 30];
      east_slot[s] = halo_east_px[60*s +: 60];
    end
    for (int s = 6; s < 8; s++) begin
      west_slot[s] = 30'd0;
      east_slot[s] = 60'd0;
    end
  end

  logic [2:0]  halo_valid;
  logic        halo_east;
  logic [2:0]  halo_bank [4];
  logic [1:0]  halo_cbank [2];
  logic [1:0]  halo_phase [3];
  logic [2:0]  halo_frac [3];
  logic        halo_single [3];
  logic [59:0] halo_row [4];
  logic [59:0] halo_pair [4];
  logic [29:0] halo_average [4];
  logic [29:0] halo_coarse [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_valid <= 3'd0;
    end else begin
      halo_valid <= {halo_valid[1:0], request_take && (request_kind != ITEM_WORD)};
    end
  end

  always_ff @(posedge clk) begin
    if (request_take && (request_kind != ITEM_WORD)) begin
      halo_east <= (request_kind == ITEM_EAST);
      halo_bank <= request_bank;
      halo_cbank <= request_cbank;
      halo_phase[0] <= request_phase;
      halo_frac[0] <= request_frac;
      halo_single[0] <= (request_kind == ITEM_WEST);
    end
    halo_phase[1] <= halo_phase[0];
    halo_phase[2] <= halo_phase[1];
    halo_frac[1] <= halo_frac[0];
    halo_frac[2] <= halo_frac[1];
    halo_single[1] <= halo_single[0];
    halo_single[2] <= halo_single[1];
  end

  // Pick the slots. Own rows 2h and 2h+1 of coarser row h sit in slots
  // 2(h mod 3) and 2(h mod 3)+1, so the coarser bank also names the pair.
  always_ff @(posedge clk) begin
    if (halo_valid[0]) begin
      for (int t = 0; t < 4; t++) begin
        if (halo_east) begin
          halo_row[t] <= east_slot[halo_bank[t]];
        end else begin
          halo_row[t] <= {west_slot[halo_bank[t]], west_slot[halo_bank[t]]};
        end
        halo_pair[t] <= east_slot[{halo_cbank[t/2], 1'(t % 2)}];
      end
    end
  end

  // average the pixel pairs of each row
  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 3; c++) begin
        halo_average[r][10*c +: 10] <= 10'((11'(halo_pair[r][10*c +: 10]) + 11'(halo_pair[r][30 + 10*c +: 10])
                                          + 11'd1) >> 1);
      end
    end
  end

  // average the two rows of each coarser row
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      for (int c = 0; c < 3; c++) begin
        halo_coarse[j][10*c +: 10] = 10'((11'(halo_average[2*j][10*c +: 10])
                                        + 11'(halo_average[2*j+1][10*c +: 10]) + 11'd1) >> 1);
      end
    end
  end

  // Staging: the first pair of an item goes to the filters, the second waits
  logic [127:0] tap_own [4];
  logic [63:0]  tap_coarse [2];
  logic         stage_load;
  logic         stage_full;
  logic         stage_second;
  logic         stage_single;
  logic [239:0] stage_rows;
  logic [59:0]  stage_coarse;
  logic [239:0] spare_rows;
  logic [59:0]  spare_coarse;
  logic [63:0]  stage_coef;
  logic [2:0]   stage_frac;
  logic [1:0]   arrive_phase;

  assign tap_own[0] = tap_own0;
  assign tap_own[1] = tap_own1;
  assign tap_own[2] = tap_own2;
  assign tap_own[3] = tap_own3;
  assign tap_coarse[0] = tap_coarse0;
  assign tap_coarse[1] = tap_coarse1;
  assign stage_load = tap_valid || halo_valid[2];
  assign arrive_phase = tap_valid ? item2_phase : halo_phase[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_full <= 1'b0;
      stage_second <= 1'b0;
    end else if (stage_load) begin
      stage_full <= 1'b1;
      stage_second <= 1'b0;
    end else if (stage_full && (stage_second || stage_single)) begin
      stage_full <= 1'b0;
    end else if (stage_full) begin
      stage_second <= 1'b1;
    end
  end

  // The filter inputs take the new first pair or the waiting second pair
  // every clock; between items they hold whatever is left.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int p = 0; p < 2; p++) begin
        if (!stage_load) begin
          stage_rows[60*t + 30*p +: 30] <= spare_rows[60*t + 30*p +: 30];
        end else if (tap_valid) begin
          stage_rows[60*t + 30*p +: 30] <= tap_own[t][32*p +: 30];
        end else begin
          stage_rows[60*t + 30*p +: 30] <= halo_row[t][30*p +: 30];
        end
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (!stage_load) begin
        stage_coarse[30*j +: 30] <= spare_coarse[30*j +: 30];
      end else if (tap_valid) begin
        stage_coarse[30*j +: 30] <= tap_coarse[j][29:0];
      end else begin
        stage_coarse[30*j +: 30] <= halo_coarse[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      for (int t = 0; t < 4; t++) begin
        for (int p = 0; p < 2; p++) begin
          if (tap_valid) begin
            spare_rows[60*t + 30*p +: 30] <= tap_own[t][64 + 32*p +: 30];
          end else begin
            spare_rows[60*t + 30*p +: 30] <= halo_row[t][30*p +: 30];
          end
        end
      end
      for (int j = 0; j < 2; j++) begin
        if (tap_valid) begin
          spare_coarse[30*j +: 30] <= tap_coarse[j][61:32];
        end else begin
          spare_coarse[30*j +: 30] <= halo_coarse[j];
        end
      end
      // one copy of the taps for each pixel of the pair, to halve their load
      stage_coef <= {2{coef_active[32*arrive_phase +: 32]}};
      stage_frac <= tap_valid ? item2_frac : halo_frac[2];
      stage_single <= !tap_valid && halo_single[2];
    end
  end

  // Vertical passes, latency 3
  logic [83:0] vertical_pair;
  logic [38:0] blend_column;
  logic [2:0]  pair_valid;

  fru_vfilt #(
    .PIXELS(2)
  ) u_vfilt (
    .clk(clk),
    .coef(stage_coef),
    .rows(stage_rows),
    .v_out(vertical_pair)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 3'd0;
      write_ptr <= 6'd0;
    end else begin
      pair_valid <= {pair_valid[1:0], stage_full};
      if (pair_valid[2]) begin
        write_ptr <= write_ptr + 6'd1;
      end
    end
  end

  // Column buffer: pair {blend, V of the odd column, V of the even column}
  logic [122:0] pair_buffer [16];

  always_ff @(posedge clk) begin
    if (pair_valid[2]) begin
      pair_buffer[write_ptr[3:0]] <= {blend_column, vertical_pair};
    end
  end

  // Output side: line start and column fields
  logic [3:0]           out_column;
  logic [BEAT_BITS-1:0] out_beat;
  logic [5:0]           out_pair;
  logic [5:0]           line_base;
  logic [5:0]           out_line;
  logic                 out_last;
  logic [1:0]           out_init;
  logic                 beat_load;
  logic                 beat_valid;
  logic                 beat_advance;

  typedef struct packed {
    logic [1:0] shift;
    logic       join_west;
    logic       join_east;
    logic       band_west;
    logic       band_east;
    logic [5:0] vertical_weight;
  } column_fields_t;

  column_fields_t column_now;
  column_fields_t column_next;
  column_fields_t column_lookup;
  logic [3:0]     lookup_column;
  logic [9:0]     lookup_tile;

  // The tile fields are looked up a clock ahead: two columns ahead while a
  // line runs, columns 0 and 1 while it starts.
  assign lookup_column = (out_init == 2'd3) ? 4'd0 : (out_init == 2'd2) ? 4'd1 : out_column + 4'd2;

  always_ff @(posedge clk) begin
    lookup_tile <= desc_cur[10*lookup_column +: 10];
  end

  always_comb begin
    column_lookup.shift = rate_shift(lookup_tile[1:0]);
    column_lookup.join_west = lookup_tile[9];
    column_lookup.join_east = lookup_tile[7];
    column_lookup.band_west = lookup_tile[5];
    column_lookup.band_east = lookup_tile[3];
    if (out_line[5]) begin
      column_lookup.vertical_weight = edge_weight(lookup_tile[4], ~out_line, band_size, band_outside);
    end else begin
      column_lookup.vertical_weight = edge_weight(lookup_tile[2], out_line, band_size, band_outside);
    end
  end

  logic [5:0] column_pairs;
  logic       last_beat_of_column;

  assign column_pairs = 6'd32 >> column_now.shift;
  assign last_beat_of_column = (out_beat == LAST_BEAT);
  assign beat_load = out_active && (out_init == 2'd0) && (!beat_valid || beat_advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_init <= 2'd0;
      line_base <= 6'd0;
    end else begin
      if (out_start) begin
        out_active <= 1'b1;
        out_init <= 2'd3;
      end else if (out_init != 2'd0) begin
        out_init <= out_init - 2'd1;
      end else if (beat_load && last_beat_of_column && (out_column == 4'd15)) begin
        out_active <= 1'b0;
        line_base <= out_pair + column_pairs + 6'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_start) begin
      out_column <= 4'd0;
      out_beat <= '0;
      out_pair <= line_base + 6'd1;
      out_line <= read_line;
      out_last <= read_last;
    end else if (out_init == 2'd2) begin
      column_next <= column_lookup;
    end else if (out_init == 2'd1) begin
      column_now <= column_next;
      column_next <= column_lookup;
    end else if (beat_load) begin
      if (last_beat_of_column) begin
        out_beat <= '0;
        out_column <= out_column + 4'd1;
        out_pair <= out_pair + column_pairs;
        column_now <= column_next;
        column_next <= column_lookup;
      end else begin
        out_beat <= out_beat + 1'b1;
      end
    end
  end

  // Beat fields. The window is three pairs from the pair that holds tap 0
  // of the first lane. Within a beat the lanes' centre columns differ only
  // at full rate, where lane l sits l columns on.
  logic [5:0] lane_u [LANES];
  logic [5:0] low_mask;
  logic       lane_first [LANES];
  logic       lane_last [LANES];
  logic       lane_second [LANES];
  logic [5:0] lane_centre;
  logic [6:0] window_start;
  logic [5:0] window_pair;
  logic       window_odd;
  logic [2:0] lane_tap [LANES][4];
  logic [2:0] lane_phase_x [LANES];
  logic [1:0] lane_phase [LANES];
  logic [5:0] lane_weight [LANES];
  logic       blend_last;
  logic       blend_west_pair;
  logic [1:0] blend_east_pair;

  always_comb begin
    low_mask = 6'((1 << column_now.shift) - 1);
    for (int l = 0; l < LANES; l++) begin
      lane_u[l] = 6'(out_beat * LANES) + 6'(l);
      lane_first[l] = ((lane_u[l] & ~low_mask) == 6'd0);
      lane_last[l] = ((lane_u[l] | low_mask) == 6'd63);
      lane_second[l] = ((lane_u[l] | low_mask) == (6'd63 & ~(low_mask + 6'd1)));
    end
    lane_centre = lane_u[0] >> column_now.shift;
    window_start = {out_pair, 1'b0} + 7'(lane_centre) - 7'd1;
    window_pair = window_start[6:1];
    window_odd = window_start[0];

    // taps clamp at an edge that is not joined
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < 4; t++) begin
        lane_tap[l][t] = 3'(window_odd) + 3'(t) + ((column_now.shift == 2'd0) ? 3'(l) : 3'd0);
      end
      if (lane_first[l] && !column_now.join_west) begin
        lane_tap[l][0] = lane_tap[l][0] + 3'd1;
      end
      if (lane_last[l] && !column_now.join_east) begin
        lane_tap[l][2] = lane_tap[l][2] - 3'd1;
        lane_tap[l][3] = lane_tap[l][3] - 3'd2;
      end
      if (lane_second[l] && !column_now.join_east) begin
        lane_tap[l][3] = lane_tap[l][3] - 3'd1;
      end
    end

    // bilinear neighbours m0 and m1; m1 clamps in the tile's last coarser column
    blend_last = ((lane_u[0] | low_mask | (low_mask + 6'd1)) == 6'd63);
    blend_west_pair = window_odd;
    if (blend_last && !column_now.join_east) begin
      blend_east_pair = {1'b0, window_odd};
    end else begin
      blend_east_pair = {1'b0, window_odd} + 2'd1;
    end

    // Phases and band weights. B is at most 32, so only the nearer of the
    // west and east edges can weigh.
    for (int l = 0; l < LANES; l++) begin
      case (column_now.shift)
        2'd0: begin
          lane_phase[l] = 2'd0;
          lane_phase_x[l] = {lane_u[l][0], 2'b00};
        end
        2'd1: begin
          lane_phase[l] = {lane_u[l][0], 1'b0};
          lane_phase_x[l] = {lane_u[l][1:0], 1'b0};
        end
        default: begin
          lane_phase[l] = lane_u[l][1:0];
          lane_phase_x[l] = lane_u[l][2:0];
        end
      endcase
      if (lane_u[l][5]) begin
        lane_weight[l] = edge_weight(column_now.band_east, ~lane_u[l], band_size, band_outside);
      end else begin
        lane_weight[l] = edge_weight(column_now.band_west, lane_u[l], band_size, band_outside);
      end
    end
  end

  // Beat stage
  logic [5:0] beat_pair;
  logic [5:0] beat_need;
  logic [5:0] beat_distance;
  logic [3:0] beat_slot [3];
  logic       beat_blend_west;
  logic [1:0] beat_blend_east;
  logic [5:0] beat_weight [LANES];
  logic [5:0] beat_vertical_weight;
  logic       beat_end;

  // The write pointer runs 6 behind to 13 ahead of the pair a beat needs,
  // so bit 5 of the difference tells whether that pair is written.
  assign beat_distance = write_ptr - beat_need;
  assign beat_advance = beat_valid && !beat_distance[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      free_ptr <= 6'd0;
    end else begin
      if (beat_load) begin
        beat_valid <= 1'b1;
      end else if (beat_advance) begin
        beat_valid <= 1'b0;
      end
      if (beat_advance) begin
        free_ptr <= beat_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_pair <= window_pair;
      beat_need <= window_pair + 6'd3;
      for (int k = 0; k < 3; k++) begin
        beat_slot[k] <= window_pair[3:0] + 4'(k);
      end
      beat_blend_west <= blend_west_pair;
      beat_blend_east <= blend_east_pair;
      beat_weight <= lane_weight;
      beat_vertical_weight <= column_now.vertical_weight;
      beat_end <= out_last && (out_column == 4'd15) && last_beat_of_column;
    end
  end

  // Window stage
  logic         window_valid;
  logic [122:0] window_data [3];
  logic [122:0] window_pick [4];
  logic         window_blend_west;
  logic [1:0]   window_blend_east;
  logic [5:0]   window_weight [LANES];
  logic         window_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= beat_advance;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      window_data[k] <= pair_buffer[beat_slot[k]];
    end
    window_blend_west <= beat_blend_west;
    window_blend_east <= beat_blend_east;
    for (int l = 0; l < LANES; l++) begin
      if (beat_weight[l] > beat_vertical_weight) begin
        window_weight[l] <= beat_weight[l];
      end else begin
        window_weight[l] <= beat_vertical_weight;
      end
    end
    window_end <= beat_end && beat_advance;
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      window_pick[k] = window_data[k];
    end
    window_pick[3] = '0;
  end

  // Lane fields through the beat, window and select stages. A tap can reach
  // window column 4 or beyond only where t + l >= 3 (tap 0 gains one more at
  // a west clamp), so the other taps keep two bits. With an even number of
  // lanes an even lane sits on an even pixel, so its phases are even and
  // their low bit is not stored.
  logic [2:0]         window_tap [LANES][4];
  logic [1:0]         window_phase [LANES];
  logic [3*LANES-1:0] select_phase_x;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int PHASE_LOW = ((LANES % 2 == 0) && (l % 2 == 0)) ? 1 : 0;

    logic [2:PHASE_LOW] beat_phase_x;
    logic [1:PHASE_LOW] beat_phase;
    logic [2:PHASE_LOW] window_phase_x;
    logic [1:PHASE_LOW] window_phase_bits;
    logic [2:PHASE_LOW] select_phase_x_bits;

    always_ff @(posedge clk) begin
      if (beat_load) begin
        beat_phase_x <= lane_phase_x[l][2:PHASE_LOW];
        beat_phase <= lane_phase[l][1:PHASE_LOW];
      end
      window_phase_x <= beat_phase_x;
      window_phase_bits <= beat_phase;
      select_phase_x_bits <= window_phase_x;
    end

    assign window_phase[l] = 2'(window_phase_bits) << PHASE_LOW;
    assign select_phase_x[3*l +: 3] = 3'(select_phase_x_bits) << PHASE_LOW;

    for (genvar t = 0; t < 4; t++) begin : g_tap
      localparam int TAP_BITS = (1 + t + l + ((t == 0) ? 1 : 0) > 3) ? 3 : 2;

      logic [TAP_BITS-1:0] beat_tap;
      logic [TAP_BITS-1:0] window_tap_bits;

      always_ff @(posedge clk) begin
        if (beat_load) begin
          beat_tap <= lane_tap[l][t][TAP_BITS-1:0];
        end
        window_tap_bits <= beat_tap;
      end

      assign window_tap[l][t] = 3'(window_tap_bits);
    end
  end

  // Select stage
  logic [41:0]           window_column [8];
  logic                  select_valid;
  logic [168*LANES-1:0]  select_taps;
  logic [32*LANES-1:0]   select_coef;
  logic [77:0]           select_blend;
  logic [6*LANES-1:0]    select_weight;
  logic                  select_end;

  always_comb begin
    for (int e = 0; e < 6; e++) begin
      window_column[e] = window_data[e/2][42*(e%2) +: 42];
    end
    window_column[6] = 42'd0;
    window_column[7] = 42'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= window_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int t = 0; t < 4; t++) begin
        select_taps[42*(4*l+t) +: 42] <= window_column[window_tap[l][t]];
      end
      select_coef[32*l +: 32] <= coef_active[32*window_phase[l] +: 32];
      select_weight[6*l +: 6] <= window_weight[l];
    end
    select_blend <= {window_pick[window_blend_east][122:84], window_pick[2'(window_blend_west)][122:84]};
    select_end <= window_end;
  end

  // Horizontal pass and bilinear blend, latency 4
  logic [30*LANES-1:0] own_pixel;
  logic [30*LANES-1:0] bil_pixel;

  fru_hfilt #(
    .LANES(LANES)
  ) u_hfilt (
    .clk(clk),
    .taps(select_taps),
    .coef(select_coef),
    .own(own_pixel)
  );

  fru_bilin #(
    .LANES(LANES)
  ) u_bilin (
    .clk(clk),
    .coarse_rows(stage_coarse),
    .frac_y(stage_frac),
    .column(blend_column),
    .columns(select_blend),
    .frac_x(select_phase_x),
    .bil(bil_pixel)
  );

  logic [6*LANES-1:0] weight_delay [4];
  logic [6:0]         beat_flow;
  logic [6:0]         end_flow;

  always_ff @(posedge clk) begin
    weight_delay[0] <= select_weight;
    for (int k = 1; k < 4; k++) begin
      weight_delay[k] <= weight_delay[k-1];
    end
    end_flow <= {end_flow[5:0], select_end};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_flow <= 7'd0;
    end else begin
      beat_flow <= {beat_flow[5:0], select_valid};
    end
  end

  // Cross-fade, latency 3, and the output registers
  logic [30*LANES-1:0] fade_pixel;

  fru_fade #(
    .LANES(LANES)
  ) u_fade (
    .clk(clk),
    .band_shift(shift_active),
    .own(own_pixel),
    .bil(bil_pixel),
    .weight(weight_delay[3]),
    .pixel(fade_pixel)
  );

  fru_slice_out u_slice_out (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(beat_flow[6]),
    .in_data(fade_pixel),
    .out_valid(out_valid),
    .out_data(out_data)
  );

  assign frame_done = beat_flow[6] && end_flow[6];

  assign busy = (grants != 2'd0) || setup_active || cur_full || request_full || hand_full || out_active || beat_valid
             || window_valid || select_valid || (beat_flow != 7'd0) || out_valid;

endmodule
