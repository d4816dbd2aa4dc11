// Rail sequencer for the slices on VDD_SW. It walks the power states of the
// interface (off, fall wait, rise wait, starting, on, draining), drives the
// clamps, slice resets, slice clock enables and rail_off_req, and runs the
// start-up steps of state 3 from a cycle counter. Losing rail_good in a powered
// state, or a drain that times out, aborts at once from the synchronised input.
module fru_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        fov_enable,
  input  logic [23:0] drain_timeout,
  input  logic        rail_good,
  input  logic        frame_active,
  input  logic [3:0]  slice_idle,
  input  logic        replay_done,

  output logic [2:0]  power_state,
  output logic        rail_off_req,
  output logic        clamp_n,
  output logic [3:0]  slice_rst_n,
  output logic [3:0]  slice_clock_enable,
  output logic        slice_run,
  output logic        seq_admit,
  output logic        seq_flush,
  output logic        return_flush,
  output logic        seq_replay,
  output logic        abort_pulse
);

  localparam logic [2:0] STATE_OFF = 3'd0;
  localparam logic [2:0] STATE_FALL_WAIT = 3'd1;
  localparam logic [2:0] STATE_RISE_WAIT = 3'd2;
  localparam logic [2:0] STATE_STARTING = 3'd3;
  localparam logic [2:0] STATE_ON = 3'd4;
  localparam logic [2:0] STATE_DRAINING = 3'd5;

  // Start-up steps, counted from the entry into state 3. The slice resets and
  // clock enables both reach the slices through per-slice copies, a cycle after
  // their hold registers, so the slice pins see 16 clocked cycles of reset.
  localparam logic [4:0] STEP_RESET_RELEASE = 5'd16;
  localparam logic [4:0] STEP_CLAMP_RELEASE = 5'd18;
  localparam logic [4:0] STEP_FLUSH = 5'd20;
  localparam logic [4:0] STEP_REPLAY = 5'd21;
  localparam logic [4:0] STEP_REPLAY_WAIT = 5'd22;

  localparam logic [5:0] OFF_SETTLE = 6'd32;

  logic rail_good_sync;

  // Not reset, so that a rail still on after a core reset is never taken as off
  fru_sync u_rail_good_sync (
    .clk(clk),
    .rst_n(1'b1),
    .async_in(rail_good),
    .sync_out(rail_good_sync)
  );

  logic [2:0]  state;
  logic [4:0]  step;
  logic        startup_done;
  logic [23:0] drain_count;
  logic        drain_expired;
  logic        clamp_hold_n;
  logic        slice_reset_hold_n;
  logic        clock_enable_hold;

  logic powered;
  logic drained;
  logic abort;
  logic power_down;
  logic startup_active;
  logic [5:0] off_age;
  logic off_settled;
  logic rail_off_hold;

  // The idle flags come from the return registers beside the slices, up to 1 mm
  // away, so they take one more register here before the drain decision. The
  // frame stays active until its last line is written, which covers the delay.
  logic [3:0] slice_idle_west;

  always_ff @(posedge clk) begin
    slice_idle_west <= slice_idle;
  end

  assign powered = (state == STATE_STARTING) | (state == STATE_ON) | (state == STATE_DRAINING);
  assign drained = ~frame_active & (&slice_idle_west) & startup_done;
  assign abort = powered & (~rail_good_sync | (state == STATE_DRAINING & drain_expired & ~drained));
  assign power_down = (state == STATE_DRAINING) & drained & ~abort;
  assign startup_active = ((state == STATE_STARTING) | (state == STATE_DRAINING)) & ~startup_done;

  // Power state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_OFF;
    end else if (abort || power_down) begin
      state <= STATE_OFF;
    end else begin
      case (state)
        STATE_OFF: begin
          if (fov_enable) begin
            state <= STATE_FALL_WAIT;
          end
        end
        STATE_FALL_WAIT: begin
          if (!fov_enable) begin
            state <= STATE_OFF;
          end else if (off_settled && !rail_good_sync) begin
            state <= STATE_RISE_WAIT;
          end
        end
        STATE_RISE_WAIT: begin
          if (!fov_enable) begin
            state <= STATE_OFF;
          end else if (rail_good_sync) begin
            state <= STATE_STARTING;
          end
        end
        STATE_STARTING: begin
          if (!fov_enable) begin
            state <= STATE_DRAINING;
          end else if (startup_done) begin
            state <= STATE_ON;
          end
        end
        STATE_ON: begin
          if (!fov_enable) begin
            state <= STATE_DRAINING;
          end
        end
        default: ;
      endcase
    end
  end

  // Fall wait. The synchroniser still holds samples taken before rail_off_req
  // rose, and a low that began before the rise may end before the PMIC switches
  // the rail off, so rail_good is looked at only once rail_off_req has been high
  // for OFF_SETTLE cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      off_age <= '0;
    end else if (!rail_off_hold) begin
      off_age <= '0;
    end else if (!off_settled) begin
      off_age <= off_age + 6'd1;
    end
  end

  assign off_settled = (off_age == OFF_SETTLE);

  // Start-up steps, which go on in state 5 when fov_enable falls during them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 5'd0;
      startup_done <= 1'b0;
    end else if (!powered || abort) begin
      step <= 5'd0;
      startup_done <= 1'b0;
    end else if (startup_active) begin
      if (step != STEP_REPLAY_WAIT) begin
        step <= step + 5'd1;
      end
      if (step == STEP_REPLAY_WAIT && replay_done) begin
        startup_done <= 1'b1;
      end
    end
  end

  // Drain time-out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= 24'd0;
      drain_expired <= 1'b0;
    end else if (state != STATE_DRAINING) begin
      drain_count <= 24'd0;
      drain_expired <= 1'b0;
    end else begin
      drain_count <= drain_count + 24'd1;
      drain_expired <= (drain_count >= drain_timeout);
    end
  end

  // Slice controls
  logic next_powered;

  // Scan shifts the sequencer's own flops, so test mode keeps the rail on
  assign rail_off_req = rail_off_hold & ~test_mode;

  assign next_powered = powered & ~abort & ~power_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rail_off_hold <= 1'b1;
      clamp_hold_n <= 1'b0;
      slice_reset_hold_n <= 1'b0;
      clock_enable_hold <= 1'b0;
      slice_run <= 1'b0;
      seq_admit <= 1'b0;
      seq_flush <= 1'b1;
      return_flush <= 1'b1;
      seq_replay <= 1'b0;
      abort_pulse <= 1'b0;
    end else begin
      rail_off_hold <= ~next_powered & ~(state == STATE_RISE_WAIT & fov_enable);
      clock_enable_hold <= next_powered | (state == STATE_RISE_WAIT & fov_enable & rail_good_sync);
      if (!next_powered) begin
        clamp_hold_n <= 1'b0;
        slice_reset_hold_n <= 1'b0;
        slice_run <= 1'b0;
      end else if (startup_active) begin
        if (step == STEP_RESET_RELEASE) begin
          slice_reset_hold_n <= 1'b1;
        end
        if (step == STEP_CLAMP_RELEASE) begin
          clamp_hold_n <= 1'b1;
        end
        if (step == STEP_FLUSH) begin
          slice_run <= 1'b1;
        end
      end
      seq_admit <= next_powered & ((state == STATE_ON & fov_enable) | (state == STATE_STARTING & fov_enable & startup_done));
      // A power-up after a drain restarts the slice returns alone, so the
      // input side keeps its eye order and its credits, which are all back
      seq_flush <= abort;
      return_flush <= abort | (next_powered & startup_active & step == STEP_FLUSH);
      seq_replay <= next_powered & startup_active & (step == STEP_REPLAY);
      abort_pulse <= abort;
    end
  end

  // Slice resets and clock enables, one register of each per slice, placed
  // beside the slice. Each copies its hold register with no logic between, so
  // the wire across the die has a cycle to itself. The clock gate takes its
  // clock a slice's insertion delay ahead of the top's registers, so its enable
  // has no time for that wire. The copies of both fall in the same cycle, and
  // the slice clock stops at that edge.
  logic [3:0] slice_reset_n;

  always_ff @(posedge clk) begin
    slice_reset_n <= {4{slice_reset_hold_n}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_clock_enable <= 4'h0;
    end else begin
      slice_clock_enable <= {4{clock_enable_hold}};
    end
  end

  // Test mode opens the clamps and releases the slice resets
  assign clamp_n = clamp_hold_n | test_mode;
  assign slice_rst_n = slice_reset_n | {4{test_mode}};
  assign power_state = state;

endmodule
