// Line-buffer arbiter. A pixel beat of row g of a tile column is written as two
// own-rate words into bank g mod 6, and on an odd row the same two words of row
// g-1 are read back in the same cycles for the decimator, whose coarser words
// are written later from a short queue. Tap reads from the control unit always
// win a bank, so a write that meets one waits for the next free cycle. A beat
// enters only while its row is at most keep_from + 5 of its column, and a row
// counts in wr_rows once its last coarser write is done.
module fru_lb_arb
  import fru_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // pixel beats
  input  logic         pix_valid,
  input  logic [3:0]   pix_col,
  input  logic         pix_last,
  input  logic [239:0] pix_data,
  output logic         pix_ready,
  input  logic         frame_clear,
  output logic         writer_idle,

  // row bookkeeping with the control unit
  input  logic [207:0] keep_from,
  output logic [207:0] wr_rows,

  // tap reads
  input  logic         rd_valid,
  input  logic [7:0]   rd_addr,
  input  logic [2:0]   rd_own_bank0,
  input  logic [2:0]   rd_own_bank1,
  input  logic [2:0]   rd_own_bank2,
  input  logic [2:0]   rd_own_bank3,
  input  logic [1:0]   rd_coarse_bank0,
  input  logic [1:0]   rd_coarse_bank1,
  output logic         rd_ready,
  output logic         tap_valid,

  // bank ports
  output logic [5:0]   own_ce,
  output logic [5:0]   own_we,
  output logic [47:0]  own_addr,
  output logic [127:0] own_wdata,
  output logic [2:0]   coarse_ce,
  output logic [2:0]   coarse_we,
  output logic [23:0]  coarse_addr,

  // read selects, one-hot by bank
  output logic         tap_load,
  output logic [23:0]  tap_own_sel,
  output logic [5:0]   tap_coarse_sel,
  output logic         upper_load,
  output logic [5:0]   upper_sel,

  // decimator
  output logic         dec_issue,
  output logic         dec_write,
  output logic         dec_last,
  output logic [3:0]   dec_col,
  output logic [7:0]   dec_addr,
  output logic [1:0]   dec_bank,
  output logic [119:0] dec_lower,
  input  logic         dec_space,
  input  logic         dec_empty,
  input  logic         head_valid,
  input  logic         head_write,
  input  logic         head_last,
  input  logic [3:0]   head_col,
  input  logic [7:0]   head_addr,
  input  logic [1:0]   head_bank,
  output logic         head_pop
);

  localparam int COLUMNS = STRIP_TILES;
  localparam int OWN_BANKS = 6;
  localparam int COARSE_BANKS = 3;

  function automatic logic [5:0] own_onehot(input logic [2:0] bank);
    own_onehot = 6'd1 << bank;
  endfunction

  function automatic logic [2:0] coarse_onehot(input logic [1:0] bank);
    coarse_onehot = 3'd1 << bank;
  endfunction

  // Banks read this cycle
  logic       read_taken;
  logic [5:0] own_read;
  logic [2:0] coarse_read;

  assign read_taken = rd_valid && rd_ready;

  always_comb begin
    own_read = 6'd0;
    coarse_read = 3'd0;
    if (read_taken) begin
      own_read = own_onehot(rd_own_bank0)
               | own_onehot(rd_own_bank1)
               | own_onehot(rd_own_bank2)
               | own_onehot(rd_own_bank3);
      coarse_read = coarse_onehot(rd_coarse_bank0) | coarse_onehot(rd_coarse_bank1);
    end
  end

  // Tap read pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
      tap_load <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      rd_ready <= 1'b1;
      tap_load <= read_taken;
      tap_valid <= tap_load;
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken) begin
      tap_own_sel <= {own_onehot(rd_own_bank3), own_onehot(rd_own_bank2),
                      own_onehot(rd_own_bank1), own_onehot(rd_own_bank0)};
      tap_coarse_sel <= {coarse_onehot(rd_coarse_bank1), coarse_onehot(rd_coarse_bank0)};
    end
  end

  // Column state
  logic [12:0]        row_next [COLUMNS];
  logic [2:0]         row_bank [COLUMNS];
  logic [12:0]        rows_done [COLUMNS];
  logic [13:0]        row_limit [COLUMNS];
  logic [COLUMNS-1:0] row_allowed;
  logic [2:0]         beat;

  // Write stage
  logic         stage_valid;
  logic         stage_word;
  logic [239:0] stage_data;
  logic [3:0]   stage_col;
  logic [2:0]   stage_beat;
  logic         stage_last;
  logic         stage_odd;
  logic [5:0]   stage_bank;
  logic [5:0]   stage_upper;
  logic [1:0]   stage_coarse;

  logic         needs_decimator;
  logic         bank_busy;
  logic         word_issue;
  logic         stage_free;
  logic         take;
  logic         row_end;
  logic         row_advance;
  logic [119:0] word_pixels;
  logic [7:0]   word_addr;

  assign needs_decimator = stage_odd || (stage_last && stage_word);
  assign bank_busy = |(own_read & stage_bank) || (stage_odd && |(own_read & stage_upper));
  assign word_issue = stage_valid && !bank_busy && (!needs_decimator || dec_space);
  assign stage_free = !stage_valid || (stage_word && word_issue);
  assign pix_ready = stage_free && row_allowed[pix_col];
  assign take = pix_valid && pix_ready;
  assign row_end = take && pix_last;

  assign word_pixels = stage_word ? stage_data[239:120] : stage_data[119:0];
  assign word_addr = {stage_col, stage_beat, stage_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_word <= 1'b0;
    end else if (take) begin
      stage_valid <= 1'b1;
      stage_word <= 1'b0;
    end else if (word_issue) begin
      stage_valid <= !stage_word;
      stage_word <= 1'b1;
    end
  end

  // Bank of the row above, for the read-back of an odd row
  logic [2:0] take_bank;

  assign take_bank = row_bank[pix_col];

  always_ff @(posedge clk) begin
    if (take) begin
      stage_data <= pix_data;
      stage_col <= pix_col;
      stage_beat <= beat;
      stage_last <= pix_last;
      stage_odd <= row_next[pix_col][0];
      stage_bank <= own_onehot(take_bank);
      stage_upper <= own_onehot((take_bank == 3'd0) ? 3'd5 : take_bank - 3'd1);
      stage_coarse <= take_bank[2:1];
    end
  end

  // Beat within the row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= 3'd0;
    end else if (take) begin
      beat <= pix_last ? 3'd0 : beat + 3'd1;
    end
  end

  // Row counters and keep gating
  always_ff @(posedge clk) begin
    for (int col = 0; col < COLUMNS; col++) begin
      row_limit[col] <= {1'b0, keep_from[13*col +: 13]} + 14'd5;
    end
  end

  // A row is counted a cycle after its last beat is taken, from the write
  // stage, to keep the FIFO head out of the counter update. The column can
  // take no beat in between, because its words are still in the stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_advance <= 1'b0;
    end else begin
      row_advance <= row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      for (int col = 0; col < COLUMNS; col++) begin
        row_next[col] <= 13'd0;
        row_bank[col] <= 3'd0;
      end
    end else if (row_advance) begin
      row_next[stage_col] <= row_next[stage_col] + 13'd1;
      row_bank[stage_col] <= (row_bank[stage_col] == 3'd5) ? 3'd0 : row_bank[stage_col] + 3'd1;
    end
  end

  // Each flag holds for the row the column will write next; keep_from only
  // grows within a frame, so a limit a cycle or two old is on the safe side.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_allowed <= '0;
    end else if (frame_clear) begin
      row_allowed <= '1;
    end else begin
      for (int col = 0; col < COLUMNS; col++) begin
        if (row_advance && (stage_col == 4'(col))) begin
          row_allowed[col] <= row_next[col] < row_limit[col];
        end else begin
          row_allowed[col] <= row_next[col] <= row_limit[col];
        end
      end
    end
  end

  // Rows are counted done a cycle after their last coarser write leaves the
  // queue, for the same reason.
  logic       count_row;
  logic [3:0] count_col;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_row <= 1'b0;
    end else begin
      count_row <= head_pop && head_last;
    end
  end

  always_ff @(posedge clk) begin
    count_col <= head_col;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      for (int col = 0; col < COLUMNS; col++) begin
        rows_done[col] <= 13'd0;
      end
    end else if (count_row) begin
      rows_done[count_col] <= rows_done[count_col] + 13'd1;
    end
  end

  always_comb begin
    for (int col = 0; col < COLUMNS; col++) begin
      wr_rows[13*col +: 13] = rows_done[col];
    end
  end

  assign writer_idle = !stage_valid && dec_empty && !count_row;

  // Own-rate banks
  always_comb begin
    for (int bank = 0; bank < OWN_BANKS; bank++) begin
      own_we[bank] = word_issue && stage_bank[bank];
      own_ce[bank] = own_read[bank] || own_we[bank] || (word_issue && stage_odd && stage_upper[bank]);
      own_addr[8*bank +: 8] = own_read[bank] ? rd_addr : word_addr;
    end
    for (int p = 0; p < 4; p++) begin
      own_wdata[32*p +: 32] = {2'b00, word_pixels[30*p +: 30]};
    end
  end

  // Read-back select for the decimator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_load <= 1'b0;
    end else begin
      upper_load <= word_issue && stage_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (word_issue && stage_odd) begin
      upper_sel <= stage_upper;
    end
  end

  // Decimator issue
  assign dec_issue = word_issue && needs_decimator;
  assign dec_write = stage_odd;
  assign dec_last = stage_last && stage_word;
  assign dec_col = stage_col;
  assign dec_addr = word_addr;
  assign dec_bank = stage_coarse;
  assign dec_lower = word_pixels;

  // Coarser banks
  logic coarse_busy;
  logic coarse_write;

  assign coarse_busy = |(coarse_read & coarse_onehot(head_bank));
  assign coarse_write = head_valid && head_write && !coarse_busy;
  assign head_pop = head_valid && (!head_write || !coarse_busy);

  always_comb begin
    for (int bank = 0; bank < COARSE_BANKS; bank++) begin
      coarse_we[bank] = coarse_write && (head_bank == 2'(bank));
      coarse_ce[bank] = coarse_read[bank] || coarse_we[bank];
      coarse_addr[8*bank +: 8] = coarse_read[bank] ? rd_addr : head_addr;
    end
  end

endmodule
