module fru_top
  import fru_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // fabric port
  input  logic         fab_tvalid,
  output logic         fab_tready,
  input  logic [255:0] fab_tdata,
  input  logic [3:0]   fab_tuser,
  input  logic         fab_tlast,

  // display port
  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [239:0] disp_data,
  output logic         disp_sof,
  output logic         disp_eol,
  output logic         disp_eye,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // rail control
  output logic         rail_off_req,
  input  logic         rail_good,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
