// Output registers at the south edge of the slice
module fru_slice_out
  import fru_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      in_valid,
  input  logic [SLICE_OUT_BITS-1:0] in_data,
  output logic                      out_valid,
  output logic [SLICE_OUT_BITS-1:0] out_data
);

  // The data is reset and held between beats because it crosses the
  // clamps straight into top flops, which must never see an unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= in_valid;
      if (in_valid) begin
        out_data <= in_data;
      end
    end
  end

endmodule
