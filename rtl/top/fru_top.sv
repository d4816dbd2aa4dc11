module fru_top
  import fru_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,

  // fabric port
  input  logic         fab_tvalid,
  output logic         fab_tready,
  input  logic [255:0] fab_tdata,
  input  logic [3:0]   fab_tuser,
  input  logic         fab_tlast,

  // display port
  output logic         disp_valid,
  input  logic         disp_ready,
  output logic [239:0] disp_data,
  output logic         disp_sof,
  output logic         disp_eol,
  output logic         disp_eye,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // rail control
  output logic         rail_off_req,
  input  logic         rail_good,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Resets
  logic rst_n;
  logic reg_rst_n;

  fru_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .async_rst_n(rst_core_n),
    .test_mode(test_mode),
    .sync_rst_n(rst_n)
  );

  fru_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_reg_reset_sync (
    .clk(clk_reg),
    .async_rst_n(rst_reg_n),
    .test_mode(test_mode),
    .sync_rst_n(reg_rst_n)
  );

  // Registers to the input side
  logic [6:0]   cfg_frame_height;
  logic [2:0]   cfg_band_shift;
  logic [2:0]   cfg_ring_shift;
  logic [31:0]  cfg_gaze0;
  logic [31:0]  cfg_gaze1;
  logic [127:0] cfg_coef;
  logic         start_valid;
  logic         start_eye;
  logic         map_req;
  logic         map_we;
  logic [9:0]   map_ptr;
  logic [31:0]  map_wdata;
  logic         map_ack;
  logic [31:0]  map_rdata;

  // Sequencer
  logic        fov_enable;
  logic [23:0] drain_timeout;
  logic [2:0]  power_state;
  logic        clamp_n;
  logic [3:0]  slice_rst_n;
  logic [3:0]  slice_clock_enable;
  logic        slice_run;
  logic        seq_admit;
  logic        seq_flush;
  logic        return_flush;
  logic        seq_replay;
  logic        replay_done;
  logic        abort_pulse;

  // Input side status
  logic [1:0] armed;
  logic       input_error_pulse;
  logic       stray_beat_pulse;
  logic       frame_admit;
  logic       frame_eye;
  logic [6:0] frame_height;
  logic       input_active;
  logic       frame_active;

  // Distribution to the slices
  logic [SLICES-1:0]     slice_in_valid;
  logic [3*SLICES-1:0]   slice_in_kind;
  logic [4*SLICES-1:0]   slice_in_col;
  logic [2*SLICES-1:0]   slice_in_rate;
  logic [SLICES-1:0]     slice_in_last;
  logic [256*SLICES-1:0] slice_in_data;
  logic [SLICES-1:0]     slice_credit;

  // Slice returns
  logic [SLICES-1:0]                slice_clk;
  logic [SLICES-1:0]                raw_credit;
  logic [SLICES-1:0]                raw_idle;
  logic [SLICES-1:0]                raw_valid;
  logic [SLICE_OUT_BITS-1:0]        raw_data [SLICES];
  logic [SLICES-1:0]                clamped_credit;
  logic [SLICES-1:0]                clamped_idle;
  logic [SLICES-1:0]                clamped_valid;
  logic [SLICES*SLICE_OUT_BITS-1:0] clamped_data;
  logic [7:0]                       raw_scan [SLICES];
  logic [7:0]                       clamped_scan [SLICES];
  logic [SLICES-1:0]                returned_idle;
  logic [SLICES-1:0]                line_grant;

  // Output side
  logic [3:0]                buffer_we;
  logic [4*8-1:0]            buffer_waddr;
  logic [4*8*PIXEL_BITS-1:0] buffer_wdata;
  logic [3:0]                buffer_re;
  logic [7:0]                buffer_raddr;
  logic [4*8*PIXEL_BITS-1:0] buffer_rdata;
  logic [1:0]                slot_full;
  logic [1:0]                slot_eye;
  logic [1:0]                slot_sof;
  logic [1:0]                slot_last;
  logic                      slot_release;
  logic                      read_slot;
  logic                      frame_done;
  logic                      display_busy;

  fru_regs u_regs (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .core_rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(test_mode),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .cfg_frame_height(cfg_frame_height),
    .cfg_band_shift(cfg_band_shift),
    .cfg_ring_shift(cfg_ring_shift),
    .cfg_gaze0(cfg_gaze0),
    .cfg_gaze1(cfg_gaze1),
    .cfg_coef(cfg_coef),
    .start_valid(start_valid),
    .start_eye(start_eye),
    .fov_enable(fov_enable),
    .drain_timeout(drain_timeout),
    .map_req(map_req),
    .map_we(map_we),
    .map_ptr(map_ptr),
    .map_wdata(map_wdata),
    .map_ack(map_ack),
    .map_rdata(map_rdata),
    .power_state(power_state),
    .frame_active(frame_active),
    .armed(armed),
    .abort_pulse(abort_pulse),
    .input_error_pulse(input_error_pulse),
    .stray_beat_pulse(stray_beat_pulse)
  );

  fru_seq u_seq (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .fov_enable(fov_enable),
    .drain_timeout(drain_timeout),
    .rail_good(rail_good),
    .frame_active(frame_active),
    .slice_idle(returned_idle),
    .replay_done(replay_done),
    .power_state(power_state),
    .rail_off_req(rail_off_req),
    .clamp_n(clamp_n),
    .slice_rst_n(slice_rst_n),
    .slice_clock_enable(slice_clock_enable),
    .slice_run(slice_run),
    .seq_admit(seq_admit),
    .seq_flush(seq_flush),
    .return_flush(return_flush),
    .seq_replay(seq_replay),
    .abort_pulse(abort_pulse)
  );

  // Input side
  logic           expected_eye;
  logic           expected_armed;
  logic           desc_ready;
  logic [6:0]     band_frame_height;
  logic [63:0]    row_a_rate_lsb;
  logic [63:0]    row_a_rate_msb;
  logic [63:0]    row_b_rate_lsb;
  logic [63:0]    row_b_rate_msb;
  logic           row_b_exists;
  logic           prep_start;
  logic           tile_advance;
  logic           frame_start;
  logic           config_live;
  logic [255:0]   beat_data;
  logic [3:0]     dist_load;
  logic [11:0]    dist_kind;
  logic [15:0]    dist_col;
  logic [7:0]     dist_rate;
  logic [3:0]     dist_last;
  logic [3:0]     dist_data_enable;
  logic [3:0]     dist_select_config;
  logic [3:0]     dist_select_desc;
  logic [130:0]   config_data;
  logic [679:0]   desc_data;
  logic           map_read_valid;
  logic           map_read_eye;
  logic [7:0]     map_read_addr;
  logic [63:0]    map_read_data;

  fru_fabric_rx u_fabric_rx (
    .clk(clk_core),
    .rst_n(rst_n),
    .rst_core_n(rst_core_n),
    .fab_tvalid(fab_tvalid),
    .fab_tready(fab_tready),
    .fab_tdata(fab_tdata),
    .fab_tuser(fab_tuser),
    .fab_tlast(fab_tlast),
    .seq_admit(seq_admit),
    .seq_flush(seq_flush),
    .seq_replay(seq_replay),
    .replay_done(replay_done),
    .slice_credit(slice_credit),
    .input_error_pulse(input_error_pulse),
    .stray_beat_pulse(stray_beat_pulse),
    .frame_admit(frame_admit),
    .frame_eye(frame_eye),
    .frame_height(frame_height),
    .input_active(input_active),
    .expected_eye(expected_eye),
    .expected_armed(expected_armed),
    .desc_ready(desc_ready),
    .band_frame_height(band_frame_height),
    .row_a_rate_lsb(row_a_rate_lsb),
    .row_a_rate_msb(row_a_rate_msb),
    .row_b_rate_lsb(row_b_rate_lsb),
    .row_b_rate_msb(row_b_rate_msb),
    .row_b_exists(row_b_exists),
    .prep_start(prep_start),
    .tile_advance(tile_advance),
    .frame_start(frame_start),
    .config_live(config_live),
    .beat_data(beat_data),
    .dist_load(dist_load),
    .dist_kind(dist_kind),
    .dist_col(dist_col),
    .dist_rate(dist_rate),
    .dist_last(dist_last),
    .dist_data_enable(dist_data_enable),
    .dist_select_config(dist_select_config),
    .dist_select_desc(dist_select_desc)
  );

  fru_band u_band (
    .clk(clk_core),
    .rst_n(rst_n),
    .cfg_frame_height(cfg_frame_height),
    .cfg_band_shift(cfg_band_shift),
    .cfg_ring_shift(cfg_ring_shift),
    .cfg_gaze0(cfg_gaze0),
    .cfg_gaze1(cfg_gaze1),
    .cfg_coef(cfg_coef),
    .start_valid(start_valid),
    .start_eye(start_eye),
    .seq_flush(seq_flush),
    .armed(armed),
    .prep_start(prep_start),
    .tile_advance(tile_advance),
    .frame_start(frame_start),
    .config_live(config_live),
    .expected_eye(expected_eye),
    .expected_armed(expected_armed),
    .desc_ready(desc_ready),
    .frame_height(band_frame_height),
    .row_a_rate_lsb(row_a_rate_lsb),
    .row_a_rate_msb(row_a_rate_msb),
    .row_b_rate_lsb(row_b_rate_lsb),
    .row_b_rate_msb(row_b_rate_msb),
    .row_b_exists(row_b_exists),
    .config_data(config_data),
    .desc_data(desc_data),
    .map_read_valid(map_read_valid),
    .map_read_eye(map_read_eye),
    .map_read_addr(map_read_addr),
    .map_read_data(map_read_data)
  );

  fru_map u_map (
    .clk(clk_core),
    .rst_n(rst_n),
    .map_req(map_req),
    .map_we(map_we),
    .map_ptr(map_ptr),
    .map_wdata(map_wdata),
    .map_ack(map_ack),
    .map_rdata(map_rdata),
    .read_valid(map_read_valid),
    .read_eye(map_read_eye),
    .read_addr(map_read_addr),
    .read_data(map_read_data)
  );

  fru_dist u_dist (
    .clk(clk_core),
    .rst_n(rst_n),
    .beat_data(beat_data),
    .dist_load(dist_load),
    .dist_kind(dist_kind),
    .dist_col(dist_col),
    .dist_rate(dist_rate),
    .dist_last(dist_last),
    .dist_data_enable(dist_data_enable),
    .dist_select_config(dist_select_config),
    .dist_select_desc(dist_select_desc),
    .config_data(config_data),
    .desc_data(desc_data),
    .slice_in_valid(slice_in_valid),
    .slice_in_kind(slice_in_kind),
    .slice_in_col(slice_in_col),
    .slice_in_rate(slice_in_rate),
    .slice_in_last(slice_in_last),
    .slice_in_data(slice_in_data)
  );

  // Slices, west to east, each with its clock gate and output clamps
  fru_clock_gate u_slice_clock_gate_0 (
    .clk(clk_core),
    .enable(slice_clock_enable[0]),
    .test_enable(test_mode),
    .gated_clk(slice_clk[0])
  );

  fru_slice u_slice_0 (
    .clk(slice_clk[0]),
    .rst_n(slice_rst_n[0]),
    .in_valid(slice_in_valid[0]),
    .in_kind(slice_in_kind[2:0]),
    .in_col(slice_in_col[3:0]),
    .in_rate(slice_in_rate[1:0]),
    .in_last(slice_in_last[0]),
    .in_data(slice_in_data[255:0]),
    .in_credit(raw_credit[0]),
    .line_grant(line_grant[0]),
    .out_valid(raw_valid[0]),
    .out_data(raw_data[0]),
    .idle(raw_idle[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(raw_scan[0])
  );

  fru_clamp #(
    .WIDTH(SLICE_OUT_BITS + 11)
  ) u_clamp_0 (
    .clamp_n(clamp_n),
    .data_in({raw_scan[0], raw_credit[0], raw_idle[0], raw_valid[0], raw_data[0]}),
    .data_out({clamped_scan[0], clamped_credit[0], clamped_idle[0], clamped_valid[0], clamped_data[0 +: SLICE_OUT_BITS]})
  );

  fru_clock_gate u_slice_clock_gate_1 (
    .clk(clk_core),
    .enable(slice_clock_enable[1]),
    .test_enable(test_mode),
    .gated_clk(slice_clk[1])
  );

  fru_slice u_slice_1 (
    .clk(slice_clk[1]),
    .rst_n(slice_rst_n[1]),
    .in_valid(slice_in_valid[1]),
    .in_kind(slice_in_kind[5:3]),
    .in_col(slice_in_col[7:4]),
    .in_rate(slice_in_rate[3:2]),
    .in_last(slice_in_last[1]),
    .in_data(slice_in_data[511:256]),
    .in_credit(raw_credit[1]),
    .line_grant(line_grant[1]),
    .out_valid(raw_valid[1]),
    .out_data(raw_data[1]),
    .idle(raw_idle[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(clamped_scan[0]),
    .scan_out(raw_scan[1])
  );

  fru_clamp #(
    .WIDTH(SLICE_OUT_BITS + 11)
  ) u_clamp_1 (
    .clamp_n(clamp_n),
    .data_in({raw_scan[1], raw_credit[1], raw_idle[1], raw_valid[1], raw_data[1]}),
    .data_out({clamped_scan[1], clamped_credit[1], clamped_idle[1], clamped_valid[1], clamped_data[SLICE_OUT_BITS +: SLICE_OUT_BITS]})
  );

  fru_clock_gate u_slice_clock_gate_2 (
    .clk(clk_core),
    .enable(slice_clock_enable[2]),
    .test_enable(test_mode),
    .gated_clk(slice_clk[2])
  );

  fru_slice u_slice_2 (
    .clk(slice_clk[2]),
    .rst_n(slice_rst_n[2]),
    .in_valid(slice_in_valid[2]),
    .in_kind(slice_in_kind[8:6]),
    .in_col(slice_in_col[11:8]),
    .in_rate(slice_in_rate[5:4]),
    .in_last(slice_in_last[2]),
    .in_data(slice_in_data[767:512]),
    .in_credit(raw_credit[2]),
    .line_grant(line_grant[2]),
    .out_valid(raw_valid[2]),
    .out_data(raw_data[2]),
    .idle(raw_idle[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(clamped_scan[1]),
    .scan_out(raw_scan[2])
  );

  fru_clamp #(
    .WIDTH(SLICE_OUT_BITS + 11)
  ) u_clamp_2 (
    .clamp_n(clamp_n),
    .data_in({raw_scan[2], raw_credit[2], raw_idle[2], raw_valid[2], raw_data[2]}),
    .data_out({clamped_scan[2], clamped_credit[2], clamped_idle[2], clamped_valid[2], clamped_data[2*SLICE_OUT_BITS +: SLICE_OUT_BITS]})
  );

  fru_clock_gate u_slice_clock_gate_3 (
    .clk(clk_core),
    .enable(slice_clock_enable[3]),
    .test_enable(test_mode),
    .gated_clk(slice_clk[3])
  );

  fru_slice u_slice_3 (
    .clk(slice_clk[3]),
    .rst_n(slice_rst_n[3]),
    .in_valid(slice_in_valid[3]),
    .in_kind(slice_in_kind[11:9]),
    .in_col(slice_in_col[15:12]),
    .in_rate(slice_in_rate[7:6]),
    .in_last(slice_in_last[3]),
    .in_data(slice_in_data[1023:768]),
    .in_credit(raw_credit[3]),
    .line_grant(line_grant[3]),
    .out_valid(raw_valid[3]),
    .out_data(raw_data[3]),
    .idle(raw_idle[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(clamped_scan[2]),
    .scan_out(raw_scan[3])
  );

  fru_clamp #(
    .WIDTH(SLICE_OUT_BITS + 11)
  ) u_clamp_3 (
    .clamp_n(clamp_n),
    .data_in({raw_scan[3], raw_credit[3], raw_idle[3], raw_valid[3], raw_data[3]}),
    .data_out({clamped_scan[3], clamped_credit[3], clamped_idle[3], clamped_valid[3], clamped_data[3*SLICE_OUT_BITS +: SLICE_OUT_BITS]})
  );

  // Output side
  fru_merge u_merge (
    .clk(clk_core),
    .rst_n(rst_n),
    .slice_out_valid(clamped_valid),
    .slice_out_data(clamped_data),
    .slice_idle(clamped_idle),
    .slice_in_credit(clamped_credit),
    .slice_credit(slice_credit),
    .returned_idle(returned_idle),
    .line_grant(line_grant),
    .flush(return_flush),
    .slice_run(slice_run),
    .frame_admit(frame_admit),
    .frame_eye(frame_eye),
    .frame_height(frame_height),
    .frame_done(frame_done),
    .display_busy(display_busy),
    .frame_active(frame_active),
    .buffer_we(buffer_we),
    .buffer_waddr(buffer_waddr),
    .buffer_wdata(buffer_wdata),
    .slot_full(slot_full),
    .slot_eye(slot_eye),
    .slot_sof(slot_sof),
    .slot_last(slot_last),
    .slot_release(slot_release),
    .read_slot(read_slot)
  );

  fru_outbuf u_outbuf (
    .clk(clk_core),
    .rst_n(rst_n),
    .write_enable(buffer_we),
    .write_addr(buffer_waddr),
    .write_data(buffer_wdata),
    .read_enable(buffer_re),
    .read_addr(buffer_raddr),
    .read_data(buffer_rdata)
  );

  fru_disp_tx u_disp_tx (
    .clk(clk_core),
    .rst_n(rst_n),
    .flush(return_flush),
    .slot_full(slot_full),
    .slot_eye(slot_eye),
    .slot_sof(slot_sof),
    .slot_last(slot_last),
    .slot_release(slot_release),
    .read_slot(read_slot),
    .read_enable(buffer_re),
    .read_addr(buffer_raddr),
    .read_data(buffer_rdata),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_data(disp_data),
    .disp_sof(disp_sof),
    .disp_eol(disp_eol),
    .disp_eye(disp_eye),
    .frame_done(frame_done),
    .display_busy(display_busy)
  );

  // Each chain passes the four slices, west to east, and then a segment of top flops that
  // is stitched in layout between the last clamp and scan_out
  assign scan_out = clamped_scan[SLICES-1];

endmodule
