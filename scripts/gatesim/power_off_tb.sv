// Four-state run of the top netlist with VDD_SW switched off and on again
module power_off_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fru_model_pkg::*;
  import fru_tb_pkg::*;

  localparam real CORE_PERIOD_NS = 0.7407;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real RESET_NS = 40.0;
  localparam real WATCHDOG_US = 100.0;

  // The interface keeps VDD_SW in range for 8 ns after rail_good falls
  localparam real RAIL_HOLD_NS = 8.0;

  localparam bit [9:0] ADDR_ID = 10'h000;
  localparam bit [9:0] ADDR_CTRL = 10'h001;
  localparam bit [9:0] ADDR_STATUS = 10'h002;
  localparam bit [9:0] ADDR_FRAME = 10'h003;
  localparam bit [9:0] ADDR_BAND = 10'h004;
  localparam bit [9:0] ADDR_GAZE0 = 10'h005;
  localparam bit [9:0] ADDR_START = 10'h007;
  localparam bit [9:0] ADDR_COEF0 = 10'h008;
  localparam bit [9:0] ADDR_MAP_PTR = 10'h00C;
  localparam bit [9:0] ADDR_MAP_DATA = 10'h00D;
  localparam bit [9:0] ADDR_FLAGS = 10'h00E;

  localparam int STATE_OFF = 0;
  localparam int STATE_ON = 4;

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
  logic [7:0]   scan_out;

  fru_top dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .fab_tvalid(fab_tvalid),
    .fab_tready(fab_tready),
    .fab_tdata(fab_tdata),
    .fab_tuser(fab_tuser),
    .fab_tlast(fab_tlast),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .disp_sof(disp_sof),
    .disp_eol(disp_eol),
    .disp_eye(disp_eye),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .rail_off_req(rail_off_req),
    .rail_good(rail_good),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  `include "power.svh"

  fru_random stimulus;
  longint    cycle;
  bit        break_clamps;
  bit        vdd_sw;
  bit        rail_fault;
  realtime   fault_time;
  real       rail_fall_ns;
  real       rail_rise_ns;
  int        power_state;

  initial cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  always @(posedge clk_core) begin
    if (cycle % 10000 == 0) $display("note: cycle %0d at %0.1f ns", cycle, $realtime);
  end

  // Watched flops that turned unknown
  bit [TOP_FLOPS-1:0] lost_flops;
  int                 lost_while_off;
  int                 lost_while_on;

  initial begin
    lost_flops = '0;
    lost_while_off = 0;
    lost_while_on = 0;
  end

  // Ends the run at the first failure of a kind that spoils the rest of it
  function automatic void stop(string kind, string message);
    if (lost_while_off + lost_while_on > 0) report_lost_groups();
    $display("FAIL %s: %s", kind, message);
    $display("POWER OFF FAIL");
    $error("power-off run failed");
    $finish;
  endfunction

  // Unknowns at the ports and in the top flops. Control outputs must never be
  // unknown after reset, and data outputs never while their valid is high.
  // Data outputs that are unknown while not valid are counted apart: from reset
  // until they are first written, and after they have once been known.
  localparam int DATA_PORTS = 5;
  localparam string DATA_PORT_NAME [DATA_PORTS] = '{"disp_data", "disp_sof", "disp_eol", "disp_eye", "reg_rdata"};

  bit                   ports_checked;
  bit                   flops_checked;
  bit [TOP_FLOPS-1:0]   known_before_off;
  int                   rail_downs;
  bit                   known_once [DATA_PORTS];
  int                   unknown_from_reset [DATA_PORTS];
  longint               first_known [DATA_PORTS];
  int                   unknown_again [DATA_PORTS];
  longint               first_unknown_again [DATA_PORTS];

  initial begin
    ports_checked = 1'b0;
    flops_checked = 1'b0;
    known_before_off = '0;
    rail_downs = 0;
    foreach (known_once[port]) begin
      known_once[port] = 1'b0;
      unknown_from_reset[port] = 0;
      first_known[port] = 0;
      unknown_again[port] = 0;
      first_unknown_again[port] = 0;
    end
  end

  always @(negedge clk_core) begin
    if (ports_checked) check_ports();
    if (flops_checked && $isunknown(top_flops & known_before_off)) report_lost_flops();
  end

  function automatic void check_ports();
    bit data_unknown [DATA_PORTS];
    if ($isunknown({fab_tready, disp_valid, reg_ack, rail_off_req})) begin
      stop("outputs", $sformatf("control output unknown at cycle %0d, VDD_SW %s: fab_tready %b disp_valid %b reg_ack %b rail_off_req %b",
                                cycle, vdd_sw ? "on" : "off", fab_tready, disp_valid, reg_ack, rail_off_req));
    end
    data_unknown = '{$isunknown(disp_data), $isunknown(disp_sof), $isunknown(disp_eol), $isunknown(disp_eye),
                     $isunknown(reg_rdata)};
    if (disp_valid && (data_unknown[0] || data_unknown[1] || data_unknown[2] || data_unknown[3])) begin
      stop("outputs", $sformatf("display beat with unknown data or flags at cycle %0d", cycle));
    end
    if (reg_ack && data_unknown[4]) stop("outputs", $sformatf("reg_rdata unknown with reg_ack at cycle %0d", cycle));
    foreach (data_unknown[port]) begin
      if (!data_unknown[port] && !known_once[port]) begin
        known_once[port] = 1'b1;
        first_known[port] = cycle;
      end else if (data_unknown[port] && !known_once[port]) begin
        unknown_from_reset[port]++;
      end else if (data_unknown[port]) begin
        if (unknown_again[port] == 0) first_unknown_again[port] = cycle;
        unknown_again[port]++;
      end
    end
  endfunction

  // A watched flop that turns unknown is reported once, with the rail's state
  // at that moment, and is then left out of the watch
  function automatic void report_lost_flops();
    for (int index = 0; index < TOP_FLOPS; index++) begin
      if (known_before_off[index] && $isunknown(top_flops[index])) begin
        known_before_off[index] = 1'b0;
        lost_flops[index] = 1'b1;
        if (vdd_sw) lost_while_on++;
        else lost_while_off++;
        if (lost_while_off + lost_while_on <= 5) begin
          $display("note: %s unknown at cycle %0d, VDD_SW %s, power_state %0d", FLOP_NAME[index], cycle,
                   vdd_sw ? "on" : "off", power_state);
        end
      end
    end
  endfunction

  // Flops known at each power-down join the watched set. The groups that are
  // still unknown, because nothing has written them yet, are reported.
  function automatic void note_known_flops();
    int unknown;
    int group_unknown [FLOP_GROUPS];
    int group_size [FLOP_GROUPS];
    unknown = 0;
    foreach (group_unknown[group]) begin
      group_unknown[group] = 0;
      group_size[group] = 0;
    end
    for (int index = 0; index < TOP_FLOPS; index++) begin
      group_size[FLOP_GROUP[index]]++;
      if ($isunknown(top_flops[index])) begin
        unknown++;
        group_unknown[FLOP_GROUP[index]]++;
      end else begin
        known_before_off[index] = 1'b1;
      end
    end
    rail_downs++;
    known_before_off &= ~lost_flops;
    $display("note: rail off %0d at cycle %0d: %0d of %0d top flops unknown, %0d watched",
             rail_downs, cycle, unknown, TOP_FLOPS, $countones(known_before_off));
    foreach (group_unknown[group]) begin
      if (group_unknown[group] > 0) begin
        $display("note:   %-40s %5d of %5d unknown", GROUP_NAME[group], group_unknown[group], group_size[group]);
      end
    end
    flops_checked = 1'b1;
  endfunction

  // The slices come up in an unknown state. Three clock pulses with their scan
  // enables at X load every scan cell and clock gate with X, while the outputs
  // are still forced. The memories keep their words.
  task automatic set_rail(bit on);
    if (!on) note_known_flops();
    vdd_sw = on;
    if (on) slice_state_scrambled();
    slice_outputs_unknown(!on);
    if (break_clamps) clamps_forced_open(!on);
    $display("note: VDD_SW %s at %0.1f ns", on ? "on" : "off", $realtime);
  endtask

  // PMIC: rail_good follows rail_off_req after a delay, or falls at once on a
  // fault, and the rail itself collapses RAIL_HOLD_NS later
  task automatic run_pmic();
    int elapsed;
    bit target;
    elapsed = 0;
    forever begin
      #1.0;
      if (rail_fault) begin
        rail_good = 1'b0;
        if (vdd_sw && $realtime - fault_time >= RAIL_HOLD_NS) set_rail(1'b0);
        elapsed = 0;
        continue;
      end
      target = rail_off_req === 1'b0;
      if (target == vdd_sw) begin
        rail_good = vdd_sw;
        elapsed = 0;
      end else begin
        elapsed++;
        if (real'(elapsed) >= (target ? rail_rise_ns : rail_fall_ns)) begin
          set_rail(target);
          rail_good = target;
          elapsed = 0;
        end
      end
    end
  endtask

  task automatic rail_drop();
    fault_time = $realtime;
    rail_fault = 1'b1;
    rail_good = 1'b0;
    $display("note: rail_good falls at %0.1f ns, cycle %0d", $realtime, cycle);
  endtask

  // Register port host
  task automatic reg_access(bit write, bit [9:0] address, bit [31:0] data, output bit [31:0] read_data);
    int waited;
    @(posedge clk_reg);
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      if (++waited > 2000) stop("run", $sformatf("no reg_ack for address 0x%03x", address));
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_reg);
      if (++waited > 2000) stop("run", $sformatf("reg_ack stuck for address 0x%03x", address));
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(bit [9:0] address, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(bit [9:0] address, output bit [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic expect_register(bit [9:0] address, bit [31:0] want, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (want & mask)) begin
      stop("run", $sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                           what, address, data, want, mask));
    end
  endtask

  task automatic wait_power_state(int state, real limit_ns);
    bit [31:0] status;
    realtime   started;
    started = $realtime;
    forever begin
      reg_read(ADDR_STATUS, status);
      power_state = status[2:0];
      if (status[2:0] == 3'(state)) return;
      if ($realtime - started > limit_ns) begin
        stop("run", $sformatf("power_state %0d not reached in %0.0f ns (STATUS 0x%08x)", state, limit_ns, status));
      end
      #50.0;
    end
  endtask

  // Frames of one tile row, with random rates, gaze, bands and pixels
  int frame_count;

  initial frame_count = 0;

  function automatic frame_record make_frame(bit eye);
    frame_record record;
    fru_model model;
    bit [31:0] band;
    model = new(1, eye);
    band = {21'd0, 3'(stimulus.range(0, 2)), 5'd0, 3'(stimulus.range(1, 5))};
    model.set_band_word(band);
    model.set_gaze_word({4'd0, 12'(stimulus.range(0, 63)), 4'd0, 12'(stimulus.range(0, 4095))});
    for (int tx = 0; tx < 64; tx++) begin
      model.map_nibble[0][tx] = {2'(stimulus.next()), 2'(stimulus.range(0, 3))};
    end
    model.prepare();
    record = new(frame_count);
    frame_count++;
    record.eye = eye;
    record.model = model;
    record.band = band;
    model.fill(0, 0, stimulus);
    model.compute();
    model.beat_stream(8, 1'b0, stimulus, record.stream);
    record.beats = record.stream.size();
    return record;
  endfunction

  task automatic configure_and_start(frame_record record);
    fru_model model;
    model = record.model;
    reg_write(ADDR_FRAME, 32'(model.height));
    reg_write(ADDR_BAND, record.band);
    reg_write(ADDR_GAZE0 + 10'(model.eye), model.gaze_word());
    for (int phase = 0; phase < 4; phase++) reg_write(ADDR_COEF0 + 10'(phase), model.coef_word(phase));
    reg_write(ADDR_MAP_PTR, {22'd0, model.eye, 8'd0, 1'b0});
    for (int word = 0; word < 4 * model.height; word++) begin
      bit [63:0] value;
      value = model.map_word(word);
      reg_write(ADDR_MAP_DATA, value[31:0]);
      reg_write(ADDR_MAP_DATA, value[63:32]);
    end
    reg_write(ADDR_START, {31'd0, model.eye});
  endtask

  // Fabric driver
  fabric_beat_t fabric_queue[$];
  frame_record  fabric_frames[$];
  bit           fabric_hold;

  always @(posedge clk_core) begin
    if (fab_tvalid === 1'b1 && fab_tready === 1'b1) begin
      void'(fabric_queue.pop_front());
      fabric_frames[0].accepted++;
      if (fabric_frames[0].accepted == fabric_frames[0].beats) begin
        fabric_frames[0].input_done = 1'b1;
        void'(fabric_frames.pop_front());
      end
    end
    if (fab_tvalid !== 1'b1 || fab_tready === 1'b1) begin
      if (fabric_queue.size() > 0 && !fabric_hold) begin
        fab_tvalid <= 1'b1;
        fab_tdata <= fabric_queue[0].data;
        fab_tuser <= fabric_queue[0].user;
        fab_tlast <= fabric_queue[0].last;
      end else begin
        fab_tvalid <= 1'b0;
      end
    end
  end

  // Display checker
  frame_record display_frames[$];
  longint      display_cycle;

  initial display_cycle = 0;

  always @(posedge clk_core) begin
    if (disp_valid === 1'b1 && disp_ready === 1'b1) check_display_beat();
  end

  function automatic void check_display_beat();
    frame_record frame;
    bit [239:0] want;
    if (display_frames.size() == 0) begin
      stop("frames", "display beat with no frame expected");
      return;
    end
    frame = display_frames[0];
    if (disp_sof !== (frame.line == 0 && frame.beat == 0) || disp_eol !== (frame.beat == LINE_BEATS - 1)
        || disp_eye !== frame.eye) begin
      stop("frames", $sformatf("frame %0d line %0d beat %0d: sof %b eol %b eye %b", frame.id, frame.line, frame.beat,
                           disp_sof, disp_eol, disp_eye));
      return;
    end
    want = frame.model.display_beat(frame.line, frame.beat);
    if (disp_data !== want) begin
      stop("frames", $sformatf("frame %0d line %0d beat %0d: data %h, expected %h", frame.id, frame.line, frame.beat,
                           disp_data, want));
      return;
    end
    display_cycle = cycle;
    frame.beat++;
    if (frame.beat == LINE_BEATS) begin
      frame.beat = 0;
      frame.line++;
      if (frame.line == frame.model.lines()) begin
        frame.output_done = 1'b1;
        void'(display_frames.pop_front());
      end
    end
  endfunction

  task automatic send_frame(frame_record record);
    foreach (record.stream[index]) fabric_queue.push_back(record.stream[index]);
    fabric_frames.push_back(record);
    display_frames.push_back(record);
  endtask

  task automatic wait_output(frame_record record);
    longint started;
    started = cycle;
    while (!record.output_done) begin
      @(posedge clk_core);
      if (cycle - started > 200000) begin
        stop("frames", $sformatf("frame %0d stuck at line %0d beat %0d, %0d of %0d beats accepted", record.id,
                             record.line, record.beat, record.accepted, record.beats));
      end
    end
    $display("note: frame %0d (eye %0d) correct, %0d lines, cycle %0d", record.id, record.eye, record.line, cycle);
  endtask

  // Drops what the fabric has left of an aborted frame, and the display's lines
  // of it once the unit has sent the complete ones
  task automatic drop_aborted(frame_record record);
    fabric_beat_t kept[$];
    int left;
    left = record.beats - record.accepted;
    kept = fabric_queue[left:$];
    fabric_queue = kept;
    if (fabric_frames.size() > 0 && fabric_frames[0] == record) void'(fabric_frames.pop_front());
  endtask

  task automatic close_aborted(frame_record record);
    do @(posedge clk_core); while (cycle - display_cycle < 800);
    if (display_frames.size() == 0 || display_frames[0] != record) begin
      stop("frames", $sformatf("aborted frame %0d is not the next on the display", record.id));
    end
    if (record.beat != 0) stop("frames", $sformatf("aborted frame %0d stopped inside line %0d", record.id, record.line));
    void'(display_frames.pop_front());
    $display("note: aborted frame %0d sent %0d complete lines", record.id, record.line);
  endtask

  task automatic off_for(real length_ns);
    bit [31:0] data;
    realtime started;
    started = $realtime;
    while ($realtime - started < length_ns) begin
      expect_register(ADDR_ID, 32'h4652_5501, '1, "ID while the slices are off");
      reg_read(ADDR_STATUS, data);
      #(100.0);
    end
  endtask

  initial begin
    frame_record first;
    frame_record second;
    int seed;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    break_clamps = $test$plusargs("break_clamps");
    stimulus = new(64'(seed) * 64'd1000003 + 64'd29);
    $display("note: power-off run, seed %0d%s", seed, break_clamps ? ", clamps held open while VDD_SW is off" : "");

    clk_core = 1'b0;
    clk_reg = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fab_tvalid = 1'b0;
    fab_tdata = '0;
    fab_tuser = '0;
    fab_tlast = 1'b0;
    disp_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    rail_good = 1'b0;
    rail_fault = 1'b0;
    rail_fall_ns = 100.0;
    rail_rise_ns = 150.0;
    fabric_hold = 1'b0;
    power_state = 0;

    // The rail is off from the start
    vdd_sw = 1'b0;
    slice_outputs_unknown(1'b1);

    fork
      forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
      forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
      run_pmic();
      begin
        #(WATCHDOG_US * 1000.0);
        stop("run", $sformatf("watchdog: still running after %0.0f us", WATCHDOG_US));
      end
    join_none

    first = make_frame(1'b0);
    second = make_frame(1'b1);

    // Reset with the rail off
    #(RESET_NS + 20.0);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (60) @(posedge clk_core);
    ports_checked = 1'b1;
    $display("note: outputs watched from cycle %0d", cycle);

    // Power-up and power-down, then register traffic while the slices are off
    reg_write(ADDR_CTRL, 32'd1);
    wait_power_state(STATE_ON, 20000.0);
    reg_write(ADDR_CTRL, 32'd0);
    wait_power_state(STATE_OFF, 50000.0);
    wait (vdd_sw == 1'b0);
    off_for(3000.0);

    // Power-up from an unknown slice state, configuration replay, and a frame
    reg_write(ADDR_CTRL, 32'd1);
    wait_power_state(STATE_ON, 20000.0);
    configure_and_start(first);
    send_frame(first);
    wait_output(first);

    // The rail falls in the middle of the next frame and comes back. The
    // sequencer aborts, and powers up again by itself.
    configure_and_start(second);
    send_frame(second);
    while (second.accepted < second.beats / 3) @(posedge clk_core);
    fabric_hold = 1'b1;
    while (fab_tvalid === 1'b1) @(posedge clk_core);
    rail_drop();
    drop_aborted(second);
    wait (vdd_sw == 1'b0);
    #(2000.0);
    rail_fault = 1'b0;
    fabric_hold = 1'b0;
    wait_power_state(STATE_ON, 20000.0);
    close_aborted(second);
    expect_register(ADDR_FLAGS, 32'h1, 32'h7, "FLAGS after the rail fell");

    repeat (100) @(posedge clk_core);
    report();
  end

  function automatic void report_lost_groups();
    int lost [FLOP_GROUPS];
    foreach (lost[group]) lost[group] = 0;
    for (int index = 0; index < TOP_FLOPS; index++) begin
      if (lost_flops[index]) lost[FLOP_GROUP[index]]++;
    end
    if (lost_while_off > 0) $display("FAIL top flops while VDD_SW off: %0d known flops became unknown", lost_while_off);
    if (lost_while_on > 0) $display("FAIL top flops after power-up: %0d known flops became unknown", lost_while_on);
    foreach (lost[group]) begin
      if (lost[group] > 0) $display("note:   %-40s %5d lost", GROUP_NAME[group], lost[group]);
    end
  endfunction

  task automatic report();
    bit passed;
    passed = 1'b1;
    $display("PASS frames: frame after power-up correct, aborted frame stopped at a line end");
    if (lost_while_off + lost_while_on == 0) begin
      $display("PASS top flops: %0d known before a rail-off stayed known through %0d rail-off periods",
               $countones(known_before_off), rail_downs);
    end else begin
      passed = 1'b0;
      report_lost_groups();
    end
    foreach (known_once[port]) begin
      if (unknown_again[port] > 0) begin
        passed = 1'b0;
        $display("FAIL output %s: unknown again in %0d cycles, first at cycle %0d", DATA_PORT_NAME[port],
                 unknown_again[port], first_unknown_again[port]);
      end
      if (unknown_from_reset[port] > 0) begin
        passed = 1'b0;
        $display("FAIL output %s: unknown from reset for %0d cycles, until %s", DATA_PORT_NAME[port],
                 unknown_from_reset[port], known_once[port] ? $sformatf("cycle %0d", first_known[port]) : "the end");
      end
    end
    if (passed) $display("PASS outputs: none unknown after reset");
    $display("note: %0d core cycles", cycle);
    if (passed) begin
      $display("POWER OFF PASS");
    end else begin
      $display("POWER OFF FAIL");
      $error("power-off run failed");
    end
    $finish;
  endtask

endmodule
