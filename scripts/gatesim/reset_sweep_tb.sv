// Gate-level sweep of the rst_core_n fall across a half-1 MAP_DATA write
module reset_sweep_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The core period is rounded to whole picoseconds, so that both clocks line up again
  // every 185 ns and every trial starts at the same phase of both
  localparam real CORE_PERIOD_NS = 0.740;
  localparam real REG_PERIOD_NS = 5.0;
  localparam real RESET_NS = 40.0;
  localparam real TRIAL_NS = 370.0;
  localparam int TRIAL_EDGES = 500;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int ACK_WAIT_CYCLES = 100;

  localparam bit [9:0] ADDR_MAP_PTR = 10'h00C;
  localparam bit [9:0] ADDR_MAP_DATA = 10'h00D;

  // Right eye, word 1: staging first, then the half-1 write that stores the word
  localparam bit [9:0] ACCESS_POINTER = 10'h202;
  localparam int ACCESS_EYE = 1;
  localparam int ACCESS_WORD = 1;
  localparam bit [31:0] STAGED_HALF = 32'h600D_0000;
  localparam bit [31:0] WRITTEN_HALF = 32'h600D_0001;
  localparam bit [63:0] WRITTEN_WORD = {WRITTEN_HALF, STAGED_HALF};

  // Ports
  logic         clk_core;
  logic         clk_reg;
  logic         rst_core_n;
  logic         rst_reg_n;
  logic         fab_tready;
  logic         disp_valid;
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
  logic [7:0]   scan_out;

  fru_top dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .fab_tvalid(1'b0),
    .fab_tready(fab_tready),
    .fab_tdata(256'd0),
    .fab_tuser(4'd0),
    .fab_tlast(1'b0),
    .disp_valid(disp_valid),
    .disp_ready(1'b1),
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
    .rail_good(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Clocks, rising edge n of clk_core at n * CORE_PERIOD_NS - CORE_PERIOD_NS / 2
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_reg = 1'b0;
    forever #(REG_PERIOD_NS / 2.0) clk_reg = ~clk_reg;
  end

  // Map contents
  function automatic bit [63:0] pattern(int eye, int word);
    bit [7:0] index;
    index = word[7:0];
    return {8'h5A, 7'd0, eye[0], index, 8'hC3, ~index, 8'h96, 7'd0, eye[0], index ^ 8'h35};
  endfunction

  task automatic fill_maps();
    for (int word = 0; word < 256; word++) begin
      dut.\u_map.g_eye[0].u_sram.u_ram .mem[word] = pattern(0, word);
      dut.\u_map.g_eye[1].u_sram.u_ram .mem[word] = pattern(1, word);
    end
  endtask

  function automatic logic [63:0] map_word(int eye, int word);
    if (eye == 0) return dut.\u_map.g_eye[0].u_sram.u_ram .mem[word];
    return dut.\u_map.g_eye[1].u_sram.u_ram .mem[word];
  endfunction

  function automatic string map_name(int eye);
    return eye == 0 ? "left" : "right";
  endfunction

  // SRAM writes, seen at the macro pins. Rising edges are counted from time 0 at each
  // clock pin, so that edge n there is edge n at the clk_core port whatever the latency.
  int      trial;
  longint  trial_first_edge;
  longint  write_edge [$];
  int      write_eye [$];
  int      write_address [$];
  realtime write_latency [$];

  function automatic void note_write(int eye, longint edge_count, logic we, logic [7:0] address);
    write_edge.push_back(edge_count - trial_first_edge);
    write_eye.push_back(eye);
    write_address.push_back($isunknown(address) ? -1 : int'(address));
    write_latency.push_back($realtime - (edge_count * CORE_PERIOD_NS - CORE_PERIOD_NS / 2.0));
    if (we !== 1'b1) $display("note: trial %0d: %s map write enable is %b at an enabled edge", trial, map_name(eye), we);
  endfunction

  longint left_edges;
  longint right_edges;
  logic   left_clock_last;
  logic   right_clock_last;

  initial begin
    left_edges = 0;
    right_edges = 0;
  end

  always @(dut.\u_map.g_eye[0].u_sram.u_ram .clk) begin
    if (dut.\u_map.g_eye[0].u_sram.u_ram .clk === 1'b1 && left_clock_last === 1'b0) begin
      left_edges++;
      if (dut.\u_map.g_eye[0].u_sram.u_ram .ce_in === 1'b1 && dut.\u_map.g_eye[0].u_sram.u_ram .we_in !== 1'b0) begin
        note_write(0, left_edges, dut.\u_map.g_eye[0].u_sram.u_ram .we_in, dut.\u_map.g_eye[0].u_sram.u_ram .addr_in);
      end
    end
    left_clock_last = dut.\u_map.g_eye[0].u_sram.u_ram .clk;
  end

  always @(dut.\u_map.g_eye[1].u_sram.u_ram .clk) begin
    if (dut.\u_map.g_eye[1].u_sram.u_ram .clk === 1'b1 && right_clock_last === 1'b0) begin
      right_edges++;
      if (dut.\u_map.g_eye[1].u_sram.u_ram .ce_in === 1'b1 && dut.\u_map.g_eye[1].u_sram.u_ram .we_in !== 1'b0) begin
        note_write(1, right_edges, dut.\u_map.g_eye[1].u_sram.u_ram .we_in, dut.\u_map.g_eye[1].u_sram.u_ram .addr_in);
      end
    end
    right_clock_last = dut.\u_map.g_eye[1].u_sram.u_ram .clk;
  end

  // Register port host, driving 1 ns after the clk_reg edge, inside the port's input budget.
  // A core reset cancels the access in progress, and the host then drops reg_req, so that
  // the access is not performed again after the release.
  bit cancel;
  int failures;

  task automatic reg_access(input bit write, input bit [9:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit cancelled);
    int waited;
    @(posedge clk_reg);
    #(DRIVE_DELAY_NS);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && !cancel && waited < ACK_WAIT_CYCLES);
    cancelled = cancel;
    read_data = reg_rdata;
    if (reg_ack !== 1'b1 && !cancel) begin
      $display("FAIL trial %0d: no reg_ack for address 0x%03x", trial, address);
      failures++;
    end
    #(DRIVE_DELAY_NS);
    reg_req = 1'b0;
    if (cancelled) return;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b0 && !cancel && waited < ACK_WAIT_CYCLES);
    if (reg_ack !== 1'b0 && !cancel) begin
      $display("FAIL trial %0d: reg_ack stays high for address 0x%03x", trial, address);
      failures++;
    end
  endtask

  task automatic reg_write(bit [9:0] address, bit [31:0] data);
    bit [31:0] returned;
    bit        cancelled;
    reg_access(1'b1, address, data, returned, cancelled);
  endtask

  task automatic reg_read(bit [9:0] address, output bit [31:0] data);
    bit cancelled;
    reg_access(1'b0, address, 32'd0, data, cancelled);
    if (cancelled) begin
      $display("FAIL: read of 0x%03x cancelled", address);
      failures++;
    end
  endtask

  // One trial: full reset at the shortest length, the three accesses, and a core reset
  // that falls at the given offset from the clk_core port edge X+1 at which map_req sets
  realtime access_edge_offset;
  int      reference_edge = 0;
  int      first_written;
  int      last_written;
  int      kept_trials;
  int      written_trials;

  task automatic run_trial(bit with_fall, int offset_ps);
    realtime start;
    start = trial * TRIAL_NS;
    if ($realtime > start) begin
      $display("FAIL trial %0d: begins at %0.3f ns, after its slot at %0.3f ns", trial, $realtime, start);
      failures++;
    end
    #(start - $realtime);
    trial_first_edge = longint'(trial) * TRIAL_EDGES;
    write_edge.delete();
    write_eye.delete();
    write_address.delete();
    write_latency.delete();
    cancel = 1'b0;
    reg_req = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    fill_maps();
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;

    fork
      begin
        reg_write(ADDR_MAP_PTR, {22'd0, ACCESS_POINTER});
        reg_write(ADDR_MAP_DATA, STAGED_HALF);
        reg_write(ADDR_MAP_DATA, WRITTEN_HALF);
      end
      if (with_fall) begin
        #(start + access_edge_offset + offset_ps / 1000.0 - $realtime);
        rst_core_n = 1'b0;
        cancel = 1'b1;
        #(RESET_NS);
        rst_core_n = 1'b1;
      end
    join

    #(start + TRIAL_NS - 5.0 - $realtime);
    check_maps(with_fall, offset_ps);
  endtask

  function automatic string signed_text(longint value);
    return value < 0 ? $sformatf("-%0d", -value) : $sformatf("+%0d", value);
  endfunction

  function automatic string edge_name(longint edge_count);
    if (reference_edge == 0) return $sformatf("trial edge %0d", edge_count);
    return {"X", signed_text(edge_count - (reference_edge - 2))};
  endfunction

  function automatic string writes_seen();
    string text;
    text = "";
    foreach (write_edge[index]) begin
      text = {text, $sformatf(" %s word %0d at %s;", map_name(write_eye[index]), write_address[index],
                              edge_name(write_edge[index]))};
    end
    return write_edge.size() == 0 ? " none" : text;
  endfunction

  // Every word must hold its pattern, but for the word of the access in progress,
  // which holds its old pattern or the written word
  function automatic void check_maps(bit with_fall, int offset_ps);
    int    changed;
    string trial_name;
    logic [63:0] actual;
    bit    access_written;
    changed = 0;
    access_written = 1'b0;
    trial_name = with_fall ? {"offset ", signed_text(offset_ps), " ps"} : "without reset";
    for (int eye = 0; eye < 2; eye++) begin
      for (int word = 0; word < 256; word++) begin
        actual = map_word(eye, word);
        if (eye == ACCESS_EYE && word == ACCESS_WORD && actual === WRITTEN_WORD) begin
          access_written = 1'b1;
        end else if (actual !== pattern(eye, word)) begin
          changed++;
          if (changed <= 8) begin
            $display("FAIL %s: %s map word %0d holds 0x%016x, expected 0x%016x", trial_name, map_name(eye), word,
                     actual, pattern(eye, word));
          end
        end
      end
    end
    if (changed > 8) $display("FAIL %s: %0d words changed in all", trial_name, changed);
    if (changed > 0) $display("FAIL %s: SRAM writes seen:%s", trial_name, writes_seen());
    if (!with_fall && !access_written) begin
      $display("FAIL without reset: right map word 1 was not written");
      changed++;
    end
    if (with_fall && changed == 0) begin
      if (access_written) begin
        written_trials++;
        if (first_written > offset_ps) first_written = offset_ps;
        if (last_written < offset_ps) last_written = offset_ps;
      end else begin
        kept_trials++;
      end
    end
    $display("trial %0d %s: %s, writes%s", trial, trial_name, changed ? "FAIL" : access_written ? "written" : "kept",
             writes_seen());
    failures += changed;
  endfunction

  // Sweep
  int first_offset_ps;
  int last_offset_ps;
  int step_ps;
  int sweep_trials;
  int trials_run;

  initial begin
    failures = 0;
    trials_run = 0;
    kept_trials = 0;
    written_trials = 0;
    first_written = 1 << 30;
    last_written = -(1 << 30);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    // From one core period before X+1 to one period after X+3
    if (!$value$plusargs("first_offset_ps=%d", first_offset_ps)) first_offset_ps = -740;
    if (!$value$plusargs("last_offset_ps=%d", last_offset_ps)) last_offset_ps = 2220;
    if (!$value$plusargs("step_ps=%d", step_ps)) step_ps = 10;
    sweep_trials = (last_offset_ps - first_offset_ps) / step_ps + 1;

    // Reference trial without the fall: the right map's write edge is X+2
    trial = 0;
    run_trial(1'b0, 0);
    if (write_edge.size() != 1 || write_eye[0] != ACCESS_EYE || write_address[0] != ACCESS_WORD) begin
      $display("FAIL without reset: expected one write of right word 1, seen:%s", writes_seen());
      $display("RESET SWEEP FAIL");
      $error("reset sweep failed");
      $finish;
    end
    reference_edge = int'(write_edge[0]);
    access_edge_offset = (reference_edge - 1) * CORE_PERIOD_NS - CORE_PERIOD_NS / 2.0;
    $display("note: the write of right word 1 is at trial edge %0d (X+2), clk_core latency at the SRAM %0.0f ps",
             reference_edge, write_latency[0] * 1000.0);
    $display("note: X+1 at %0.3f ns into each trial, %0d trials from %s to %s ps in %0d ps steps",
             access_edge_offset, sweep_trials, signed_text(first_offset_ps), signed_text(last_offset_ps), step_ps);

    for (int index = 0; index < sweep_trials; index++) begin
      trial = index + 1;
      run_trial(1'b1, first_offset_ps + index * step_ps);
      trials_run++;
    end

    // Read-back through the register port, after a full reset in a trial slot of its own
    trial = sweep_trials + 1;
    read_back();

    if (written_trials > 0) begin
      $display("note: right word 1 written at offsets %s to %s ps (%0d trials), kept in %0d", signed_text(first_written),
               signed_text(last_written), written_trials, kept_trials);
    end
    if (written_trials == 0 || kept_trials == 0) begin
      $display("FAIL: right word 1 was %s in every trial, so the offsets miss the edge that cuts the access",
               written_trials == 0 ? "kept" : "written");
    end
    $display("note: %0d of %0d trials run, %0d failures", trials_run, sweep_trials, failures);
    if (failures == 0 && trials_run == sweep_trials && written_trials > 0 && kept_trials > 0) begin
      $display("RESET SWEEP PASS");
    end else begin
      $display("RESET SWEEP FAIL");
      $error("reset sweep failed");
    end
    $finish;
  end

  // A few words of each map, both halves, through MAP_PTR and MAP_DATA
  task automatic read_back();
    int words [4] = '{0, 1, 2, 255};
    bit [31:0] half;
    logic [63:0] stored;
    realtime start;
    start = trial * TRIAL_NS;
    #(start - $realtime);
    cancel = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    for (int eye = 0; eye < 2; eye++) begin
      foreach (words[index]) begin
        reg_write(ADDR_MAP_PTR, {22'd0, eye[0], words[index][7:0], 1'b0});
        stored = map_word(eye, words[index]);
        for (int part = 0; part < 2; part++) begin
          reg_read(ADDR_MAP_DATA, half);
          if (half !== stored[32 * part +: 32]) begin
            $display("FAIL read-back: %s map word %0d half %0d reads 0x%08x at the port, 0x%08x in the SRAM",
                     map_name(eye), words[index], part, half, stored[32 * part +: 32]);
            failures++;
          end
        end
      end
    end
    $display("note: read-back of %0d map words through the register port done", 2 * $size(words));
  endtask

endmodule
