// Rail sequencer bench
`timescale 1ps / 1ps

module tb_seq;

  localparam int CORE_HALF_PS = 370;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit   finished = 1'b0;

  initial begin
    while (!finished) #(CORE_HALF_PS) clk = ~clk;
  end

  logic        test_mode = 1'b0;
  logic        fov_enable = 1'b0;
  logic [23:0] drain_timeout = 24'd1000;
  logic        rail_good;
  logic        frame_active = 1'b0;
  logic [3:0]  slice_idle = 4'hF;
  logic        replay_done = 1'b0;
  logic [2:0]  power_state;
  logic        rail_off_req;
  logic        clamp_n;
  logic [3:0]  slice_rst_n;
  logic        slice_clock_enable;
  logic        slice_run;
  logic        seq_admit;
  logic        seq_flush;
  logic        return_flush;
  logic        seq_replay;
  logic        abort_pulse;

  fru_seq dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .fov_enable(fov_enable),
    .drain_timeout(drain_timeout),
    .rail_good(rail_good),
    .frame_active(frame_active),
    .slice_idle(slice_idle),
    .replay_done(replay_done),
    .power_state(power_state),
    .rail_off_req(rail_off_req),
    .clamp_n(clamp_n),
    .slice_rst_n(slice_rst_n),
    .slice_clock_enable(slice_clock_enable),
    .slice_run(slice_run),
    .seq_admit(seq_admit),
    .seq_flush(seq_flush),
    .return_flush(return_flush),
    .seq_replay(seq_replay),
    .abort_pulse(abort_pulse)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("tb_seq: FAIL at %0t ps: %s", $time, text);
  endtask

  // Supply model, following rail_off_req after a delay
  logic rail_on = 1'b1;
  int   off_delay_ps = 30000;
  int   on_delay_ps = 20000;

  initial begin
    forever begin
      if (rail_on && rail_off_req) begin
        #(off_delay_ps);
        if (rail_off_req) begin
          rail_on = 1'b0;
        end
      end else if (!rail_on && !rail_off_req) begin
        #(on_delay_ps);
        if (!rail_off_req) begin
          rail_on = 1'b1;
        end
      end else begin
        @(rail_off_req);
      end
    end
  end

  assign rail_good = rail_on;

  // Configuration replay answered a few cycles later
  always @(posedge clk) begin
    if (seq_replay) begin
      fork
        begin
          repeat ($urandom_range(2, 9)) @(posedge clk);
          replay_done <= 1'b1;
          @(posedge clk);
          replay_done <= 1'b0;
        end
      join_none
    end
  end

  // Cycle-by-cycle checks
  int cycle = 0;
  int rail_low_cycles = 0;
  int abort_count = 0;
  int flush_count = 0;
  logic last_rail_off_req = 1'b1;
  logic rail_seen_low = 1'b0;
  logic last_clamp_n = 1'b0;
  logic last_slice_rst_n = 1'b0;
  logic last_abort_pulse = 1'b0;
  logic last_clock_enable = 1'b0;
  int clock_on_cycle = 0;
  int reset_release_cycle = 0;
  int clamp_release_cycle = 0;
  int flush_cycle = 0;
  int replay_cycle = 0;
  int replay_done_cycle = 0;
  int powerups = 0;
  int reset_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rail_low_cycles <= rail_good ? 0 : rail_low_cycles + 1;
    if (rst_n && !test_mode) begin
      if (clamp_n && !(power_state inside {3'd3, 3'd4, 3'd5})) begin
        fail($sformatf("clamps open in state %0d", power_state));
      end
      if (slice_rst_n != 4'h0 && slice_rst_n != 4'hF) begin
        fail($sformatf("slice resets differ (%b)", slice_rst_n));
      end
      if (slice_rst_n != 4'hF && clamp_n) begin
        fail("clamps open while the slices are in reset");
      end
      // The slice resets fall no later than the clock stop
      if (slice_rst_n != 4'h0 && !slice_clock_enable && !last_clock_enable) begin
        fail("slices out of reset with their clocks stopped");
      end
      if (!rail_off_req && !(power_state inside {3'd2, 3'd3, 3'd4, 3'd5})) begin
        fail($sformatf("rail_off_req low in state %0d", power_state));
      end
      if (seq_admit && power_state != 3'd4) begin
        fail($sformatf("frames admitted in state %0d", power_state));
      end
      if (slice_run && !clamp_n) begin
        fail("line grants while clamped");
      end
      if (clamp_n && rail_low_cycles >= 4) begin
        fail("clamps still open four cycles after rail_good fell");
      end

      // Power-up order
      if (last_rail_off_req && !rail_off_req && !rail_seen_low) begin
        fail($sformatf("rail_off_req dropped before rail_good was seen low (state %0d, low for %0d)",
                       power_state, rail_low_cycles));
      end
      if (slice_clock_enable && !last_clock_enable) begin
        clock_on_cycle <= cycle;
      end
      if (slice_rst_n == 4'hF && !last_slice_rst_n) begin
        reset_release_cycle <= cycle;
        if (cycle - clock_on_cycle < 17) begin
          fail($sformatf("slice reset held for %0d clocked cycles", cycle - clock_on_cycle));
        end
      end
      if (clamp_n && !last_clamp_n) begin
        powerups <= powerups + 1;
        clamp_release_cycle <= cycle;
        if (slice_rst_n != 4'hF || reset_release_cycle >= cycle) begin
          fail("clamps released before the slice reset");
        end
      end
      if (return_flush) begin
        flush_count <= flush_count + 1;
        flush_cycle <= cycle;
      end
      if (seq_flush && !abort_pulse && cycle - reset_cycle > 2) begin
        fail("input side flushed without an abort");
      end
      if (seq_replay) begin
        replay_cycle <= cycle;
        if (!clamp_n || flush_cycle <= clamp_release_cycle) begin
          fail("configuration replay before the clamps opened and the credits were reloaded");
        end
      end
      if (replay_done) begin
        replay_done_cycle <= cycle;
      end
      if (seq_admit && power_state == 3'd4 && replay_done_cycle <= replay_cycle) begin
        fail("frames admitted before the replay finished");
      end
      if (abort_pulse) begin
        abort_count <= abort_count + 1;
        if (!seq_flush || !return_flush) begin
          fail("abort without a flush");
        end
        if (clamp_n || !rail_off_req || power_state != 3'd0) begin
          fail("abort left a slice control on");
        end
      end
      // The per-slice copies stop the clocks and reset the slices a cycle later
      if (last_abort_pulse && slice_rst_n != 4'h0) begin
        fail("slices out of reset a cycle after an abort");
      end
      if (last_abort_pulse && slice_clock_enable) begin
        fail("slice clocks running a cycle after an abort");
      end
    end
    if (!rst_n) begin
      reset_cycle <= cycle;
    end
    last_rail_off_req <= rail_off_req;
    rail_seen_low <= rail_off_req & (rail_seen_low | (rail_low_cycles >= 2));
    last_clamp_n <= clamp_n;
    last_slice_rst_n <= slice_rst_n == 4'hF;
    last_abort_pulse <= abort_pulse;
    last_clock_enable <= slice_clock_enable;
  end

  task automatic wait_state(input logic [2:0] state, input int limit);
    int count;
    count = 0;
    while (power_state != state && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (power_state != state) begin
      fail($sformatf("state %0d not reached, still %0d", state, power_state));
    end
  endtask

  task automatic expect_state_for(input logic [2:0] state, input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (power_state != state) begin
        fail($sformatf("left state %0d for %0d", state, power_state));
        break;
      end
    end
  endtask

  task automatic power_up();
    fov_enable <= 1'b1;
    wait_state(3'd4, 2000);
  endtask

  task automatic expect_abort(input int limit);
    int aborts;
    int count;
    aborts = abort_count;
    count = 0;
    while (abort_count == aborts && count < limit) begin
      @(posedge clk);
      count++;
    end
    @(posedge clk);
    if (abort_count != aborts + 1) begin
      fail("no abort");
    end
  endtask

  task automatic rail_loss_in(input logic [2:0] state, input int extra_cycles);
    fov_enable <= 1'b1;
    wait_state(state, 2000);
    repeat (extra_cycles) @(posedge clk);
    #($urandom_range(1, 2 * CORE_HALF_PS - 1));
    rail_on = 1'b0;
    expect_abort(6);
  endtask

  initial begin
    #(5000);
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (power_state != 3'd0 || !rail_off_req || clamp_n || slice_rst_n != 4'h0) begin
      fail("reset state");
    end

    // Power-up from reset, with the rail still on
    power_up();

    // Drain waits for the frame and for idle slices
    frame_active <= 1'b1;
    repeat (20) @(posedge clk);
    fov_enable <= 1'b0;
    wait_state(3'd5, 10);
    expect_state_for(3'd5, 300);
    frame_active <= 1'b0;
    slice_idle <= 4'b1011;
    expect_state_for(3'd5, 50);
    slice_idle <= 4'hF;
    wait_state(3'd0, 10);
    if (abort_count != 0) begin
      fail("drain aborted");
    end

    // Quick off-on request while the rail is still falling
    off_delay_ps = 60000;
    fov_enable <= 1'b1;
    wait_state(3'd1, 10);
    expect_state_for(3'd1, 40);
    wait_state(3'd4, 2000);
    off_delay_ps = 30000;

    // Drain time-out
    drain_timeout <= 24'd100;
    frame_active <= 1'b1;
    fov_enable <= 1'b0;
    wait_state(3'd5, 10);
    begin
      int drain_start;
      drain_start = cycle;
      expect_state_for(3'd5, 99);
      expect_abort(10);
      if (cycle - drain_start > 104) begin
        fail($sformatf("drain time-out of 100 took %0d cycles", cycle - drain_start));
      end
    end
    frame_active <= 1'b0;
    drain_timeout <= 24'd1000;

    // Rail loss in states 3, 4 and 5, and at every start-up step
    for (int step = 0; step < 28; step++) begin
      rail_loss_in(3'd3, step);
    end
    rail_loss_in(3'd4, 5);
    fov_enable <= 1'b1;
    wait_state(3'd4, 2000);
    frame_active <= 1'b1;
    fov_enable <= 1'b0;
    wait_state(3'd5, 10);
    repeat (30) @(posedge clk);
    #(200);
    rail_on = 1'b0;
    expect_abort(6);
    frame_active <= 1'b0;

    // fov_enable falls during start-up, which completes before the drain
    fov_enable <= 1'b1;
    wait_state(3'd3, 2000);
    repeat (5) @(posedge clk);
    fov_enable <= 1'b0;
    wait_state(3'd5, 10);
    wait_state(3'd0, 200);
    if (flush_cycle < clamp_release_cycle) begin
      fail("start-up cut short by the drain");
    end

    // Up again for the core reset
    fov_enable <= 1'b1;
    wait_state(3'd4, 2000);

    // Core reset while on
    repeat (10) @(posedge clk);
    rst_n <= 1'b0;
    fov_enable <= 1'b0;
    repeat (3) @(posedge clk);
    if (power_state != 3'd0 || !rail_off_req || clamp_n || slice_clock_enable || slice_rst_n != 4'h0) begin
      fail("core reset left the slices powered");
    end
    rst_n <= 1'b1;
    power_up();

    // Test mode opens the clamps and releases the slice resets
    fov_enable <= 1'b0;
    wait_state(3'd0, 100);
    test_mode <= 1'b1;
    @(posedge clk);
    #(100);
    if (!clamp_n || slice_rst_n != 4'hF) begin
      fail("test mode left the slices clamped or in reset");
    end
    test_mode <= 1'b0;
    @(posedge clk);
    #(100);
    if (clamp_n || slice_rst_n != 4'h0) begin
      fail("test mode remained after it fell");
    end

    $display("tb_seq: %0d power-ups, %0d aborts, %0d flushes, %0d errors", powerups, abort_count, flush_count,
             errors);
    finished = 1'b1;
  end

endmodule
