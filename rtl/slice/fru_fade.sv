// Cross-fade of the polyphase and bilinear pixels by the band weight, latency 3
module fru_fade #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic [2:0]           band_shift,
  input  logic [30*LANES-1:0]  own,
  input  logic [30*LANES-1:0]  bil,
  input  logic [6*LANES-1:0]   weight,
  output logic [30*LANES-1:0]  pixel
);

  // Since B is a power of two, (own*(B-w) + bil*w + B/2) >> shift is
  // computed as own + ((bil-own)*w + B/2) >>> shift, with one multiply.
  logic [5:0] half_band;

  assign half_band = (6'd1 << band_shift) >> 1;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar c = 0; c < 3; c++) begin : g_colour
      logic signed [10:0] difference;
      logic [9:0]         own_first;
      logic [5:0]         weight_first;
      logic signed [17:0] product;
      logic [9:0]         own_second;
      logic signed [17:0] shifted;
      logic [9:0]         result;

      always_ff @(posedge clk) begin
        difference <= $signed({1'b0, bil[30*l + 10*c +: 10]}) - $signed({1'b0, own[30*l + 10*c +: 10]});
        own_first <= own[30*l + 10*c +: 10];
        weight_first <= weight[6*l +: 6];
      end

      always_ff @(posedge clk) begin
        product <= difference * $signed({1'b0, weight_first}) + $signed({12'd0, half_band});
        own_second <= own_first;
      end

      assign shifted = product >>> band_shift;

      always_ff @(posedge clk) begin
        result <= own_second + shifted[9:0];
      end

      assign pixel[30*l + 10*c +: 10] = result;
    end
  end

endmodule
