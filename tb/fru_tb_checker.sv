// Handshake, stability, reset and rail rules seen at the ports
module fru_tb_checker (
  input logic         clk_core,
  input logic         clk_reg,
  input logic         rst_core_n,
  input logic         rst_reg_n,
  input logic         enable,

  input logic         fab_tvalid,
  input logic         fab_tready,

  input logic         disp_valid,
  input logic         disp_ready,
  input logic [239:0] disp_data,
  input logic         disp_sof,
  input logic         disp_eol,
  input logic         disp_eye,

  input logic         reg_ack,
  input logic [31:0]  reg_rdata,

  input logic         rail_off_req,
  input logic         rail_good
);
  timeunit 1ns;
  timeprecision 1ps;

  import fru_tb_pkg::*;

  // Ports must refuse transfers from these delays after a reset falls
  localparam realtime FABRIC_REFUSE_NS = 0.44;
  localparam realtime REGISTER_REFUSE_NS = 2.75;

  realtime      core_fall;
  realtime      reg_fall;
  logic         stalled;
  logic [242:0] stalled_beat;
  logic         core_reset_seen;
  int           core_settled;

  initial begin
    stalled = 1'b0;
    core_reset_seen = 1'b1;
    core_settled = 0;
    core_fall = 0.0;
    reg_fall = 0.0;
  end

  always @(negedge rst_core_n) begin
    core_reset_seen = 1'b1;
    core_fall = $realtime;
  end

  always @(negedge rst_reg_n) reg_fall = $realtime;

  // Core clock side
  always @(posedge clk_core) begin
    if (rst_core_n !== 1'b1 && $realtime - core_fall >= FABRIC_REFUSE_NS && fab_tready === 1'b1) begin
      bench_fail($sformatf("fab_tready is high %0.3f ns after rst_core_n fell", $realtime - core_fall));
    end

    if (enable && core_settled >= 4) begin
      if ($isunknown({fab_tready, disp_valid, rail_off_req, reg_ack})) begin
        bench_fail($sformatf("unknown control output: fab_tready %b disp_valid %b rail_off_req %b reg_ack %b",
                             fab_tready, disp_valid, rail_off_req, reg_ack));
      end
      if (disp_valid === 1'b1 && $isunknown({disp_data, disp_sof, disp_eol, disp_eye})) begin
        bench_fail("unknown display beat while disp_valid is high");
      end
      if (stalled && !core_reset_seen) begin
        if (disp_valid !== 1'b1) begin
          bench_fail("disp_valid fell before the beat was taken");
        end else if ({disp_data, disp_sof, disp_eol, disp_eye} !== stalled_beat) begin
          bench_fail("display beat changed while disp_ready was low");
        end
      end
    end

    stalled = disp_valid === 1'b1 && disp_ready !== 1'b1;
    stalled_beat = {disp_data, disp_sof, disp_eol, disp_eye};
    core_reset_seen = rst_core_n !== 1'b1;
    core_settled = (rst_core_n === 1'b1) ? core_settled + 1 : 0;
  end

  // Register clock side
  always @(posedge clk_reg) begin
    if (reg_ack === 1'b1 && ((rst_core_n !== 1'b1 && $realtime - core_fall >= REGISTER_REFUSE_NS)
                             || (rst_reg_n !== 1'b1 && $realtime - reg_fall >= REGISTER_REFUSE_NS))) begin
      bench_fail("reg_ack is high while a reset has been low for 2.75 ns or more");
    end
    if (enable && rst_reg_n === 1'b1 && rst_core_n === 1'b1 && reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      bench_fail("unknown reg_rdata while reg_ack is high");
    end
  end

  // The PMIC may only be asked for the rail again once it has reported it off.
  // Its answer is a low at an edge 31 or more cycles after rail_off_req rose,
  // because earlier samples can predate the rise, and a low pulse that caused
  // the rise may end before the PMIC switches off.
  int rail_off_edges;
  bit rail_off_answered;

  initial begin
    rail_off_edges = 0;
    rail_off_answered = 1'b0;
  end

  always @(posedge rail_off_req) begin
    rail_off_edges = 0;
    rail_off_answered = 1'b0;
  end

  always @(posedge clk_core) begin
    if (rail_off_req === 1'b1) rail_off_edges++;
    if (rail_off_req === 1'b1 && rail_off_edges >= 31 && rail_good === 1'b0) rail_off_answered = 1'b1;
  end

  always @(negedge rail_off_req) begin
    if (enable && !rail_off_answered) begin
      bench_fail($sformatf("rail_off_req fell %0d cycles after it rose, and rail_good was not low at any edge from 31 cycles after the rise",
                           rail_off_edges));
    end else if (enable && rail_good !== 1'b0) begin
      bench_fail("rail_off_req fell while rail_good was still high");
    end
  end

endmodule
