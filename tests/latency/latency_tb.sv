// Fabric-to-line-buffer write latency of the end slices in an idle pipe
`timescale 1ps / 10fs

module latency_tb;

  localparam int FRAME_BEATS = 64 * 512;
  localparam int ROW_BEATS = 128;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  always #370.35 clk_core = ~clk_core;
  always #2500 clk_reg = ~clk_reg;

  // Ports
  logic         fab_tvalid = 1'b0;
  logic         fab_tready;
  logic [255:0] fab_tdata = '0;
  logic [3:0]   fab_tuser = '0;
  logic         fab_tlast = 1'b0;
  logic         disp_valid;
  logic         disp_ready = 1'b1;
  logic [239:0] disp_data;
  logic         disp_sof;
  logic         disp_eol;
  logic         disp_eye;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         rail_off_req;
  logic         rail_good = 1'b0;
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

  // Limit and failure exit
  int limit = 6;
  int failures = 0;

  initial begin
    void'($value$plusargs("limit=%d", limit));
  end

  task automatic fail(input string message);
    $display("LATENCY FAIL %s", message);
    $fatal(1, "latency check failed");
  endtask

  initial begin
    #300us;
    fail("simulation time-out");
  end

  // Edge count, and the display sampled mid-cycle where every register is settled
  longint cycle = 0;
  longint display_beats = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk_core) begin
    if (disp_valid && disp_ready) begin
      display_beats <= display_beats + 1;
    end
  end

  // PMIC
  initial begin
    #50ns;
    forever begin
      wait (rail_off_req === 1'b0);
      #30ns;
      if (rail_off_req === 1'b0) begin
        rail_good = 1'b1;
      end
      wait (rail_off_req === 1'b1);
      #20ns;
      rail_good = 1'b0;
    end
  end

  // Register port
  task automatic reg_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int wait_cycles = 0;
    @(posedge clk_reg);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    do begin
      @(posedge clk_reg);
      if (++wait_cycles > 1000) fail($sformatf("no reg_ack for address 0x%03x", address));
    end while (reg_ack !== 1'b1);
    result = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge clk_reg); while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  localparam logic [9:0] CTRL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] FRAME = 10'h003;
  localparam logic [9:0] START = 10'h007;
  localparam logic [9:0] MAP_PTR = 10'h00C;
  localparam logic [9:0] MAP_DATA = 10'h00D;

  // Full rate everywhere; tile row 1 is written too because the map is read a row ahead
  task automatic write_full_rate_map(input logic eye);
    reg_write(MAP_PTR, {eye, 9'd0});
    for (int half = 0; half < 16; half++) begin
      reg_write(MAP_DATA, 32'd0);
    end
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      reg_read(STATUS, status);
      if ((status & mask) == value) return;
    end
    fail($sformatf("STATUS 0x%08x never showed %s", status, what));
  endtask

  // Fabric beats. Every beat carries unique pixels, so its words are known in the banks.
  int serial = 1;
  int row = -3;
  int sent [4];

  function automatic logic [255:0] beat_data(input int number);
    for (int p = 0; p < 8; p++) begin
      beat_data[32*p +: 32] = {2'b00, 30'(number * 8 + p)};
    end
  endfunction

  // Beats are driven at the falling edge so that no rising edge of clk_core races
  // them. A beat presented while fab_tready is high goes at the next rising edge.
  longint take_edge = -1;

  task automatic send_beat(input logic eye, input int strip, input logic sof, input logic last);
    int wait_cycles = 0;
    if (clk_core !== 1'b0) @(negedge clk_core);
    fab_tvalid = 1'b1;
    fab_tdata = beat_data(serial);
    fab_tuser = {eye, sof, 2'(strip)};
    fab_tlast = last;
    while (fab_tready !== 1'b1) begin
      @(negedge clk_core);
      if (++wait_cycles > 20000) fail($sformatf("fab_tready low for %0d cycles", wait_cycles));
    end
    take_edge = cycle + 1;
    @(negedge clk_core);
    fab_tvalid = 1'b0;
    fab_tlast = 1'b0;
    serial++;
    sent[strip]++;
  endtask

  function automatic int row_total();
    return sent[0] + sent[1] + sent[2] + sent[3];
  endfunction

  // Rest of the frame from the current row on, in rotation with runs of 8 beats.
  // With H = 1 at full rate input rows -3 to 60 carry beats and 61 to 63 are empty.
  task automatic send_rest_of_frame(input logic eye);
    for (; row <= 60; row++) begin
      while (row_total() < 4 * ROW_BEATS) begin
        for (int strip = 0; strip < 4; strip++) begin
          for (int run = 0; run < 8 && sent[strip] < ROW_BEATS; run++) begin
            send_beat(eye, strip, row == -3 && row_total() == 0, row_total() == 4 * ROW_BEATS - 1);
          end
        end
      end
      sent = '{default: 0};
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_display(input longint beats);
    longint start = cycle;
    while (display_beats < beats) begin
      @(negedge clk_core);
      if (cycle - start > 200000) fail($sformatf("display stopped at %0d of %0d beats", display_beats, beats));
    end
  endtask

  // Own-rate banks of u_slice_0 (probe 0) and u_slice_3 (probe 1)
  logic [5:0]   bank_write [2];
  logic [7:0]   bank_addr [2][6];
  logic [127:0] bank_wdata [2][6];
  logic [127:0] bank_stored [2][6];
  logic [7:0]   stored_addr = '0;
  logic         port_valid;
  logic [1:0]   transport_valid;
  logic [1:0]   input_valid;
  logic [1:0]   stage_valid;

`define OWN_BANK(probe, slice, bank) \
  assign bank_write[probe][bank] = dut.u_slice_``slice``.u_lb.g_own[bank].u_sram.u_ram.ce_in \
                                && dut.u_slice_``slice``.u_lb.g_own[bank].u_sram.u_ram.we_in; \
  assign bank_addr[probe][bank] = dut.u_slice_``slice``.u_lb.g_own[bank].u_sram.u_ram.addr_in; \
  assign bank_wdata[probe][bank] = dut.u_slice_``slice``.u_lb.g_own[bank].u_sram.u_ram.wd_in; \
  assign bank_stored[probe][bank] = dut.u_slice_``slice``.u_lb.g_own[bank].u_sram.u_ram.mem[stored_addr];

  `OWN_BANK(0, 0, 0)
  `OWN_BANK(0, 0, 1)
  `OWN_BANK(0, 0, 2)
  `OWN_BANK(0, 0, 3)
  `OWN_BANK(0, 0, 4)
  `OWN_BANK(0, 0, 5)
  `OWN_BANK(1, 3, 0)
  `OWN_BANK(1, 3, 1)
  `OWN_BANK(1, 3, 2)
  `OWN_BANK(1, 3, 3)
  `OWN_BANK(1, 3, 4)
  `OWN_BANK(1, 3, 5)

`undef OWN_BANK

  // Intermediate registers, for the trace only
  assign port_valid = dut.u_fabric_rx.entry_count != 2'd0;
  assign transport_valid = {dut.slice_in_valid[3], dut.slice_in_valid[0]};
  assign input_valid = {dut.u_slice_3.u_in.in_reg_valid, dut.u_slice_0.u_in.in_reg_valid};
  assign stage_valid = {dut.u_slice_3.u_arb.stage_valid, dut.u_slice_0.u_arb.stage_valid};

  // Probe of one beat
  logic         probe_active = 1'b0;
  int           probe = 0;
  logic [255:0] probe_data;
  longint       port_edge;
  longint       transport_edge;
  longint       input_edge;
  longint       stage_edge;
  longint       word0_edge;
  longint       word1_edge;
  int           word1_bank;
  logic [7:0]   word1_addr;
  logic         word1_stored;

  always @(negedge clk_core) begin
    if (probe_active) begin
      if (take_edge >= 0 && cycle >= take_edge) begin
        if (port_edge < 0 && port_valid) port_edge = cycle;
        if (transport_edge < 0 && transport_valid[probe]) transport_edge = cycle;
        if (input_edge < 0 && input_valid[probe]) input_edge = cycle;
        if (stage_edge < 0 && stage_valid[probe]) stage_edge = cycle;
        if (word1_edge >= 0 && cycle == word1_edge) word1_stored = bank_stored[probe][word1_bank] == probe_data[255:128];
        for (int bank = 0; bank < 6; bank++) begin
          if (bank_write[probe][bank] && bank_wdata[probe][bank] == probe_data[127:0] && word0_edge < 0) begin
            word0_edge = cycle + 1;
          end
          if (bank_write[probe][bank] && bank_wdata[probe][bank] == probe_data[255:128] && word1_edge < 0) begin
            word1_edge = cycle + 1;
            word1_bank = bank;
            word1_addr = bank_addr[probe][bank];
            stored_addr = bank_addr[probe][bank];
          end
        end
      end
    end
  end

  // One measured beat. The edge that transfers it also loads the port register, so
  // that edge counts as 1 and the write of the second word as K.
  function automatic longint edge_number(input longint at);
    return at < 0 ? -1 : at - take_edge + 1;
  endfunction

  task automatic measure(input logic eye, input int strip, input logic sof);
    int    slice = strip;
    string name = sof ? "sof" : "ordinary";
    int    latency;

    probe = strip == 3;
    probe_data = beat_data(serial);
    take_edge = -1;
    port_edge = -1;
    transport_edge = -1;
    input_edge = -1;
    stage_edge = -1;
    word0_edge = -1;
    word1_edge = -1;
    word1_stored = 1'b0;
    probe_active = 1'b1;
    send_beat(eye, strip, sof, 1'b0);
    for (int count = 0; count < 200 && !(word1_edge >= 0 && cycle > word1_edge); count++) begin
      @(negedge clk_core);
    end
    probe_active = 1'b0;

    if (word1_edge < 0) begin
      $display("LATENCY slice %0d %s: no write of word 1 within 200 cycles", slice, name);
      fail("missing measurement");
    end
    if (!word1_stored) fail($sformatf("slice %0d %s: word 1 not found in bank %0d after its write", slice, name, word1_bank));
    latency = int'(edge_number(word1_edge));
    $display("LATENCY slice %0d %s: %0d cycles", slice, name, latency);
    $display("note: slice %0d %s edges: port register %0d, transport %0d, slice input %0d, write stage %0d, word 0 %0d, word 1 %0d in bank %0d at 0x%02x",
             slice, name, edge_number(port_edge), edge_number(transport_edge), edge_number(input_edge),
             edge_number(stage_edge), edge_number(word0_edge), latency, word1_bank, word1_addr);
    if (latency > limit) failures++;
  endtask

  // Bring-up, then the four cases
  initial begin
    logic [31:0] status;

    #100ns;
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    idle_cycles(20);

    write_full_rate_map(1'b0);
    write_full_rate_map(1'b1);
    reg_write(FRAME, 32'd1);
    reg_write(CTRL, 32'd1);
    reg_write(START, 32'd0);
    wait_status(32'h17, 32'h14, "power_state on with the left eye armed");
    idle_cycles(100);

    // Left frame, the first after reset: its start of frame is not one of the cases
    send_beat(1'b0, 0, 1'b1, 1'b0);
    idle_cycles(100);
    measure(1'b0, 0, 1'b0);
    idle_cycles(100);
    send_beat(1'b0, 3, 1'b0, 1'b0);
    idle_cycles(100);
    measure(1'b0, 3, 1'b0);
    idle_cycles(100);
    send_rest_of_frame(1'b0);
    reg_write(START, 32'd1);
    wait_display(FRAME_BEATS);
    wait_status(32'h3f, 32'h24, "no frame active with the right eye armed");
    idle_cycles(200);

    // Right frame, opened by the start of frame to strip 0
    row = -3;
    measure(1'b1, 0, 1'b1);
    idle_cycles(100);
    send_rest_of_frame(1'b1);
    reg_write(START, 32'd0);
    wait_display(2 * FRAME_BEATS);
    wait_status(32'h3f, 32'h14, "no frame active with the left eye armed");
    idle_cycles(200);

    // Left frame, opened by the start of frame to strip 3
    row = -3;
    measure(1'b0, 3, 1'b1);
    idle_cycles(100);

    // The two full frames must have been taken as sent
    reg_read(STATUS, status);
    if (status[10:8] != 3'b000) fail($sformatf("STATUS 0x%08x has flags set", status));

    if (failures > 0) fail($sformatf("%0d of 4 latencies over the limit of %0d cycles", failures, limit));
    $display("LATENCY PASS limit %0d cycles", limit);
    $finish;
  end

endmodule
