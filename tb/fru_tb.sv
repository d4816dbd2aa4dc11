// Self-checking top-level testbench of the reconstruction unit
module fru_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fru_model_pkg::*;
  import fru_tb_pkg::*;

  // Registers
  localparam bit [9:0] ADDR_ID       = 10'h000;
  localparam bit [9:0] ADDR_CTRL     = 10'h001;
  localparam bit [9:0] ADDR_STATUS   = 10'h002;
  localparam bit [9:0] ADDR_FRAME    = 10'h003;
  localparam bit [9:0] ADDR_BAND     = 10'h004;
  localparam bit [9:0] ADDR_GAZE0    = 10'h005;
  localparam bit [9:0] ADDR_GAZE1    = 10'h006;
  localparam bit [9:0] ADDR_START    = 10'h007;
  localparam bit [9:0] ADDR_COEF0    = 10'h008;
  localparam bit [9:0] ADDR_MAP_PTR  = 10'h00C;
  localparam bit [9:0] ADDR_MAP_DATA = 10'h00D;
  localparam bit [9:0] ADDR_FLAGS    = 10'h00E;
  localparam bit [9:0] ADDR_DRAIN    = 10'h00F;

  localparam bit [31:0] ID_VALUE = 32'h4652_5501;
  localparam bit [31:0] FLAG_ABORTED = 32'h1;
  localparam bit [31:0] FLAG_INPUT_ERROR = 32'h2;
  localparam bit [31:0] FLAG_STRAY_BEAT = 32'h4;

  localparam int STATE_OFF = 0;
  localparam int STATE_ON = 4;

  // Shortest reset that the interface allows
  localparam real RESET_NS = 40.0;
  localparam real REG_PERIOD_NS = 5.0;
  localparam int THROUGHPUT_GOAL = 6214;

  // Ports
  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         fab_tvalid;
  logic         fab_tready;
  logic [255:0] fab_tdata;
  logic [3:0]   fab_tuser;
  logic         fab_tlast;
  logic         disp_valid;
  logic         disp_ready;
  logic [239:0] disp_data;
  logic         disp_sof;
  logic         disp_eol;
  logic         disp_eye;
  logic         reg_req;
  logic         reg_we;
  logic [9:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         rail_off_req;
  logic         rail_good;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  fru_top dut (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .fab_tvalid   (fab_tvalid),
    .fab_tready   (fab_tready),
    .fab_tdata    (fab_tdata),
    .fab_tuser    (fab_tuser),
    .fab_tlast    (fab_tlast),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .disp_data    (disp_data),
    .disp_sof     (disp_sof),
    .disp_eol     (disp_eol),
    .disp_eye     (disp_eye),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .rail_off_req (rail_off_req),
    .rail_good    (rail_good),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  logic checks_enabled;

  fru_tb_checker port_checker (
    .clk_core     (clk_core),
    .clk_reg      (clk_reg),
    .rst_core_n   (rst_core_n),
    .rst_reg_n    (rst_reg_n),
    .enable       (checks_enabled),
    .fab_tvalid   (fab_tvalid),
    .fab_tready   (fab_tready),
    .disp_valid   (disp_valid),
    .disp_ready   (disp_ready),
    .disp_data    (disp_data),
    .disp_sof     (disp_sof),
    .disp_eol     (disp_eol),
    .disp_eye     (disp_eye),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .rail_off_req (rail_off_req),
    .rail_good    (rail_good)
  );

  // Run settings
  string     test_name;
  int        seed;
  real       core_period_ns;
  fru_random test_random;
  fru_random fabric_random;
  fru_random display_random;
  fru_random traffic_random;

  longint    cycle;
  longint    progress_cycle;
  longint    display_cycle;
  int        frame_count;

  initial begin
    cycle = 0;
    progress_cycle = 0;
    display_cycle = 0;
    frame_count = 0;
    checks_enabled = 1'b0;
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  // The functional sign-off modes take the scan inputs as false paths, which holds only
  // while scan_en and test_mode stay low in functional operation
  always @(posedge clk_core) begin
    if (scan_en !== 1'b0 || test_mode !== 1'b0) begin
      bench_fail("scan_en or test_mode is not 0 in a functional run");
    end
  end

  // PMIC: rail_good follows rail_off_req after a delay, or drops at once on a fault
  real rail_fall_ns;
  real rail_rise_ns;
  bit  rail_fault;

  task automatic run_pmic();
    int  elapsed;
    bit  target;
    elapsed = 0;
    forever begin
      #1.0;
      target = rail_off_req === 1'b0 && !rail_fault;
      if (rail_fault) begin
        rail_good = 1'b0;
        elapsed = 0;
      end else if (target == rail_good) begin
        elapsed = 0;
      end else begin
        elapsed++;
        if (real'(elapsed) >= (target ? rail_rise_ns : rail_fall_ns)) begin
          rail_good = target;
          elapsed = 0;
        end
      end
    end
  endtask

  // Register port host

  bit        reg_busy;
  bit        reg_cancelled;
  realtime   reg_ack_time;
  int        reg_accesses;
  bit [31:0] reg_shadow[16];

  initial begin
    reg_busy = 1'b0;
    reg_cancelled = 1'b0;
    reg_accesses = 0;
    reg_ack_time = 0.0;
  end

  // The host shares rst_reg_n with the port, so its request falls with it
  always @(negedge rst_reg_n) begin
    if (reg_busy) begin
      reg_req = 1'b0;
      reg_cancelled = 1'b1;
    end
  end

  // One process performs the accesses in the order they were asked for, so
  // that the handshake is not copied into each caller and a busy caller
  // cannot starve another
  bit        host_writes[$];
  bit [9:0]  host_addresses[$];
  bit [31:0] host_data[$];
  bit [31:0] host_read_data;
  bit        host_cancelled;
  int        host_requests;
  int        host_done;
  event      host_asked;
  event      host_answered;

  initial begin
    host_requests = 0;
    host_done = 0;
  end

  task automatic reg_access(input bit write, input bit [9:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit cancelled);
    int ticket;
    host_writes.push_back(write);
    host_addresses.push_back(address);
    host_data.push_back(data);
    host_requests++;
    ticket = host_requests;
    -> host_asked;
    while (host_done != ticket) @(host_answered);
    read_data = host_read_data;
    cancelled = host_cancelled;
  endtask

  initial forever begin
    int        waited;
    bit        write;
    bit [9:0]  address;
    bit [31:0] data;
    while (host_requests == host_done) @(host_asked);
    write = host_writes.pop_front();
    address = host_addresses.pop_front();
    data = host_data.pop_front();
    reg_busy = 1'b1;
    reg_cancelled = 1'b0;
    @(posedge clk_reg);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > 2000) bench_fail($sformatf("no reg_ack for address 0x%03x", address));
    end while (reg_ack !== 1'b1 && !reg_cancelled);
    host_read_data = reg_rdata;
    reg_ack_time = $realtime;
    host_cancelled = reg_cancelled;
    if (!reg_cancelled) begin
      reg_req <= 1'b0;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
        if (waited > 2000) bench_fail($sformatf("reg_ack stuck high for address 0x%03x", address));
      end while (reg_ack !== 1'b0);
      reg_accesses++;
    end
    reg_busy = 1'b0;
    host_done++;
    -> host_answered;
  end

  task automatic reg_write(bit [9:0] address, bit [31:0] data);
    bit [31:0] returned;
    bit        cancelled;
    reg_access(1'b1, address, data, returned, cancelled);
    if (address < 16) reg_shadow[address] = data;
    if (!cancelled && returned !== 32'd0) bench_fail($sformatf("write to 0x%03x returned 0x%08x", address, returned));
  endtask

  task automatic reg_read(bit [9:0] address, output bit [31:0] data);
    bit cancelled;
    reg_access(1'b0, address, 32'd0, data, cancelled);
  endtask

  task automatic reg_expect(bit [9:0] address, bit [31:0] want, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (want & mask)) begin
      bench_fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                           what, address, data, want, mask));
    end
  endtask

  // Density maps, written and read back in one locked sequence each
  bit        map_lock;
  bit [63:0] map_shadow[2][256];
  bit        map_written[2][256];

  initial begin
    map_lock = 1'b0;
    foreach (map_written[eye, word]) map_written[eye][word] = 1'b0;
  end

  task automatic take_map_lock();
    while (map_lock) @(posedge clk_reg);
    map_lock = 1'b1;
  endtask

  task automatic write_map(fru_model model);
    take_map_lock();
    reg_write(ADDR_MAP_PTR, {22'd0, model.eye, 8'd0, 1'b0});
    for (int word = 0; word < 4 * model.height; word++) begin
      bit [63:0] value;
      value = model.map_word(word);
      reg_write(ADDR_MAP_DATA, value[31:0]);
      reg_write(ADDR_MAP_DATA, value[63:32]);
      map_shadow[model.eye][word] = value;
      map_written[model.eye][word] = 1'b1;
    end
    map_lock = 1'b0;
  endtask

  task automatic check_map(bit eye, int word, string what);
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] pointer;
    bit [9:0]  first;
    take_map_lock();
    first = {eye, 8'(word), 1'b0};
    reg_write(ADDR_MAP_PTR, {22'd0, first});
    reg_read(ADDR_MAP_DATA, low);
    reg_read(ADDR_MAP_DATA, high);
    reg_read(ADDR_MAP_PTR, pointer);
    map_lock = 1'b0;
    if ({high, low} !== map_shadow[eye][word]) begin
      bench_fail($sformatf("%s: map %0d word %0d reads 0x%016x, written 0x%016x",
                           what, eye, word, {high, low}, map_shadow[eye][word]));
    end
    if (pointer !== {22'd0, 10'(first + 2)}) begin
      bench_fail($sformatf("%s: MAP_PTR is 0x%03x after two MAP_DATA reads from 0x%03x", what, pointer, first));
    end
  endtask

  // Power sequencing

  task automatic wait_power_state(int state, real limit_ns);
    bit [31:0] status;
    realtime   started;
    started = $realtime;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[2:0] == 3'(state)) return;
      if ($realtime - started > limit_ns) begin
        bench_fail($sformatf("power_state %0d not reached in %0.0f ns (STATUS 0x%08x)", state, limit_ns, status));
      end
      #50.0;
    end
  endtask

  task automatic power_up();
    reg_write(ADDR_CTRL, 32'd1);
    wait_power_state(STATE_ON, 20000.0);
  endtask

  task automatic power_down();
    reg_write(ADDR_CTRL, 32'd0);
    wait_power_state(STATE_OFF, 50000.0);
  endtask

  // Frames

  localparam int MAP_FULL = 0;
  localparam int MAP_FOVEATED = 1;
  localparam int MAP_RANDOM = 2;

  localparam int FILL_RANDOM = 0;
  localparam int FILL_RAMP = 2;

  function automatic void set_map(fru_model model, int kind);
    int gx;
    int gy;
    gx = model.gaze_x / 64;
    gy = model.gaze_y / 64;
    for (int ty = 0; ty < model.height; ty++) begin
      for (int tx = 0; tx < 64; tx++) begin
        bit [1:0] code;
        int distance;
        distance = ((tx > gx) ? tx - gx : gx - tx) + ((ty > gy) ? ty - gy : gy - ty);
        case (kind)
          MAP_FULL: code = 2'd0;
          MAP_FOVEATED: begin
            code = (distance <= 3) ? 2'd0 : (distance <= 10) ? 2'd1 : 2'(test_random.range(2, 3));
            if (test_random.chance(15)) code = 2'(test_random.range(0, 3));
          end
          default: code = 2'(test_random.range(0, 3));
        endcase
        model.map_nibble[ty][tx] = {2'(test_random.next()), code};
      end
    end
    model.prepare();
  endfunction

  function automatic void random_coefficients(fru_model model);
    int choice;
    string side;
    choice = test_random.range(0, 3);
    side = model.eye ? "right" : "left";
    $display("note: coefficient set %0d for the %s eye", choice, side);
    case (choice)
      0: ;
      1: begin
        // Linear interpolation
        model.set_coef_word(0, 32'h0000_4000);
        model.set_coef_word(1, 32'h0010_3000);
        model.set_coef_word(2, 32'h0020_2000);
        model.set_coef_word(3, 32'h0030_1000);
      end
      2: begin
        // Sharp kernels near unity gain
        for (int phase = 0; phase < 4; phase++) begin
          int side;
          side = test_random.range(-20, 0);
          model.set_coef_word(phase, {8'(side), 8'(test_random.range(10, 40)), 8'(test_random.range(40, 90)), 8'(side)});
        end
      end
      default: begin
        // Anything, to reach the clipping and the range of V
        for (int phase = 0; phase < 4; phase++) model.set_coef_word(phase, test_random.next());
      end
    endcase
  endfunction

  function automatic void random_view(fru_model model, bit [31:0] band);
    model.set_gaze_word({4'd0, 12'(test_random.range(0, 64 * model.height + 63)), 4'd0, 12'(test_random.range(0, 4095))});
    model.set_band_word(band);
  endfunction

  function automatic frame_record build_frame(fru_model model, int fill, int run_length, bit shuffle, bit [31:0] band);
    frame_record record;
    record = new(frame_count);
    frame_count++;
    record.eye = model.eye;
    record.model = model;
    model.fill(fill, 30'(test_random.next()), test_random);
    model.compute();
    model.beat_stream(run_length, shuffle, test_random, record.stream);
    record.band = band;
    return record;
  endfunction

  // FRAME, BAND and COEF serve both eyes, so write them just before START
  task automatic configure(frame_record record);
    fru_model model;
    model = record.model;
    reg_write(ADDR_FRAME, 32'(model.height));
    reg_write(ADDR_BAND, record.band);
    reg_write(model.eye ? ADDR_GAZE1 : ADDR_GAZE0, model.gaze_word());
    for (int phase = 0; phase < 4; phase++) reg_write(ADDR_COEF0 + 10'(phase), model.coef_word(phase));
    write_map(model);
  endtask

  task automatic start(bit eye);
    reg_write(ADDR_START, {31'd0, eye});
  endtask

  // Fabric driver

  fabric_beat_t fabric_queue[$];
  frame_record  fabric_frames[$];
  frame_record  display_frames[$];
  bit           fabric_hold;
  int           fabric_gap_percent;

  initial begin
    fabric_hold = 1'b0;
    fabric_gap_percent = 0;
  end

  function automatic void send_frame(frame_record record, bit expect_output);
    record.beats = record.stream.size();
    foreach (record.stream[index]) fabric_queue.push_back(record.stream[index]);
    fabric_frames.push_back(record);
    if (expect_output) display_frames.push_back(record);
  endfunction

  always @(posedge clk_core) begin
    if (fab_tvalid === 1'b1 && fab_tready === 1'b1) begin
      frame_record owner;
      owner = fabric_frames[0];
      void'(fabric_queue.pop_front());
      if (owner.accepted == 0) owner.first_cycle = cycle;
      owner.accepted++;
      progress_cycle = cycle;
      if (owner.accepted == owner.beats) begin
        owner.input_done = 1'b1;
        void'(fabric_frames.pop_front());
      end
    end
    if (fab_tvalid !== 1'b1 || fab_tready === 1'b1) begin
      if (fabric_queue.size() > 0 && !fabric_hold
          && !(fabric_gap_percent > 0 && fabric_random.chance(fabric_gap_percent))) begin
        fab_tvalid <= 1'b1;
        fab_tdata <= fabric_queue[0].data;
        fab_tuser <= fabric_queue[0].user;
        fab_tlast <= fabric_queue[0].last;
      end else begin
        fab_tvalid <= 1'b0;
      end
    end
  end

  // Drop what is left of a frame's input after the presented beat and 'keep' more
  function automatic void flush_frame(frame_record record, int keep);
    fabric_beat_t rest[$];
    int remaining;
    remaining = record.beats - record.accepted;
    if (remaining <= keep + 1) return;
    for (int index = 0; index < fabric_queue.size(); index++) begin
      if (index <= keep || index >= remaining) rest.push_back(fabric_queue[index]);
    end
    fabric_queue = rest;
    record.beats -= remaining - keep - 1;
  endfunction

  function automatic bit stalled_since(longint since);
    return cycle - ((progress_cycle > since) ? progress_cycle : since) > 40000;
  endfunction

  task automatic wait_input(frame_record record);
    longint since;
    since = cycle;
    while (!record.input_done) begin
      @(posedge clk_core);
      if (stalled_since(since)) begin
        bench_fail($sformatf("no progress: frame %0d has %0d of %0d beats accepted, line %0d beat %0d on the display",
                             record.id, record.accepted, record.beats, record.line, record.beat));
      end
    end
  endtask

  // Display monitor

  int          ready_percent;
  int          ready_beats;
  longint      display_beats;

  // With ready_beats at 0 or more, the display takes exactly that many beats and then holds
  initial begin
    ready_percent = 100;
    ready_beats = -1;
    display_beats = 0;
  end

  always @(posedge clk_core) begin
    if (checks_enabled && disp_valid === 1'b1 && disp_ready === 1'b1) begin
      check_display_beat();
      if (ready_beats > 0) ready_beats--;
    end
    if (ready_beats >= 0) begin
      disp_ready <= ready_beats > 0;
    end else begin
      disp_ready <= (ready_percent >= 100) ? 1'b1 : display_random.chance(ready_percent);
    end
  end

  function automatic string rgb(bit [29:0] value);
    return $sformatf("(%0d, %0d, %0d)", value[29:20], value[19:10], value[9:0]);
  endfunction

  function automatic void check_display_beat();
    frame_record frame;
    bit [239:0]  want;
    bit          want_sof;
    bit          want_eol;
    if (display_frames.size() == 0) begin
      bench_fail($sformatf("display beat with no frame expected (sof %b eol %b eye %b)", disp_sof, disp_eol, disp_eye));
      return;
    end
    frame = display_frames[0];
    want_sof = frame.line == 0 && frame.beat == 0;
    want_eol = frame.beat == LINE_BEATS - 1;
    if (disp_sof !== want_sof || disp_eol !== want_eol || disp_eye !== frame.eye) begin
      bench_fail($sformatf("frame %0d line %0d beat %0d: sof %b eol %b eye %b, expected %b %b %b",
                           frame.id, frame.line, frame.beat, disp_sof, disp_eol, disp_eye, want_sof, want_eol, frame.eye));
      return;
    end
    want = frame.model.display_beat(frame.line, frame.beat);
    if (disp_data !== want) begin
      for (int p = 0; p < 8; p++) begin
        if (disp_data[30 * p +: 30] !== want[30 * p +: 30]) begin
          bench_fail($sformatf("frame %0d eye %0d line %0d beat %0d pixel %0d (x %0d): expected %s, got %s",
                               frame.id, frame.eye, frame.line, frame.beat, p, 8 * frame.beat + p,
                               rgb(want[30 * p +: 30]), rgb(disp_data[30 * p +: 30])));
          return;
        end
      end
    end
    display_beats++;
    display_cycle = cycle;
    progress_cycle = cycle;
    frame.beat++;
    if (frame.beat == LINE_BEATS) begin
      frame.beat = 0;
      frame.line++;
      if (frame.line == frame.model.lines()) begin
        frame.output_done = 1'b1;
        frame.output_done_cycle = cycle;
        void'(display_frames.pop_front());
      end
    end
  endfunction

  task automatic wait_output(frame_record record);
    longint since;
    since = cycle;
    while (!record.output_done) begin
      @(posedge clk_core);
      if (stalled_since(since)) begin
        bench_fail($sformatf("no progress: frame %0d at line %0d beat %0d, %0d of %0d input beats accepted",
                             record.id, record.line, record.beat, record.accepted, record.beats));
      end
    end
  endtask

  // Lines of an aborted frame that were complete still leave; wait for them and drop the rest
  task automatic close_aborted();
    int saved;
    saved = ready_percent;
    ready_percent = 100;
    do @(posedge clk_core); while (cycle - display_cycle < 600);
    while (display_frames.size() > 0 && display_frames[0].abortable) begin
      frame_record frame;
      frame = display_frames.pop_front();
      if (!frame.partial_line && frame.beat != 0) begin
        bench_fail($sformatf("aborted frame %0d stopped inside line %0d at beat %0d", frame.id, frame.line, frame.beat));
      end
      $display("note: aborted frame %0d sent %0d lines and %0d beats", frame.id, frame.line, frame.beat);
    end
    ready_percent = saved;
  endtask

  function automatic int pixels_per_kcycle(longint pixels, longint first, longint last);
    return int'(pixels * 1000 / (last - first));
  endfunction

  // Resets

  // A random point of the core clock cycle, kept 20 ps away from both clocks' edges
  task automatic off_edge();
    real phase;
    @(posedge clk_core);
    phase = 0.02 + real'(test_random.range(0, 66)) / 100.0;
    if (phase > core_period_ns / 2.0 - 0.02 && phase < core_period_ns / 2.0 + 0.02) phase += 0.04;
    #(phase);
    if ($realtime - REG_PERIOD_NS * $floor($realtime / REG_PERIOD_NS) < 0.02) #0.03;
  endtask

  realtime reset_release_time;

  initial reset_release_time = 0.0;

  task automatic pulse_reset(bit core, bit register_port, real length_ns);
    if (core) rst_core_n = 1'b0;
    if (register_port) rst_reg_n = 1'b0;
    reg_accesses = 0;
    #(length_ns);
    if (core) rst_core_n = 1'b1;
    if (register_port) rst_reg_n = 1'b1;
    reset_release_time = $realtime;
  endtask

  task automatic bring_up(bit rail_initially_good);
    rail_good = rail_initially_good;
    #(60.0 + real'(test_random.range(0, 900)) / 100.0);
    rst_reg_n = 1'b1;
    #(real'(test_random.range(0, 500)) / 100.0);
    rst_core_n = 1'b1;
    repeat (8) @(posedge clk_core);
    checks_enabled = 1'b1;
    reg_shadow[ADDR_CTRL] = 32'd0;
  endtask

  task automatic check_reset_values(string what);
    bit [31:0] status;
    reg_expect(ADDR_ID, ID_VALUE, '1, what);
    reg_expect(ADDR_CTRL, 32'd0, '1, what);
    reg_expect(ADDR_FRAME, 32'd64, '1, what);
    reg_expect(ADDR_BAND, 32'h0000_0204, '1, what);
    reg_expect(ADDR_GAZE0, 32'h0800_0800, '1, what);
    reg_expect(ADDR_GAZE1, 32'h0800_0800, '1, what);
    reg_expect(ADDR_COEF0, 32'h0000_4000, '1, what);
    reg_expect(ADDR_COEF0 + 10'd1, 32'hFE0F_37FC, '1, what);
    reg_expect(ADDR_COEF0 + 10'd2, 32'hFC24_24FC, '1, what);
    reg_expect(ADDR_COEF0 + 10'd3, 32'hFC37_0FFE, '1, what);
    reg_expect(ADDR_MAP_PTR, 32'd0, '1, what);
    reg_expect(ADDR_FLAGS, 32'd0, '1, what);
    reg_expect(ADDR_DRAIN, 32'h0001_0000, '1, what);
    reg_expect(10'h010, 32'd0, '1, what);
    reg_expect(10'h3FF, 32'd0, '1, what);
    reg_read(ADDR_STATUS, status);
    if (status[2:0] > 3'd1 || status[31:3] != 0) begin
      bench_fail($sformatf("%s: STATUS reads 0x%08x after reset", what, status));
    end
  endtask

  task automatic expect_flags(bit [31:0] want, string what);
    reg_expect(ADDR_FLAGS, want, 32'h7, what);
    reg_expect(ADDR_STATUS, want << 8, 32'h700, what);
  endtask

  task automatic clear_flags(bit [31:0] which, string what);
    reg_write(ADDR_FLAGS, which);
    reg_expect(ADDR_FLAGS, 32'd0, which, what);
  endtask

  task automatic finish_test(bit [31:0] flags);
    repeat (200) @(posedge clk_core);
    if (display_frames.size() != 0) bench_fail($sformatf("%0d frames still expected on the display", display_frames.size()));
    if (fabric_queue.size() != 0) bench_fail($sformatf("%0d input beats never accepted", fabric_queue.size()));
    expect_flags(flags, "end of run");
    reg_expect(ADDR_STATUS, 32'd0, 32'h38, "end of run: no frame active or armed");
    $display("note: %0d display beats checked over %0d core cycles", display_beats, cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  // Runs

  task automatic test_workload();
    frame_record left;
    frame_record right;
    int figure;
    fru_model model;
    bring_up(1'b0);
    // Ring shift 0 puts a band on every tile edge
    model = new(1, 1'b0);
    model.set_band_word(32'h0000_0004);
    set_map(model, MAP_FULL);
    left = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0004);
    model = new(1, 1'b1);
    model.set_band_word(32'h0000_0004);
    set_map(model, MAP_FULL);
    right = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0004);
    power_up();
    configure(left);
    start(1'b0);
    configure(right);
    start(1'b1);
    send_frame(left, 1'b1);
    send_frame(right, 1'b1);
    wait_output(left);
    wait_output(right);
    figure = pixels_per_kcycle(2 * 4096 * 64, left.first_cycle, right.output_done_cycle);
    $display("FIGURE pixels_per_kcycle %0d", figure);
    finish_test(32'd0);
  endtask

  bit traffic_stop;

  // A frame is in progress from its first accepted beat to its last display beat
  function automatic bit frame_in_progress();
    foreach (display_frames[index]) begin
      if (display_frames[index].accepted > 0 && !display_frames[index].abortable) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic register_traffic(int heights);
    while (!traffic_stop) begin
      bit [31:0] data;
      #(real'(traffic_random.range(100, 600)));
      case (traffic_random.range(0, 2))
        0: reg_expect(ADDR_ID, ID_VALUE, '1, "ID during a frame");
        1: begin
          bit active_before;
          active_before = frame_in_progress();
          reg_read(ADDR_STATUS, data);
          if (data[2:0] != 3'(STATE_ON) || data[10:8] != 0) bench_fail($sformatf("STATUS 0x%08x during a frame", data));
          if (active_before == frame_in_progress() && data[3] != active_before) begin
            bench_fail($sformatf("STATUS 0x%08x: frame_active should be %b", data, active_before));
          end
        end
        default: begin
          bit eye;
          int word;
          eye = traffic_random.range(0, 1);
          word = traffic_random.range(0, 4 * heights - 1);
          if (map_written[eye][word]) check_map(eye, word, "map read-back during a frame");
        end
      endcase
    end
  endtask

  task automatic test_foveated();
    frame_record first_left;
    frame_record first_right;
    frame_record second_left;
    bit [31:0] status;
    fru_model model;
    bit [31:0] band;

    bring_up(test_random.chance(50));
    check_reset_values("after power-on reset");
    ready_percent = test_random.range(60, 95);
    fabric_gap_percent = test_random.range(0, 20);

    model = new(1 + seed % 2, 1'b0);
    band = test_random.next() & 32'h0000_0707;
    random_view(model, band);
    random_coefficients(model);
    set_map(model, MAP_FOVEATED);
    first_left = build_frame(model, FILL_RANDOM, test_random.range(1, 8), 1'b1, band);

    model = new(1, 1'b1);
    band = test_random.next() & 32'h0000_0707;
    random_view(model, band);
    random_coefficients(model);
    set_map(model, MAP_FOVEATED);
    first_right = build_frame(model, FILL_RANDOM, 8, 1'b0, band);

    model = new(1, 1'b0);
    band = test_random.next() & 32'h0000_0707;
    random_view(model, band);
    random_coefficients(model);
    set_map(model, MAP_RANDOM);
    second_left = build_frame(model, FILL_RANDOM, test_random.range(1, 8), 1'b1, band);

    configure(first_left);
    start(1'b0);
    configure(first_right);
    start(1'b1);
    power_up();
    send_frame(first_left, 1'b1);
    send_frame(first_right, 1'b1);

    traffic_stop = 1'b0;
    fork
      register_traffic(2);
    join_none

    // New map and gaze for the left eye, armed while the right frame is
    // arriving. The fabric pauses inside the right frame to make sure of that.
    fork
      begin
        wait_accepted(first_right, first_right.beats / 3);
        fabric_hold = 1'b1;
      end
      wait_output(first_left);
    join
    configure(second_left);
    start(1'b0);
    reg_read(ADDR_STATUS, status);
    if (!status[4]) bench_fail($sformatf("STATUS 0x%08x: armed0 clear after START during the right frame", status));
    fabric_hold = 1'b0;
    send_frame(second_left, 1'b1);

    wait_output(first_right);
    wait_output(second_left);
    traffic_stop = 1'b1;
    wait (!reg_busy);
    finish_test(32'd0);
  endtask

  // Rates that put joined and unjoined edges at x = 1024, 2048 and 3072
  function automatic void set_edge_rates(fru_model model, int ty, bit [1:0] codes[12]);
    int columns[12] = '{14, 15, 16, 17, 30, 31, 32, 33, 46, 47, 48, 49};
    foreach (columns[index]) model.map_nibble[ty][columns[index]][1:0] = codes[index];
  endfunction

  task automatic test_edges();
    frame_record left;
    frame_record right;
    fru_model model;
    bit [1:0] codes[12];

    bring_up(1'b0);

    // Left: joined half at 1024, joined quarter at 2048, half to quarter at 3072,
    // bands away from the strip edges, and a quarter-rate tile row below
    model = new(2, 1'b0);
    model.set_gaze_word(32'h0000_0800);
    model.set_band_word(32'h0000_0502);
    set_map(model, MAP_RANDOM);
    codes = '{2'd1, 2'd1, 2'd1, 2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd1, 2'd1, 2'd2, 2'd2};
    set_edge_rates(model, 0, codes);
    for (int tx = 0; tx < 64; tx++) model.map_nibble[1][tx][1:0] = 2'(test_random.range(2, 3));
    model.prepare();
    left = build_frame(model, FILL_RAMP, 8, 1'b0, 32'h0000_0502);

    // Right: joined quarter at 1024, half to quarter at 2048, joined half at 3072,
    // bands on every edge, half rate elsewhere so that odd input rows are empty
    model = new(1, 1'b1);
    model.set_gaze_word({4'd0, 12'(test_random.range(0, 63)), 4'd0, 12'(test_random.range(0, 4095))});
    model.set_band_word(32'h0000_0005);
    set_map(model, MAP_FULL);
    for (int tx = 0; tx < 64; tx++) model.map_nibble[0][tx][1:0] = 2'd1;
    codes = '{2'd2, 2'd2, 2'd3, 2'd2, 2'd1, 2'd1, 2'd2, 2'd2, 2'd1, 2'd1, 2'd1, 2'd1};
    set_edge_rates(model, 0, codes);
    model.prepare();
    right = build_frame(model, FILL_RAMP, 128, 1'b0, 32'h0000_0005);

    configure(left);
    start(1'b0);
    configure(right);
    start(1'b1);
    power_up();
    send_frame(left, 1'b1);
    send_frame(right, 1'b1);
    wait_output(left);
    // Raster order and back-pressure for the right eye
    ready_percent = 50;
    wait_output(right);
    finish_test(32'd0);
  endtask

  // Input rows first .. last strip by strip, in two strip orders by turns
  function automatic void group_strips(frame_record record, int first, int last);
    int orders[2][STRIPS] = '{'{0, 2, 1, 3}, '{1, 3, 2, 0}};
    beat_queue_t grouped;
    int start;
    int row;
    start = 0;
    row = 0;
    while (start < record.stream.size()) begin
      int stop;
      stop = row_end(record, start);
      if (row >= first && row <= last) begin
        int count;
        count = grouped.size();
        for (int step = 0; step < STRIPS; step++) begin
          for (int index = start; index <= stop; index++) begin
            if (record.stream[index].user[1:0] == 2'(orders[row % 2][step])) grouped.push_back(record.stream[index]);
          end
        end
        for (int index = count; index < grouped.size(); index++) grouped[index].last = 1'b0;
        grouped[grouped.size() - 1].last = 1'b1;
        if (start == 0) begin
          grouped[count].user[2] = 1'b1;
          for (int index = count + 1; index < grouped.size(); index++) grouped[index].user[2] = 1'b0;
        end
      end else begin
        for (int index = start; index <= stop; index++) grouped.push_back(record.stream[index]);
      end
      start = stop + 1;
      row++;
    end
    record.stream = grouped;
  endfunction

  // Columns full in the top two tile rows start the third at coarse row 128.
  // Rates change at every strip edge and some input rows arrive strip by
  // strip, so that lines wait for rows beside neighbours of other rates. In
  // the bottom row a lone half-rate column holds the input back by itself.
  task automatic test_stress();
    frame_record tall;
    fru_model model;

    bring_up(1'b0);
    model = new(3, 1'b0);
    model.set_gaze_word(32'h0040_0800);
    model.set_band_word(32'h0000_0500);
    set_map(model, MAP_FULL);
    for (int tx = 0; tx < 64; tx++) begin
      model.map_nibble[0][tx][1:0] = (tx % 16 == 1 || tx % 16 == 15) ? 2'd2 : 2'd0;
      model.map_nibble[1][tx][1:0] = (tx % 16 == 1) ? 2'd2 : 2'd0;
      model.map_nibble[2][tx][1:0] = (tx == 55) ? 2'd1 : 2'(test_random.range(2, 3));
    end
    model.prepare();
    // Outer taps in phase 0, so that full-rate lines read rows c - 1 and c + 2
    model.set_coef_word(0, 32'hF810_40F8);
    tall = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0500);
    group_strips(tall, 67, 79);

    power_up();
    configure(tall);
    start(1'b0);
    send_frame(tall, 1'b1);
    wait_output(tall);
    finish_test(32'd0);
  endtask

  // Random rates in every tile put the columns of a strip at different coarse
  // rows, so that the coarser words of one column wait for bank reads while
  // the next column is written. Whole strips back to back keep each slice
  // writing, which fills the decimator queue, and every pixel is in a band, so
  // that a lost or misplaced coarser word shows in the output.
  task automatic test_rates();
    frame_record frames[3];
    fru_model model;

    bring_up(1'b0);
    for (int index = 0; index < 3; index++) begin
      model = new(1, 1'(index % 2));
      random_view(model, 32'h0000_0005);
      set_map(model, MAP_RANDOM);
      frames[index] = build_frame(model, FILL_RANDOM, 128, 1'b0, 32'h0000_0005);
      group_strips(frames[index], 0, model.input_rows() - 1);
    end

    power_up();
    configure(frames[0]);
    start(1'b0);
    configure(frames[1]);
    start(1'b1);
    send_frame(frames[0], 1'b1);
    send_frame(frames[1], 1'b1);

    // The next left map may be written once the first left frame's input has ended
    wait_input(frames[0]);
    configure(frames[2]);
    start(1'b0);
    send_frame(frames[2], 1'b1);
    foreach (frames[index]) wait_output(frames[index]);
    finish_test(32'd0);
  endtask

  task automatic check_throughput(frame_record record, string what);
    int figure;
    figure = pixels_per_kcycle(4096 * record.model.lines(), record.first_cycle, record.output_done_cycle);
    $display("note: %s: %0d pixels per kcycle", what, figure);
    if (figure < THROUGHPUT_GOAL) bench_fail($sformatf("%s: %0d pixels per kcycle, below %0d", what, figure, THROUGHPUT_GOAL));
  endtask

  task automatic test_power();
    frame_record left;
    frame_record right;
    fru_model model;

    rail_fall_ns = 100.0;
    rail_rise_ns = 150.0;
    // The rail is still up from before, so the unit must see it fall first
    bring_up(1'b1);

    model = new(1, 1'b0);
    model.set_band_word(32'h0000_0103);
    set_map(model, MAP_FULL);
    left = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0103);
    model = new(1, 1'b1);
    random_view(model, 32'h0000_0204);
    set_map(model, MAP_FULL);
    right = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0204);

    for (int count = 0; count < 3; count++) begin
      power_up();
      power_down();
    end

    // fov_enable cleared while the slices start: they drain and end in state 0
    reg_write(ADDR_CTRL, 32'd1);
    wait (rail_off_req === 1'b0);
    wait (rail_good === 1'b1);
    reg_write(ADDR_CTRL, 32'd0);
    wait_power_state(STATE_OFF, 20000.0);
    if (rail_off_req !== 1'b1) bench_fail("rail_off_req low after fov_enable was cleared while starting");
    expect_flags(32'd0, "fov_enable cleared while starting");
    power_up();
    configure(left);
    start(1'b0);
    send_frame(left, 1'b1);
    wait_output(left);
    check_throughput(left, "frame after three power cycles");

    // The right frame stays armed through the power cycles below
    configure(right);
    start(1'b1);

    // fov_enable cleared while the rail rises goes back to state 0
    rail_rise_ns = 400.0;
    power_down();
    reg_write(ADDR_CTRL, 32'd1);
    wait_power_state(2, 20000.0);
    reg_write(ADDR_CTRL, 32'd0);
    wait_power_state(STATE_OFF, 20000.0);
    if (rail_off_req !== 1'b1) bench_fail("rail_off_req low after fov_enable was cleared in the rise wait");
    reg_write(ADDR_CTRL, 32'd1);
    wait_power_state(STATE_ON, 20000.0);
    rail_rise_ns = 150.0;

    // Off and at once on again, while the rail is still falling. The first
    // request is withdrawn in the fall wait.
    rail_fall_ns = 600.0;
    power_down();
    reg_write(ADDR_CTRL, 32'd1);
    reg_expect(ADDR_STATUS, 32'd1, 32'h7, "fall wait with the rail still up");
    reg_write(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_STATUS, 32'd0, 32'h7, "fov_enable cleared in the fall wait");
    if (rail_off_req !== 1'b1) bench_fail("rail_off_req low after fov_enable was cleared in the fall wait");
    reg_write(ADDR_CTRL, 32'd1);
    if (rail_good !== 1'b1) bench_fail("quick off-on request came too late to meet a falling rail");
    wait_power_state(STATE_ON, 20000.0);
    reg_expect(ADDR_STATUS, 32'h20, 32'h30, "right frame still armed after the power cycles");
    send_frame(right, 1'b1);
    wait_output(right);
    check_throughput(right, "frame after a quick off-on request");
    finish_test(32'd0);
  endtask

  task automatic wait_accepted(frame_record record, int beats);
    longint since;
    since = cycle;
    while (record.accepted < beats) begin
      @(posedge clk_core);
      if (stalled_since(since)) bench_fail($sformatf("no progress: frame %0d stuck at %0d beats", record.id, record.accepted));
    end
  endtask

  // Until the display has taken its ready_beats, or has had none to take for a
  // while where the unit may have fewer left
  task automatic wait_display_held(bit may_run_out);
    longint since;
    since = cycle;
    while (ready_beats > 0) begin
      @(posedge clk_core);
      if (may_run_out && cycle - ((display_cycle > since) ? display_cycle : since) > 600) break;
      if (stalled_since(since)) bench_fail($sformatf("no progress: display still to take %0d beats", ready_beats));
    end
  endtask

  task automatic wait_flag(bit [31:0] flag, real limit_ns);
    bit [31:0] flags;
    realtime   start_time;
    start_time = $realtime;
    do begin
      #50.0;
      reg_read(ADDR_FLAGS, flags);
      if ($realtime - start_time > limit_ns) bench_fail($sformatf("FLAGS 0x%08x: flag 0x%0x not set in time", flags, flag));
    end while ((flags & flag) == 0);
  endtask

  task automatic test_abort();
    frame_record first;
    frame_record second;
    frame_record third;
    frame_record fourth;
    frame_record fifth;
    fru_model model;

    rail_fall_ns = 60.0;
    rail_rise_ns = 120.0;
    bring_up(1'b0);
    reg_write(ADDR_DRAIN, 32'd3000);

    model = new(1, 1'b0);
    random_view(model, 32'h0000_0103);
    set_map(model, MAP_FOVEATED);
    first = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0103);
    model = new(1, 1'b1);
    random_view(model, 32'h0000_0004);
    set_map(model, MAP_FOVEATED);
    third = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0004);
    configure(first);
    power_up();
    start(1'b0);
    send_frame(first, 1'b1);
    configure(third);
    start(1'b1);

    // Fabric stops mid-frame, then foveation is switched off: the drain times out
    wait_accepted(first, first.beats / 3);
    fabric_hold = 1'b1;
    reg_write(ADDR_CTRL, 32'd0);
    wait_flag(FLAG_ABORTED, 20000.0);
    wait_power_state(STATE_OFF, 20000.0);
    first.abortable = 1'b1;
    close_aborted();
    reg_expect(ADDR_STATUS, 32'h20, 32'h38, "after the drain time-out: no frame active, right frame still armed");
    flush_frame(first, 4);
    fabric_hold = 1'b0;

    // After an abort the next frame is a left one, and the armed right frame follows it
    model = new(1, 1'b0);
    random_view(model, 32'h0000_0302);
    set_map(model, MAP_RANDOM);
    second = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0302);
    configure(second);
    power_up();
    wait_input(first);
    expect_flags(FLAG_ABORTED | FLAG_STRAY_BEAT, "after the drain time-out and stray beats");
    clear_flags(32'h7, "clearing FLAGS");
    start(1'b0);
    send_frame(second, 1'b1);
    send_frame(third, 1'b1);
    wait_output(second);

    // The rail drops while a beat is presented. The display stops at a line
    // end until the output buffers are full, takes one line while the slices
    // are off and the rest once they are on, so the next frame starts while a
    // complete line still waits.
    wait_accepted(third, third.beats * 2 / 5);
    ready_beats = LINE_BEATS - third.beat;
    wait_display_held(1'b0);
    repeat (3000) @(posedge clk_core);
    while (fab_tvalid !== 1'b1) @(posedge clk_core);
    rail_fault = 1'b1;
    third.abortable = 1'b1;
    wait_flag(FLAG_ABORTED, 20000.0);
    flush_frame(third, 12);
    ready_beats = LINE_BEATS;
    wait_display_held(1'b1);
    #300.0;
    rail_fault = 1'b0;
    wait_power_state(STATE_ON, 20000.0);
    ready_beats = -1;
    display_cycle = cycle;
    wait_input(third);
    close_aborted();
    expect_flags(FLAG_ABORTED | FLAG_STRAY_BEAT, "after the rail fell");
    clear_flags(32'h7, "clearing FLAGS");

    model = new(1, 1'b0);
    random_view(model, 32'h0000_0204);
    set_map(model, MAP_FULL);
    fourth = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0204);
    configure(fourth);
    start(1'b0);
    send_frame(fourth, 1'b1);
    wait_output(fourth);

    // The rail drops again while the fabric streams to every slice
    model = new(1, 1'b1);
    random_view(model, 32'h0000_0103);
    set_map(model, MAP_FULL);
    fifth = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0103);
    configure(fifth);
    start(1'b1);
    send_frame(fifth, 1'b1);
    wait_accepted(fifth, fifth.beats / 4);
    while (fab_tvalid !== 1'b1 || fab_tready !== 1'b1) @(posedge clk_core);
    rail_fault = 1'b1;
    fifth.abortable = 1'b1;
    wait_flag(FLAG_ABORTED, 20000.0);
    flush_frame(fifth, 12);
    #300.0;
    rail_fault = 1'b0;
    wait_power_state(STATE_ON, 20000.0);
    wait_input(fifth);
    close_aborted();
    finish_test(FLAG_ABORTED | FLAG_STRAY_BEAT);
  endtask

  // Registers that keep their value through rst_reg_n
  task automatic check_registers_kept(string what);
    bit [9:0] addresses[8] = '{ADDR_CTRL, ADDR_FRAME, ADDR_BAND, ADDR_GAZE0, ADDR_GAZE1, ADDR_COEF0, ADDR_COEF0 + 10'd3, ADDR_DRAIN};
    bit [31:0] masks[8] = '{32'h1, 32'h7F, 32'h707, 32'h0FFF_0FFF, 32'h0FFF_0FFF, '1, '1, 32'h00FF_FFFF};
    foreach (addresses[index]) reg_expect(addresses[index], reg_shadow[addresses[index]], masks[index], what);
  endtask

  task automatic check_register_fields();
    bit [9:0] addresses[8] = '{ADDR_CTRL, ADDR_FRAME, ADDR_BAND, ADDR_GAZE0, ADDR_GAZE1, ADDR_COEF0, ADDR_MAP_PTR, ADDR_DRAIN};
    bit [31:0] masks[8] = '{32'h1, 32'h7F, 32'h707, 32'h0FFF_0FFF, 32'h0FFF_0FFF, '1, 32'h3FF, 32'h00FF_FFFF};
    bit [31:0] resets[8] = '{32'd0, 32'd64, 32'h204, 32'h0800_0800, 32'h0800_0800, 32'h4000, 32'd0, 32'h0001_0000};
    foreach (addresses[index]) begin
      // CTRL bit 0 would power the slices up
      bit [31:0] ones;
      ones = (addresses[index] == ADDR_CTRL) ? 32'hFFFF_FFFE : 32'hFFFF_FFFF;
      reg_write(addresses[index], ones);
      reg_expect(addresses[index], ones & masks[index], '1, "unused bits read 0");
      reg_write(addresses[index], resets[index]);
    end
    reg_write(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, ID_VALUE, '1, "ID ignores writes");
  endtask

  // How the first access of the reset episodes ended: cancelled, acknowledged
  // before the reset ended, acknowledged after it
  int episode_outcomes[3];

  initial foreach (episode_outcomes[index]) episode_outcomes[index] = 0;

  // One register access meets a reset of one or both domains. The MAP_DATA
  // accesses step MAP_PTR, so its value counts the accesses performed.
  task automatic reset_episode(bit core, bit register_port, bit first_after, int parity, real offset_ns);
    bit [31:0] pointer;
    bit [31:0] gaze;
    bit [31:0] unused;
    bit        cancelled;
    bit        second_sent;
    realtime   first_ack;
    int        low;
    int        high;
    bit [9:0]  base;

    base = {1'b1, 8'(test_random.range(128, 250)), 1'b0};
    reg_write(ADDR_MAP_PTR, {22'd0, base});
    while (reg_accesses % 2 != parity) reg_expect(ADDR_ID, ID_VALUE, '1, "padding access");

    second_sent = 1'b0;
    fork
      begin
        reg_access(1'b1, ADDR_MAP_DATA, test_random.next(), unused, cancelled);
        first_ack = reg_ack_time;
      end
      begin
        wait (reg_req === 1'b1);
        #(offset_ns);
        off_edge();
        fork
          pulse_reset(core, register_port, RESET_NS);
          if (!first_after) begin
            // A new access raised while the reset is low, unless the first still waits
            #10.0;
            if (!reg_busy) begin
              second_sent = 1'b1;
              reg_write(ADDR_MAP_DATA, test_random.next());
            end
          end
        join
        if (first_after) begin
          while (reg_busy) @(posedge clk_reg);
          second_sent = 1'b1;
          reg_write(ADDR_MAP_DATA, test_random.next());
        end
      end
    join
    while (reg_busy) @(posedge clk_reg);
    episode_outcomes[cancelled ? 0 : (first_ack > reset_release_time) ? 2 : 1]++;

    // A core reset wipes MAP_PTR, and with it the first access unless that was
    // acknowledged after the release. rst_reg_n alone may or may not let a
    // cancelled access through.
    if (core) begin
      low = (!register_port && !cancelled && first_ack > reset_release_time) ? 1 : 0;
      high = low;
    end else begin
      low = base + (cancelled ? 0 : 1);
      high = base + 1;
    end
    low += second_sent ? 1 : 0;
    high += second_sent ? 1 : 0;
    reg_read(ADDR_MAP_PTR, pointer);
    if (int'(pointer) < low || int'(pointer) > high) begin
      bench_fail($sformatf("reset core %b reg %b %s, %s accesses, at %0.1f ns: MAP_PTR 0x%03x, expected 0x%03x to 0x%03x",
                           core, register_port, first_after ? "access after" : "access during",
                           parity ? "odd" : "even", offset_ns, pointer, low, high));
    end

    // GAZE1 survives rst_reg_n alone and returns to its reset value otherwise
    reg_read(ADDR_GAZE1, gaze);
    if (gaze !== (core ? 32'h0800_0800 : reg_shadow[ADDR_GAZE1])) begin
      bench_fail($sformatf("reset core %b reg %b: GAZE1 reads 0x%08x", core, register_port, gaze));
    end
    reg_write(ADDR_GAZE1, test_random.next() & 32'h0FFF_0FFF);
  endtask

  task automatic test_resets();
    frame_record frame;
    frame_record dropped;
    fru_model model;
    bit [31:0] unused;
    bit        cancelled;
    bit [31:0] gaze;

    rail_fall_ns = 80.0;
    rail_rise_ns = 100.0;
    bring_up(1'b0);
    check_reset_values("after power-on reset");
    check_register_fields();
    reg_write(ADDR_GAZE1, 32'h0123_0456);
    reg_write(ADDR_DRAIN, 32'h0000_2000);

    // rst_reg_n alone during a frame and a STATUS read: the frame goes on
    model = new(1, 1'b0);
    random_view(model, 32'h0000_0203);
    set_map(model, MAP_FOVEATED);
    frame = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0203);
    power_up();
    configure(frame);
    start(1'b0);
    send_frame(frame, 1'b1);
    wait_accepted(frame, frame.beats / 2);
    fork
      reg_access(1'b0, ADDR_STATUS, 32'd0, unused, cancelled);
      begin
        wait (reg_req === 1'b1);
        #7.0;
        off_edge();
        pulse_reset(1'b0, 1'b1, RESET_NS);
      end
    join
    wait_output(frame);
    check_registers_kept("after rst_reg_n during a frame");

    // rst_core_n alone during a frame and a GAZE0 write that waits it out
    model = new(1, 1'b1);
    random_view(model, 32'h0000_0004);
    set_map(model, MAP_RANDOM);
    dropped = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0004);
    configure(dropped);
    start(1'b1);
    send_frame(dropped, 1'b1);
    wait_accepted(dropped, dropped.beats * 3 / 10);
    gaze = test_random.next() & 32'h0FFF_0FFF;
    fork
      reg_write(ADDR_GAZE0, gaze);
      begin
        wait (reg_req === 1'b1);
        #3.0;
        off_edge();
        dropped.abortable = 1'b1;
        dropped.partial_line = 1'b1;
        pulse_reset(1'b1, 1'b0, RESET_NS);
      end
    join
    flush_frame(dropped, 3);
    close_aborted();
    reg_expect(ADDR_GAZE0, gaze, '1, "write that met rst_core_n is done once after it");
    reg_expect(ADDR_CTRL, 32'd0, '1, "CTRL after rst_core_n");
    reg_expect(ADDR_STATUS, 32'd0, 32'h138, "STATUS after rst_core_n: no frame, no arm, not aborted");
    for (int word = 0; word < 4; word++) begin
      check_map(1'b0, word, "map kept through rst_core_n");
      check_map(1'b1, word, "map kept through rst_core_n");
    end

    // After rst_core_n the next frame is a left one
    model = new(1, 1'b0);
    random_view(model, 32'h0000_0101);
    set_map(model, MAP_FOVEATED);
    frame = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0101);
    power_up();
    wait_input(dropped);
    clear_flags(32'h7, "clearing FLAGS after stray beats");
    configure(frame);
    start(1'b0);
    send_frame(frame, 1'b1);
    wait_accepted(frame, frame.beats / 4);

    // Both resets together during that frame and a register read
    dropped = frame;
    fork
      reg_access(1'b0, ADDR_ID, 32'd0, unused, cancelled);
      begin
        wait (reg_req === 1'b1);
        #4.0;
        off_edge();
        dropped.abortable = 1'b1;
        dropped.partial_line = 1'b1;
        pulse_reset(1'b1, 1'b1, RESET_NS);
      end
    join
    flush_frame(dropped, 0);
    close_aborted();
    reg_expect(ADDR_CTRL, 32'd0, '1, "CTRL after both resets");

    model = new(1, 1'b0);
    random_view(model, 32'h0000_0204);
    set_map(model, MAP_FULL);
    frame = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0204);
    power_up();
    wait_input(dropped);
    clear_flags(32'h7, "clearing FLAGS");
    configure(frame);
    start(1'b0);
    send_frame(frame, 1'b1);
    wait_output(frame);

    // Register handshake against each reset, across the phases of an access
    reg_shadow[ADDR_GAZE1] = 32'h0800_0800;
    for (int kind = 1; kind <= 3; kind++) begin
      for (int mode = 0; mode < 4; mode++) begin
        for (int step = 0; step < 8; step++) begin
          reset_episode(kind != 2, kind != 1, mode[0], mode[1], 0.6 + 4.3 * real'(step) + real'(test_random.range(0, 99)) / 100.0);
        end
      end
    end
    $display("note: reset episodes: %0d accesses cancelled, %0d acknowledged before the release, %0d after it",
             episode_outcomes[0], episode_outcomes[1], episode_outcomes[2]);
    finish_test(32'd0);
  endtask

  // Input rows of a stream, as index ranges ending at tlast
  function automatic int row_end(frame_record record, int start_index);
    for (int index = start_index; index < record.stream.size(); index++) begin
      if (record.stream[index].last) return index;
    end
    return -1;
  endfunction

  // A beat for a strip that already has all its beats for the row
  function automatic bit insert_extra_beat(frame_record record, int from_row);
    int first;
    int row;
    first = 0;
    row = 0;
    while (first < record.stream.size()) begin
      int last;
      last = row_end(record, first);
      if (row >= from_row) begin
        bit [1:0] final_strip;
        final_strip = record.stream[last].user[1:0];
        for (int index = last; index >= first; index--) begin
          if (record.stream[index].user[1:0] != final_strip) begin
            fabric_beat_t extra;
            // index is the last beat of another strip, which is then full
            extra = record.stream[index];
            extra.user[2] = 1'b0;
            extra.last = 1'b0;
            record.stream.insert(index + 1, extra);
            $display("note: extra beat for strip %0d in input row %0d of frame %0d", extra.user[1:0], row, record.id);
            return 1'b1;
          end
        end
      end
      first = last + 1;
      row++;
    end
    return 1'b0;
  endfunction

  // fab_tlast on a middle beat instead of the last one
  function automatic bit move_tlast(frame_record record, int from_row);
    int first;
    int row;
    first = 0;
    row = 0;
    while (first < record.stream.size()) begin
      int last;
      last = row_end(record, first);
      if (row >= from_row && last - first >= 2) begin
        record.stream[(first + last) / 2].last = 1'b1;
        record.stream[last].last = 1'b0;
        $display("note: tlast moved in input row %0d of frame %0d", row, record.id);
        return 1'b1;
      end
      first = last + 1;
      row++;
    end
    return 1'b0;
  endfunction

  function automatic frame_record stray_beats(int count, bit eye);
    frame_record record;
    record = new(frame_count);
    frame_count++;
    for (int index = 0; index < count; index++) begin
      fabric_beat_t beat;
      beat.data = {8{test_random.next()}};
      beat.user = {eye, 1'b0, 2'(test_random.range(0, 3))};
      beat.last = test_random.chance(50);
      record.stream.push_back(beat);
    end
    return record;
  endfunction

  task automatic test_errors();
    frame_record frame;
    frame_record stray;
    fru_model model;

    bring_up(1'b0);
    power_up();

    // Beats while no frame is in progress
    stray = stray_beats(6, 1'b0);
    send_frame(stray, 1'b0);
    wait_input(stray);
    expect_flags(FLAG_STRAY_BEAT, "stray beats before any frame");
    clear_flags(FLAG_STRAY_BEAT, "clearing stray_beat");
    expect_flags(32'd0, "after clearing stray_beat");

    // An extra beat for a full strip is dropped
    model = new(1, 1'b0);
    random_view(model, 32'h0000_0103);
    set_map(model, MAP_FOVEATED);
    frame = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0103);
    if (!insert_extra_beat(frame, 7 + seed % 5)) bench_fail("no input row for the extra beat");
    configure(frame);
    start(1'b0);
    send_frame(frame, 1'b1);
    wait_output(frame);
    expect_flags(FLAG_INPUT_ERROR, "extra beat for a full strip");
    clear_flags(FLAG_INPUT_ERROR, "clearing input_error");

    // A misplaced fab_tlast does not end the row
    model = new(1, 1'b1);
    random_view(model, 32'h0000_0004);
    set_map(model, MAP_FOVEATED);
    frame = build_frame(model, FILL_RANDOM, 4, 1'b1, 32'h0000_0004);
    if (!move_tlast(frame, 20 + seed % 7)) bench_fail("no input row for the misplaced tlast");
    configure(frame);
    start(1'b1);
    send_frame(frame, 1'b1);
    wait_output(frame);
    expect_flags(FLAG_INPUT_ERROR, "misplaced tlast");
    clear_flags(FLAG_INPUT_ERROR, "clearing input_error");

    // A start-of-frame beat of the wrong eye is taken as the expected eye
    model = new(1, 1'b0);
    random_view(model, 32'h0000_0202);
    set_map(model, MAP_RANDOM);
    frame = build_frame(model, FILL_RANDOM, 8, 1'b0, 32'h0000_0202);
    frame.stream[0].user[3] = 1'b1;
    configure(frame);
    start(1'b0);
    // A second START of an armed eye is ignored, so the first settings stay
    reg_write(ADDR_GAZE0, frame.model.gaze_word() ^ 32'h0800_0000);
    reg_write(ADDR_BAND, 32'h0000_0005);
    start(1'b0);
    send_frame(frame, 1'b1);
    wait_output(frame);
    expect_flags(FLAG_INPUT_ERROR, "start of frame with the wrong eye");
    clear_flags(32'h7, "clearing FLAGS");

    // Stray beats between frames, some with fab_tlast
    stray = stray_beats(5, 1'b1);
    send_frame(stray, 1'b0);
    wait_input(stray);
    expect_flags(FLAG_STRAY_BEAT, "stray beats between frames");
    clear_flags(FLAG_STRAY_BEAT, "clearing stray_beat");
    finish_test(32'd0);
  endtask

  // Main

  initial begin
    real watchdog_us;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.7407;
    test_random = new(64'(seed) * 64'd1000003 + 64'd17);
    fabric_random = new(64'(seed) * 64'd7919 + 64'd3);
    display_random = new(64'(seed) * 64'd104729 + 64'd5);
    traffic_random = new(64'(seed) * 64'd15485863 + 64'd11);
    $display("note: run %s, seed %0d, clk_core period %0.4f ns", test_name, seed, core_period_ns);

    clk_core = 1'b0;
    clk_reg = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fab_tvalid = 1'b0;
    fab_tdata = '0;
    fab_tuser = '0;
    fab_tlast = 1'b0;
    disp_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rail_good = 1'b0;
    rail_fault = 1'b0;
    rail_fall_ns = 100.0;
    rail_rise_ns = 150.0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    foreach (reg_shadow[index]) reg_shadow[index] = 32'd0;

    case (test_name)
      "workload": watchdog_us = 400.0;
      "resets": watchdog_us = 600.0;
      default: watchdog_us = 400.0;
    endcase

    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
      run_pmic();
      begin
        #(watchdog_us * 1000.0);
        bench_fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "foveated": test_foveated();
      "edges": test_edges();
      "power": test_power();
      "abort": test_abort();
      "resets": test_resets();
      "errors": test_errors();
      "stress": test_stress();
      "rates": test_rates();
      default: bench_fail($sformatf("unknown run %s", test_name));
    endcase
  end

endmodule
