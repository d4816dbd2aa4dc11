// Output side bench with four behavioural slices, the output buffers and the display port
`timescale 1ps / 1ps

module tb_out;

  import fru_pkg::*;

  localparam int CORE_HALF_PS = 370;
  localparam int WORD_BITS = 8 * PIXEL_BITS;
  localparam int LINE_BEATS = 4096 / 8;
  localparam int SLICE_BEATS = 1024 / LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  bit   finished = 1'b0;

  initial begin
    forever #(CORE_HALF_PS) clk = ~clk;
  end

  // Sequencer stand-in
  logic clamp_n = 1'b0;
  logic flush = 1'b0;
  logic slice_run = 1'b0;

  // Input side stand-in
  logic       frame_admit = 1'b0;
  logic       frame_eye = 1'b0;
  logic [6:0] frame_height = 7'd1;

  logic [SLICES-1:0]                model_valid;
  logic [SLICE_OUT_BITS-1:0]        model_data [SLICES];
  logic [SLICES-1:0]                model_idle;
  logic [SLICES-1:0]                out_valid;
  logic [SLICES*SLICE_OUT_BITS-1:0] out_data;
  logic [SLICES-1:0]                idle;
  logic [SLICES-1:0]                slice_credit;
  logic [SLICES-1:0]                returned_idle;
  logic [SLICES-1:0]                line_grant;
  logic                             frame_done;
  logic                             display_busy;
  logic                             frame_active;
  logic [3:0]                       buffer_we;
  logic [4*8-1:0]                   buffer_waddr;
  logic [4*WORD_BITS-1:0]           buffer_wdata;
  logic [3:0]                       buffer_re;
  logic [7:0]                       buffer_raddr;
  logic [4*WORD_BITS-1:0]           buffer_rdata;
  logic [1:0]                       slot_full;
  logic [1:0]                       slot_eye;
  logic [1:0]                       slot_sof;
  logic [1:0]                       slot_last;
  logic                             slot_release;
  logic                             read_slot;
  logic                             disp_valid;
  logic                             disp_ready = 1'b0;
  logic [WORD_BITS-1:0]             disp_data;
  logic                             disp_sof;
  logic                             disp_eol;
  logic                             disp_eye;

  // Clamps
  for (genvar s = 0; s < SLICES; s++) begin : g_clamp
    assign out_valid[s] = model_valid[s] & clamp_n;
    assign out_data[s*SLICE_OUT_BITS +: SLICE_OUT_BITS] = model_data[s] & {SLICE_OUT_BITS{clamp_n}};
    assign idle[s] = model_idle[s] & clamp_n;
  end

  fru_merge u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .slice_out_valid(out_valid),
    .slice_out_data(out_data),
    .slice_idle(idle),
    .slice_in_credit(4'd0),
    .slice_credit(slice_credit),
    .returned_idle(returned_idle),
    .line_grant(line_grant),
    .flush(flush),
    .slice_run(slice_run),
    .frame_admit(frame_admit),
    .frame_eye(frame_eye),
    .frame_height(frame_height),
    .frame_done(frame_done),
    .display_busy(display_busy),
    .frame_active(frame_active),
    .buffer_we(buffer_we),
    .buffer_waddr(buffer_waddr),
    .buffer_wdata(buffer_wdata),
    .slot_full(slot_full),
    .slot_eye(slot_eye),
    .slot_sof(slot_sof),
    .slot_last(slot_last),
    .slot_release(slot_release),
    .read_slot(read_slot)
  );

  fru_outbuf u_outbuf (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(buffer_we),
    .write_addr(buffer_waddr),
    .write_data(buffer_wdata),
    .read_enable(buffer_re),
    .read_addr(buffer_raddr),
    .read_data(buffer_rdata)
  );

  fru_disp_tx u_disp_tx (
    .clk(clk),
    .rst_n(rst_n),
    .flush(flush),
    .slot_full(slot_full),
    .slot_eye(slot_eye),
    .slot_sof(slot_sof),
    .slot_last(slot_last),
    .slot_release(slot_release),
    .read_slot(read_slot),
    .read_enable(buffer_re),
    .read_addr(buffer_raddr),
    .read_data(buffer_rdata),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .disp_sof(disp_sof),
    .disp_eol(disp_eol),
    .disp_eye(disp_eye),
    .frame_done(frame_done),
    .display_busy(display_busy)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20) begin
      $display("tb_out: FAIL at %0t ps: %s", $time, text);
    end
  endtask

  function automatic logic [PIXEL_BITS-1:0] pixel(input int line, input int x);
    return {14'(line), 12'(x), 4'(line ^ x)};
  endfunction

  // Behavioural slices, each grant buying one line of 1024 pixels sent at random times
  int  slice_valid_percent = 100;
  int  lines_available = 0;
  int  next_slice_line [SLICES];
  bit  slices_alive = 1'b0;
  int  deferred_words = 0;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    int grants;
    int line;
    int beat;
    bit active;

    always @(posedge clk) begin
      model_valid[s] <= 1'b0;
      if (!slices_alive) begin
        grants = 0;
        active = 1'b0;
        line = next_slice_line[s];
      end else begin
        if (line_grant[s]) begin
          grants++;
          if (line + grants + int'(active) > lines_available) begin
            fail($sformatf("slice %0d granted a line of no admitted frame", s));
          end
          if (grants + int'(active) > 2) begin
            fail($sformatf("slice %0d granted more than two lines ahead", s));
          end
        end
        if (!active && grants > 0 && line < lines_available) begin
          active = 1'b1;
          beat = 0;
          grants--;
        end
        if (active && $urandom_range(0, 99) < slice_valid_percent) begin
          model_valid[s] <= 1'b1;
          for (int lane = 0; lane < LANES; lane++) begin
            model_data[s][PIXEL_BITS*lane +: PIXEL_BITS] <= pixel(line, 1024 * s + LANES * beat + lane);
          end
          beat++;
          if (beat == SLICE_BEATS) begin
            active = 1'b0;
            line++;
          end
        end
      end
      model_idle[s] <= ~active;
    end
  end

  // Expected display lines
  typedef struct {
    int line;
    bit eye;
    bit sof;
    bit last;
  } line_record_t;

  line_record_t expected [$];
  int  next_line_base = 0;
  int  frames_in_flight = 0;
  int  beat_index = 0;
  int  lines_out = 0;
  int  lines_completed = 0;
  int  beats_out = 0;
  bit  held = 1'b0;
  logic [WORD_BITS+2:0] held_value;

  task automatic admit(input bit eye, input int height);
    @(posedge clk);
    frame_admit <= 1'b1;
    frame_eye <= eye;
    frame_height <= 7'(height);
    for (int i = 0; i < 64 * height; i++) begin
      expected.push_back('{line: next_line_base + i, eye: eye, sof: i == 0, last: i == 64 * height - 1});
    end
    lines_available = next_line_base + 64 * height;
    next_line_base += 64 * height;
    frames_in_flight++;
    @(posedge clk);
    frame_admit <= 1'b0;
  endtask

  // Display checker. The frame end is reported in the clock after the frame's last beat.
  logic frame_end_due = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (frame_done !== frame_end_due) begin
        fail("frame end not reported in the clock after the last beat of the frame");
      end
      frame_end_due = 1'b0;
      if (held && !(disp_valid && {disp_sof, disp_eol, disp_eye, disp_data} == held_value)) begin
        fail("display beat changed while disp_ready was low");
      end
      if (disp_valid && disp_ready) begin
        if (expected.size() == 0) begin
          fail("display beat with no line expected");
        end else begin
          line_record_t record;
          logic [WORD_BITS-1:0] value;
          record = expected[0];
          for (int p = 0; p < 8; p++) begin
            value[PIXEL_BITS*p +: PIXEL_BITS] = pixel(record.line, 8 * beat_index + p);
          end
          if (disp_data !== value) begin
            fail($sformatf("line %0d beat %0d data", record.line, beat_index));
          end
          if (disp_sof !== (record.sof && beat_index == 0) || disp_eol !== (beat_index == LINE_BEATS - 1)
              || disp_eye !== record.eye) begin
            fail($sformatf("line %0d beat %0d flags sof %b eol %b eye %b", record.line, beat_index,
                           disp_sof, disp_eol, disp_eye));
          end
          frame_end_due = record.last && beat_index == LINE_BEATS - 1 && frames_in_flight > 0;
          beats_out++;
          beat_index++;
          if (beat_index == LINE_BEATS) begin
            beat_index = 0;
            lines_out++;
            void'(expected.pop_front());
            if (record.last && frames_in_flight > 0) begin
              frames_in_flight--;
            end
          end
        end
      end
      held = disp_valid && !disp_ready;
      held_value = {disp_sof, disp_eol, disp_eye, disp_data};
    end else begin
      held = 1'b0;
    end
  end

  // Structural checks, sampled mid-cycle
  int busy_cycles = 0;
  int quiet_cycles = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if ((buffer_we & buffer_re) != 4'd0) begin
        fail("buffer read and written in one cycle");
      end
      if (|u_merge.completes) begin
        lines_completed++;
      end
      if (u_merge.g_gather[1].g_second.held || u_merge.g_gather[3].g_second.held) begin
        deferred_words++;
      end
      if (frames_in_flight > 0 || expected.size() > 0) begin
        busy_cycles++;
        quiet_cycles = 0;
      end else begin
        quiet_cycles++;
        busy_cycles = 0;
      end
      if (busy_cycles > 3 && !frame_active) begin
        fail("frame_active low during a frame");
      end
      if (quiet_cycles > 3 && frame_active) begin
        fail("frame_active high with no frame");
      end
    end
  end

  // Display back-pressure (0 always ready, 1 random, 2 long stalls, 3 stopped)
  int ready_mode = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: disp_ready <= 1'b1;
      1: disp_ready <= $urandom_range(0, 1);
      3: disp_ready <= 1'b0;
      default: begin
        if ($urandom_range(0, 199) == 0) begin
          disp_ready <= ~disp_ready;
        end
      end
    endcase
  end

  // Slice power cycle as the sequencer drives it
  task automatic power_up();
    for (int s = 0; s < SLICES; s++) begin
      next_slice_line[s] = next_line_base;
      if (u_merge.beat_count[s] != '0) begin
        fail($sformatf("slice %0d has a beat from before the abort or reset in its word", s));
      end
    end
    @(posedge clk);
    clamp_n <= 1'b1;
    repeat (3) @(posedge clk);
    flush <= 1'b1;
    slice_run <= 1'b1;
    slices_alive = 1'b1;
    @(posedge clk);
    flush <= 1'b0;
  endtask

  task automatic abort();
    @(posedge clk);
    clamp_n <= 1'b0;
    flush <= 1'b1;
    slice_run <= 1'b0;
    @(negedge clk);
    #1;
    slices_alive = 1'b0;
    // Complete lines are sent, the rest of the frame is dropped
    while (expected.size() > lines_completed - lines_out) begin
      void'(expected.pop_back());
    end
    foreach (expected[i]) begin
      expected[i].last = 1'b0;
    end
    frames_in_flight = 0;
    @(posedge clk);
    flush <= 1'b0;
  endtask

  task automatic wait_frames_out(input int limit);
    int count;
    count = 0;
    while ((frames_in_flight > 0 || expected.size() > 0) && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (expected.size() > 0) begin
      fail($sformatf("%0d lines still expected", expected.size()));
      expected.delete();
      frames_in_flight = 0;
    end
  endtask

  task automatic wait_lines_completed(input int count);
    while (lines_completed < count) begin
      @(posedge clk);
    end
  endtask

  int start_cycle;
  int stop_cycle;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      next_slice_line[s] = 0;
    end
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    power_up();

    // Full speed, with every slice sending every cycle and no display stall
    admit(1'b0, 1);
    wait (beats_out == 1);
    start_cycle = cycle;
    wait_frames_out(100000);
    stop_cycle = cycle;
    $display("tb_out: full-speed frame: %0d beats in %0d cycles", 64 * LINE_BEATS, stop_cycle - start_cycle);
    if ((stop_cycle - start_cycle) * 100 > 64 * LINE_BEATS * 106) begin
      fail("full-speed frame below 94 percent of a beat a clock");
    end

    // Two frames back to back with random gaps and random back-pressure
    slice_valid_percent = 70;
    ready_mode = 1;
    admit(1'b1, 2);
    wait_lines_completed(lines_completed + 125);
    admit(1'b0, 1);
    wait_frames_out(400000);

    // Long display stalls
    ready_mode = 2;
    slice_valid_percent = 90;
    admit(1'b1, 1);
    wait_frames_out(400000);

    // Abort in the middle of a frame, then the next frame after power-up
    ready_mode = 1;
    slice_valid_percent = 80;
    admit(1'b0, 2);
    wait_lines_completed(lines_completed + 37);
    repeat ($urandom_range(0, 600)) @(posedge clk);
    abort();
    repeat (40) @(posedge clk);
    power_up();
    admit(1'b0, 1);
    wait_frames_out(300000);

    // Abort while the display waits for a line, with one slot written
    ready_mode = 0;
    slice_valid_percent = 30;
    admit(1'b1, 1);
    wait_lines_completed(lines_completed + 7);
    repeat ($urandom_range(0, 300)) @(posedge clk);
    $display("tb_out: abort with the display waiting and slots %b written", slot_full);
    abort();
    repeat (40) @(posedge clk);
    power_up();
    admit(1'b0, 1);
    wait_frames_out(300000);

    // Abort with the display stalled and both slots written
    ready_mode = 0;
    slice_valid_percent = 100;
    admit(1'b1, 1);
    wait_lines_completed(lines_completed + 10);
    ready_mode = 3;
    repeat (3000) @(posedge clk);
    $display("tb_out: abort with the display stopped and slots %b written", slot_full);
    abort();
    repeat (40) @(posedge clk);
    power_up();
    admit(1'b0, 1);
    repeat (500) @(posedge clk);
    ready_mode = 1;
    wait_frames_out(300000);

    // Abort with the last beats of a frame held in the display queue
    ready_mode = 0;
    begin
      int frame_end_beat;
      frame_end_beat = beats_out + 64 * LINE_BEATS - 3;
      admit(1'b1, 1);
      wait (beats_out == frame_end_beat);
    end
    ready_mode = 3;
    repeat (20) @(posedge clk);
    abort();
    repeat (40) @(posedge clk);
    power_up();
    admit(1'b0, 1);
    repeat (200) @(posedge clk);
    ready_mode = 1;
    wait_frames_out(300000);

    // Power cycle after a drain. The slices lose their grants, and the
    // restart of the returns gives them out again
    wait_frames_out(1000);
    repeat (20) @(posedge clk);
    clamp_n <= 1'b0;
    slice_run <= 1'b0;
    @(negedge clk);
    slices_alive = 1'b0;
    repeat (40) @(posedge clk);
    power_up();
    admit(1'b1, 1);
    wait_frames_out(300000);

    // Core reset in the middle of a frame
    admit(1'b0, 1);
    wait_lines_completed(lines_completed + 5);
    @(posedge clk);
    rst_n <= 1'b0;
    clamp_n <= 1'b0;
    slice_run <= 1'b0;
    @(negedge clk);
    slices_alive = 1'b0;
    expected.delete();
    frames_in_flight = 0;
    beat_index = 0;
    lines_completed = lines_out;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    power_up();
    admit(1'b0, 1);
    wait_frames_out(300000);

    $display("tb_out: %0d lines, %0d beats, %0d deferred words, %0d errors", lines_out, beats_out, deferred_words,
             errors);
    if (deferred_words == 0) begin
      fail("no write conflict between two slices of one buffer");
    end
    finished = 1'b1;
  end

endmodule
