// Line-buffer banks of the slice with the tap and read-back selects.
module fru_lb (
  input  logic         clk,

  // bank ports from the arbiter
  input  logic [5:0]   own_ce,
  input  logic [5:0]   own_we,
  input  logic [47:0]  own_addr,
  input  logic [127:0] own_wdata,
  input  logic [2:0]   coarse_ce,
  input  logic [2:0]   coarse_we,
  input  logic [23:0]  coarse_addr,
  input  logic [63:0]  coarse_wdata,

  // read selects, one-hot by bank
  input  logic         tap_load,
  input  logic [23:0]  tap_own_sel,
  input  logic [5:0]   tap_coarse_sel,
  input  logic         upper_load,
  input  logic [5:0]   upper_sel,

  // taps and read-back
  output logic [127:0] tap_own0,
  output logic [127:0] tap_own1,
  output logic [127:0] tap_own2,
  output logic [127:0] tap_own3,
  output logic [63:0]  tap_coarse0,
  output logic [63:0]  tap_coarse1,
  output logic [119:0] upper
);

  localparam int OWN_BANKS = 6;
  localparam int COARSE_BANKS = 3;

  // Banks
  logic [127:0] own_rdata [OWN_BANKS];
  logic [63:0]  coarse_rdata [COARSE_BANKS];

  for (genvar bank = 0; bank < OWN_BANKS; bank++) begin : g_own
    fru_sram_256x128 u_sram (
      .clk(clk),
      .ce(own_ce[bank]),
      .we(own_we[bank]),
      .addr(own_addr[8*bank +: 8]),
      .wdata(own_wdata),
      .rdata(own_rdata[bank])
    );
  end

  for (genvar bank = 0; bank < COARSE_BANKS; bank++) begin : g_coarse
    fru_sram_256x64 u_sram (
      .clk(clk),
      .ce(coarse_ce[bank]),
      .we(coarse_we[bank]),
      .addr(coarse_addr[8*bank +: 8]),
      .wdata(coarse_wdata),
      .rdata(coarse_rdata[bank])
    );
  end

  // Pixel fields only; the top two bits of every stored pixel are 0
  logic [119:0] own_pixels [OWN_BANKS];
  logic [59:0]  coarse_pixels [COARSE_BANKS];

  always_comb begin
    for (int bank = 0; bank < OWN_BANKS; bank++) begin
      for (int p = 0; p < 4; p++) begin
        own_pixels[bank][30*p +: 30] = own_rdata[bank][32*p +: 30];
      end
    end
    for (int bank = 0; bank < COARSE_BANKS; bank++) begin
      for (int p = 0; p < 2; p++) begin
        coarse_pixels[bank][30*p +: 30] = coarse_rdata[bank][32*p +: 30];
      end
    end
  end

  // Bank selects. AND-OR on one-hot selects keeps the path from the macro
  // outputs to the tap registers short.
  logic [119:0] own_select [4];
  logic [59:0]  coarse_select [2];
  logic [119:0] upper_select;

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      own_select[tap] = '0;
      for (int bank = 0; bank < OWN_BANKS; bank++) begin
        own_select[tap] = own_select[tap] | (own_pixels[bank] & {120{tap_own_sel[6*tap + bank]}});
      end
    end
    for (int tap = 0; tap < 2; tap++) begin
      coarse_select[tap] = '0;
      for (int bank = 0; bank < COARSE_BANKS; bank++) begin
        coarse_select[tap] = coarse_select[tap] | (coarse_pixels[bank] & {60{tap_coarse_sel[3*tap + bank]}});
      end
    end
    upper_select = '0;
    for (int bank = 0; bank < OWN_BANKS; bank++) begin
      upper_select = upper_select | (own_pixels[bank] & {120{upper_sel[bank]}});
    end
  end

  // Tap registers
  logic [119:0] own_tap [4];
  logic [59:0]  coarse_tap [2];

  always_ff @(posedge clk) begin
    if (tap_load) begin
      for (int tap = 0; tap < 4; tap++) begin
        own_tap[tap] <= own_select[tap];
      end
      for (int tap = 0; tap < 2; tap++) begin
        coarse_tap[tap] <= coarse_select[tap];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (upper_load) begin
      upper <= upper_select;
    end
  end

  // Tap outputs in the bank word format
  function automatic logic [127:0] own_word(input logic [119:0] pixels);
    for (int p = 0; p < 4; p++) begin
      own_word[32*p +: 32] = {2'b00, pixels[30*p +: 30]};
    end
  endfunction

  assign tap_own0 = own_word(own_tap[0]);
  assign tap_own1 = own_word(own_tap[1]);
  assign tap_own2 = own_word(own_tap[2]);
  assign tap_own3 = own_word(own_tap[3]);
  assign tap_coarse0 = {2'b00, coarse_tap[0][59:30], 2'b00, coarse_tap[0][29:0]};
  assign tap_coarse1 = {2'b00, coarse_tap[1][59:30], 2'b00, coarse_tap[1][29:0]};

endmodule
