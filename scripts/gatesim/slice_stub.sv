// Unpowered slice for top-level gate runs in which VDD_SW stays off and the clamps hold
module fru_slice
  import fru_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic [2:0]                in_kind,
  input  logic [3:0]                in_col,
  input  logic [1:0]                in_rate,
  input  logic                      in_last,
  input  logic [255:0]              in_data,
  output logic                      in_credit,
  input  logic                      line_grant,
  output logic                      out_valid,
  output logic [SLICE_OUT_BITS-1:0] out_data,
  output logic                      idle,
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out
);

  assign in_credit = 1'b0;
  assign out_valid = 1'b0;
  assign out_data = '0;
  assign idle = 1'b0;
  assign scan_out = '0;

endmodule
