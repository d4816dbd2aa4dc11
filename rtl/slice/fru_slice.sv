module fru_slice
  import fru_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // distribution from the north band
  input  logic                      in_valid,
  input  logic [2:0]                in_kind,
  input  logic [3:0]                in_col,
  input  logic [1:0]                in_rate,
  input  logic                      in_last,
  input  logic [255:0]              in_data,
  output logic                      in_credit,

  // pixel return to the south band
  input  logic                      line_grant,
  output logic                      out_valid,
  output logic [SLICE_OUT_BITS-1:0] out_data,
  output logic                      idle,

  // test
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [7:0]                scan_in,
  output logic [7:0]                scan_out
);

  // Front end to back end
  logic         desc_valid;
  logic [169:0] desc_data;
  logic         desc_ready;
  logic         cfg_valid;
  logic [130:0] cfg_data;
  logic         frame_idle;
  logic         busy;

  logic         rd_valid;
  logic [7:0]   rd_addr;
  logic [2:0]   rd_own_bank0;
  logic [2:0]   rd_own_bank1;
  logic [2:0]   rd_own_bank2;
  logic [2:0]   rd_own_bank3;
  logic [1:0]   rd_coarse_bank0;
  logic [1:0]   rd_coarse_bank1;
  logic         rd_ready;
  logic         tap_valid;
  logic [127:0] tap_own0;
  logic [127:0] tap_own1;
  logic [127:0] tap_own2;
  logic [127:0] tap_own3;
  logic [63:0]  tap_coarse0;
  logic [63:0]  tap_coarse1;

  logic [207:0] keep_from;
  logic [12:0]  keep_from_west;
  logic [12:0]  keep_from_east;
  logic [207:0] wr_rows;
  logic [12:0]  halo_west_rows;
  logic [12:0]  halo_east_rows;
  logic [179:0] halo_west_px;
  logic [359:0] halo_east_px;

  // Input to arbiter
  logic         pix_valid;
  logic [3:0]   pix_col;
  logic         pix_last;
  logic [239:0] pix_data;
  logic         pix_ready;
  logic         writer_idle;
  logic         frame_clear;
  logic         in_empty;

  // Arbiter to banks
  logic [5:0]   own_ce;
  logic [5:0]   own_we;
  logic [47:0]  own_addr;
  logic [127:0] own_wdata;
  logic [2:0]   coarse_ce;
  logic [2:0]   coarse_we;
  logic [23:0]  coarse_addr;
  logic         tap_load;
  logic [23:0]  tap_own_sel;
  logic [5:0]   tap_coarse_sel;
  logic         upper_load;
  logic [5:0]   upper_sel;
  logic [119:0] upper;

  // Arbiter and decimator
  logic         dec_issue;
  logic         dec_write;
  logic         dec_last;
  logic [3:0]   dec_col;
  logic [7:0]   dec_addr;
  logic [1:0]   dec_bank;
  logic [119:0] dec_lower;
  logic         dec_space;
  logic         dec_empty;
  logic         head_valid;
  logic         head_write;
  logic         head_last;
  logic [3:0]   head_col;
  logic [7:0]   head_addr;
  logic [1:0]   head_bank;
  logic [63:0]  head_data;
  logic         head_pop;

  // Every unit resets from this register rather than the pin, so the reset
  // tree has a whole cycle. The sequencer holds the pin low for 16 clocked
  // cycles, so the extra cycle is not seen at the outputs.
  logic         unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  fru_slice_in u_in (
    .clk(clk),
    .rst_n(unit_rst_n),
    .in_valid(in_valid),
    .in_kind(in_kind),
    .in_col(in_col),
    .in_last(in_last),
    .in_data(in_data),
    .in_credit(in_credit),
    .pix_valid(pix_valid),
    .pix_col(pix_col),
    .pix_last(pix_last),
    .pix_data(pix_data),
    .pix_ready(pix_ready),
    .writer_idle(writer_idle),
    .frame_clear(frame_clear),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .frame_idle(frame_idle),
    .keep_from_west(keep_from_west),
    .keep_from_east(keep_from_east),
    .halo_west_rows(halo_west_rows),
    .halo_east_rows(halo_east_rows),
    .halo_west_px(halo_west_px),
    .halo_east_px(halo_east_px),
    .empty(in_empty)
  );

  fru_lb_arb u_arb (
    .clk(clk),
    .rst_n(unit_rst_n),
    .pix_valid(pix_valid),
    .pix_col(pix_col),
    .pix_last(pix_last),
    .pix_data(pix_data),
    .pix_ready(pix_ready),
    .frame_clear(frame_clear),
    .writer_idle(writer_idle),
    .keep_from(keep_from),
    .wr_rows(wr_rows),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_own_bank0(rd_own_bank0),
    .rd_own_bank1(rd_own_bank1),
    .rd_own_bank2(rd_own_bank2),
    .rd_own_bank3(rd_own_bank3),
    .rd_coarse_bank0(rd_coarse_bank0),
    .rd_coarse_bank1(rd_coarse_bank1),
    .rd_ready(rd_ready),
    .tap_valid(tap_valid),
    .own_ce(own_ce),
    .own_we(own_we),
    .own_addr(own_addr),
    .own_wdata(own_wdata),
    .coarse_ce(coarse_ce),
    .coarse_we(coarse_we),
    .coarse_addr(coarse_addr),
    .tap_load(tap_load),
    .tap_own_sel(tap_own_sel),
    .tap_coarse_sel(tap_coarse_sel),
    .upper_load(upper_load),
    .upper_sel(upper_sel),
    .dec_issue(dec_issue),
    .dec_write(dec_write),
    .dec_last(dec_last),
    .dec_col(dec_col),
    .dec_addr(dec_addr),
    .dec_bank(dec_bank),
    .dec_lower(dec_lower),
    .dec_space(dec_space),
    .dec_empty(dec_empty),
    .head_valid(head_valid),
    .head_write(head_write),
    .head_last(head_last),
    .head_col(head_col),
    .head_addr(head_addr),
    .head_bank(head_bank),
    .head_pop(head_pop)
  );

  fru_lb u_lb (
    .clk(clk),
    .own_ce(own_ce),
    .own_we(own_we),
    .own_addr(own_addr),
    .own_wdata(own_wdata),
    .coarse_ce(coarse_ce),
    .coarse_we(coarse_we),
    .coarse_addr(coarse_addr),
    .coarse_wdata(head_data),
    .tap_load(tap_load),
    .tap_own_sel(tap_own_sel),
    .tap_coarse_sel(tap_coarse_sel),
    .upper_load(upper_load),
    .upper_sel(upper_sel),
    .tap_own0(tap_own0),
    .tap_own1(tap_own1),
    .tap_own2(tap_own2),
    .tap_own3(tap_own3),
    .tap_coarse0(tap_coarse0),
    .tap_coarse1(tap_coarse1),
    .upper(upper)
  );

  fru_decim u_decim (
    .clk(clk),
    .rst_n(unit_rst_n),
    .issue(dec_issue),
    .issue_write(dec_write),
    .issue_last(dec_last),
    .issue_col(dec_col),
    .issue_addr(dec_addr),
    .issue_bank(dec_bank),
    .issue_lower(dec_lower),
    .space(dec_space),
    .empty(dec_empty),
    .upper(upper),
    .head_valid(head_valid),
    .head_write(head_write),
    .head_last(head_last),
    .head_col(head_col),
    .head_addr(head_addr),
    .head_bank(head_bank),
    .head_data(head_data),
    .head_pop(head_pop)
  );

  fru_slice_ctl u_ctl (
    .clk(clk),
    .rst_n(unit_rst_n),
    .desc_valid(desc_valid),
    .desc_data(desc_data),
    .desc_ready(desc_ready),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .line_grant(line_grant),
    .out_valid(out_valid),
    .out_data(out_data),
    .busy(busy),
    .rd_valid(rd_valid),
    .rd_addr(rd_addr),
    .rd_own_bank0(rd_own_bank0),
    .rd_own_bank1(rd_own_bank1),
    .rd_own_bank2(rd_own_bank2),
    .rd_own_bank3(rd_own_bank3),
    .rd_coarse_bank0(rd_coarse_bank0),
    .rd_coarse_bank1(rd_coarse_bank1),
    .rd_ready(rd_ready),
    .tap_valid(tap_valid),
    .tap_own0(tap_own0),
    .tap_own1(tap_own1),
    .tap_own2(tap_own2),
    .tap_own3(tap_own3),
    .tap_coarse0(tap_coarse0),
    .tap_coarse1(tap_coarse1),
    .keep_from(keep_from),
    .keep_from_west(keep_from_west),
    .keep_from_east(keep_from_east),
    .wr_rows(wr_rows),
    .halo_west_rows(halo_west_rows),
    .halo_east_rows(halo_east_rows),
    .halo_west_px(halo_west_px),
    .halo_east_px(halo_east_px),
    .frame_idle(frame_idle)
  );

  // Idle once nothing is buffered or being written and no line is granted
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= in_empty && writer_idle && frame_idle && !busy;
    end
  end

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

endmodule
