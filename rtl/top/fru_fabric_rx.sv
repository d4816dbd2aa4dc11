// The fabric receiver takes beats into a two-entry port buffer and steers each
// one to its slices in the cycle after the pins. For every input row we derive
// from map rows A and B which tile columns send and at which rate, and each
// strip walks its own columns as its beats arrive, which gives the tags.
// Configuration and descriptor beats go out between input rows, and a slice
// takes any beat only while it holds a credit.
module fru_fabric_rx
  import fru_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           rst_core_n,

  // fabric port
  input  logic           fab_tvalid,
  output logic           fab_tready,
  input  logic [255:0]   fab_tdata,
  input  logic [3:0]     fab_tuser,
  input  logic           fab_tlast,

  // sequencer and slices
  input  logic           seq_admit,
  input  logic           seq_flush,
  input  logic           seq_replay,
  output logic           replay_done,
  input  logic [3:0]     slice_credit,

  // frame status
  output logic           input_error_pulse,
  output logic           stray_beat_pulse,
  output logic           frame_admit,
  output logic           frame_eye,
  output logic [6:0]     frame_height,
  output logic           input_active,

  // band unit
  input  logic           expected_eye,
  input  logic           expected_armed,
  input  logic           desc_ready,
  input  logic [6:0]     band_frame_height,
  input  logic [63:0]    row_a_rate_lsb,
  input  logic [63:0]    row_a_rate_msb,
  input  logic [63:0]    row_b_rate_lsb,
  input  logic [63:0]    row_b_rate_msb,
  input  logic           row_b_exists,
  output logic           prep_start,
  output logic           tile_advance,
  output logic           frame_start,
  output logic           config_live,

  // distribution
  output logic [255:0]   beat_data,
  output logic [3:0]     dist_load,
  output logic [11:0]    dist_kind,
  output logic [15:0]    dist_col,
  output logic [7:0]     dist_rate,
  output logic [3:0]     dist_last,
  output logic [3:0]     dist_data_enable,
  output logic [3:0]     dist_select_config,
  output logic [3:0]     dist_select_desc
);

  typedef enum logic [3:0] {
    IDLE,
    PREP_CONFIG,
    PREP_DESC,
    SCHEDULE,
    FIRST,
    READY,
    ACTIVE,
    ADVANCE,
    DESC_WAIT,
    DESC_SEND
  } state_t;

  state_t state;
  logic   in_frame;
  logic [5:0] row_line;

  // Port buffer, written only from the pins

  logic [1:0][255:0] entry_data;
  logic [1:0][3:0]   entry_user;
  logic [1:0]        entry_last;
  logic              write_slot;
  logic              read_slot;
  logic [1:0]        entry_count;
  logic              ready_q;
  logic              accept;
  logic              pop;
  logic              head_valid;
  logic [3:0]        head_user;
  logic              head_last;
  logic [1:0]        head_strip;
  logic              head_sof;
  logic              head_eye;
  logic [1:0]        count_next;

  // a reset asserted mid-cycle must stop the transfer at the next edge
  assign fab_tready = ready_q && rst_core_n;
  assign accept = fab_tvalid && ready_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_data[write_slot] <= fab_tdata;
      entry_user[write_slot] <= fab_tuser;
      entry_last[write_slot] <= fab_tlast;
    end
  end

  assign count_next = entry_count + 2'(accept) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      entry_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      write_slot <= write_slot ^ accept;
      read_slot <= read_slot ^ pop;
      entry_count <= count_next;
      ready_q <= count_next != 2'd2;
    end
  end

  assign head_valid = entry_count != 2'd0;
  assign beat_data = entry_data[read_slot];
  assign head_user = entry_user[read_slot];
  assign head_last = entry_last[read_slot];
  assign head_strip = head_user[1:0];
  assign head_sof = head_user[2];
  assign head_eye = head_user[3];

  // Credits
  //
  // The replay follows a slice reset, so every credit is back even when a beat
  // was lost in the power cycle.
  logic [3:0][3:0] credit_count;
  logic [3:0]      credit_avail;

  always_ff @(posedge clk) begin
    if (!rst_n || seq_flush || seq_replay) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        credit_count[slice] <= 4'(SLICE_CREDITS);
      end
      credit_avail <= 4'b1111;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [3:0] count;
        count = credit_count[slice] - 4'(dist_load[slice]) + 4'(slice_credit[slice]);
        // a return still in flight at a flush must not lift the count past 8
        if (count > 4'(SLICE_CREDITS)) begin
          count = 4'(SLICE_CREDITS);
        end
        credit_count[slice] <= count;
        credit_avail[slice] <= count != 4'd0;
      end
    end
  end

  // Configuration and descriptor beats

  logic [3:0] config_pending;
  logic [3:0] desc_pending;
  logic [3:0] config_go;
  logic [3:0] desc_go;
  logic       control_busy;
  logic       control_open;
  logic       replay_busy;

  // Set-up beats of a frame not yet admitted are held while seq_admit is low,
  // because the slices may be off. The replay drops them and they go out again.
  assign control_busy = (|config_pending) || (|desc_pending);
  assign control_open = (seq_admit || in_frame || replay_busy) && !seq_flush;
  assign config_go = config_pending & credit_avail & {4{control_open}};
  assign desc_go = desc_pending & ~config_pending & credit_avail & {4{control_open}};
  assign config_live = replay_busy;

  // Row schedule
  //
  // Input row v of tile row t carries the coarse row three ahead of line v for
  // every column whose rate r in row A divides v. From line 61, 58 or 52 on
  // (full, half, quarter) that row lies in tile row t + 1, so it takes the rate
  // in row B and is sent only if that tile row exists.

  logic [3:0][15:0] column_send;
  logic [3:0][15:0] column_rate_lsb;
  logic [3:0][15:0] column_rate_msb;
  logic [63:0] full_a;
  logic [63:0] own_line;
  logic [63:0] crosses;
  logic        line_even;
  logic        line_fourth;

  // rate codes are 0 (full), 1 (half) or 2 (quarter) here
  assign line_even = !row_line[0];
  assign line_fourth = row_line[1:0] == 2'd0;
  assign full_a = ~(row_a_rate_lsb | row_a_rate_msb);
  assign own_line = full_a | (row_a_rate_lsb & {64{line_even}}) | (row_a_rate_msb & {64{line_fourth}});
  assign crosses = (full_a & {64{row_line >= 6'd61}})
                   | (row_a_rate_lsb & {64{row_line >= 6'd58}})
                   | (row_a_rate_msb & {64{row_line >= 6'd52}});

  always_ff @(posedge clk) begin
    if (state == SCHEDULE) begin
      column_send <= own_line & (~crosses | {64{row_b_exists}});
      column_rate_lsb <= (crosses & row_b_rate_lsb) | (~crosses & row_a_rate_lsb);
      column_rate_msb <= (crosses & row_b_rate_msb) | (~crosses & row_a_rate_msb);
    end
  end

  // Strip walkers

  logic [3:0]      strip_valid;
  logic [3:0][3:0] strip_column;
  logic [3:0][2:0] strip_beat;
  logic [3:0][1:0] strip_rate;
  logic [3:0]      beat_last;
  logic [3:0]      halo_west;
  logic [3:0]      halo_east;
  logic [3:0]      next_valid;
  logic [3:0][3:0] next_column;
  logic [3:0][1:0] next_rate;
  logic [3:0]      strip_final;
  logic [3:0][3:0] strip_need;

  function automatic logic [4:0] lowest_set(input logic [15:0] bits);
    lowest_set = 5'd0;
    for (int index = 15; index >= 0; index--) begin
      if (bits[index]) begin
        lowest_set = {1'b1, 4'(index)};
      end
    end
  endfunction

  // next sending column after the current one
  always_ff @(posedge clk) begin
    for (int strip = 0; strip < SLICES; strip++) begin
      logic [15:0] later;
      logic [4:0]  found;
      later = column_send[strip] & ~((16'd2 << strip_column[strip]) - 16'd1);
      found = lowest_set(later);
      next_valid[strip] <= found[4];
      next_column[strip] <= found[3:0];
      next_rate[strip] <= {column_rate_msb[strip][found[3:0]], column_rate_lsb[strip][found[3:0]]};
    end
  end

  assign strip_final = beat_last & ~next_valid;

  // own slice, and the neighbour that takes a halo copy
  always_comb begin
    for (int strip = 0; strip < SLICES; strip++) begin
      logic [4:0] own;
      own = 5'd1 << strip;
      strip_need[strip] = own[3:0];
      if (halo_west[strip]) begin
        strip_need[strip] = strip_need[strip] | (own[3:0] << 1);
      end
      if (halo_east[strip]) begin
        strip_need[strip] = strip_need[strip] | own[4:1];
      end
    end
  end

  // Head beat decisions

  logic       frame_beat;
  logic       credit_ok;
  logic       dispatch;
  logic       admit;
  logic       discard_full;
  logic       discard_stray;
  logic [3:0] dispatch_strip;
  logic       row_complete;
  logic       row_done;

  assign credit_ok = &(credit_avail | ~strip_need[head_strip]);
  assign frame_beat = (state == ACTIVE) || (state == READY && head_sof && seq_admit);
  assign dispatch = head_valid && frame_beat && strip_valid[head_strip] && credit_ok
                    && !control_busy && !seq_flush;
  assign admit = dispatch && (state == READY);
  // a beat that meets an exhausted row belongs to the next one and waits
  assign discard_full = head_valid && (state == ACTIVE) && (|strip_valid) && !strip_valid[head_strip]
                        && !seq_flush;
  assign discard_stray = head_valid && !in_frame && !head_sof && !seq_flush;
  assign pop = dispatch || discard_full || discard_stray;
  assign dispatch_strip = {4{dispatch}} & (4'b0001 << head_strip);

  // every strip has its count once this beat is gone
  assign row_complete = &(~strip_valid | (dispatch_strip & strip_final));
  assign row_done = (state == ACTIVE) && row_complete;

  assign prep_start = (state == IDLE) && expected_armed && seq_admit && !replay_busy && !seq_replay
                      && !seq_flush;
  assign tile_advance = (state == ADVANCE);
  assign frame_start = admit;

  // Walker updates
  always_ff @(posedge clk) begin
    for (int strip = 0; strip < SLICES; strip++) begin
      if (state == FIRST) begin
        logic [4:0] found;
        found = lowest_set(column_send[strip]);
        strip_column[strip] <= found[3:0];
        strip_rate[strip] <= {column_rate_msb[strip][found[3:0]], column_rate_lsb[strip][found[3:0]]};
        strip_beat[strip] <= 3'd0;
        beat_last[strip] <= 1'b0;
        halo_west[strip] <= 1'b0;
        halo_east[strip] <= found[4] && found[3:0] == 4'd0;
      end else if (dispatch_strip[strip]) begin
        halo_east[strip] <= 1'b0;
        if (beat_last[strip]) begin
          strip_column[strip] <= next_column[strip];
          strip_rate[strip] <= next_rate[strip];
          strip_beat[strip] <= 3'd0;
          beat_last[strip] <= 1'b0;
          halo_west[strip] <= 1'b0;
        end else begin
          logic penultimate;
          case (strip_rate[strip])
            RATE_FULL: penultimate = strip_beat[strip] == 3'd6;
            RATE_HALF: penultimate = strip_beat[strip] == 3'd2;
            default: penultimate = strip_beat[strip] == 3'd0;
          endcase
          strip_beat[strip] <= strip_beat[strip] + 3'd1;
          beat_last[strip] <= penultimate;
          halo_west[strip] <= penultimate && strip_column[strip] == 4'd15;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_valid <= 4'b0000;
    end else if (state == FIRST) begin
      for (int strip = 0; strip < SLICES; strip++) begin
        strip_valid[strip] <= |column_send[strip];
      end
    end else begin
      strip_valid <= strip_valid & ~(dispatch_strip & strip_final);
    end
  end

  // Frame and row sequence

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      in_frame <= 1'b0;
      row_line <= 6'd61;
      config_pending <= 4'b0000;
      desc_pending <= 4'b0000;
      replay_busy <= 1'b0;
    end else if (seq_flush) begin
      state <= IDLE;
      in_frame <= 1'b0;
      config_pending <= 4'b0000;
      desc_pending <= 4'b0000;
      replay_busy <= 1'b0;
    end else begin
      config_pending <= config_pending & ~config_go;
      desc_pending <= desc_pending & ~desc_go;

      if (replay_busy && config_pending == 4'b0000) begin
        replay_busy <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (prep_start) begin
            config_pending <= 4'b1111;
            row_line <= 6'd61;
            state <= PREP_CONFIG;
          end
        end
        PREP_CONFIG: begin
          if (desc_ready) begin
            desc_pending <= 4'b1111;
            state <= PREP_DESC;
          end
        end
        PREP_DESC: begin
          if (!control_busy) begin
            state <= SCHEDULE;
          end
        end
        SCHEDULE: begin
          state <= FIRST;
        end
        FIRST: begin
          state <= in_frame ? ACTIVE : READY;
        end
        READY: begin
          if (admit) begin
            in_frame <= 1'b1;
            state <= ACTIVE;
          end
        end
        ACTIVE: begin
          if (row_done) begin
            row_line <= row_line + 6'd1;
            if (row_line == 6'd63) begin
              if (row_b_exists) begin
                state <= ADVANCE;
              end else begin
                in_frame <= 1'b0;
                state <= IDLE;
              end
            end else if (row_line == 6'd47 && row_b_exists) begin
              state <= DESC_WAIT;
            end else begin
              state <= SCHEDULE;
            end
          end
        end
        ADVANCE: begin
          state <= SCHEDULE;
        end
        DESC_WAIT: begin
          if (desc_ready) begin
            desc_pending <= 4'b1111;
            state <= DESC_SEND;
          end
        end
        DESC_SEND: begin
          if (!control_busy) begin
            state <= SCHEDULE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // The power cycle reset the slices, so a frame prepared before it, or
      // still being prepared, is prepared again once the replay is done. No
      // frame input is in progress here, as the sequencer drains or aborts first.
      if (seq_replay) begin
        config_pending <= 4'b1111;
        desc_pending <= 4'b0000;
        replay_busy <= 1'b1;
        state <= IDLE;
      end
    end
  end

  // Status pulses

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_error_pulse <= 1'b0;
      stray_beat_pulse <= 1'b0;
      frame_admit <= 1'b0;
      replay_done <= 1'b0;
    end else begin
      input_error_pulse <= discard_full
                           || (dispatch && head_last != row_complete)
                           || (admit && head_eye != expected_eye);
      stray_beat_pulse <= discard_stray;
      frame_admit <= admit;
      replay_done <= !seq_flush && !seq_replay && replay_busy && config_pending == 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      frame_eye <= expected_eye;
      frame_height <= band_frame_height;
    end
  end

  assign input_active = in_frame;

  // Steering into the transport registers

  logic [3:0]      from_west;
  logic [3:0]      from_east;
  logic [3:0][3:0] west_column;
  logic [3:0][3:0] east_column;
  logic [3:0][1:0] west_rate;
  logic [3:0][1:0] east_rate;
  logic [3:0]      west_last;
  logic [3:0]      east_last;

  // slice s takes west halo beats from strip s - 1 and east halo beats from strip s + 1
  assign from_west = {dispatch_strip[2:0] & halo_west[2:0], 1'b0};
  assign from_east = {1'b0, dispatch_strip[3:1] & halo_east[3:1]};
  assign west_column = {strip_column[2:0], 4'd0};
  assign east_column = {4'd0, strip_column[3:1]};
  assign west_rate = {strip_rate[2:0], 2'd0};
  assign east_rate = {2'd0, strip_rate[3:1]};
  assign west_last = {beat_last[2:0], 1'b0};
  assign east_last = {1'b0, beat_last[3:1]};

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      dist_load[slice] = dispatch_strip[slice] || from_west[slice] || from_east[slice]
                         || config_go[slice] || desc_go[slice];
      dist_kind[3*slice +: 3] = KIND_PIXEL;
      dist_col[4*slice +: 4] = strip_column[slice];
      dist_rate[2*slice +: 2] = strip_rate[slice];
      dist_last[slice] = beat_last[slice];
      if (from_west[slice]) begin
        dist_kind[3*slice +: 3] = KIND_HALO_WEST;
        dist_col[4*slice +: 4] = west_column[slice];
        dist_rate[2*slice +: 2] = west_rate[slice];
        dist_last[slice] = west_last[slice];
      end else if (from_east[slice]) begin
        dist_kind[3*slice +: 3] = KIND_HALO_EAST;
        dist_col[4*slice +: 4] = east_column[slice];
        dist_rate[2*slice +: 2] = east_rate[slice];
        dist_last[slice] = east_last[slice];
      end else if (config_pending[slice]) begin
        dist_kind[3*slice +: 3] = KIND_CONFIG;
      end else if (desc_pending[slice]) begin
        dist_kind[3*slice +: 3] = KIND_DESCRIPTOR;
      end
    end
  end

  assign dist_select_config = config_pending;
  assign dist_select_desc = desc_pending & ~config_pending;
  assign dist_data_enable = {4{head_valid}} | config_pending | desc_pending;

endmodule
