// Register port and register file. The clk_reg front end takes one four-phase
// access at a time, holds its address and data, and flips a request toggle that
// a synchroniser carries into clk_core. The core end performs the access once,
// keeps the read data and flips an acknowledge toggle back the same way. Each
// reset is also synchronised into the other domain, so either one clears both
// ends.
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

  fru_reset_sync u_core_reset_to_reg (
    .clk(clk_reg),
    .async_rst_n(rst_core_n),
    .test_mode(test_mode),
    .sync_rst_n(core_rst_in_reg_n)
  );

  fru_reset_sync u_reg_reset_to_core (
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

  always_ff @(posedge clk_reg) begin
    if (front_done) begin
      reg_rdata <= core_rdata;
    end
  end

  // Gated by both raw pins so that no access completes as a reset asserts
  assign reg_ack = front_ack & rst_reg_n & rst_core_n;

  // Core end of the handshake
  logic request_level;
  logic access_wait;
  logic pending;
  logic register_space;
  logic [3:0] register_index;
  logic register_write;
  logic map_start;

  fru_sync u_request_sync (
    .clk(clk_core),
    .rst_n(handshake_rst_n),
    .async_in(request_toggle),
    .sync_out(request_level)
  );

  // A map access cancelled by rst_reg_n keeps map_req up until fru_map answers
  assign pending = (request_level != ack_toggle) & ~access_wait & ~map_req;
  assign register_space = (held_addr[9:4] == 6'd0);
  assign register_index = held_addr[3:0];
  assign map_start = pending & register_space & (register_index == ADDR_MAP_DATA);
  assign register_write = pending & held_we & register_space;

  always_ff @(posedge clk_core) begin
    if (!handshake_rst_n) begin
      ack_toggle <= 1'b0;
      access_wait <= 1'b0;
    end else begin
      if (pending && !map_start) begin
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

  always_ff @(posedge clk_core) begin
    if (map_start) begin
      map_we <= held_we;
      map_wdata <= held_wdata;
    end
  end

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
    end else if (register_write) begin
      case (register_index)
        ADDR_CTRL: fov_enable <= held_wdata[0];
        ADDR_FRAME: frame_height <= held_wdata[6:0];
        ADDR_BAND: begin
          band_shift <= held_wdata[2:0];
          ring_shift <= held_wdata[10:8];
        end
        ADDR_GAZE0: begin
          gaze0_x <= held_wdata[11:0];
          gaze0_y <= held_wdata[27:16];
        end
        ADDR_GAZE1: begin
          gaze1_x <= held_wdata[11:0];
          gaze1_y <= held_wdata[27:16];
        end
        ADDR_COEF0: coef[0] <= held_wdata;
        ADDR_COEF1: coef[1] <= held_wdata;
        ADDR_COEF2: coef[2] <= held_wdata;
        ADDR_COEF3: coef[3] <= held_wdata;
        ADDR_DRAIN: drain_cycles <= held_wdata[23:0];
        default: ;
      endcase
    end
  end

  // Map pointer, advanced by every MAP_DATA access when fru_map answers
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      map_pointer <= 10'd0;
    end else if (map_ack) begin
      map_pointer <= map_pointer + 10'd1;
    end else if (register_write && register_index == ADDR_MAP_PTR) begin
      map_pointer <= held_wdata[9:0];
    end
  end

  // Start pulse
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      start_valid <= 1'b0;
      start_eye <= 1'b0;
    end else begin
      start_valid <= register_write & (register_index == ADDR_START);
      if (register_write && register_index == ADDR_START) begin
        start_eye <= held_wdata[0];
      end
    end
  end

  // Sticky flags, where a set in the cycle of a clear wins
  logic [2:0] flag_set;
  logic [2:0] flag_clear;

  assign flag_set = {stray_beat_pulse, input_error_pulse, abort_pulse};
  assign flag_clear = (register_write && register_index == ADDR_FLAGS) ? held_wdata[2:0] : 3'd0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      flags <= 3'd0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_set;
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (register_space) begin
      case (register_index)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CTRL: read_value = {31'd0, fov_enable};
        ADDR_STATUS: read_value = {21'd0, flags, 2'd0, armed, frame_active, power_state};
        ADDR_FRAME: read_value = {25'd0, frame_height};
        ADDR_BAND: read_value = {21'd0, ring_shift, 5'd0, band_shift};
        ADDR_GAZE0: read_value = {4'd0, gaze0_y, 4'd0, gaze0_x};
        ADDR_GAZE1: read_value = {4'd0, gaze1_y, 4'd0, gaze1_x};
        ADDR_COEF0: read_value = coef[0];
        ADDR_COEF1: read_value = coef[1];
        ADDR_COEF2: read_value = coef[2];
        ADDR_COEF3: read_value = coef[3];
        ADDR_MAP_PTR: read_value = {22'd0, map_pointer};
        ADDR_FLAGS: read_value = {29'd0, flags};
        ADDR_DRAIN: read_value = {8'd0, drain_cycles};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Writes return 0, so the port never shows an unwritten map word
  always_ff @(posedge clk_core) begin
    if (map_ack) begin
      core_rdata <= map_we ? 32'd0 : map_rdata;
    end else if (pending) begin
      core_rdata <= held_we ? 32'd0 : read_value;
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
