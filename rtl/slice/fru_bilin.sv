// Bilinear upsample of the coarser rows: vertical blend into the column
// buffer (latency 3, as the vertical filter) and horizontal blend per lane
// (latency 4, as the horizontal filter)
module fru_bilin #(
  parameter int LANES = 2
) (
  input  logic                 clk,

  // vertical blend of one coarser column
  input  logic [59:0]          coarse_rows,
  input  logic [2:0]           frac_y,
  output logic [38:0]          column,

  // horizontal blend between two blended columns
  input  logic [77:0]          columns,
  input  logic [3*LANES-1:0]   frac_x,
  output logic [30*LANES-1:0]  bil
);

  // Both blends are taken as 8*a + f*(b-a), which needs one short product.

  // vertical: colour c of row j at 30j+10c, result colour c at 13c
  for (genvar c = 0; c < 3; c++) begin : g_vertical
    logic signed [10:0] step;
    logic [9:0]         upper;
    logic [2:0]         fraction;
    logic signed [13:0] product;
    logic [9:0]         upper_delayed;
    logic [12:0]        blend;

    always_ff @(posedge clk) begin
      step <= $signed({1'b0, coarse_rows[30 + 10*c +: 10]}) - $signed({1'b0, coarse_rows[10*c +: 10]});
      upper <= coarse_rows[10*c +: 10];
      fraction <= frac_y;
    end

    always_ff @(posedge clk) begin
      product <= step * $signed({1'b0, fraction});
      upper_delayed <= upper;
    end

    always_ff @(posedge clk) begin
      blend <= {upper_delayed, 3'b000} + 13'(product);
    end

    assign column[13*c +: 13] = blend;
  end

  // Horizontal: column m0 in columns[38:0], m1 in columns[77:39]. With an
  // even number of lanes an even lane sits on an even pixel, so its fraction
  // is even and the low bit is not stored.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int FRACTION_LOW = ((LANES % 2 == 0) && (l % 2 == 0)) ? 1 : 0;

    for (genvar c = 0; c < 3; c++) begin : g_colour
      logic signed [13:0]    step;
      logic [12:0]           west;
      logic [2:FRACTION_LOW] fraction;
      logic signed [16:0]    product;
      logic [12:0]           west_delayed;
      logic [16:0]           total;
      logic [9:0]            level;

      always_ff @(posedge clk) begin
        step <= $signed({1'b0, columns[39 + 13*c +: 13]}) - $signed({1'b0, columns[13*c +: 13]});
        west <= columns[13*c +: 13];
        fraction <= frac_x[3*l + 2 : 3*l + FRACTION_LOW];
      end

      always_ff @(posedge clk) begin
        product <= step * $signed({1'b0, 3'(fraction) << FRACTION_LOW});
        west_delayed <= west;
      end

      always_ff @(posedge clk) begin
        total <= {1'b0, west_delayed, 3'b000} + 17'(product) + 17'd32;
      end

      always_ff @(posedge clk) begin
        level <= total[15:6];
      end

      assign bil[30*l + 10*c +: 10] = level;
    end
  end

endmodule
