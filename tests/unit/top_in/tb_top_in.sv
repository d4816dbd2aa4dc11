// Unit bench of the top input side: receiver, distribution, band unit and maps.
`timescale 1ns/1ps

module tb_top_in;
  import fru_pkg::*;

  // Clock and reset

  logic clk = 1'b0;
  always #0.5 clk = !clk;

  int unsigned cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic rst_core_n;
  logic rst_n;

  fru_reset_sync u_reset_sync (
    .clk(clk),
    .async_rst_n(rst_core_n),
    .test_mode(1'b0),
    .sync_rst_n(rst_n)
  );

  // Design under test

  logic           fab_tvalid;
  logic           fab_tready;
  logic [255:0]   fab_tdata;
  logic [3:0]     fab_tuser;
  logic           fab_tlast;
  logic           seq_admit;
  logic           seq_flush;
  logic           seq_replay;
  logic           replay_done;
  logic [3:0]     slice_credit;
  logic           input_error_pulse;
  logic           stray_beat_pulse;
  logic           frame_admit;
  logic           frame_eye;
  logic [6:0]     frame_height;
  logic           input_active;
  logic [1:0]     armed;

  logic [6:0]     cfg_frame_height;
  logic [2:0]     cfg_band_shift;
  logic [2:0]     cfg_ring_shift;
  logic [31:0]    cfg_gaze0;
  logic [31:0]    cfg_gaze1;
  logic [127:0]   cfg_coef;
  logic           start_valid;
  logic           start_eye;

  logic           map_req;
  logic           map_we;
  logic [9:0]     map_ptr;
  logic [31:0]    map_wdata;
  logic           map_ack;
  logic [31:0]    map_rdata;

  logic [3:0]     slice_in_valid;
  logic [11:0]    slice_in_kind;
  logic [15:0]    slice_in_col;
  logic [7:0]     slice_in_rate;
  logic [3:0]     slice_in_last;
  logic [1023:0]  slice_in_data;

  logic           expected_eye;
  logic           expected_armed;
  logic           desc_ready;
  logic [6:0]     band_frame_height;
  logic [63:0]    row_a_rate_lsb;
  logic [63:0]    row_a_rate_msb;
  logic [63:0]    row_b_rate_lsb;
  logic [63:0]    row_b_rate_msb;
  logic           row_b_exists;
  logic           prep_start;
  logic           tile_advance;
  logic           frame_start;
  logic           config_live;
  logic [130:0]   config_data;
  logic [679:0]   desc_data;
  logic           map_read_valid;
  logic           map_read_eye;
  logic [7:0]     map_read_addr;
  logic [63:0]    map_read_data;
  logic [255:0]   beat_data;
  logic [3:0]     dist_load;
  logic [11:0]    dist_kind;
  logic [15:0]    dist_col;
  logic [7:0]     dist_rate;
  logic [3:0]     dist_last;
  logic [3:0]     dist_data_enable;
  logic [3:0]     dist_select_config;
  logic [3:0]     dist_select_desc;

  fru_fabric_rx u_rx (
    .clk(clk),
    .rst_n(rst_n),
    .rst_core_n(rst_core_n),
    .fab_tvalid(fab_tvalid),
    .fab_tready(fab_tready),
    .fab_tdata(fab_tdata),
    .fab_tuser(fab_tuser),
    .fab_tlast(fab_tlast),
    .seq_admit(seq_admit),
    .seq_flush(seq_flush),
    .seq_replay(seq_replay),
    .replay_done(replay_done),
    .slice_credit(slice_credit),
    .input_error_pulse(input_error_pulse),
    .stray_beat_pulse(stray_beat_pulse),
    .frame_admit(frame_admit),
    .frame_eye(frame_eye),
    .frame_height(frame_height),
    .input_active(input_active),
    .expected_eye(expected_eye),
    .expected_armed(expected_armed),
    .desc_ready(desc_ready),
    .band_frame_height(band_frame_height),
    .row_a_rate_lsb(row_a_rate_lsb),
    .row_a_rate_msb(row_a_rate_msb),
    .row_b_rate_lsb(row_b_rate_lsb),
    .row_b_rate_msb(row_b_rate_msb),
    .row_b_exists(row_b_exists),
    .prep_start(prep_start),
    .tile_advance(tile_advance),
    .frame_start(frame_start),
    .config_live(config_live),
    .beat_data(beat_data),
    .dist_load(dist_load),
    .dist_kind(dist_kind),
    .dist_col(dist_col),
    .dist_rate(dist_rate),
    .dist_last(dist_last),
    .dist_data_enable(dist_data_enable),
    .dist_select_config(dist_select_config),
    .dist_select_desc(dist_select_desc)
  );

  fru_dist u_dist (
    .clk(clk),
    .rst_n(rst_n),
    .beat_data(beat_data),
    .dist_load(dist_load),
    .dist_kind(dist_kind),
    .dist_col(dist_col),
    .dist_rate(dist_rate),
    .dist_last(dist_last),
    .dist_data_enable(dist_data_enable),
    .dist_select_config(dist_select_config),
    .dist_select_desc(dist_select_desc),
    .config_data(config_data),
    .desc_data(desc_data),
    .slice_in_valid(slice_in_valid),
    .slice_in_kind(slice_in_kind),
    .slice_in_col(slice_in_col),
    .slice_in_rate(slice_in_rate),
    .slice_in_last(slice_in_last),
    .slice_in_data(slice_in_data)
  );

  fru_band u_band (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_frame_height(cfg_frame_height),
    .cfg_band_shift(cfg_band_shift),
    .cfg_ring_shift(cfg_ring_shift),
    .cfg_gaze0(cfg_gaze0),
    .cfg_gaze1(cfg_gaze1),
    .cfg_coef(cfg_coef),
    .start_valid(start_valid),
    .start_eye(start_eye),
    .seq_flush(seq_flush),
    .armed(armed),
    .prep_start(prep_start),
    .tile_advance(tile_advance),
    .frame_start(frame_start),
    .config_live(config_live),
    .expected_eye(expected_eye),
    .expected_armed(expected_armed),
    .desc_ready(desc_ready),
    .frame_height(band_frame_height),
    .row_a_rate_lsb(row_a_rate_lsb),
    .row_a_rate_msb(row_a_rate_msb),
    .row_b_rate_lsb(row_b_rate_lsb),
    .row_b_rate_msb(row_b_rate_msb),
    .row_b_exists(row_b_exists),
    .config_data(config_data),
    .desc_data(desc_data),
    .map_read_valid(map_read_valid),
    .map_read_eye(map_read_eye),
    .map_read_addr(map_read_addr),
    .map_read_data(map_read_data)
  );

  fru_map u_map (
    .clk(clk),
    .rst_n(rst_n),
    .map_req(map_req),
    .map_we(map_we),
    .map_ptr(map_ptr),
    .map_wdata(map_wdata),
    .map_ack(map_ack),
    .map_rdata(map_rdata),
    .read_valid(map_read_valid),
    .read_eye(map_read_eye),
    .read_addr(map_read_addr),
    .read_data(map_read_data)
  );

  // Bench state

  typedef struct packed {
    logic [2:0]   kind;
    logic [3:0]   col;
    logic [1:0]   rate;
    logic         last;
    logic [255:0] data;
    int           seq;
  } slice_beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic [3:0]   user;
    logic         last;
    int           seq;
  } fabric_beat_t;

  typedef struct {
    int           height;
    int           gaze_x;
    int           gaze_y;
    int           band_shift;
    int           ring_shift;
    int           band_setting;
    int           ring_setting;
    logic [127:0] coef;
  } arm_t;

  int admitted_frames = 0;
  int seen_input_errors = 0;
  int seen_strays = 0;
  int seen_replays = 0;
  int preparations = 0;
  int expected_strays = 0;

  int           next_eye = 0;
  int           admit_eye_q [$];
  int           admit_height_q [$];

  int           drain_percent [4];
  bit           slice_in_reset = 1'b1;
  logic [3:0]   credit_stage;

  typedef enum int {ORDER_ROTATION, ORDER_RASTER, ORDER_RANDOM} order_t;

  // Reference model and slice checks. They sit in a class so that the simulator
  // builds each function once instead of at every call.
  class reference_model;
    logic [63:0]  map_model [2][256];
    arm_t         plan_model [2];
    slice_beat_t  expected_q [4][$];
    fabric_beat_t frame_beats [$];
    int           beat_sequence = 0;
    int           expected_input_errors = 0;

    // Slice side
    slice_beat_t slice_fifo [4][$];
    int          accept_cycle [int];
    int          now = 0;
    int          errors = 0;
    int          checked_beats = 0;
    int          checked_halo = 0;
    int          checked_control = 0;
    int          min_latency = 1000;
    int          probe_sequence = -1;
    int          probe_latency = -1;

    function void fail(input string message);
      errors++;
      if (errors <= 20) begin
        $display("ERROR at cycle %0d: %s", now, message);
      end
    endfunction

    function void drain(input int slice);
      slice_beat_t got;
      slice_beat_t want;
      got = slice_fifo[slice].pop_front();
      want = expected_q[slice].pop_front();
      if (got.kind != want.kind || got.data != want.data) begin
        fail($sformatf("slice %0d beat mismatch: kind %0d want %0d, data %h want %h",
                       slice, got.kind, want.kind, got.data[63:0], want.data[63:0]));
      end else if (want.kind inside {KIND_PIXEL, KIND_HALO_WEST, KIND_HALO_EAST} && got.rate != want.rate) begin
        fail($sformatf("slice %0d kind %0d rate %0d want %0d", slice, got.kind, got.rate, want.rate));
      end else if (want.kind == KIND_PIXEL && (got.col != want.col || got.last != want.last)) begin
        fail($sformatf("slice %0d pixel col %0d last %0d want %0d %0d",
                       slice, got.col, got.last, want.col, want.last));
      end
      if (want.kind == KIND_PIXEL) checked_beats++;
      else if (want.kind == KIND_HALO_WEST || want.kind == KIND_HALO_EAST) checked_halo++;
      else checked_control++;
    endfunction

    function void receive(input int slice, input slice_beat_t got);
      int position;
      if (slice_fifo[slice].size() >= 8) begin
        fail($sformatf("slice %0d received a beat without a credit", slice));
      end
      slice_fifo[slice].push_back(got);
      // latency from the pins to the slice input register, by matching data
      position = slice_fifo[slice].size() - 1;
      if (got.kind == KIND_PIXEL && expected_q[slice].size() > position) begin
        slice_beat_t want;
        want = expected_q[slice][position];
        if (want.seq >= 0 && want.data == got.data && accept_cycle.exists(want.seq)) begin
          int latency;
          latency = now - accept_cycle[want.seq];
          if (latency < min_latency) min_latency = latency;
          if (want.seq == probe_sequence) probe_latency = latency;
          accept_cycle.delete(want.seq);
        end
      end
    endfunction

    // Frames as the specification defines them

    function int rate_code(input int eye, input int column, input int tile_row);
      logic [1:0] code;
      code = map_model[eye][4 * tile_row + column / 16][4 * (column % 16) +: 2];
      return (code == 2'd3) ? 2 : int'(code);
    endfunction

    function int rate_factor(input int code);
      return (code == 0) ? 1 : (code == 1) ? 2 : 4;
    endfunction

    function int ring_index(input arm_t arm, input int column, input int tile_row);
      int dx;
      int dy;
      dx = column - arm.gaze_x / 64;
      dy = tile_row - arm.gaze_y / 64;
      if (dx < 0) dx = -dx;
      if (dy < 0) dy = -dy;
      return (dx + dy) >> arm.ring_shift;
    endfunction

    function logic [255:0] descriptor(input int eye, input arm_t arm, input int tile_row, input int strip);
      logic [255:0] beat;
      int t;
      int h;
      beat = '0;
      t = tile_row;
      h = arm.height;
      for (int tile = 0; tile < 16; tile++) begin
        int column;
        int code;
        int ring;
        column = 16 * strip + tile;
        code = rate_code(eye, column, t);
        ring = ring_index(arm, column, t);
        beat[10*tile +: 2] = 2'(code);
        beat[10*tile + 2] = (t > 0) && ring_index(arm, column, t - 1) != ring;
        beat[10*tile + 3] = (column < 63) && ring_index(arm, column + 1, t) != ring;
        beat[10*tile + 4] = (t < h - 1) && ring_index(arm, column, t + 1) != ring;
        beat[10*tile + 5] = (column > 0) && ring_index(arm, column - 1, t) != ring;
        beat[10*tile + 6] = (t > 0) && rate_code(eye, column, t - 1) == code;
        beat[10*tile + 7] = (column < 63) && rate_code(eye, column + 1, t) == code;
        beat[10*tile + 8] = (t < h - 1) && rate_code(eye, column, t + 1) == code;
        beat[10*tile + 9] = (column > 0) && rate_code(eye, column - 1, t) == code;
      end
      if (strip > 0) begin
        int west;
        int code;
        west = 16 * strip - 1;
        code = rate_code(eye, west, t);
        beat[161:160] = 2'(code);
        beat[162] = (t > 0) && rate_code(eye, west, t - 1) == code;
        beat[163] = (t < h - 1) && rate_code(eye, west, t + 1) == code;
      end
      if (strip < 3) begin
        int east;
        int code;
        east = 16 * strip + 16;
        code = rate_code(eye, east, t);
        beat[165:164] = 2'(code);
        beat[166] = (t > 0) && rate_code(eye, east, t - 1) == code;
        beat[167] = (t < h - 1) && rate_code(eye, east, t + 1) == code;
      end
      beat[168] = (t == 0);
      beat[169] = (t == h - 1);
      return beat;
    endfunction

    function slice_beat_t control_beat(input logic [2:0] kind, input logic [255:0] data);
      slice_beat_t beat;
      beat.kind = kind;
      beat.col = 4'd0;
      beat.rate = 2'd0;
      beat.last = 1'b0;
      beat.data = data;
      beat.seq = -1;
      return beat;
    endfunction

    function logic [255:0] config_beat(input int band_shift, input logic [127:0] coef);
      return {125'd0, 3'(band_shift), coef};
    endfunction

    function logic [255:0] random_data();
      logic [255:0] data;
      for (int word = 0; word < 8; word++) begin
        data[32*word +: 32] = $urandom;
      end
      return data;
    endfunction

    // Configuration and tile row 0 descriptors that precede a frame
    function void expect_setup(input int eye);
      arm_t arm;
      arm = plan_model[eye];
      for (int strip = 0; strip < 4; strip++) begin
        expected_q[strip].push_back(control_beat(KIND_CONFIG, config_beat(arm.band_shift, arm.coef)));
        expected_q[strip].push_back(control_beat(KIND_DESCRIPTOR, descriptor(eye, arm, 0, strip)));
      end
    endfunction

    // Frame generation
    //
    // Builds the fabric beats of one frame in the order that `order` asks for,
    // and appends the beats that each slice must receive to its expected queue.

    function void build_frame(input int eye, input order_t order, input bit inject_errors);
      arm_t arm;
      int h;
      int column_rows [64][4];
      int column_total [64];
      bit first_beat;
      bit extra_sent;

      arm = plan_model[eye];
      extra_sent = 1'b0;
      h = arm.height;
      frame_beats.delete();
      first_beat = 1'b1;

      expect_setup(eye);

      // coarse rows above each tile row of every column
      for (int column = 0; column < 64; column++) begin
        int rows;
        rows = 0;
        for (int tile_row = 0; tile_row < h; tile_row++) begin
          column_rows[column][tile_row] = rows;
          rows += 64 / rate_factor(rate_code(eye, column, tile_row));
        end
        column_total[column] = rows;
      end

      for (int n = -3; n < 64 * h; n++) begin
        int strip_column [4][$];
        int strip_beat [4][$];
        int strip_count [4][$];
        int strip_code [4][$];
        int total;
        int order_strip [$];
        int order_index [$];
        int taken [4];

        for (int column = 0; column < 64; column++) begin
          int coarse;
          int holder;
          int code;
          if (n < 0) begin
            holder = 0;
          end else begin
            int tile_row;
            int line;
            int factor;
            tile_row = n / 64;
            line = n % 64;
            factor = rate_factor(rate_code(eye, column, tile_row));
            if (line % factor != 0) continue;
            coarse = column_rows[column][tile_row] + line / factor + 3;
            if (coarse >= column_total[column]) continue;
            holder = tile_row;
            while (holder + 1 < h && column_rows[column][holder + 1] <= coarse) holder++;
          end
          code = rate_code(eye, column, holder);
          for (int beat = 0; beat < 8 / rate_factor(code); beat++) begin
            strip_column[column / 16].push_back(column % 16);
            strip_beat[column / 16].push_back(beat);
            strip_count[column / 16].push_back(8 / rate_factor(code));
            strip_code[column / 16].push_back(code);
          end
        end

        total = 0;
        for (int strip = 0; strip < 4; strip++) begin
          total += strip_column[strip].size();
          taken[strip] = 0;
        end
        if (total == 0) continue;

        // next tile row's descriptors go out ahead of input row 64t + 48
        if (n >= 0 && n % 64 == 48 && n / 64 + 1 < h) begin
          for (int strip = 0; strip < 4; strip++) begin
            expected_q[strip].push_back(control_beat(KIND_DESCRIPTOR, descriptor(eye, arm, n / 64 + 1, strip)));
          end
        end

        // strip order
        begin
          int strip;
          int left;
          strip = (order == ORDER_RASTER) ? 0 : $urandom_range(3);
          left = total;
          while (left > 0) begin
            int run;
            if (order == ORDER_RANDOM) begin
              strip = $urandom_range(3);
            end
            run = (order == ORDER_RASTER) ? 128 : (order == ORDER_RANDOM) ? $urandom_range(1, 8) : 8;
            while (run > 0 && taken[strip] < strip_column[strip].size()) begin
              order_strip.push_back(strip);
              order_index.push_back(taken[strip]);
              taken[strip]++;
              run--;
              left--;
            end
            if (order != ORDER_RANDOM) begin
              strip = (strip + 1) % 4;
            end
          end
        end

        for (int position = 0; position < order_strip.size(); position++) begin
          fabric_beat_t beat;
          slice_beat_t own;
          int strip;
          int index;
          strip = order_strip[position];
          index = order_index[position];
          beat.data = random_data();
          beat.user = {1'(eye), first_beat, 2'(strip)};
          beat.last = (position == order_strip.size() - 1);
          beat.seq = beat_sequence++;
          if (first_beat && inject_errors) begin
            beat.user[3] = !beat.user[3];
            expected_input_errors++;
          end
          if (inject_errors && n == 1 && beat.last) begin
            beat.last = 1'b0;
            expected_input_errors++;
          end
          if (inject_errors && n == 2 && position == 0) begin
            beat.last = 1'b1;
            expected_input_errors++;
          end
          first_beat = 1'b0;
          frame_beats.push_back(beat);

          own.kind = KIND_PIXEL;
          own.col = 4'(strip_column[strip][index]);
          own.rate = 2'(strip_code[strip][index]);
          own.last = strip_beat[strip][index] == strip_count[strip][index] - 1;
          own.data = beat.data;
          own.seq = beat.seq;
          expected_q[strip].push_back(own);
          if (strip < 3 && strip_column[strip][index] == 15 && own.last) begin
            slice_beat_t halo;
            halo = own;
            halo.kind = KIND_HALO_WEST;
            halo.seq = -1;
            expected_q[strip + 1].push_back(halo);
          end
          if (strip > 0 && strip_column[strip][index] == 0 && strip_beat[strip][index] == 0) begin
            slice_beat_t halo;
            halo = own;
            halo.kind = KIND_HALO_EAST;
            halo.seq = -1;
            expected_q[strip - 1].push_back(halo);
          end

          // one beat for a strip that is already full
          if (inject_errors && !extra_sent && n == 0 && position + 1 < order_strip.size()
              && order_strip[position + 1] != strip && index == strip_column[strip].size() - 1) begin
            fabric_beat_t extra;
            extra_sent = 1'b1;
            extra.data = random_data();
            extra.user = {1'(eye), 1'b0, 2'(strip)};
            extra.last = 1'b0;
            extra.seq = beat_sequence++;
            frame_beats.push_back(extra);
            expected_input_errors++;
          end
        end
      end
    endfunction
  endclass

  reference_model model = new();

  task automatic fail(input string message);
    model.fail(message);
  endtask

  // Fabric driver

  int gap_percent = 0;
  int accepted_beats = 0;
  int first_accept = 0;
  int last_accept = 0;

  task automatic drive_beat(input fabric_beat_t beat);
    while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      fab_tvalid = 1'b0;
      @(negedge clk);
    end
    fab_tvalid = 1'b1;
    fab_tdata = beat.data;
    fab_tuser = beat.user;
    fab_tlast = beat.last;
    do begin
      @(posedge clk);
    end while (!fab_tready);
    model.accept_cycle[beat.seq] = int'(cycle);
    if (accepted_beats == 0) first_accept = int'(cycle);
    last_accept = int'(cycle);
    accepted_beats++;
    @(negedge clk);
    fab_tvalid = 1'b0;
  endtask

  // Sends the built frame from beat `from`; stops before beat `stop_before`
  task automatic drive_frame(input int from, input int stop_before, input int probe_index);
    for (int index = from; index < stop_before && index < model.frame_beats.size(); index++) begin
      if (index == probe_index) begin
        // idle pipe: port buffer, transport and slices empty, every credit back
        fab_tvalid = 1'b0;
        repeat (10) @(negedge clk);
        while (model.slice_fifo[0].size() + model.slice_fifo[1].size() + model.slice_fifo[2].size()
               + model.slice_fifo[3].size() != 0) begin
          @(negedge clk);
        end
        repeat (10) @(negedge clk);
        model.probe_sequence = model.frame_beats[index].seq;
        model.probe_latency = -1;
      end
      drive_beat(model.frame_beats[index]);
    end
  endtask

  // Slice models: 8-beat FIFOs that drain at random and return credits

  always @(posedge clk) begin
    logic [3:0] popped;
    popped = 4'b0000;
    model.now = int'(cycle);
    for (int slice = 0; slice < 4; slice++) begin
      if (!slice_in_reset) begin
        // a slice waits while the bench has not yet built what it should get
        if (model.slice_fifo[slice].size() > 0 && model.expected_q[slice].size() > 0
            && $urandom_range(99) < drain_percent[slice]) begin
          model.drain(slice);
          popped[slice] = 1'b1;
        end
        if (slice_in_valid[slice]) begin
          model.receive(slice, {slice_in_kind[3*slice +: 3], slice_in_col[4*slice +: 4],
                                slice_in_rate[2*slice +: 2], slice_in_last[slice],
                                slice_in_data[256*slice +: 256], -32'sd1});
        end
      end
    end
    credit_stage <= slice_in_reset ? 4'b0000 : popped;
    slice_credit <= slice_in_reset ? 4'b0000 : credit_stage;
  end

  task automatic reset_slices();
    slice_in_reset = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      model.slice_fifo[slice].delete();
      model.expected_q[slice].delete();
    end
  endtask

  // Status monitors

  always @(posedge clk) begin
    if (!rst_core_n && fab_tready) begin
      fail("fab_tready high during reset");
    end
    if (rst_n) begin
      if (input_error_pulse) seen_input_errors++;
      if (stray_beat_pulse) seen_strays++;
      if (replay_done) seen_replays++;
      if (prep_start) preparations++;
      if (frame_admit) begin
        admitted_frames++;
        if (admit_eye_q.size() == 0) begin
          fail("frame admitted that was not sent");
        end else begin
          int eye;
          int height;
          eye = admit_eye_q.pop_front();
          height = admit_height_q.pop_front();
          if (int'(frame_eye) != eye || int'(frame_height) != height) begin
            fail($sformatf("frame admitted as eye %0d height %0d, want %0d %0d",
                           frame_eye, frame_height, eye, height));
          end
        end
      end
    end
  end

  // Register side

  task automatic map_access(input bit write, input logic [9:0] pointer, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge clk);
    map_req = 1'b1;
    map_we = write;
    map_ptr = pointer;
    map_wdata = wdata;
    do begin
      @(posedge clk);
    end while (!map_ack);
    rdata = map_rdata;
    // a request held past its acknowledge must not be performed again
    if ($urandom_range(3) == 0) begin
      repeat (3) begin
        @(posedge clk);
        if (map_ack) fail("map access acknowledged twice");
      end
    end
    @(negedge clk);
    map_req = 1'b0;
  endtask

  task automatic write_map_word(input int eye, input int word, input logic [63:0] value);
    logic [31:0] unused;
    map_access(1'b1, {1'(eye), 8'(word), 1'b0}, value[31:0], unused);
    map_access(1'b1, {1'(eye), 8'(word), 1'b1}, value[63:32], unused);
    model.map_model[eye][word] = value;
  endtask

  task automatic check_map_word(input int eye, input int word);
    logic [31:0] low;
    logic [31:0] high;
    map_access(1'b0, {1'(eye), 8'(word), 1'b0}, 32'd0, low);
    map_access(1'b0, {1'(eye), 8'(word), 1'b1}, 32'd0, high);
    if ({high, low} != model.map_model[eye][word]) begin
      fail($sformatf("map eye %0d word %0d reads %h, want %h", eye, word, {high, low}, model.map_model[eye][word]));
    end
  endtask

  typedef enum int {MAP_MIXED, MAP_FULL, MAP_QUARTER, MAP_FOVEATED, MAP_HALF} map_mode_t;

  function automatic logic [3:0] tile_code(input map_mode_t mode, input int column, input int tile_row,
                                           input int gaze_x, input int gaze_y);
    logic [1:0] high;
    int distance;
    high = 2'($urandom);
    distance = (column > gaze_x / 64 ? column - gaze_x / 64 : gaze_x / 64 - column)
             + (tile_row > gaze_y / 64 ? tile_row - gaze_y / 64 : gaze_y / 64 - tile_row);
    case (mode)
      MAP_FULL: return {high, 2'd0};
      MAP_QUARTER: return {high, ($urandom_range(1) == 0) ? 2'd2 : 2'd3};
      MAP_HALF: return {high, 2'd1};
      MAP_FOVEATED: return {high, (distance < 6) ? 2'd0 : (distance < 14) ? 2'd1 : 2'd2};
      default: return {high, 2'($urandom)};
    endcase
  endfunction

  // Chooses a frame's settings and writes its map rows
  task automatic plan_frame(input int eye, input int height, input map_mode_t mode, input bit keep_map);
    arm_t arm;
    arm.height = height;
    arm.gaze_x = $urandom_range(4095);
    arm.gaze_y = $urandom_range(height * 64 + 63);
    arm.band_setting = $urandom_range(7);
    arm.ring_setting = $urandom_range(7);
    arm.band_shift = (arm.band_setting > 5) ? 5 : arm.band_setting;
    arm.ring_shift = (arm.ring_setting > 5) ? 5 : arm.ring_setting;
    arm.coef = {$urandom, $urandom, $urandom, $urandom};
    if (!keep_map) begin
      for (int word = 0; word < 4 * height; word++) begin
        logic [63:0] value;
        for (int tile = 0; tile < 16; tile++) begin
          value[4*tile +: 4] = tile_code(mode, 16 * (word % 4) + tile, word / 4, arm.gaze_x, arm.gaze_y);
        end
        write_map_word(eye, word, value);
      end
      check_map_word(eye, $urandom_range(4 * height - 1));
    end
    model.plan_model[eye] = arm;
  endtask

  // Sets the live settings from the plan and writes START
  task automatic arm_frame(input int eye);
    arm_t arm;
    arm = model.plan_model[eye];
    @(negedge clk);
    cfg_frame_height = 7'(arm.height);
    cfg_band_shift = 3'(arm.band_setting);
    cfg_ring_shift = 3'(arm.ring_setting);
    if (eye == 0) cfg_gaze0 = {4'd0, 12'(arm.gaze_y), 4'd0, 12'(arm.gaze_x)};
    else cfg_gaze1 = {4'd0, 12'(arm.gaze_y), 4'd0, 12'(arm.gaze_x)};
    cfg_coef = arm.coef;
    start_valid = 1'b1;
    start_eye = 1'(eye);
    @(negedge clk);
    start_valid = 1'b0;
    @(negedge clk);
    if (!armed[eye]) fail($sformatf("eye %0d not armed after START", eye));

    // a second START for an armed eye is ignored
    if ($urandom_range(1) == 1) begin
      cfg_coef = ~cfg_coef;
      cfg_band_shift = cfg_band_shift + 3'd1;
      cfg_ring_shift = cfg_ring_shift + 3'd1;
      cfg_frame_height = 7'd1;
      start_valid = 1'b1;
      start_eye = 1'(eye);
      @(negedge clk);
      start_valid = 1'b0;
    end
  endtask

  // Builds and sends a frame of the next eye
  task automatic send_frame(input order_t order, input bit inject_errors, input int stop_before,
                            input bit probe);
    int eye;
    eye = next_eye;
    next_eye = 1 - next_eye;
    admit_eye_q.push_back(eye);
    admit_height_q.push_back(model.plan_model[eye].height);
    model.build_frame(eye, order, inject_errors);
    if (probe) begin
      // the frame is prepared and the pipe is idle: the start beat and one
      // later beat must reach the slice input register two edges after the pins
      repeat (300) @(negedge clk);
      model.probe_sequence = model.frame_beats[0].seq;
      model.probe_latency = -1;
      drive_frame(0, 1, -1);
      repeat (20) @(negedge clk);
      if (model.probe_latency != 2) fail($sformatf("start beat latency %0d", model.probe_latency));
      drive_frame(1, stop_before, 37);
    end else begin
      drive_frame(0, stop_before, -1);
    end
  endtask


  // Request-driven bench processes
  //
  // Planning, arming and sending run in processes of their own, so that each
  // long task is built once however often the test sequence asks for it.

  typedef enum int {REGISTER_PLAN, REGISTER_ARM} register_command_t;

  register_command_t register_command;
  int                register_eye;
  int                register_height;
  map_mode_t         register_mode;
  bit                register_keep;
  bit                register_busy = 1'b0;

  always begin
    @(negedge clk);
    if (register_busy) begin
      if (register_command == REGISTER_PLAN) begin
        plan_frame(register_eye, register_height, register_mode, register_keep);
      end else begin
        arm_frame(register_eye);
      end
      register_busy = 1'b0;
    end
  end

  task automatic request_register(input register_command_t command, input int eye, input int height,
                                  input map_mode_t mode, input bit keep);
    while (register_busy) @(negedge clk);
    register_command = command;
    register_eye = eye;
    register_height = height;
    register_mode = mode;
    register_keep = keep;
    register_busy = 1'b1;
    while (register_busy) @(negedge clk);
  endtask

  task automatic plan(input int eye, input int height, input map_mode_t mode, input bit keep);
    request_register(REGISTER_PLAN, eye, height, mode, keep);
  endtask

  task automatic arm(input int eye);
    request_register(REGISTER_ARM, eye, 0, MAP_MIXED, 1'b0);
  endtask

  order_t send_order;
  bit     send_errors;
  int     send_stop;
  bit     send_probe;
  bit     send_busy = 1'b0;

  always begin
    @(negedge clk);
    if (send_busy) begin
      send_frame(send_order, send_errors, send_stop, send_probe);
      send_busy = 1'b0;
    end
  end

  task automatic send(input order_t order, input bit errors, input int stop_before, input bit probe);
    send_order = order;
    send_errors = errors;
    send_stop = stop_before;
    send_probe = probe;
    send_busy = 1'b1;
    while (send_busy) @(negedge clk);
  endtask

  // Slices out of reset expect the replayed configuration from the live settings
  task automatic release_slices();
    logic [255:0] live;
    live = model.config_beat((cfg_band_shift > 3'd5) ? 5 : int'(cfg_band_shift), cfg_coef);
    slice_in_reset = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      model.expected_q[slice].push_back(model.control_beat(KIND_CONFIG, live));
    end
  endtask

  task automatic replay();
    int replays;
    @(negedge clk);
    seq_replay = 1'b1;
    @(negedge clk);
    seq_replay = 1'b0;
    replays = seen_replays;
    for (int wait_cycle = 0; wait_cycle < 100 && seen_replays == replays; wait_cycle++) begin
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
    if (seen_replays != replays + 1) fail("no single replay_done");
    seq_admit = 1'b1;
  endtask

  task automatic power_up();
    release_slices();
    replay();
  endtask

  task automatic power_down();
    @(negedge clk);
    seq_admit = 1'b0;
    reset_slices();
  endtask

  task automatic wait_quiet(input int limit);
    int count;
    count = 0;
    fab_tvalid = 1'b0;
    while (count < limit) begin
      bit busy;
      @(negedge clk);
      busy = input_active || slice_in_valid != 4'b0000;
      for (int slice = 0; slice < 4; slice++) begin
        if (model.slice_fifo[slice].size() != 0 || model.expected_q[slice].size() != 0) busy = 1'b1;
      end
      if (!busy) break;
      count++;
    end
    if (count >= limit) begin
      fail("bench did not drain");
      for (int slice = 0; slice < 4; slice++) begin
        $display("  slice %0d: fifo %0d expected %0d", slice, model.slice_fifo[slice].size(),
                 model.expected_q[slice].size());
      end
    end
    repeat (10) @(negedge clk);
  endtask

  task automatic check_counts(input string phase);
    if (seen_input_errors != model.expected_input_errors) begin
      fail($sformatf("%s: %0d input errors, want %0d", phase, seen_input_errors, model.expected_input_errors));
    end
    if (seen_strays != expected_strays) begin
      fail($sformatf("%s: %0d stray beats, want %0d", phase, seen_strays, expected_strays));
    end
    if (admit_eye_q.size() != 0) begin
      fail($sformatf("%s: %0d frames not admitted", phase, admit_eye_q.size()));
    end
  endtask

  task automatic check_credits(input string phase);
    for (int slice = 0; slice < 4; slice++) begin
      if (u_rx.credit_count[slice] != 4'd8) begin
        fail($sformatf("%s: slice %0d credit counter %0d when idle", phase, slice, u_rx.credit_count[slice]));
      end
    end
  endtask

  // from slow slices, which keep every credit in use, to slices that take a beat a clock
  function automatic void shuffle_drain();
    for (int slice = 0; slice < 4; slice++) begin
      drain_percent[slice] = ($urandom_range(3) == 0) ? $urandom_range(10, 20) : $urandom_range(30, 100);
    end
  endfunction

  // Test sequence

  int frames = 6;

  initial begin
    int eye;
    if (!$value$plusargs("frames=%d", frames)) frames = 6;

    fab_tvalid = 1'b0;
    fab_tdata = '0;
    fab_tuser = '0;
    fab_tlast = 1'b0;
    seq_admit = 1'b0;
    seq_flush = 1'b0;
    seq_replay = 1'b0;
    cfg_frame_height = 7'd64;
    cfg_band_shift = 3'd4;
    cfg_ring_shift = 3'd2;
    cfg_gaze0 = 32'h0800_0800;
    cfg_gaze1 = 32'h0800_0800;
    cfg_coef = 128'hFC370FFE_FC2424FC_FE0F37FC_00004000;
    start_valid = 1'b0;
    start_eye = 1'b0;
    map_req = 1'b0;
    map_we = 1'b0;
    map_ptr = '0;
    map_wdata = '0;
    shuffle_drain();

    rst_core_n = 1'b0;
    repeat (60) @(negedge clk);
    rst_core_n = 1'b1;
    repeat (5) @(negedge clk);

    // Maps written and read back, both halves, both eyes
    for (int word = 0; word < 32; word++) begin
      write_map_word(word % 2, word / 2, {$urandom, $urandom});
    end
    for (int word = 0; word < 32; word++) begin
      check_map_word(word % 2, word / 2);
    end

    power_up();
    wait_quiet(1000);

    // Frames of alternating eyes, the next eye armed while a frame runs
    plan(next_eye, $urandom_range(1, 3), MAP_MIXED, 1'b0);
    arm(next_eye);
    for (int frame = 0; frame < frames; frame++) begin
      order_t order;
      map_mode_t next_mode;
      order = order_t'(frame % 3);
      next_mode = map_mode_t'((frame + 1) % 5);
      gap_percent = (frame % 4 == 2) ? 40 : (frame % 4 == 3) ? 5 : 0;
      shuffle_drain();
      eye = next_eye;
      fork
        // every third frame presents its start beat before its START
        begin
          if (frame % 3 == 2) begin
            repeat ($urandom_range(50, 400)) @(negedge clk);
            arm(eye);
          end
        end
        send(order, 1'b0, 1 << 30, frame == 0);
        begin
          if (frame + 1 < frames) begin
            repeat ($urandom_range(10, 3000)) @(negedge clk);
            plan(1 - eye, $urandom_range(1, 3), next_mode, 1'b0);
            if ((frame + 1) % 3 != 2) arm(1 - eye);
          end
        end
      join
    end
    wait_quiet(20000);
    check_counts("frames");
    if (model.min_latency != 2) fail($sformatf("least pin to slice latency %0d, want 2", model.min_latency));
    $display("frames: %0d pixel beats, %0d halo beats, %0d control beats checked", model.checked_beats,
             model.checked_halo, model.checked_control);

    // Throughput: full rate in rotation with slices that never hold back
    begin
      int permille;
      gap_percent = 0;
      for (int slice = 0; slice < 4; slice++) drain_percent[slice] = 100;
      plan(next_eye, 2, MAP_FULL, 1'b0);
      arm(next_eye);
      repeat (300) @(negedge clk);
      accepted_beats = 0;
      send(ORDER_ROTATION, 1'b0, 1 << 30, 1'b0);
      permille = 1000 * accepted_beats / (last_accept - first_accept + 1);
      $display("throughput: %0d beats in %0d cycles, %0d per mille", accepted_beats,
               last_accept - first_accept + 1, permille);
      if (permille < 980) fail("full-rate frame accepted at under 0.98 beats a clock");
      wait_quiet(20000);
    end

    // Stray beats, then a frame with a wrong eye, a beat for a full strip and tlast faults
    gap_percent = 0;
    for (int beat = 0; beat < 3; beat++) begin
      fabric_beat_t stray;
      stray.data = model.random_data();
      stray.user = {2'b00, 2'(beat)};
      stray.last = beat[0];
      stray.seq = model.beat_sequence++;
      drive_beat(stray);
      expected_strays++;
    end
    plan(next_eye, 1, MAP_FULL, 1'b0);
    arm(next_eye);
    send(ORDER_RASTER, 1'b1, 1 << 30, 1'b0);
    wait_quiet(20000);
    check_counts("errors");

    // Abort mid-frame: flush, the rest of the frame is stray, the other eye stays armed
    begin
      int stop;
      int aborted_eye;
      aborted_eye = next_eye;
      plan(next_eye, 2, MAP_MIXED, 1'b0);
      arm(next_eye);
      plan(1 - aborted_eye, 2, MAP_FOVEATED, 1'b0);
      arm(1 - aborted_eye);
      stop = 3000;
      send(ORDER_ROTATION, 1'b0, stop, 1'b0);
      repeat (300) @(negedge clk);
      if (u_rx.entry_count != 2'd0) fail("port buffer not empty before the flush");
      @(negedge clk);
      seq_admit = 1'b0;
      seq_flush = 1'b1;
      reset_slices();
      @(negedge clk);
      seq_flush = 1'b0;
      repeat (5) @(negedge clk);
      drive_frame(stop, 1 << 30, -1);
      expected_strays += model.frame_beats.size() - stop;
      repeat (20) @(negedge clk);
      check_counts("flush");
      next_eye = 0;
      if (!armed[1 - aborted_eye] || armed[aborted_eye]) fail("arms after the flush");
      power_up();
      if (aborted_eye == 0) begin
        // the right eye is still armed, but a left frame must come first
        repeat (200) @(negedge clk);
        plan(0, 1, MAP_HALF, 1'b0);
        arm(0);
        send(ORDER_RANDOM, 1'b0, 1 << 30, 1'b0);
        send(ORDER_ROTATION, 1'b0, 1 << 30, 1'b0);
      end else begin
        send(ORDER_ROTATION, 1'b0, 1 << 30, 1'b0);
        plan(1, 1, MAP_QUARTER, 1'b0);
        arm(1);
        send(ORDER_RANDOM, 1'b0, 1 << 30, 1'b0);
      end
      wait_quiet(20000);
      check_counts("after flush");
    end

    // Core reset mid-frame with a beat presented; maps survive it
    begin
      plan(next_eye, 2, MAP_MIXED, 1'b0);
      arm(next_eye);
      send(ORDER_ROTATION, 1'b0, 2000, 1'b0);
      fab_tvalid = 1'b1;
      fab_tdata = model.random_data();
      fab_tuser = {1'(next_eye), 3'd1};
      fab_tlast = 1'b0;
      @(negedge clk);
      rst_core_n = 1'b0;
      reset_slices();
      seq_admit = 1'b0;
      repeat (60) @(negedge clk);
      fab_tvalid = 1'b0;
      rst_core_n = 1'b1;
      repeat (5) @(negedge clk);
      if (armed != 2'b00) fail("arms survived the core reset");
      next_eye = 0;
      admit_eye_q.delete();
      admit_height_q.delete();
      power_up();
      wait_quiet(1000);
      plan(0, 2, MAP_MIXED, 1'b1);
      arm(0);
      send(ORDER_RASTER, 1'b0, 1 << 30, 1'b0);
      wait_quiet(30000);
      check_counts("after reset");
    end

    // Power cycles with the next frame prepared: the slices lost its set-up,
    // so it must come again after the replay, and only once
    begin
      int admitted;
      int prepared;

      // right frame prepared, its start beat waiting at the port while off
      plan(1, 2, MAP_MIXED, 1'b0);
      arm(1);
      model.expect_setup(1);
      wait_quiet(2000);
      power_down();
      repeat (30) @(negedge clk);
      release_slices();
      admitted = admitted_frames;
      fork
        send(ORDER_ROTATION, 1'b0, 1 << 30, 1'b0);
        begin
          repeat (200) @(negedge clk);
          if (u_rx.entry_count == 2'd0 || admitted_frames != admitted) fail("start beat not held while off");
          replay();
        end
      join
      wait_quiet(20000);
      check_counts("power cycle with a prepared frame");

      // left frame cut off while its set-up is still going out; the slices
      // come out of reset well before the replay, and nothing may reach them
      plan(0, 1, MAP_FOVEATED, 1'b0);
      fork
        arm(0);
        begin
          do @(negedge clk); while (!prep_start);
          repeat (2) @(negedge clk);
          power_down();
          repeat (3) @(negedge clk);
          release_slices();
        end
      join
      repeat (100) @(negedge clk);
      replay();
      send(ORDER_RANDOM, 1'b0, 1 << 30, 1'b0);
      wait_quiet(20000);
      check_counts("power cycle during a preparation");
      check_credits("power cycle during a preparation");

      // right frame armed while off: its set-up goes out once after the power-up
      power_down();
      prepared = preparations;
      plan(1, 1, MAP_HALF, 1'b0);
      arm(1);
      repeat (50) @(negedge clk);
      if (preparations != prepared) fail("frame prepared while off");
      power_up();
      send(ORDER_RASTER, 1'b0, 1 << 30, 1'b0);
      wait_quiet(20000);
      check_counts("START while off");
      if (preparations != prepared + 1) fail($sformatf("%0d preparations after START while off, want 1",
                                                      preparations - prepared));

      // abort with the left frame prepared, then a power-up
      plan(0, 2, MAP_QUARTER, 1'b0);
      arm(0);
      model.expect_setup(0);
      wait_quiet(2000);
      @(negedge clk);
      seq_admit = 1'b0;
      seq_flush = 1'b1;
      reset_slices();
      @(negedge clk);
      seq_flush = 1'b0;
      repeat (30) @(negedge clk);
      if (!armed[0]) fail("left arm lost in the abort");
      power_up();
      send(ORDER_ROTATION, 1'b0, 1 << 30, 1'b0);
      wait_quiet(20000);
      check_counts("abort with a prepared frame");
    end

    check_credits("end");
    if (model.probe_latency != 2) fail($sformatf("latency of a beat into an idle pipe %0d", model.probe_latency));

    $display("checked %0d pixel beats, %0d halo beats, %0d control beats, %0d frames, %0d cycles",
             model.checked_beats, model.checked_halo, model.checked_control, admitted_frames, cycle);
    if (model.errors == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", model.errors);
    end
  end

  initial begin
    #(20_000_000);
    $fatal(1, "time-out");
  end

endmodule
