// Transport registers that carry beats from the port buffer to the four slices.
module fru_dist
  import fru_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,

  // steering from the receiver
  input  logic [255:0]   beat_data,
  input  logic [3:0]     dist_load,
  input  logic [11:0]    dist_kind,
  input  logic [15:0]    dist_col,
  input  logic [7:0]     dist_rate,
  input  logic [3:0]     dist_last,
  input  logic [3:0]     dist_data_enable,
  input  logic [3:0]     dist_select_config,
  input  logic [3:0]     dist_select_desc,

  // beat contents from the band unit
  input  logic [130:0]   config_data,
  input  logic [679:0]   desc_data,

  // slice inputs, west to east
  output logic [3:0]     slice_in_valid,
  output logic [11:0]    slice_in_kind,
  output logic [15:0]    slice_in_col,
  output logic [7:0]     slice_in_rate,
  output logic [3:0]     slice_in_last,
  output logic [1023:0]  slice_in_data
);

  localparam int DESC_BITS = 170;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_in_valid <= 4'b0000;
    end else begin
      slice_in_valid <= dist_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (dist_load[slice]) begin
        slice_in_kind[3*slice +: 3] <= dist_kind[3*slice +: 3];
        slice_in_col[4*slice +: 4] <= dist_col[4*slice +: 4];
        slice_in_rate[2*slice +: 2] <= dist_rate[2*slice +: 2];
        slice_in_last[slice] <= dist_last[slice];
      end
    end
  end

  // Data loads whenever a beat may leave, not only on a load, to keep the
  // steering decision off the enables of the wide registers.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (dist_data_enable[slice]) begin
        if (dist_select_config[slice]) begin
          slice_in_data[256*slice +: 256] <= {125'd0, config_data};
        end else if (dist_select_desc[slice]) begin
          slice_in_data[256*slice +: 256] <= {86'd0, desc_data[DESC_BITS*slice +: DESC_BITS]};
        end else begin
          slice_in_data[256*slice +: 256] <= beat_data;
        end
      end
    end
  end

endmodule
