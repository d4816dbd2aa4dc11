package fru_pkg;

  // Output pixels per clock of one slice (accepted range 1 to 2)
  localparam int LANES = 2;

  localparam int PIXEL_BITS = 30;
  localparam int SLICE_OUT_BITS = LANES * PIXEL_BITS;
  localparam int SLICES = 4;
  localparam int STRIP_TILES = 16;
  localparam int SLICE_CREDITS = 8;

  // Distribution beat kinds
  localparam logic [2:0] KIND_PIXEL = 3'd0;
  localparam logic [2:0] KIND_HALO_WEST = 3'd1;
  localparam logic [2:0] KIND_HALO_EAST = 3'd2;
  localparam logic [2:0] KIND_DESCRIPTOR = 3'd3;
  localparam logic [2:0] KIND_CONFIG = 3'd4;

  // Rate codes
  localparam logic [1:0] RATE_FULL = 2'd0;
  localparam logic [1:0] RATE_HALF = 2'd1;
  localparam logic [1:0] RATE_QUARTER = 2'd2;

endpackage
