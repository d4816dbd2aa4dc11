// Vertical 4-tap polyphase pass, PIXELS coarse columns a clock, latency 3
module fru_vfilt #(
  parameter int PIXELS = 2
) (
  input  logic                   clk,
  input  logic [32*PIXELS-1:0]   coef,
  input  logic [120*PIXELS-1:0]  rows,
  output logic [42*PIXELS-1:0]   v_out
);

  // coef: a copy of the taps for each pixel, pixel p at 32p, tap t at +8t
  // rows: row t, pixel p at 30*(PIXELS*t+p); v_out: pixel p, colour c at 42p+14c
  for (genvar p = 0; p < PIXELS; p++) begin : g_pixel
    for (genvar c = 0; c < 3; c++) begin : g_colour
      logic signed [12:0] low_product [4];
      logic signed [12:0] high_product [4];
      logic signed [14:0] low_sum;
      logic signed [14:0] high_sum;
      logic signed [20:0] total;

      // The 10-bit pixel is split into two 5-bit halves so that each
      // product is short and the sums get a stage of their own.
      always_ff @(posedge clk) begin
        for (int t = 0; t < 4; t++) begin
          low_product[t] <= $signed(coef[32*p + 8*t +: 8]) * $signed({1'b0, rows[30*(PIXELS*t+p) + 10*c +: 5]});
          high_product[t] <= $signed(coef[32*p + 8*t +: 8]) * $signed({1'b0, rows[30*(PIXELS*t+p) + 10*c + 5 +: 5]});
        end
      end

      // tap sums, with the rounding constant
      always_ff @(posedge clk) begin
        low_sum <= 15'(low_product[0]) + 15'(low_product[1]) + 15'(low_product[2]) + 15'(low_product[3]) + 15'sd32;
        high_sum <= 15'(high_product[0]) + 15'(high_product[1]) + 15'(high_product[2]) + 15'(high_product[3]);
      end

      // recombine
      always_ff @(posedge clk) begin
        total <= 21'(low_sum) + (21'(high_sum) <<< 5);
      end

      assign v_out[42*p + 14*c +: 14] = total[19:6];
    end
  end

endmodule
