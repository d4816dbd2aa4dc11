module fru_slice
  import fru_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // distribution from the north band
  input  logic                      in_valid,
  input  logic [2:0]                in_kind,
  input  logic [3:0]                in_col,
  input  logic [1:0]                in_rate,
  input  logic                      in_last,
  input  logic [255:0]              in_data,
  output logic                      in_credit,

  // pixel return to the south band
  input  logic                      line_grant,
  output logic                      out_valid,
  output logic [SLICE_OUT_BITS-1:0] out_data,
  output logic                      idle,

  // test
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out
);

endmodule
