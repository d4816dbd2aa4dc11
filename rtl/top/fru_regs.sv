// Register port and register file. The clk_reg front end takes one four-phase
// access at a time, holds its address and data, and flips a request toggle that
// a synchroniser carries into clk_core. There the held request is copied into core
// registers, decoded a cycle later and performed once, and the read data is kept
// while an acknowledge toggle goes back the same way. Each reset is also
// synchronised into the other domain, so either one clears both ends.
module fru_regs (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,
  input  logic         test_mode,

  // register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [9:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // configuration
  output logic [6:0]   cfg_frame_height,
  output logic [2:0]   cfg_band_shift,
  output logic [2:0]   cfg_ring_shift,
  output logic [31:0]  cfg_gaze0,
  output logic [31:0]  cfg_gaze1,
  output logic [127:0] cfg_coef,
  output logic         start_valid,
  output logic         start_eye,
  output logic         fov_enable,
  output logic [23:0]  drain_timeout,

  // density map access
  output logic         map_req,
  output logic         map_we,
  output logic [9:0]   map_ptr,
  output logic [31:0]  map_wdata,
  input  logic         map_ack,
  input  logic [31:0]  map_rdata,

  // status
  input  logic [2:0]   power_state,
  input  logic         frame_active,
  input  logic [1:0]   armed,
  input  logic         abort_pulse,
  input  logic         input_error_pulse,
  input  logic         stray_beat_pulse
);

  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_CTRL = 4'h1;
  localparam logic [3:0] ADDR_STATUS = 4'h2;
  localparam logic [3:0] ADDR_FRAME = 4'h3;
  localparam logic [3:0] ADDR_BAND = 4'h4;
  localparam logic [3:0] ADDR_GAZE0 = 4'h5;
  localparam logic [3:0] ADDR_GAZE1 = 4'h6;
  localparam logic [3:0] ADDR_START = 4'h7;
  localparam logic [3:0] ADDR_COEF0 = 4'h8;
  localparam logic [3:0] ADDR_COEF1 = 4'h9;
  localparam logic [3:0] ADDR_COEF2 = 4'hA;
  localparam logic [3:0] ADDR_COEF3 = 4'hB;
  localparam logic [3:0] ADDR_MAP_PTR = 4'hC;
  localparam logic [3:0] ADDR_MAP_DATA = 4'hD;
  localparam logic [3:0] ADDR_FLAGS = 4'hE;
  localparam logic [3:0] ADDR_DRAIN = 4'hF;

  localparam logic [31:0] ID_VALUE = 32'h4652_5501;

  // Cross-domain resets
  logic core_rst_in_reg_n;
  logic reg_rst_in_core_n;

  fru_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_core_reset_to_reg (
    .clk(clk_reg),
    .async_rst_n(rst_core_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_in_reg_n)
  );

  fru_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_reg_reset_to_core (
    .clk(clk_core),
    .async_rst_n(rst_reg_n),
    .test_mode(test_mode),
    .sync_rst_n(reg_rst_in_core_n)
  );

  logic front_rst_n;
  logic handshake_rst_n;

  assign front_rst_n = reg_rst_n & core_rst_in_reg_n;
  assign handshake_rst_n = core_rst_n & reg_rst_in_core_n;

  // Front end in clk_reg
  logic        request_toggle;
  logic        front_busy;
  logic        front_ack;
  logic        held_we;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        ack_level;
  logic        ack_toggle;
  logic [31:0] core_rdata;
  logic        front_start;
  logic        front_done;

  fru_sync u_ack_sync (
    .clk(clk_reg),
    .rst_n(front_rst_n),
    .async_in(ack_toggle),
    .sync_out(ack_level)
  );

  assign front_start = reg_req & ~front_busy & ~front_ack;
  assign front_done = front_busy & (ack_level == request_toggle);

  always_ff @(posedge clk_reg) begin
    if (!front_rst_n) begin
      request_toggle <= 1'b0;
      front_busy <= 1'b0;
      front_ack <= 1'b0;
    end else begin
      if (front_start) begin
        request_toggle <= ~request_toggle;
        front_busy <= 1'b1;
      end
      if (front_done) begin
        front_busy <= 1'b0;
        front_ack <= 1'b1;
      end
      if (front_ack && !reg_req) begin
        front_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (front_rst_n && front_start) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // Reset so that reg_rdata is never unknown at the port before the first read
  always_ff @(posedge clk_reg) begin
    if (!front_rst_n) begin
      reg_rdata <= '0;
    end else if (front_done) begin
      reg_rdata <= core_rdata;
    end
  end

  // Gated by both raw pins so that no access completes as a reset asserts
  assign reg_ack = front_ack & rst_reg_n & rst_core_n;

  // Core end of the handshake
  logic        request_level;
  logic        request_new;
  logic        capture;
  logic        decode_valid;
  logic        execute_valid;
  logic        access_wait;
  logic        core_we;
  logic [9:0]  core_addr;
  logic [31:0] core_wdata;
  logic [15:0] register_select;
  logic        register_write;
  logic [15:0] write_enable;
  logic        map_start;

  fru_sync u_request_sync (
    .clk(clk_core),
    .rst_n(handshake_rst_n),
    .async_in(request_toggle),
    .sync_out(request_level)
  );

  // A map access cancelled by rst_reg_n keeps map_req up until fru_map answers, and the
  // core copies hold for it, so no new access is taken before then
  assign request_new = request_level != ack_toggle;
  assign capture = request_new & ~decode_valid & ~execute_valid & ~access_wait & ~map_req;

  always_ff @(posedge clk_core) begin
    if (!handshake_rst_n) begin
      decode_valid <= 1'b0;
      execute_valid <= 1'b0;
    end else begin
      decode_valid <= capture;
      execute_valid <= decode_valid;
    end
  end

  // The held request is copied flop to flop on the synchronised toggle, and all decoding
  // works from the copies, which keeps the crossing paths inside one core period.
  always_ff @(posedge clk_core) begin
    if (capture) begin
      core_we <= held_we;
      core_addr <= held_addr;
      core_wdata <= held_wdata;
    end
  end

  // Register select, one-hot
  always_ff @(posedge clk_core) begin
    if (core_addr[9:4] == 6'd0) begin
      register_select <= 16'd1 << core_addr[3:0];
    end else begin
      register_select <= 16'd0;
    end
  end

  assign register_write = execute_valid & core_we;
  assign write_enable = register_write ? register_select : 16'd0;
  assign map_start = execute_valid & register_select[ADDR_MAP_DATA];

  always_ff @(posedge clk_core) begin
    if (!handshake_rst_n) begin
      ack_toggle <= 1'b0;
      access_wait <= 1'b0;
    end else begin
      if (execute_valid && !map_start) begin
        ack_toggle <= ~ack_toggle;
      end
      if (map_start) begin
        access_wait <= 1'b1;
      end
      if (map_ack && access_wait) begin
        ack_toggle <= ~ack_toggle;
        access_wait <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      map_req <= 1'b0;
    end else if (map_start) begin
      map_req <= 1'b1;
    end else if (map_ack) begin
      map_req <= 1'b0;
    end
  end

  assign map_we = core_we;
  assign map_wdata = core_wdata;

  // Register file
  logic [6:0]  frame_height;
  logic [2:0]  band_shift;
  logic [2:0]  ring_shift;
  logic [11:0] gaze0_x;
  logic [11:0] gaze0_y;
  logic [11:0] gaze1_x;
  logic [11:0] gaze1_y;
  logic [31:0] coef [4];
  logic [9:0]  map_pointer;
  logic [2:0]  flags;
  logic [23:0] drain_cycles;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      fov_enable <= 1'b0;
      frame_height <= 7'd64;
      band_shift <= 3'd4;
      ring_shift <= 3'd2;
      gaze0_x <= 12'h800;
      gaze0_y <= 12'h800;
      gaze1_x <= 12'h800;
      gaze1_y <= 12'h800;
      coef[0] <= 32'h0000_4000;
      coef[1] <= 32'hFE0F_37FC;
      coef[2] <= 32'hFC24_24FC;
      coef[3] <= 32'hFC37_0FFE;
      drain_cycles <= 24'h01_0000;
    end else begin
      if (write_enable[ADDR_CTRL]) begin
        fov_enable <= core_wdata[0];
      end
      if (write_enable[ADDR_FRAME]) begin
        frame_height <= core_wdata[6:0];
      end
      if (write_enable[ADDR_BAND]) begin
        band_shift <= core_wdata[2:0];
        ring_shift <= core_wdata[10:8];
      end
      if (write_enable[ADDR_GAZE0]) begin
        gaze0_x <= core_wdata[11:0];
        gaze0_y <= core_wdata[27:16];
      end
      if (write_enable[ADDR_GAZE1]) begin
        gaze1_x <= core_wdata[11:0];
        gaze1_y <= core_wdata[27:16];
      end
      if (write_enable[ADDR_COEF0]) begin
        coef[0] <= core_wdata;
      end
      if (write_enable[ADDR_COEF1]) begin
        coef[1] <= core_wdata;
      end
      if (write_enable[ADDR_COEF2]) begin
        coef[2] <= core_wdata;
      end
      if (write_enable[ADDR_COEF3]) begin
        coef[3] <= core_wdata;
      end
      if (write_enable[ADDR_DRAIN]) begin
        drain_cycles <= core_wdata[23:0];
      end
    end
  end

  // Map pointer, advanced by every MAP_DATA access when fru_map answers
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      map_pointer <= 10'd0;
    end else if (map_ack) begin
      map_pointer <= map_pointer + 10'd1;
    end else if (write_enable[ADDR_MAP_PTR]) begin
      map_pointer <= core_wdata[9:0];
    end
  end

  // Start pulse
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      start_valid <= 1'b0;
      start_eye <= 1'b0;
    end else begin
      start_valid <= write_enable[ADDR_START];
      if (write_enable[ADDR_START]) begin
        start_eye <= core_wdata[0];
      end
    end
  end

  // Sticky flags, where a set in the cycle of a clear wins
  logic [2:0] flag_set;
  logic [2:0] flag_clear;

  assign flag_set = {stray_beat_pulse, input_error_pulse, abort_pulse};
  assign flag_clear = write_enable[ADDR_FLAGS] ? core_wdata[2:0] : 3'd0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      flags <= 3'd0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  // Read data, an AND-OR select
  logic [31:0] read_value;

  assign read_value = ({32{register_select[ADDR_ID]}} & ID_VALUE)
                    | ({32{register_select[ADDR_CTRL]}} & {31'd0, fov_enable})
                    | ({32{register_select[ADDR_STATUS]}} & {21'd0, flags, 2'd0, armed, frame_active, power_state})
                    | ({32{register_select[ADDR_FRAME]}} & {25'd0, frame_height})
                    | ({32{register_select[ADDR_BAND]}} & {21'd0, ring_shift, 5'd0, band_shift})
                    | ({32{register_select[ADDR_GAZE0]}} & {4'd0, gaze0_y, 4'd0, gaze0_x})
                    | ({32{register_select[ADDR_GAZE1]}} & {4'd0, gaze1_y, 4'd0, gaze1_x})
                    | ({32{register_select[ADDR_COEF0]}} & coef[0])
                    | ({32{register_select[ADDR_COEF1]}} & coef[1])
                    | ({32{register_select[ADDR_COEF2]}} & coef[2])
                    | ({32{register_select[ADDR_COEF3]}} & coef[3])
                    | ({32{register_select[ADDR_MAP_PTR]}} & {22'd0, map_pointer})
                    | ({32{register_select[ADDR_FLAGS]}} & {29'd0, flags})
                    | ({32{register_select[ADDR_DRAIN]}} & {8'd0, drain_cycles});

  // Writes return 0, so the port never shows an unwritten map word
  always_ff @(posedge clk_core) begin
    if (map_ack) begin
      core_rdata <= core_we ? 32'd0 : map_rdata;
    end else if (execute_valid) begin
      core_rdata <= core_we ? 32'd0 : read_value;
    end
  end

  // Outputs
  assign cfg_frame_height = frame_height;
  assign cfg_band_shift = band_shift;
  assign cfg_ring_shift = ring_shift;
  assign cfg_gaze0 = {4'd0, gaze0_y, 4'd0, gaze0_x};
  assign cfg_gaze1 = {4'd0, gaze1_y, 4'd0, gaze1_x};
  assign cfg_coef = {coef[3], coef[2], coef[1], coef[0]};
  assign map_ptr = map_pointer;
  assign drain_timeout = drain_cycles;

endmodule
