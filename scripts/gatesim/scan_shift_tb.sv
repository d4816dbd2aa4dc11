// Scan shift through every chain of a gate netlist, at 100 MHz in test mode
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN_BITS = LONGEST_CHAIN + 16;
  localparam int CYCLES = PATTERN_BITS + LONGEST_CHAIN;

  logic             clock;
  logic             scan_en;
  logic             test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef SLICE_LEVEL
  fru_slice dut (
    .clk(clock),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_kind(3'd0),
    .in_col(4'd0),
    .in_rate(2'd0),
    .in_last(1'b0),
    .in_data(256'd0),
    .in_credit(),
    .line_grant(1'b0),
    .out_valid(),
    .out_data(),
    .idle(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wire rail_off_req;

  fru_top dut (
    .clk_core(clock),
    .clk_reg(clock),
    .rst_core_n(1'b1),
    .rst_reg_n(1'b1),
    .fab_tvalid(1'b0),
    .fab_tready(),
    .fab_tdata(256'd0),
    .fab_tuser(4'd0),
    .fab_tlast(1'b0),
    .disp_valid(),
    .disp_ready(1'b0),
    .disp_data(),
    .disp_sof(),
    .disp_eol(),
    .disp_eye(),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(10'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .rail_off_req(rail_off_req),
    .rail_good(1'b0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Slice clocks, counted at the slice pins
  int slice_edges [4];

  initial foreach (slice_edges[slice]) slice_edges[slice] = 0;

  always @(posedge dut.u_slice_0.clk) slice_edges[0]++;
  always @(posedge dut.u_slice_1.clk) slice_edges[1]++;
  always @(posedge dut.u_slice_2.clk) slice_edges[2]++;
  always @(posedge dut.u_slice_3.clk) slice_edges[3]++;
`endif

  // Pattern per chain, from a 32-bit LFSR per chain with its own seed
  bit [PATTERN_BITS-1:0] pattern [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int unknown_outputs [CHAINS];
  int rail_off_cycles;
  int seed;

  initial begin
    bit [31:0] lfsr;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 32'hACE1_0000 ^ (32'(seed) * 32'd2654435761) ^ 32'(chain + 1);
      for (int index = 0; index < PATTERN_BITS; index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][index] = lfsr[0];
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      unknown_outputs[chain] = 0;
    end
    rail_off_cycles = 0;
  end

  // Shift: outputs are read and inputs changed at the falling edge
  initial begin
    clock = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    forever #(PERIOD_NS / 2.0) clock = ~clock;
  end

  initial begin
    $display("note: %0d chains, longest %0d cells, %0d pattern bits, %0d shift cycles",
             CHAINS, LONGEST_CHAIN, PATTERN_BITS, CYCLES);
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - CHAIN_LENGTH[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknown_outputs[chain]++;
          end
          if (scan_out[chain] !== (pattern[chain][index] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = index;
          end
        end
      end
`ifndef SLICE_LEVEL
      if (rail_off_req !== 1'b0) rail_off_cycles++;
`endif
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
      end
    end
    report();
  end

  task automatic report();
    bit failed;
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("PASS chain %0d: %0d bits out after %0d cycles, %s", chain, PATTERN_BITS,
                 CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "true");
      end else begin
        failed = 1'b1;
        $display("FAIL chain %0d: %0d of %0d bits wrong (%0d unknown), first at bit %0d, length %0d",
                 chain, mismatches[chain], PATTERN_BITS, unknown_outputs[chain], first_mismatch[chain],
                 CHAIN_LENGTH[chain]);
      end
    end
`ifndef SLICE_LEVEL
    if (rail_off_cycles == 0) begin
      $display("PASS rail_off_req held at 0 for %0d cycles", CYCLES + 1);
    end else begin
      failed = 1'b1;
      $display("FAIL rail_off_req not 0 in %0d cycles", rail_off_cycles);
    end
    foreach (slice_edges[slice]) begin
      if (slice_edges[slice] >= CYCLES) begin
        $display("PASS slice %0d clock: %0d edges", slice, slice_edges[slice]);
      end else begin
        failed = 1'b1;
        $display("FAIL slice %0d clock: %0d edges in %0d cycles", slice, slice_edges[slice], CYCLES + 1);
      end
    end
`endif
    if (failed) begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  endtask

endmodule
