// The band unit holds the arms of both eyes and builds the descriptors of one
// frame. START latches the settings of an eye, and the expected eye's frame
// copies them when the receiver prepares it. We keep the rate codes of tile
// rows t, t+1 and t+2 (rows A, B and C) as two bit planes, and describe row B
// with band flags from a 16-step pass and joins read straight from the rows.
module fru_band
  import fru_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // live settings
  input  logic [6:0]     cfg_frame_height,
  input  logic [2:0]     cfg_band_shift,
  input  logic [2:0]     cfg_ring_shift,
  input  logic [31:0]    cfg_gaze0,
  input  logic [31:0]    cfg_gaze1,
  input  logic [127:0]   cfg_coef,
  input  logic           start_valid,
  input  logic           start_eye,
  input  logic           seq_flush,
  output logic [1:0]     armed,

  // frame sequence from the receiver
  input  logic           prep_start,
  input  logic           tile_advance,
  input  logic           frame_start,
  input  logic           config_live,
  output logic           expected_eye,
  output logic           expected_armed,
  output logic           desc_ready,
  output logic [6:0]     frame_height,
  output logic [63:0]    row_a_rate_lsb,
  output logic [63:0]    row_a_rate_msb,
  output logic [63:0]    row_b_rate_lsb,
  output logic [63:0]    row_b_rate_msb,
  output logic           row_b_exists,

  // beat contents for the distribution
  output logic [130:0]   config_data,
  output logic [679:0]   desc_data,

  // map reads
  output logic           map_read_valid,
  output logic           map_read_eye,
  output logic [7:0]     map_read_addr,
  input  logic [63:0]    map_read_data
);

  localparam int DESC_BITS = 170;
  localparam int READ_LATENCY = 2;

  // Arms

  logic [1:0][5:0]   arm_gaze_x;
  logic [1:0][5:0]   arm_gaze_y;
  logic [1:0][6:0]   arm_height;
  logic [1:0][2:0]   arm_band_shift;
  logic [1:0][2:0]   arm_ring_shift;
  logic [1:0][127:0] arm_coef;
  logic [6:0]        start_height;
  logic [2:0]        start_band_shift;
  logic [2:0]        start_ring_shift;
  logic [31:0]       start_gaze;

  assign start_height = (cfg_frame_height == 7'd0 || cfg_frame_height > 7'd64) ? 7'd64 : cfg_frame_height;
  assign start_band_shift = (cfg_band_shift > 3'd5) ? 3'd5 : cfg_band_shift;
  assign start_ring_shift = (cfg_ring_shift > 3'd5) ? 3'd5 : cfg_ring_shift;
  assign start_gaze = start_eye ? cfg_gaze1 : cfg_gaze0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 2'b00;
      expected_eye <= 1'b0;
    end else begin
      if (start_valid && !armed[start_eye]) begin
        armed[start_eye] <= 1'b1;
      end
      if (frame_start) begin
        armed[expected_eye] <= 1'b0;
      end
      if (seq_flush) begin
        expected_eye <= 1'b0;
      end else if (frame_start) begin
        expected_eye <= !expected_eye;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid && !armed[start_eye]) begin
      arm_gaze_x[start_eye] <= start_gaze[11:6];
      arm_gaze_y[start_eye] <= start_gaze[27:22];
      arm_height[start_eye] <= start_height;
      arm_band_shift[start_eye] <= start_band_shift;
      arm_ring_shift[start_eye] <= start_ring_shift;
      arm_coef[start_eye] <= cfg_coef;
    end
  end

  assign expected_armed = armed[expected_eye];

  // Configuration beat, live for a replay, else from the expected eye's arm
  logic [2:0] live_band_shift;

  assign live_band_shift = (cfg_band_shift > 3'd5) ? 3'd5 : cfg_band_shift;
  assign config_data = config_live ? {live_band_shift, cfg_coef}
                                   : {arm_band_shift[expected_eye], arm_coef[expected_eye]};

  // Frame context, taken at preparation

  logic       frame_eye;
  logic [5:0] gaze_x;
  logic [5:0] gaze_y;
  logic [2:0] ring_shift;

  always_ff @(posedge clk) begin
    if (prep_start) begin
      frame_eye <= expected_eye;
      gaze_x <= arm_gaze_x[expected_eye];
      gaze_y <= arm_gaze_y[expected_eye];
      frame_height <= arm_height[expected_eye];
      ring_shift <= arm_ring_shift[expected_eye];
    end
  end

  // Row window

  logic [63:0]  row_c_rate_lsb;
  logic [63:0]  row_c_rate_msb;
  logic         row_a_exists;
  logic         row_c_exists;
  logic [6:0]   row_b_index;
  logic [6:0]   next_c_index;
  logic         next_c_exists;

  assign next_c_index = row_b_index + 7'd2;
  assign next_c_exists = next_c_index < frame_height;

  // Map reads
  //
  // Preparation fetches tile rows 0 and 1 into B and C, and an advance fetches
  // the new row C. Each read carries its destination until the data returns.
  logic [3:0]              issue_left;
  logic [7:0]              issue_addr;
  logic [2:0]              issue_b_left;
  logic [READ_LATENCY-1:0] tag_valid;
  logic [READ_LATENCY-1:0] tag_into_b;
  logic [READ_LATENCY-1:0][1:0] tag_strip;
  logic                    load_busy;
  logic [15:0]             read_lsb;
  logic [15:0]             read_msb;

  assign map_read_valid = issue_left != 4'd0;
  assign map_read_eye = frame_eye;
  assign map_read_addr = issue_addr;
  assign load_busy = map_read_valid || (|tag_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_left <= 4'd0;
      tag_valid <= '0;
    end else begin
      if (seq_flush) begin
        issue_left <= 4'd0;
      end else if (prep_start) begin
        issue_left <= (arm_height[expected_eye] > 7'd1) ? 4'd8 : 4'd4;
      end else if (tile_advance) begin
        issue_left <= next_c_exists ? 4'd4 : 4'd0;
      end else if (map_read_valid) begin
        issue_left <= issue_left - 4'd1;
      end
      tag_valid <= {tag_valid[READ_LATENCY-2:0], map_read_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (prep_start) begin
      issue_addr <= 8'd0;
      issue_b_left <= 3'd4;
    end else if (tile_advance) begin
      issue_addr <= {next_c_index[5:0], 2'b00};
      issue_b_left <= 3'd0;
    end else if (map_read_valid) begin
      issue_addr <= issue_addr + 8'd1;
      if (issue_b_left != 3'd0) begin
        issue_b_left <= issue_b_left - 3'd1;
      end
    end
    tag_into_b <= {tag_into_b[READ_LATENCY-2:0], issue_b_left != 3'd0};
    tag_strip <= {tag_strip[READ_LATENCY-2:0], issue_addr[1:0]};
  end

  // Rate code 3 is taken as quarter rate (2) from here on
  always_comb begin
    for (int tile = 0; tile < STRIP_TILES; tile++) begin
      read_lsb[tile] = map_read_data[4*tile] && !map_read_data[4*tile + 1];
      read_msb[tile] = map_read_data[4*tile + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (prep_start) begin
      row_a_rate_lsb <= '0;
      row_a_rate_msb <= '0;
    end else if (tile_advance) begin
      row_a_rate_lsb <= row_b_rate_lsb;
      row_a_rate_msb <= row_b_rate_msb;
    end

    // Strips are written through constant slices. A variable slice here became
    // a shift by a negative amount in a netlist written back to Verilog, which
    // the simulator misread.
    if (tile_advance) begin
      row_b_rate_lsb <= row_c_rate_lsb;
      row_b_rate_msb <= row_c_rate_msb;
    end else if (tag_valid[READ_LATENCY-1] && tag_into_b[READ_LATENCY-1]) begin
      for (int strip = 0; strip < SLICES; strip++) begin
        if (tag_strip[READ_LATENCY-1] == 2'(strip)) begin
          row_b_rate_lsb[16*strip +: 16] <= read_lsb;
          row_b_rate_msb[16*strip +: 16] <= read_msb;
        end
      end
    end

    if (tag_valid[READ_LATENCY-1] && !tag_into_b[READ_LATENCY-1]) begin
      for (int strip = 0; strip < SLICES; strip++) begin
        if (tag_strip[READ_LATENCY-1] == 2'(strip)) begin
          row_c_rate_lsb[16*strip +: 16] <= read_lsb;
          row_c_rate_msb[16*strip +: 16] <= read_msb;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_a_exists <= 1'b0;
      row_b_exists <= 1'b0;
      row_c_exists <= 1'b0;
      row_b_index <= 7'd0;
    end else if (prep_start) begin
      row_a_exists <= 1'b0;
      row_b_exists <= 1'b1;
      row_c_exists <= arm_height[expected_eye] > 7'd1;
      row_b_index <= 7'd0;
    end else if (tile_advance) begin
      row_a_exists <= row_b_exists;
      row_b_exists <= row_c_exists;
      row_c_exists <= next_c_exists;
      row_b_index <= row_b_index + 7'd1;
    end
  end

  // Band flag pass
  //
  // Neighbouring tiles differ by exactly 1 in L1 distance, so their rings
  // differ when the larger of the two distances is a multiple of
  // 1 << ring_shift. We only need that distance modulo 32, which turns the
  // ring compare into a 5-bit add and a masked zero test.

  logic             pass_start;
  logic             pass_step_valid;
  logic             pass_flag_valid;
  logic             pass_done;
  logic [3:0]       pass_tile;
  logic [3:0]       pass_flag_tile;
  logic [4:0]       ring_mask;
  logic [4:0]       dist_y;
  logic [4:0]       north_y;
  logic [4:0]       south_y;
  logic [4:0]       gaze_x_low;
  logic [4:0]       gaze_x_high;
  logic [3:0][4:0]  dist_x;
  logic [3:0][4:0]  east_x;
  logic [3:0][4:0]  west_x;
  logic [3:0]       west_inside;
  logic [3:0]       east_inside;
  logic [3:0][63:0] band_flags;

  // per-row terms
  always_ff @(posedge clk) begin
    if (pass_start) begin
      logic [4:0] above;
      logic [4:0] below;
      above = row_b_index[4:0] - gaze_y[4:0];
      below = gaze_y[4:0] - row_b_index[4:0];
      dist_y <= (row_b_index[5:0] >= gaze_y) ? above : below;
      north_y <= (row_b_index[5:0] > gaze_y) ? above : below + 5'd1;
      south_y <= (row_b_index[5:0] >= gaze_y) ? above + 5'd1 : below;
      ring_mask <= 5'((6'd1 << ring_shift) - 6'd1);
      gaze_x_low <= gaze_x[4:0] - 5'd1;
      gaze_x_high <= gaze_x[4:0] + 5'd1;
    end
  end

  // per-column terms, one tile column of every strip a step
  always_ff @(posedge clk) begin
    if (pass_step_valid) begin
      for (int strip = 0; strip < SLICES; strip++) begin
        logic [5:0] column;
        column = {2'(strip), pass_tile};
        dist_x[strip] <= (column >= gaze_x) ? column[4:0] - gaze_x[4:0] : gaze_x[4:0] - column[4:0];
        east_x[strip] <= (column >= gaze_x) ? column[4:0] - gaze_x_low : gaze_x[4:0] - column[4:0];
        west_x[strip] <= (column > gaze_x) ? column[4:0] - gaze_x[4:0] : gaze_x_high - column[4:0];
        west_inside[strip] <= column != 6'd0;
        east_inside[strip] <= column != 6'd63;
      end
    end
  end

  // flags shift in from the top, so tile 0 ends at the bottom
  always_ff @(posedge clk) begin
    if (pass_flag_valid) begin
      for (int strip = 0; strip < SLICES; strip++) begin
        logic [4:0] north_sum;
        logic [4:0] east_sum;
        logic [4:0] south_sum;
        logic [4:0] west_sum;
        logic [3:0] flags;
        north_sum = dist_x[strip] + north_y;
        east_sum = east_x[strip] + dist_y;
        south_sum = dist_x[strip] + south_y;
        west_sum = west_x[strip] + dist_y;
        flags[0] = row_a_exists && ((north_sum & ring_mask) == 5'd0);
        flags[1] = east_inside[strip] && ((east_sum & ring_mask) == 5'd0);
        flags[2] = row_c_exists && ((south_sum & ring_mask) == 5'd0);
        flags[3] = west_inside[strip] && ((west_sum & ring_mask) == 5'd0);
        band_flags[strip] <= {flags, band_flags[strip][63:4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_step_valid <= 1'b0;
      pass_flag_valid <= 1'b0;
      pass_done <= 1'b0;
      pass_tile <= 4'd0;
      pass_flag_tile <= 4'd0;
    end else begin
      pass_start <= !seq_flush && (prep_start || (tile_advance && row_c_exists));
      if (seq_flush) begin
        pass_step_valid <= 1'b0;
      end else if (pass_start) begin
        pass_step_valid <= 1'b1;
      end else if (pass_tile == 4'd15) begin
        pass_step_valid <= 1'b0;
      end
      if (pass_start) begin
        pass_tile <= 4'd0;
      end else if (pass_step_valid) begin
        pass_tile <= pass_tile + 4'd1;
      end
      pass_flag_valid <= pass_step_valid && !seq_flush;
      pass_flag_tile <= pass_tile;
      if (seq_flush || prep_start || tile_advance) begin
        pass_done <= 1'b0;
      end else if (pass_flag_valid && pass_flag_tile == 4'd15) begin
        pass_done <= 1'b1;
      end
    end
  end

  assign desc_ready = pass_done && !load_busy;

  // Descriptor beats

  logic [63:0] same_north;
  logic [63:0] same_south;
  logic [63:0] same_east;

  // bit t: tile t of row B has the rate of its neighbour
  assign same_north = ~((row_a_rate_lsb ^ row_b_rate_lsb) | (row_a_rate_msb ^ row_b_rate_msb));
  assign same_south = ~((row_c_rate_lsb ^ row_b_rate_lsb) | (row_c_rate_msb ^ row_b_rate_msb));
  assign same_east = {1'b0, ~((row_b_rate_lsb[63:1] ^ row_b_rate_lsb[62:0])
                              | (row_b_rate_msb[63:1] ^ row_b_rate_msb[62:0]))};

  for (genvar strip = 0; strip < SLICES; strip++) begin : g_desc
    localparam int BASE = DESC_BITS * strip;

    for (genvar tile = 0; tile < STRIP_TILES; tile++) begin : g_tile
      localparam int COLUMN = 16 * strip + tile;
      localparam int FIELD = BASE + 10 * tile;

      assign desc_data[FIELD +: 2] = {row_b_rate_msb[COLUMN], row_b_rate_lsb[COLUMN]};
      assign desc_data[FIELD + 2 +: 4] = band_flags[strip][4*tile +: 4];
      assign desc_data[FIELD + 6] = row_a_exists && same_north[COLUMN];
      assign desc_data[FIELD + 7] = same_east[COLUMN];
      assign desc_data[FIELD + 8] = row_c_exists && same_south[COLUMN];
      if (COLUMN > 0) begin : g_west
        assign desc_data[FIELD + 9] = same_east[COLUMN - 1];
      end else begin : g_edge
        assign desc_data[FIELD + 9] = 1'b0;
      end
    end

    if (strip > 0) begin : g_west_halo
      localparam int COLUMN = 16 * strip - 1;
      assign desc_data[BASE + 160 +: 2] = {row_b_rate_msb[COLUMN], row_b_rate_lsb[COLUMN]};
      assign desc_data[BASE + 162] = row_a_exists && same_north[COLUMN];
      assign desc_data[BASE + 163] = row_c_exists && same_south[COLUMN];
    end else begin : g_no_west_halo
      assign desc_data[BASE + 160 +: 4] = 4'd0;
    end

    if (strip < SLICES - 1) begin : g_east_halo
      localparam int COLUMN = 16 * strip + 16;
      assign desc_data[BASE + 164 +: 2] = {row_b_rate_msb[COLUMN], row_b_rate_lsb[COLUMN]};
      assign desc_data[BASE + 166] = row_a_exists && same_north[COLUMN];
      assign desc_data[BASE + 167] = row_c_exists && same_south[COLUMN];
    end else begin : g_no_east_halo
      assign desc_data[BASE + 164 +: 4] = 4'd0;
    end

    assign desc_data[BASE + 168] = !row_a_exists;
    assign desc_data[BASE + 169] = !row_c_exists;
  end

endmodule
