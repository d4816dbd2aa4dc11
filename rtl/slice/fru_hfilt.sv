// Horizontal 4-tap polyphase pass with clipping, LANES pixels a clock, latency 4
module fru_hfilt #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic [168*LANES-1:0]  taps,
  input  logic [32*LANES-1:0]   coef,
  output logic [30*LANES-1:0]   own
);

  // taps: lane l, tap t at 42*(4l+t), colour c at +14c (14-bit signed)
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar c = 0; c < 3; c++) begin : g_colour
      logic signed [15:0] low_product [4];
      logic signed [15:0] high_product [4];
      logic signed [17:0] low_sum;
      logic signed [17:0] high_sum;
      logic signed [24:0] total;
      logic [9:0]         level;

      // V is taken as a signed upper 7 bits and an unsigned lower 7 bits
      always_ff @(posedge clk) begin
        for (int t = 0; t < 4; t++) begin
          low_product[t] <= $signed(coef[32*l + 8*t +: 8]) * $signed({1'b0, taps[42*(4*l+t) + 14*c +: 7]});
          high_product[t] <= $signed(coef[32*l + 8*t +: 8]) * $signed(taps[42*(4*l+t) + 14*c + 7 +: 7]);
        end
      end

      // tap sums, with the rounding constant
      always_ff @(posedge clk) begin
        low_sum <= 18'(low_product[0]) + 18'(low_product[1]) + 18'(low_product[2]) + 18'(low_product[3]) + 18'sd32;
        high_sum <= 18'(high_product[0]) + 18'(high_product[1]) + 18'(high_product[2]) + 18'(high_product[3]);
      end

      // recombine
      always_ff @(posedge clk) begin
        total <= 25'(low_sum) + (25'(high_sum) <<< 7);
      end

      // clip to 10 bits
      always_ff @(posedge clk) begin
        if (total[24]) begin
          level <= 10'd0;
        end else if (total[23:16] != 8'd0) begin
          level <= 10'd1023;
        end else begin
          level <= total[15:6];
        end
      end

      assign own[30*l + 10*c +: 10] = level;
    end
  end

endmodule
