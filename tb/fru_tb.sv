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
  bit  pmic_manual;

  initial pmic_manual = 1'b0;

  task automatic run_pmic();
    int  elapsed;
    bit  target;
    elapsed = 0;
    forever begin
      #1.0;
      target = rail_off_req === 1'b0 && !rail_fault;
      if (pmic_manual) begin
        elapsed = 0;
      end else if (rail_fault) begin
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

  // A PMIC that answers every rise of rail_off_req, however short the high,
  // with a whole off-on cycle: rail_good falls pmic_off_ns after the rise and
  // rises pmic_on_ns after rail_off_req is low with no switch-off still due
  bit  pmic_cycling;
  real pmic_off_ns;
  real pmic_on_ns;
  int  pmic_offs_due;

  initial begin
    pmic_cycling = 1'b0;
    pmic_offs_due = 0;
  end

  always @(posedge rail_off_req) begin
    if (pmic_cycling) begin
      pmic_offs_due++;
      fork
        begin
          #(pmic_off_ns);
          rail_good = 1'b0;
          pmic_offs_due--;
        end
      join_none
    end
  end

  task automatic run_cycling_pmic();
    while (pmic_cycling) begin
      wait (!pmic_cycling || (rail_off_req === 1'b0 && rail_good === 1'b0 && pmic_offs_due == 0));
      if (pmic_cycling) begin
        #(pmic_on_ns);
        if (pmic_cycling && rail_off_req === 1'b0 && pmic_offs_due == 0) rail_good = 1'b1;
      end
    end
  endtask

  // Register port host

  bit        reg_busy;
  bit        reg_cancelled;
  realtime   reg_ack_time;
  longint    reg_request_cycle;
  longint    reg_ack_cycle;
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
    reg_request_cycle = cycle;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > 2000) begin
        bench_fail($sformatf("no reg_ack for address 0x%03x", address));
        reg_req <= 1'b0;
        reg_cancelled = 1'b1;
      end
    end while (reg_ack !== 1'b1 && !reg_cancelled);
    host_read_data = reg_rdata;
    reg_ack_time = $realtime;
    reg_ack_cycle = cycle;
    host_cancelled = reg_cancelled;
    if (!reg_cancelled) begin
      reg_req <= 1'b0;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
        if (waited > 2000) begin
          bench_fail($sformatf("reg_ack stuck high for address 0x%03x", address));
          break;
        end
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
        return;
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
  bit           fabric_drop;
  int           fabric_gap_percent;

  initial begin
    fabric_hold = 1'b0;
    fabric_drop = 1'b0;
    fabric_gap_percent = 0;
  end

  function automatic void send_frame(frame_record record, bit expect_output);
    record.beats = record.stream.size();
    foreach (record.stream[index]) fabric_queue.push_back(record.stream[index]);
    fabric_frames.push_back(record);
    if (expect_output) display_frames.push_back(record);
  endfunction

  always @(posedge clk_core) begin
    if (fab_tvalid === 1'b1 && fab_tready === 1'b1 && fabric_frames.size() == 0) begin
      bench_fail("fabric beat taken with no frame queued");
    end else if (fab_tvalid === 1'b1 && fab_tready === 1'b1) begin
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
    if (fabric_drop) begin
      fab_tvalid <= 1'b0;
    end else if (fab_tvalid !== 1'b1 || fab_tready === 1'b1) begin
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
                             record.id, record.accepted, record.beats, record.line, record.beat), record.owner);
        return;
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
                           frame.id, frame.line, frame.beat, disp_sof, disp_eol, disp_eye, want_sof, want_eol, frame.eye),
                 frame.owner);
      frame.errors++;
    end
    want = frame.model.display_beat(frame.line, frame.beat);
    if (disp_data !== want) begin
      for (int p = 0; p < 8; p++) begin
        if (disp_data[30 * p +: 30] !== want[30 * p +: 30]) begin
          bench_fail($sformatf("frame %0d eye %0d line %0d beat %0d pixel %0d (x %0d): expected %s, got %s",
                               frame.id, frame.eye, frame.line, frame.beat, p, 8 * frame.beat + p,
                               rgb(want[30 * p +: 30]), rgb(disp_data[30 * p +: 30])), frame.owner);
          frame.errors++;
          break;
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
                             record.id, record.line, record.beat, record.accepted, record.beats), record.owner);
        return;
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
      if (stalled_since(since)) begin
        bench_fail($sformatf("no progress: frame %0d stuck at %0d beats", record.id, record.accepted), record.owner);
        return;
      end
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
      if (stalled_since(since)) begin
        bench_fail($sformatf("no progress: display still to take %0d beats", ready_beats));
        break;
      end
    end
  endtask

  task automatic wait_flag(bit [31:0] flag, real limit_ns);
    bit [31:0] flags;
    realtime   start_time;
    start_time = $realtime;
    do begin
      #50.0;
      reg_read(ADDR_FLAGS, flags);
      if ($realtime - start_time > limit_ns) begin
        bench_fail($sformatf("FLAGS 0x%08x: flag 0x%0x not set in time", flags, flag));
        return;
      end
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

  // Meeting points: one directed sequence for each case of the interface's
  // tables that no other run covers. A miss is counted against its case and
  // the run goes on, so that the log shows every case.

  longint rail_off_rise_cycle;
  longint rail_off_fall_cycle;
  longint rail_good_rise_cycle;
  longint rail_drop_cycle;
  logic   rail_off_before;
  logic   rail_good_before;
  bit     rail_window_open;
  bit     rail_window_high;
  bit     rail_window_low;

  initial begin
    rail_off_rise_cycle = -1;
    rail_off_fall_cycle = -1;
    rail_good_rise_cycle = -1;
    rail_drop_cycle = -1;
    rail_window_open = 1'b0;
  end

  always @(posedge clk_core) begin
    if (rail_off_req === 1'b1 && rail_off_before !== 1'b1) rail_off_rise_cycle = cycle;
    if (rail_off_req === 1'b0 && rail_off_before === 1'b1) rail_off_fall_cycle = cycle;
    if (rail_good === 1'b1 && rail_good_before !== 1'b1) rail_good_rise_cycle = cycle;
    rail_off_before = rail_off_req;
    rail_good_before = rail_good;
    if (rail_window_open) begin
      if (rail_off_req === 1'b1) rail_window_high = 1'b1;
      if (rail_off_req === 1'b0) rail_window_low = 1'b1;
    end
  end

  function automatic void open_case(string name);
    case_name = name;
    void'(case_index(name));
    $display("note: case %s at cycle %0d", name, cycle);
  endfunction

  // A one-tile-row frame, mostly at quarter rate so that its input is short
  function automatic frame_record meeting_frame(bit eye, bit [31:0] gaze, bit [31:0] band, string owner);
    fru_model    model;
    frame_record record;
    model = new(1, eye);
    model.set_gaze_word(gaze);
    model.set_band_word(band);
    for (int tx = 0; tx < 64; tx++) begin
      bit [1:0] code;
      code = (tx % 9 == 4) ? 2'd0 : (tx % 5 == 2) ? 2'd1 : 2'(test_random.range(2, 3));
      model.map_nibble[0][tx] = {2'(test_random.next()), code};
    end
    model.prepare();
    record = build_frame(model, FILL_RANDOM, 8, 1'b0, band);
    record.owner = owner;
    return record;
  endfunction

  // Another frame of the same pixels and settings
  function automatic frame_record clone_frame(frame_record source, string owner);
    frame_record record;
    record = new(frame_count);
    frame_count++;
    record.eye = source.eye;
    record.model = source.model;
    record.stream = source.stream;
    record.band = source.band;
    record.owner = owner;
    return record;
  endfunction

  // The same rates in other codes: 2 and 3 swapped and the unused bits inverted
  function automatic bit [63:0] same_rates_word(bit [63:0] word);
    for (int k = 0; k < 16; k++) begin
      bit [3:0] nibble;
      nibble = word[4 * k +: 4];
      nibble[3:2] = ~nibble[3:2];
      if (nibble[1]) nibble[0] = ~nibble[0];
      word[4 * k +: 4] = nibble;
    end
    return word;
  endfunction

  task automatic read_map_word(bit eye, int word, output bit [63:0] value);
    bit [31:0] low;
    bit [31:0] high;
    take_map_lock();
    reg_write(ADDR_MAP_PTR, {22'd0, eye, 8'(word), 1'b0});
    reg_read(ADDR_MAP_DATA, low);
    reg_read(ADDR_MAP_DATA, high);
    map_lock = 1'b0;
    value = {high, low};
  endtask

  task automatic remove_display(frame_record record);
    foreach (display_frames[index]) begin
      if (display_frames[index] == record) begin
        display_frames.delete(index);
        return;
      end
    end
  endtask

  // Rail control

  task automatic rail_drop();
    rail_fault = 1'b1;
    rail_good = 1'b0;
    rail_drop_cycle = cycle;
  endtask

  task automatic wait_rail_off(bit level, int limit, string what, output bit seen);
    int count;
    count = 0;
    while (rail_off_req !== level && count < limit) begin
      @(posedge clk_core);
      count++;
    end
    seen = rail_off_req === level;
    if (!seen) bench_fail($sformatf("%s: rail_off_req not %b within %0d cycles", what, level, limit));

    // Let the rail monitor of this edge run first
    #0.01;
  endtask

  // An abort by the rail, after which the unit powers up again if fov_enable is set
  task automatic fault_abort(string what);
    bit seen;
    rail_drop();
    wait_rail_off(1'b1, 40, what, seen);
    #20.0;
    rail_fault = 1'b0;
  endtask

  // A low pulse on rail_good that the PMIC model does not see
  task automatic rail_pulse(real length_ns);
    pmic_manual = 1'b1;
    @(posedge clk_core);
    #0.2;
    rail_good = 1'b0;
    rail_drop_cycle = cycle;
    #(length_ns);
    rail_good = 1'b1;
    #2.0;
    pmic_manual = 1'b0;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Display held with a beat on the port
  task automatic hold_display(string what);
    int count;
    ready_beats = 0;
    count = 0;
    while (!(disp_valid === 1'b1 && disp_ready === 1'b0) && count < 20000) begin
      @(posedge clk_core);
      count++;
    end
    if (count >= 20000) bench_fail($sformatf("%s: no display beat waiting", what));
    wait_cycles(4);
  endtask

  task automatic wait_line(frame_record record, int line);
    longint since;
    since = cycle;
    while (record.line < line && !record.output_done) begin
      @(posedge clk_core);
      if (stalled_since(since)) begin
        bench_fail($sformatf("no progress: frame %0d at line %0d", record.id, record.line), record.owner);
        return;
      end
    end
  endtask

  // Core reset between groups: the frames in flight are dropped, the next frame is a left one
  task automatic restart();
    while (reg_busy) @(posedge clk_reg);
    fabric_hold = 1'b1;
    foreach (display_frames[index]) begin
      display_frames[index].abortable = 1'b1;
      display_frames[index].partial_line = 1'b1;
    end
    off_edge();
    rst_core_n = 1'b0;
    fabric_drop = 1'b1;
    #(RESET_NS);
    rst_core_n = 1'b1;
    fabric_queue.delete();
    fabric_frames.delete();
    wait_cycles(4);
    fabric_drop = 1'b0;
    fabric_hold = 1'b0;
    ready_beats = -1;
    close_aborted();
    rail_fall_ns = 60.0;
    rail_rise_ns = 100.0;
  endtask

  // One staging register serves both maps and every word
  task automatic meeting_staging();
    bit [63:0] value;
    bit [31:0] data;
    open_case("staging");
    take_map_lock();
    reg_write(ADDR_MAP_PTR, {22'd0, 1'b1, 8'd200, 1'b0});
    reg_write(ADDR_MAP_DATA, 32'h1111_2222);
    reg_write(ADDR_MAP_DATA, 32'h3333_4444);

    // Half 0 of right word 200, then half 1 of left word 201
    reg_write(ADDR_MAP_PTR, {22'd0, 1'b1, 8'd200, 1'b0});
    reg_write(ADDR_MAP_DATA, 32'hA5A5_0001);
    reg_write(ADDR_MAP_PTR, {22'd0, 1'b0, 8'd201, 1'b1});
    reg_write(ADDR_MAP_DATA, 32'h5A5A_0002);

    // Half 0 of left word 202, reads of both halves of right word 200, then half 1 of right word 203
    reg_write(ADDR_MAP_PTR, {22'd0, 1'b0, 8'd202, 1'b0});
    reg_write(ADDR_MAP_DATA, 32'hC3C3_0003);
    reg_write(ADDR_MAP_PTR, {22'd0, 1'b1, 8'd200, 1'b0});
    reg_read(ADDR_MAP_DATA, data);
    if (data !== 32'h1111_2222) bench_fail($sformatf("right word 200 half 0 reads 0x%08x after a half-0 write alone", data));
    reg_read(ADDR_MAP_DATA, data);
    if (data !== 32'h3333_4444) bench_fail($sformatf("right word 200 half 1 reads 0x%08x", data));
    reg_expect(ADDR_MAP_PTR, {22'd0, 1'b1, 8'd201, 1'b0}, '1, "MAP_PTR after two MAP_DATA reads");
    reg_write(ADDR_MAP_PTR, {22'd0, 1'b1, 8'd203, 1'b1});
    reg_write(ADDR_MAP_DATA, 32'h3C3C_0004);
    map_lock = 1'b0;

    read_map_word(1'b0, 201, value);
    if (value !== 64'h5A5A_0002_A5A5_0001) bench_fail($sformatf("left word 201 reads 0x%016x, expected 0x5a5a0002a5a50001", value));
    read_map_word(1'b1, 203, value);
    if (value !== 64'h3C3C_0004_C3C3_0003) bench_fail($sformatf("right word 203 reads 0x%016x, expected 0x3c3c0004c3c30003", value));
    read_map_word(1'b1, 200, value);
    if (value !== 64'h3333_4444_1111_2222) bench_fail($sformatf("right word 200 reads 0x%016x, expected 0x3333444411112222", value));
  endtask

  // A flag set by the unit against a clear from the host
  task automatic meeting_flags();
    frame_record stray;
    bit [31:0]   flags;
    int          outcomes[2];
    open_case("flags_clear");
    clear_flags(32'h7, "flags_clear: start");

    // A flag set between the host's read and its clear survives a write-back of the bits read
    stray = stray_beats(1, 1'b0);
    send_frame(stray, 1'b0);
    wait_input(stray);
    reg_read(ADDR_FLAGS, flags);
    if (flags[2:0] !== 3'b100) bench_fail($sformatf("FLAGS 0x%08x after a stray beat", flags));
    power_up();
    fault_abort("flags_clear");
    reg_write(ADDR_FLAGS, flags);
    reg_expect(ADDR_FLAGS, FLAG_ABORTED, 32'h7, "flags_clear: aborted set after the read, stray_beat written back");
    clear_flags(FLAG_ABORTED, "flags_clear: aborted cleared");
    wait_power_state(STATE_ON, 20000.0);

    // A stray beat taken at points across the clear of stray_beat
    outcomes = '{0, 0};
    for (int step = 0; step < 8; step++) begin
      longint request;
      longint acknowledge;
      stray = stray_beats(1, 1'b0);
      fabric_hold = 1'b1;
      send_frame(stray, 1'b0);
      fork
        begin
          reg_write(ADDR_FLAGS, FLAG_STRAY_BEAT);
          request = reg_request_cycle;
          acknowledge = reg_ack_cycle;
        end
        begin
          wait (reg_req === 1'b1);
          #(1.0 + 4.0 * real'(step));
          @(posedge clk_core);
          #0.1;
          fabric_hold = 1'b0;
          wait_input(stray);
          fabric_hold = 1'b1;
        end
      join
      reg_read(ADDR_FLAGS, flags);
      outcomes[flags[2]]++;
      if (flags[2] == 1'b0 && stray.first_cycle > acknowledge) begin
        bench_fail($sformatf("stray beat taken at cycle %0d, after the clear's reg_ack at %0d, is lost",
                             stray.first_cycle, acknowledge));
      end
      if (flags[2] == 1'b1 && stray.first_cycle + 16 < request) begin
        bench_fail($sformatf("stray beat taken at cycle %0d, well before the clear's reg_req at %0d, survives it",
                             stray.first_cycle, request));
      end
      if (flags[1:0] != 0) bench_fail($sformatf("FLAGS 0x%08x: another flag set", flags));
      clear_flags(FLAG_STRAY_BEAT, "flags_clear: between steps");
    end
    fabric_hold = 1'b0;
    $display("note: flags_clear: stray_beat cleared %0d times, kept %0d times", outcomes[0], outcomes[1]);
  endtask

  // rail_good falling or pulsing low while the slices start, run or drain
  task automatic meeting_rail_states(output int ctrl_latency);
    bit seen;
    open_case("rail_falls_starting");

    // Cycles from a CTRL request to its effect, to place the drain ends below
    power_down();
    wait (rail_good === 1'b0);
    reg_write(ADDR_CTRL, 32'd1);
    wait_rail_off(1'b0, 200, "rail_falls_starting: rise wait", seen);
    ctrl_latency = int'(rail_off_fall_cycle - reg_request_cycle);
    $display("note: CTRL write to rail_off_req falling: %0d cycles", ctrl_latency);

    // State 3, fov_enable set: abort, then a new power-up
    wait (rail_good === 1'b1);
    wait_cycles(10);
    #0.3;
    fault_abort("rail_falls_starting: state 3");
    expect_flags(FLAG_ABORTED, "rail_falls_starting: state 3");
    clear_flags(FLAG_ABORTED, "rail_falls_starting: state 3");
    wait_power_state(STATE_ON, 20000.0);

    // State 5 with no frame: fov_enable cleared while the slices start
    power_down();
    wait (rail_good === 1'b0);
    reg_write(ADDR_CTRL, 32'd1);
    wait (rail_good === 1'b1);
    fork
      reg_write(ADDR_CTRL, 32'd0);
      begin
        wait_cycles(22);
        #0.3;
        fault_abort("rail_falls_starting: state 5");
      end
    join
    expect_flags(FLAG_ABORTED, "rail_falls_starting: state 5 with no frame");
    clear_flags(FLAG_ABORTED, "rail_falls_starting: state 5");
    wait_cycles(400);
    reg_expect(ADDR_STATUS, 32'd0, 32'h3F, "rail_falls_starting: off after the abort with fov_enable clear");
    if (rail_off_req !== 1'b1) bench_fail("rail_off_req low after the abort with fov_enable clear");

    // Pulses longer than one clk_core period always abort
    open_case("rail_pulse");
    power_up();
    rail_pulse(0.8);
    wait_rail_off(1'b1, 12, "rail_pulse: 0.8 ns in state 4", seen);
    expect_flags(FLAG_ABORTED, "rail_pulse: 0.8 ns in state 4");
    clear_flags(FLAG_ABORTED, "rail_pulse");
    wait_power_state(STATE_ON, 20000.0);

    // A shorter one may or may not
    rail_pulse(0.3);
    wait_cycles(12);
    begin
      bit [31:0] flags;
      bit        aborted;
      aborted = rail_off_req === 1'b1;
      reg_read(ADDR_FLAGS, flags);
      if (flags[0] != aborted) bench_fail($sformatf("rail_pulse: 0.3 ns pulse, rail_off_req %b but FLAGS 0x%08x", aborted, flags));
      $display("note: rail_pulse: a 0.3 ns pulse %s", aborted ? "aborted" : "was not seen");
    end
    clear_flags(FLAG_ABORTED, "rail_pulse");
    wait_power_state(STATE_ON, 20000.0);

    // State 3
    power_down();
    wait (rail_good === 1'b0);
    reg_write(ADDR_CTRL, 32'd1);
    wait (rail_good === 1'b1);
    wait_cycles(8);
    rail_pulse(0.8);
    wait_rail_off(1'b1, 12, "rail_pulse: 0.8 ns in state 3", seen);
    expect_flags(FLAG_ABORTED, "rail_pulse: 0.8 ns in state 3");
    clear_flags(FLAG_ABORTED, "rail_pulse");
    wait_power_state(STATE_ON, 20000.0);
  endtask

  // A pulse in state 4 low at exactly three clk_core edges, with the left eye
  // armed and no frame in progress. It aborts, and the PMIC, which saw
  // rail_off_req rise, switches the rail off 150 to 200 ns later. The unit
  // must wait for that off in state 1, so that the frame sent after the abort
  // runs whole once the rail is back.
  task automatic meeting_pulse_pmic(frame_record base);
    frame_record frame;
    bit          seen;
    longint      abort_rise;
    longint      since;

    open_case("pulse_pmic");
    configure(base);
    start(1'b0);
    reg_expect(ADDR_STATUS, 32'h14, 32'h3F, "pulse_pmic: on, left eye armed, no frame");
    expect_flags(32'd0, "pulse_pmic: before the pulse");

    pmic_off_ns = 150.0 + real'(test_random.range(0, 50));
    pmic_on_ns = 100.0;
    pmic_manual = 1'b1;
    pmic_cycling = 1'b1;
    fork
      run_cycling_pmic();
    join_none

    // Low from 640 ps before edge n to 300 ps after edge n + 2
    @(posedge clk_core);
    #(core_period_ns - 0.64);
    rail_good = 1'b0;
    rail_drop_cycle = cycle;
    repeat (3) @(posedge clk_core);
    #0.3;
    rail_good = 1'b1;
    wait_rail_off(1'b1, 12, "pulse_pmic: pulse low at three edges", seen);
    @(posedge clk_core);
    #0.01;
    abort_rise = rail_off_rise_cycle;
    $display("note: pulse_pmic: rail_off_req rose %0d cycles after the fall of rail_good, PMIC off after %0.0f ns",
             abort_rise - rail_drop_cycle, pmic_off_ns);
    frame = clone_frame(base, "pulse_pmic");
    send_frame(frame, 1'b1);
    expect_flags(FLAG_ABORTED, "pulse_pmic: the pulse aborts");
    clear_flags(FLAG_ABORTED, "pulse_pmic");

    // The frame must end with no second rise of rail_off_req
    since = cycle;
    while (!frame.output_done && rail_off_rise_cycle == abort_rise && !stalled_since(since)) @(posedge clk_core);
    if (rail_off_rise_cycle != abort_rise) begin
      bench_fail($sformatf("rail_off_req rose again %0d cycles after the abort, frame %0d at line %0d with %0d of %0d beats taken",
                           rail_off_rise_cycle - abort_rise, frame.id, frame.line, frame.accepted, frame.beats));
      frame.abortable = 1'b1;
      flush_frame(frame, 0);
      wait_power_state(STATE_ON, 20000.0);
      wait_input(frame);
      close_aborted();
      clear_flags(32'h7, "pulse_pmic: after the second abort");
    end else if (!frame.output_done) begin
      bench_fail($sformatf("no progress: frame %0d at line %0d, %0d of %0d input beats accepted",
                           frame.id, frame.line, frame.accepted, frame.beats));
    end else begin
      $display("note: pulse_pmic: rail_off_req fell %0d cycles and the last display beat was taken %0d cycles after the abort",
               rail_off_fall_cycle - abort_rise, frame.output_done_cycle - abort_rise);
      expect_flags(32'd0, "pulse_pmic: one abort only");
    end

    // Hand the rail back to the level-following PMIC once every off is done
    wait (pmic_offs_due == 0);
    wait_power_state(STATE_ON, 20000.0);
    pmic_cycling = 1'b0;
    pmic_manual = 1'b0;
    rail_drop_cycle = -1;
  endtask

  // CTRL writes and FLAGS clears at points across an abort
  task automatic meeting_write_at_abort();
    bit [31:0] flags;
    bit [31:0] status;
    int        outcomes[2];
    open_case("write_at_abort");

    // fov_enable written 1: the unit powers up again after each abort
    for (int step = 0; step < 4; step++) begin
      fork
        reg_write(ADDR_CTRL, 32'd1);
        begin
          wait (reg_req === 1'b1);
          #(2.0 + 6.0 * real'(step));
          off_edge();
          fault_abort("write_at_abort: CTRL 1");
        end
      join
      wait_power_state(STATE_ON, 20000.0);
      expect_flags(FLAG_ABORTED, "write_at_abort: CTRL 1");
      clear_flags(FLAG_ABORTED, "write_at_abort");
    end

    // fov_enable written 0: the unit stays off
    for (int step = 0; step < 4; step++) begin
      fork
        reg_write(ADDR_CTRL, 32'd0);
        begin
          wait (reg_req === 1'b1);
          #(2.0 + 6.0 * real'(step));
          off_edge();
          fault_abort("write_at_abort: CTRL 0");
        end
      join
      wait_cycles(700);
      reg_read(ADDR_STATUS, status);
      if (status[2:0] != 3'(STATE_OFF) || rail_off_req !== 1'b1) begin
        bench_fail($sformatf("write_at_abort: STATUS 0x%08x, rail_off_req %b after CTRL 0 met an abort", status, rail_off_req));
      end
      clear_flags(FLAG_ABORTED, "write_at_abort");
      power_up();
    end

    // Clear of aborted while it is set, against an abort that sets it again
    fault_abort("write_at_abort: first");
    wait_power_state(STATE_ON, 20000.0);
    outcomes = '{0, 0};
    for (int step = 0; step < 6; step++) begin
      longint request;
      longint acknowledge;
      fork
        begin
          reg_write(ADDR_FLAGS, FLAG_ABORTED);
          request = reg_request_cycle;
          acknowledge = reg_ack_cycle;
        end
        begin
          wait (reg_req === 1'b1);
          #(1.0 + 5.0 * real'(step));
          off_edge();
          fault_abort("write_at_abort: FLAGS clear");
        end
      join
      reg_read(ADDR_FLAGS, flags);
      outcomes[flags[0]]++;
      if (flags[0] == 1'b0 && acknowledge <= rail_drop_cycle) begin
        bench_fail($sformatf("clear acknowledged at cycle %0d, before the rail fell at %0d, and aborted reads 0",
                             acknowledge, rail_drop_cycle));
      end
      if (flags[0] == 1'b1 && request >= rail_off_rise_cycle) begin
        bench_fail($sformatf("clear requested at cycle %0d, after rail_off_req rose at %0d, and aborted reads 1",
                             request, rail_off_rise_cycle));
      end
      wait_power_state(STATE_ON, 20000.0);
      if (step < 5 && !flags[0]) begin
        fault_abort("write_at_abort: set again");
        wait_power_state(STATE_ON, 20000.0);
      end
    end
    $display("note: write_at_abort: aborted cleared %0d times, kept %0d times", outcomes[0], outcomes[1]);
    clear_flags(32'h7, "write_at_abort: end");
  endtask

  // DRAIN written during a drain, a drain held by the display, and a rail pulse while draining
  task automatic meeting_drains(frame_record base);
    frame_record frame;
    bit          seen;
    longint      drain_request;
    longint      drain_acknowledge;
    longint      write_request;
    longint      write_acknowledge;

    // DRAIN lowered below the count: abort within 2 cycles of the write
    open_case("drain_write");
    configure(base);
    power_up();
    frame = clone_frame(base, "drain_write");
    frame.abortable = 1'b1;
    start(1'b0);
    send_frame(frame, 1'b1);
    wait_line(frame, 2);
    hold_display("drain_write");
    reg_write(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_STATUS, 32'd5, 32'h7, "drain_write: draining with the display held");
    wait_cycles(800);
    if (rail_off_req !== 1'b0) bench_fail("drain_write: rail_off_req high before DRAIN was written");
    reg_write(ADDR_DRAIN, 32'd100);
    write_request = reg_request_cycle;
    write_acknowledge = reg_ack_cycle;
    if (rail_off_rise_cycle < write_request || rail_off_rise_cycle > write_acknowledge) begin
      bench_fail($sformatf("DRAIN 100 written at cycles %0d to %0d into an 800-cycle drain, rail_off_req rose at %0d",
                           write_request, write_acknowledge, rail_off_rise_cycle));
    end
    reg_expect(ADDR_FLAGS, FLAG_ABORTED, FLAG_ABORTED, "drain_write: DRAIN below the count");
    flush_frame(frame, 0);
    ready_beats = -1;
    wait_input(frame);
    close_aborted();
    clear_flags(32'h7, "drain_write");

    // DRAIN raised above the count: the time-out counts from the start of the drain
    reg_write(ADDR_DRAIN, 32'h0001_0000);
    power_up();
    frame = clone_frame(base, "ready_low_drain");
    frame.abortable = 1'b1;
    start(1'b0);
    send_frame(frame, 1'b1);
    wait_line(frame, 2);
    hold_display("drain_write");
    reg_write(ADDR_CTRL, 32'd0);
    drain_request = reg_request_cycle;
    drain_acknowledge = reg_ack_cycle;
    wait_cycles(300);
    reg_write(ADDR_DRAIN, 32'd1200);
    write_request = reg_request_cycle;
    wait_rail_off(1'b1, 3000, "drain_write: DRAIN 1200", seen);
    if (rail_off_rise_cycle < drain_request + 1200 || rail_off_rise_cycle > drain_acknowledge + 1204) begin
      bench_fail($sformatf("drain began at cycles %0d to %0d, DRAIN 1200 written at %0d, rail_off_req rose at %0d",
                           drain_request, drain_acknowledge, write_request, rail_off_rise_cycle));
    end

    // The display stays held across the abort, and the complete lines leave afterwards with the unit off
    open_case("ready_low_drain");
    reg_expect(ADDR_FLAGS, FLAG_ABORTED, FLAG_ABORTED, "ready_low_drain: drain timed out");
    wait_cycles(500);
    reg_expect(ADDR_STATUS, 32'd0, 32'h7, "ready_low_drain: off before the display takes the lines");
    begin
      int line;
      line = frame.line;
      flush_frame(frame, 0);
      ready_beats = -1;
      wait_input(frame);
      close_aborted();
      if (frame.line <= line) bench_fail($sformatf("ready_low_drain: no line left after the abort (line %0d)", line));
      $display("note: ready_low_drain: lines %0d to %0d left after the abort", line, frame.line - 1);
    end
    reg_expect(ADDR_STATUS, 32'd0, 32'hF, "ready_low_drain: off and no frame after the lines left");
    clear_flags(32'h7, "ready_low_drain");

    // A pulse while draining
    open_case("rail_pulse");
    reg_write(ADDR_DRAIN, 32'h0001_0000);
    power_up();
    frame = clone_frame(base, "rail_pulse");
    frame.abortable = 1'b1;
    start(1'b0);
    send_frame(frame, 1'b1);
    wait_line(frame, 1);
    hold_display("rail_pulse");
    reg_write(ADDR_CTRL, 32'd0);
    reg_expect(ADDR_STATUS, 32'd5, 32'h7, "rail_pulse: draining");
    rail_pulse(0.8);
    wait_rail_off(1'b1, 12, "rail_pulse: 0.8 ns in state 5", seen);
    reg_expect(ADDR_FLAGS, FLAG_ABORTED, FLAG_ABORTED, "rail_pulse: 0.8 ns in state 5");
    flush_frame(frame, 0);
    ready_beats = -1;
    wait_input(frame);
    close_aborted();
    clear_flags(32'h7, "rail_pulse");
  endtask

  // Start-of-frame beats taken at points across an abort
  task automatic meeting_sof_at_abort(frame_record base);
    int outcomes[2];
    open_case("sof_at_abort");
    power_up();
    outcomes = '{0, 0};
    for (int step = 0; step < 9; step++) begin
      frame_record frame;
      bit [31:0]   status;
      longint      taken;
      frame = clone_frame(base, "sof_at_abort");
      start(1'b0);
      wait_cycles(60);
      fabric_hold = 1'b1;
      send_frame(frame, 1'b1);
      @(posedge clk_core);
      fork
        begin
          wait_cycles(4);
          #0.3;
          fault_abort("sof_at_abort");
        end
        begin
          if (step > 0) wait_cycles(step);
          #0.1;
          fabric_hold = 1'b0;
          for (int count = 0; count < 4000 && frame.accepted == 0; count++) @(posedge clk_core);
          #0.1;
          fabric_hold = 1'b1;
        end
      join
      wait_cycles(20);
      reg_read(ADDR_STATUS, status);
      taken = frame.first_cycle;
      outcomes[status[4]]++;
      $display("note: sof_at_abort: start of frame taken %0d cycles from rail_off_req rising, armed0 %b",
               taken - rail_off_rise_cycle, status[4]);
      if (status[4] == 1'b1 && taken <= rail_off_rise_cycle - 3) begin
        bench_fail($sformatf("start of frame taken at cycle %0d, before the abort (rail_off_req at %0d), left the eye armed",
                             taken, rail_off_rise_cycle));
      end
      if (status[4] == 1'b0 && taken >= rail_off_rise_cycle) begin
        bench_fail($sformatf("start of frame taken at cycle %0d, after the abort (rail_off_req at %0d), used up the arm",
                             taken, rail_off_rise_cycle));
      end

      if (status[4] == 1'b0) begin
        // Dropped: nothing of it may reach the display, and its other beats are stray
        remove_display(frame);
        flush_frame(frame, 0);
        wait_power_state(STATE_ON, 20000.0);
        fabric_hold = 1'b0;
        wait_input(frame);
      end else begin
        // Held in the port: the frame runs after the power-up, and is cut short by another abort
        wait_power_state(STATE_ON, 20000.0);
        fabric_hold = 1'b0;
        wait_line(frame, 2);
        fault_abort("sof_at_abort: second abort");
        frame.abortable = 1'b1;
        flush_frame(frame, 0);
        wait_power_state(STATE_ON, 20000.0);
        wait_input(frame);
      end
      close_aborted();
      clear_flags(32'h7, "sof_at_abort");
    end
    $display("note: sof_at_abort: %0d frames dropped with their arm, %0d held for the next power-up", outcomes[0], outcomes[1]);
  endtask

  // START of an eye at points across the acceptance of its start-of-frame beat
  task automatic meeting_start_at_sof(frame_record base);
    int        outcomes[2];
    bit [31:0] status;
    open_case("start_at_sof");
    outcomes = '{0, 0};
    reg_read(ADDR_STATUS, status);
    for (int step = 0; step < 9; step++) begin
      frame_record frame;
      longint      request;
      longint      acknowledge;
      real         lead;
      if (!status[4]) start(1'b0);
      wait_cycles(60);
      frame = clone_frame(base, "start_at_sof");
      frame.abortable = 1'b1;
      fabric_hold = 1'b1;
      send_frame(frame, 1'b1);

      // The start of frame released from about 15 ns before the START to 35 ns after it
      lead = 6.25 * real'(step) - 15.0;
      @(posedge clk_reg);
      fork
        begin
          if (lead < 0.0) #(-lead);
          start(1'b0);
          request = reg_request_cycle;
          acknowledge = reg_ack_cycle;
        end
        begin
          if (lead > 0.0) #(lead);
          #5.0;
          @(posedge clk_core);
          #0.1;
          fabric_hold = 1'b0;
        end
      join
      wait_cycles(20);
      reg_read(ADDR_STATUS, status);
      outcomes[status[4]]++;
      $display("note: start_at_sof: START requested %0d and acknowledged %0d cycles from the start of frame, armed0 %b",
               request - frame.first_cycle, acknowledge - frame.first_cycle, status[4]);
      if (status[4] == 1'b1 && acknowledge < frame.first_cycle) begin
        bench_fail($sformatf("START acknowledged at cycle %0d, before the start of frame at %0d, armed the next frame",
                             acknowledge, frame.first_cycle));
      end
      if (status[4] == 1'b0 && request > frame.first_cycle) begin
        bench_fail($sformatf("START requested at cycle %0d, after the start of frame at %0d, was ignored",
                             request, frame.first_cycle));
      end
      wait_line(frame, 1);
      fault_abort("start_at_sof");
      flush_frame(frame, 0);
      wait_power_state(STATE_ON, 20000.0);
      wait_input(frame);
      close_aborted();
      clear_flags(32'h7, "start_at_sof");
    end
    $display("note: start_at_sof: START ignored %0d times, armed %0d times", outcomes[0], outcomes[1]);

    // A START written once STATUS shows the arm used up always arms
    begin
      frame_record frame;
      longint      since;
      if (!status[4]) start(1'b0);
      wait_cycles(60);
      frame = clone_frame(base, "start_at_sof");
      frame.abortable = 1'b1;
      fabric_hold = 1'b0;
      send_frame(frame, 1'b1);
      since = cycle;
      do begin
        reg_read(ADDR_STATUS, status);
      end while (status[4] && cycle - since < 20000);
      start(1'b0);
      reg_expect(ADDR_STATUS, 32'h10, 32'h10, "start_at_sof: START after STATUS showed armed0 at 0");
      wait_line(frame, 1);
      fault_abort("start_at_sof");
      flush_frame(frame, 0);
      wait_power_state(STATE_ON, 20000.0);
      wait_input(frame);
      close_aborted();
      clear_flags(32'h7, "start_at_sof");
    end
  endtask

  // STATUS and FLAGS read back to back while their fields change

  bit     poll_stop;
  bit     poll_done;
  longint status_armed_cycle;
  longint status_abort_cycle;
  longint stray_cycles[$];

  int poll_reads;
  bit poll_states[6];

  task automatic status_poller();
    bit [2:0] sticky;
    bit       flags_read;
    sticky = 3'b000;
    flags_read = 1'b0;
    poll_reads = 0;
    foreach (poll_states[state]) poll_states[state] = 1'b0;
    while (!poll_stop) begin
      bit [31:0] value;
      bit [2:0]  flags;
      longint    request;
      longint    acknowledge;
      rail_window_high = 1'b0;
      rail_window_low = 1'b0;
      rail_window_open = 1'b1;
      reg_read(flags_read ? ADDR_FLAGS : ADDR_STATUS, value);
      request = reg_request_cycle;
      acknowledge = reg_ack_cycle;
      wait_cycles(2);
      rail_window_open = 1'b0;

      // Sticky flags and their copies in STATUS never fall without a clear, and show once set
      flags = flags_read ? value[2:0] : value[10:8];
      if ((flags & sticky) != sticky) begin
        bench_fail($sformatf("%s reads 0x%08x after flags 0x%0x were seen", flags_read ? "FLAGS" : "STATUS", value, sticky));
      end
      sticky |= flags;
      foreach (stray_cycles[index]) begin
        if (request >= stray_cycles[index] + 20 && !flags[2]) begin
          bench_fail($sformatf("read at cycle %0d misses the stray beat of cycle %0d", request, stray_cycles[index]));
        end
      end
      if (status_abort_cycle >= 0 && request >= status_abort_cycle + 20 && !flags[0]) begin
        bench_fail($sformatf("read at cycle %0d misses the abort of cycle %0d", request, status_abort_cycle));
      end

      // Fields of one edge: the power state agrees with rail_off_req, and an arm is used up as its frame starts
      poll_reads++;
      if (!flags_read) begin
        if (value[2:0] <= 3'd5) poll_states[value[2:0]] = 1'b1;
        if (value[2:0] > 3'd5) bench_fail($sformatf("STATUS 0x%08x: power_state out of range", value));
        if (value[2:0] <= 3'd1 && !rail_window_high) begin
          bench_fail($sformatf("STATUS 0x%08x read at cycles %0d to %0d while rail_off_req was low", value, request, acknowledge));
        end
        if (value[2:0] >= 3'd2 && !rail_window_low) begin
          bench_fail($sformatf("STATUS 0x%08x read at cycles %0d to %0d while rail_off_req was high", value, request, acknowledge));
        end
        if (request > status_armed_cycle && acknowledge < rail_drop_cycle && value[4] == value[3]) begin
          bench_fail($sformatf("STATUS 0x%08x: armed0 and frame_active equal while the left frame starts", value));
        end
      end
      flags_read = !flags_read;
    end
    poll_done = 1'b1;
  endtask

  task automatic meeting_status_reads(frame_record base);
    frame_record frame;
    frame_record stray;
    open_case("status_read");
    configure(base);
    stray_cycles.delete();
    status_armed_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    status_abort_cycle = -1;
    rail_drop_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    poll_stop = 1'b0;
    poll_done = 1'b0;
    fork
      status_poller();
    join_none

    // A stray beat with the slices off, a power-up, and two stray beats with them on
    wait_cycles(150);
    stray = stray_beats(1, 1'b0);
    send_frame(stray, 1'b0);
    wait_input(stray);
    stray_cycles.push_back(stray.first_cycle);
    power_up();
    for (int count = 0; count < 2; count++) begin
      wait_cycles(97 + 61 * count);
      stray = stray_beats(1, 1'b0);
      send_frame(stray, 1'b0);
      wait_input(stray);
      stray_cycles.push_back(stray.first_cycle);
    end

    // The left frame armed and started, then aborted
    start(1'b0);
    status_armed_cycle = reg_ack_cycle;
    wait_cycles(83);
    frame = clone_frame(base, "status_read");
    frame.abortable = 1'b1;
    send_frame(frame, 1'b1);
    wait_line(frame, 1);
    fault_abort("status_read");
    status_abort_cycle = rail_off_rise_cycle;
    flush_frame(frame, 0);
    wait_power_state(STATE_ON, 20000.0);
    wait_input(frame);
    wait_cycles(300);
    poll_stop = 1'b1;
    while (!poll_done) @(posedge clk_reg);
    $display("note: status_read: %0d reads, power states %b seen (5 to 0)", poll_reads,
             {poll_states[5], poll_states[4], poll_states[3], poll_states[2], poll_states[1], poll_states[0]});
    close_aborted();
    rail_drop_cycle = -1;
    clear_flags(32'h7, "status_read");
  endtask

  // A frame of the same rates as another, with its own pixels
  function automatic frame_record frame_like(frame_record source, bit [31:0] gaze, bit [31:0] band, string owner);
    fru_model    model;
    frame_record record;
    model = new(1, source.eye);
    model.set_gaze_word(gaze);
    model.set_band_word(band);
    // Row by row in a loop, which Verilator builds small, rather than 4,096 copies
    /*verilator unroll_disable*/
    for (int ty = 0; ty < 64; ty++) model.map_nibble[ty] = source.model.map_nibble[ty];
    for (int phase = 0; phase < 4; phase++) model.set_coef_word(phase, source.model.coef_word(phase));
    model.prepare();
    record = build_frame(model, FILL_RANDOM, 8, 1'b0, band);
    record.owner = owner;
    return record;
  endfunction

  // Whole frames: a core reset with the display held, arms and starts of frame
  // after it, map and START writes during frames, and drains that end at a
  // time-out or a rail fall
  task automatic meeting_frames(frame_record base, int ctrl_latency);
    frame_record first;
    frame_record held;
    frame_record right;
    frame_record second;
    frame_record last;
    bit [31:0]   flags;
    bit [31:0]   gaze;
    bit [31:0]   band;
    bit          seen;
    int          middle;

    // Each section is a process of its own, for the reason given at the main block
    fork begin
      // rst_core_n with a display beat waiting and the right eye armed
      open_case("ready_reset");
      right = meeting_frame(1'b1, 32'h0020_0900, 32'h0000_0204, "rail_tie");
      first = clone_frame(base, "ready_reset");
      configure(base);
      power_up();
      start(1'b0);
      send_frame(first, 1'b1);
      configure(right);
      start(1'b1);
      wait_line(first, 2);
      hold_display("ready_reset");
      reg_expect(ADDR_STATUS, 32'h20, 32'h20, "ready_reset: right eye armed before the reset");
      off_edge();
      fork
        pulse_reset(1'b1, 1'b0, RESET_NS);
        begin
          @(posedge clk_core);
          @(posedge clk_core);
          #0.01;
          if (disp_valid !== 1'b0) bench_fail($sformatf("disp_valid %b two clk_core edges after rst_core_n fell", disp_valid));
          while (rst_core_n !== 1'b1) begin
            @(posedge clk_core);
            #0.01;
            if (disp_valid !== 1'b0) bench_fail($sformatf("disp_valid %b during rst_core_n", disp_valid));
          end
        end
      join
    end join

    fork begin
      // The beat that waited is lost, and with it the rest of the frame
      remove_display(first);
      ready_beats = -1;
      flush_frame(first, 0);
      wait_cycles(3);
      if (rail_off_req !== 1'b1) bench_fail("rail_off_req low after rst_core_n", "reset_armed");
      wait_input(first);
      wait_cycles(600);

      open_case("reset_armed");
      reg_expect(ADDR_STATUS, 32'd0, 32'h38, "reset_armed: no arm and no frame after rst_core_n");
      clear_flags(32'h7, "reset_armed");
    end join

    fork begin
      // The right eye is armed first, and the left frame waits for its own START
      configure(right);
      start(1'b1);
      held = meeting_frame(1'b0, 32'h0010_0500, 32'h0000_0103, "sof_unarmed");
      middle = held.stream.size() / 2;
      held.stream[middle].user[2] = 1'b1;
      configure(held);
      power_up();
      send_frame(held, 1'b1);
      send_frame(right, 1'b1);
      open_case("sof_unarmed");
      wait_cycles(1500);
      if (held.accepted > 2) bench_fail($sformatf("%0d beats taken of a frame whose eye is not armed", held.accepted));
      $display("note: sof_unarmed: %0d beats taken before the START", held.accepted);
      reg_expect(ADDR_STATUS, 32'h20, 32'h30, "sof_unarmed: right armed, left not, with the left start of frame waiting");
      start(1'b0);
    end join

    fork begin
      // START of the left eye during its own frame's input arms the next left frame
      open_case("start_in_frame");
      wait_accepted(held, held.beats * 2 / 5);
      gaze = 32'h0030_0C40;
      band = 32'h0000_0305;
      reg_write(ADDR_GAZE0, gaze);
      reg_write(ADDR_BAND, band);
      start(1'b0);
      reg_expect(ADDR_STATUS, 32'h30, 32'h30, "start_in_frame: both eyes armed during the left frame's input");
      second = frame_like(held, gaze, band, "start_in_frame");
    end join

    fork begin
      // The left map rewritten with the same rates while one left frame arrives and the next is armed
      open_case("map_armed");
      if (held.input_done) bench_fail("the left frame's input ended before the map write");
      take_map_lock();
      reg_write(ADDR_MAP_PTR, 32'd0);
      for (int word = 0; word < 4; word++) begin
        bit [63:0] value;
        value = same_rates_word(held.model.map_word(word));
        reg_write(ADDR_MAP_DATA, value[31:0]);
        reg_write(ADDR_MAP_DATA, value[63:32]);
        map_shadow[0][word] = value;
      end
      map_lock = 1'b0;
      if (held.input_done) $display("note: map_armed: the left frame's input ended during the map write");
      wait_output(held);

      open_case("sof_flag_mid");
      if (!held.output_done || held.errors != 0) begin
        bench_fail($sformatf("the frame with fab_tuser[2] on a middle beat: %0d wrong beats, %s", held.errors,
                             held.output_done ? "ended" : "did not end"));
      end
      expect_flags(32'd0, "sof_flag_mid: fab_tuser[2] on a middle beat");
    end join

    fork begin
      // A drain that ends as the rail falls
      open_case("rail_tie");
      wait_accepted(right, right.beats / 4);
      reg_write(ADDR_CTRL, 32'd0);
      ready_beats = 64 * LINE_BEATS - (LINE_BEATS * right.line + right.beat) - 1;
      wait_display_held(1'b0);
      hold_display("rail_tie");
      @(posedge clk_core);
      #0.3;
      rail_drop();
      ready_beats = 1;
      wait_rail_off(1'b1, 60, "rail_tie", seen);
      wait_cycles(20);
      reg_read(ADDR_FLAGS, flags);
      if (!right.output_done) bench_fail("rail_tie: last display beat not taken");
      $display("note: rail_tie: rail fell at cycle %0d, last beat taken at %0d, rail_off_req at %0d, aborted %b",
               rail_drop_cycle, right.output_done_cycle, rail_off_rise_cycle, flags[0]);
      if (!flags[0] && right.output_done_cycle >= rail_drop_cycle + 5) begin
        bench_fail("rail_tie: the rail fell well before the drain ended, and no abort");
      end
      rail_fault = 1'b0;
      reg_expect(ADDR_STATUS, 32'h10, 32'h1F, "rail_tie: off, left frame still armed");
      clear_flags(32'h7, "rail_tie");
    end join

    fork begin
      // fov_enable cleared in a frame and set again in the drain, with the next start of frame waiting
      open_case("drain_frame");
      ready_beats = -1;
      power_up();
      send_frame(second, 1'b1);
      last = meeting_frame(1'b1, 32'h0008_0400, 32'h0000_0204, "sof_off");
      configure(last);
      start(1'b1);
      wait_accepted(second, second.beats / 3);
      rail_fall_ns = 1500.0;
      reg_write(ADDR_CTRL, 32'd0);
      reg_expect(ADDR_STATUS, 32'd5, 32'h7, "drain_frame: draining");
      send_frame(last, 1'b1);
      fork
        begin
          bit early;
          bit taken;
          early = 1'b0;
          taken = 1'b0;
          while (!(second.output_done && rail_good_rise_cycle > second.output_done_cycle)) begin
            @(posedge clk_core);
            if (!second.output_done && rail_off_req === 1'b1 && !early) begin
              bench_fail("rail_off_req rose before the frame's last display beat", "drain_frame");
              early = 1'b1;
            end
            if (last.accepted > 2 && !taken) begin
              bench_fail($sformatf("%0d beats of the next frame taken before the power-up", last.accepted), "sof_off");
              taken = 1'b1;
            end
          end
        end
      join_none
      ready_beats = 0;
      wait_cycles(3000);
      reg_expect(ADDR_STATUS, 32'd5, 32'h7, "drain_frame: waiting for the display");
      ready_beats = -1;

      open_case("enable_in_drain");
      reg_write(ADDR_CTRL, 32'd1);
      reg_expect(ADDR_STATUS, 32'd5, 32'h7, "enable_in_drain: the drain goes on");
      wait_output(second);
      if (held.errors != 0 || second.errors != 0 || !second.output_done) begin
        bench_fail($sformatf("frames around the map write: %0d and %0d wrong beats", held.errors, second.errors), "map_armed");
      end
      for (int word = 0; word < 4; word++) begin
        bit [63:0] value;
        read_map_word(1'b0, word, value);
        if (value !== map_shadow[0][word]) begin
          bench_fail($sformatf("left word %0d reads 0x%016x, written 0x%016x", word, value, map_shadow[0][word]), "map_armed");
        end
      end
      case_name = "drain_frame";
      wait_rail_off(1'b1, 400, "drain_frame: slices off after the last display beat", seen);
      case_name = "enable_in_drain";
      wait_cycles(300);
      if (rail_good !== 1'b1) bench_fail("rail_good fell early; the fall wait was not seen");
      reg_expect(ADDR_STATUS, 32'd1, 32'h7, "enable_in_drain: waiting for rail_good low");
      $display("note: sof_off: %0d beats of the next frame taken with the slices off", last.accepted);
      wait_power_state(STATE_ON, 20000.0);
      rail_fall_ns = 60.0;
    end join

    fork begin
      // The drain of the next frame ends as its time-out runs out
      open_case("timeout_tie");
      wait_accepted(last, last.beats / 10);
      reg_write(ADDR_DRAIN, 32'h00FF_FFFF);
      reg_write(ADDR_CTRL, 32'd0);
      begin
        longint drain_request;
        longint drain_acknowledge;
        longint target;
        int     value;
        drain_request = reg_request_cycle;
        drain_acknowledge = reg_ack_cycle;
        ready_beats = 64 * LINE_BEATS - (LINE_BEATS * last.line + last.beat) - 1;
        wait_display_held(1'b0);
        hold_display("timeout_tie");
        target = cycle + 160;
        value = int'(target - (drain_request + ctrl_latency - 3));
        reg_write(ADDR_DRAIN, 32'(value));
        while (cycle < target - 2) @(posedge clk_core);
        #0.1;
        ready_beats = 1;
        wait_rail_off(1'b1, 60, "timeout_tie", seen);
        wait_cycles(20);
        reg_read(ADDR_FLAGS, flags);
        if (!last.output_done) bench_fail("timeout_tie: last display beat not taken");
        $display("note: timeout_tie: drain began at cycles %0d to %0d, DRAIN %0d, last beat taken at %0d, aborted %b",
                 drain_request, drain_acknowledge, value, last.output_done_cycle, flags[0]);
        if (flags[0] && last.output_done_cycle + 2 < drain_request + value) begin
          bench_fail("timeout_tie: the drain ended well before its time-out, and aborted");
        end
        if (!flags[0] && last.output_done_cycle > drain_acknowledge + value + 3) begin
          bench_fail("timeout_tie: the time-out ran out well before the drain ended, and no abort");
        end
      end
      reg_expect(ADDR_STATUS, 32'd0, 32'h3F, "timeout_tie: off, no frame and no arm");
      clear_flags(32'h7, "timeout_tie");
    end join
  endtask

  task automatic test_meeting();
    frame_record base;
    int          ctrl_latency;
    bring_up(1'b0);
    keep_going = 1'b1;
    base = meeting_frame(1'b0, 32'h0028_0A00, 32'h0000_0103, "run");

    fork meeting_staging(); join
    fork meeting_flags(); join
    fork meeting_rail_states(ctrl_latency); join
    fork meeting_pulse_pmic(base); join
    fork meeting_write_at_abort(); join
    fork restart(); join
    fork meeting_drains(base); join
    fork meeting_sof_at_abort(base); join
    fork meeting_start_at_sof(base); join
    fork restart(); join
    fork meeting_status_reads(base); join
    fork meeting_frames(base, ctrl_latency); join
    fork finish_meeting(); join
  endtask

  function automatic string report_cases();
    string missed;
    missed = "";
    foreach (case_names[index]) begin
      $display("CASE %-20s %s", case_names[index], (case_missed[index] == 0) ? "pass" : $sformatf("MISS (%0d)", case_missed[index]));
      if (case_missed[index] != 0) missed = {missed, (missed == "") ? "" : " ", case_names[index]};
    end
    return missed;
  endfunction

  task automatic finish_meeting();
    string missed;
    case_name = "run";
    repeat (200) @(posedge clk_core);
    if (display_frames.size() != 0) bench_fail($sformatf("%0d frames still expected on the display", display_frames.size()));
    if (fabric_queue.size() != 0) bench_fail($sformatf("%0d input beats never accepted", fabric_queue.size()));
    missed = report_cases();
    $display("note: %0d display beats checked over %0d core cycles", display_beats, cycle);
    if (missed != "") begin
      $display("BENCH FAIL meeting: %s", missed);
      $error("meeting run: cases missed: %s", missed);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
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
        if (keep_going) begin
          void'(report_cases());
          keep_going = 1'b0;
        end
        bench_fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
      end
    join_none

    // Each run, and each step of the meeting run, is a process of its own (fork ... join
    // around one statement, which waits for it as a call would), so that Verilator compiles
    // each as a function of its own. With all of them inlined into this block, two functions
    // of 37,000 and 39,000 lines took the C++ compiler ten minutes at three threads.
    case (test_name)
      "workload": fork test_workload(); join
      "foveated": fork test_foveated(); join
      "edges": fork test_edges(); join
      "power": fork test_power(); join
      "abort": fork test_abort(); join
      "resets": fork test_resets(); join
      "errors": fork test_errors(); join
      "stress": fork test_stress(); join
      "rates": fork test_rates(); join
      "meeting": fork
        test_meeting();
      join
      default: bench_fail($sformatf("unknown run %s", test_name));
    endcase
  end

endmodule
