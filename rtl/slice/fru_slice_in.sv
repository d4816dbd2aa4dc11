// Input side of the slice. Beats are registered at the north edge and queued in
// an 8-entry FIFO, and a beat that finds the FIFO empty goes from the input
// register to its consumer at once. Pixel beats go to the line-buffer arbiter,
// halo beats into the halo flops, descriptors and configuration to the control
// unit, and every beat that leaves returns a credit.
module fru_slice_in
  import fru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // distribution
  input  logic         in_valid,
  input  logic [2:0]   in_kind,
  input  logic [3:0]   in_col,
  input  logic         in_last,
  input  logic [255:0] in_data,
  output logic         in_credit,

  // pixel beats to the arbiter
  output logic         pix_valid,
  output logic [3:0]   pix_col,
  output logic         pix_last,
  output logic [239:0] pix_data,
  input  logic         pix_ready,
  input  logic         writer_idle,
  output logic         frame_clear,

  // descriptors and configuration
  output logic         desc_valid,
  output logic [169:0] desc_data,
  input  logic         desc_ready,
  output logic         cfg_valid,
  output logic [130:0] cfg_data,
  input  logic         frame_idle,

  // halo store
  input  logic [12:0]  keep_from_west,
  input  logic [12:0]  keep_from_east,
  output logic [12:0]  halo_west_rows,
  output logic [12:0]  halo_east_rows,
  output logic [179:0] halo_west_px,
  output logic [359:0] halo_east_px,

  output logic         empty
);

  localparam int PAYLOAD_BITS = 250;
  localparam int DEPTH = SLICE_CREDITS;
  localparam int HALO_ROWS = 6;

  typedef struct packed {
    logic [2:0]              kind;
    logic [3:0]              col;
    logic                    last;
    logic [PAYLOAD_BITS-1:0] payload;
  } beat_t;

  // Input register
  logic  in_reg_valid;
  beat_t in_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_reg_valid <= 1'b0;
    end else begin
      in_reg_valid <= in_valid;
    end
  end

  // The top two bits of pixels 5 to 7 belong to no field of any beat kind, so
  // they are dropped here and the payload is 250 bits.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      in_reg.kind <= in_kind;
      in_reg.col <= in_col;
      in_reg.last <= in_last;
      in_reg.payload <= {in_data[253:224], in_data[221:192], in_data[189:0]};
    end
  end

  // FIFO
  beat_t             fifo [DEPTH];
  logic [2:0]        write_ptr;
  logic [2:0]        read_ptr;
  logic [3:0]        count;
  logic              head_valid;
  beat_t             head;
  logic              head_leave;
  logic              push;
  logic              pop;

  assign head_valid = in_reg_valid || (count != 4'd0);
  assign head = (count != 4'd0) ? fifo[read_ptr] : in_reg;
  assign push = in_reg_valid && !((count == 4'd0) && head_leave);
  assign pop = (count != 4'd0) && head_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_ptr] <= in_reg;
    end
  end

  assign empty = !head_valid;

  // Head decode
  logic is_pixel;
  logic is_west;
  logic is_east;
  logic is_desc;
  logic is_cfg;
  logic first_row;
  logic west_allowed;
  logic east_allowed;
  logic west_take;
  logic east_take;
  logic discard;

  assign is_pixel = head.kind == KIND_PIXEL;
  assign is_west = head.kind == KIND_HALO_WEST;
  assign is_east = head.kind == KIND_HALO_EAST;
  assign is_desc = head.kind == KIND_DESCRIPTOR;
  assign is_cfg = head.kind == KIND_CONFIG;
  assign first_row = head.payload[168];

  assign pix_valid = head_valid && is_pixel;
  assign pix_col = head.col;
  assign pix_last = head.last;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      pix_data[30*p +: 30] = head.payload[32*p +: 30];
    end
    pix_data[179:150] = head.payload[189:160];
    pix_data[209:180] = head.payload[219:190];
    pix_data[239:210] = head.payload[249:220];
  end

  // A first-row descriptor waits until the control unit has finished every
  // line of the previous frame. It then passes and the row counters clear in
  // the same edge, so the control unit never sees the new frame with the old
  // frame's row counts.
  assign desc_valid = head_valid && is_desc && (!first_row || (frame_idle && writer_idle));
  assign desc_data = head.payload[169:0];
  assign frame_clear = desc_valid && desc_ready && first_row;

  assign cfg_valid = head_valid && is_cfg;
  assign cfg_data = head.payload[130:0];

  assign west_take = head_valid && is_west && west_allowed;
  assign east_take = head_valid && is_east && east_allowed;

  // Kinds 5 to 7 are never sent; dropping them keeps the FIFO moving
  assign discard = head_valid && (head.kind > KIND_CONFIG);

  assign head_leave = (pix_valid && pix_ready)
                    || (desc_valid && desc_ready)
                    || cfg_valid
                    || west_take
                    || east_take
                    || discard;

  // Credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= head_leave;
    end
  end

  // West halo: last coarse pixel of each row of the west tile column
  logic [12:0] west_rows;
  logic [2:0]  west_slot;
  logic [13:0] west_limit;
  logic [29:0] west_px [HALO_ROWS];

  always_ff @(posedge clk) begin
    west_limit <= {1'b0, keep_from_west} + 14'd5;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_rows <= 13'd0;
      west_slot <= 3'd0;
      west_allowed <= 1'b0;
    end else if (frame_clear) begin
      west_rows <= 13'd0;
      west_slot <= 3'd0;
      west_allowed <= 1'b1;
    end else begin
      if (west_take) begin
        west_rows <= west_rows + 13'd1;
        west_slot <= (west_slot == 3'd5) ? 3'd0 : west_slot + 3'd1;
      end
      west_allowed <= west_take ? (west_rows < west_limit) : (west_rows <= west_limit);
    end
  end

  always_ff @(posedge clk) begin
    if (west_take) begin
      west_px[west_slot] <= head.payload[249:220];
    end
  end

  // East halo: first two coarse pixels of each row of the east tile column
  logic [12:0] east_rows;
  logic [2:0]  east_slot;
  logic [13:0] east_limit;
  logic [59:0] east_px [HALO_ROWS];

  always_ff @(posedge clk) begin
    east_limit <= {1'b0, keep_from_east} + 14'd5;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_rows <= 13'd0;
      east_slot <= 3'd0;
      east_allowed <= 1'b0;
    end else if (frame_clear) begin
      east_rows <= 13'd0;
      east_slot <= 3'd0;
      east_allowed <= 1'b1;
    end else begin
      if (east_take) begin
        east_rows <= east_rows + 13'd1;
        east_slot <= (east_slot == 3'd5) ? 3'd0 : east_slot + 3'd1;
      end
      east_allowed <= east_take ? (east_rows < east_limit) : (east_rows <= east_limit);
    end
  end

  always_ff @(posedge clk) begin
    if (east_take) begin
      east_px[east_slot] <= {head.payload[61:32], head.payload[29:0]};
    end
  end

  // Halo outputs
  assign halo_west_rows = west_rows;
  assign halo_east_rows = east_rows;

  always_comb begin
    for (int slot = 0; slot < HALO_ROWS; slot++) begin
      halo_west_px[30*slot +: 30] = west_px[slot];
      halo_east_px[60*slot +: 60] = east_px[slot];
    end
  end

endmodule
