// Register port bench with resets in every phase of an access between clk_reg and clk_core
`timescale 1ps / 1ps

module tb_regs;

  localparam int CORE_HALF_PS = 370;
  localparam int REG_HALF_PS = 2501;
  localparam int RESET_PS = 40000;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  bit   finished = 1'b0;

  initial begin
    #(137);
    while (!finished) #(CORE_HALF_PS) clk_core = ~clk_core;
  end

  initial begin
    #(1900);
    while (!finished) #(REG_HALF_PS) clk_reg = ~clk_reg;
  end

  logic core_rst_n;
  logic reg_rst_n;

  fru_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .async_rst_n(rst_core_n),
    .test_mode(1'b0),
    .sync_rst_n(core_rst_n)
  );

  fru_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_reg_reset_sync (
    .clk(clk_reg),
    .async_rst_n(rst_reg_n),
    .test_mode(1'b0),
    .sync_rst_n(reg_rst_n)
  );

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [9:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [6:0]   cfg_frame_height;
  logic [2:0]   cfg_band_shift;
  logic [2:0]   cfg_ring_shift;
  logic [31:0]  cfg_gaze0;
  logic [31:0]  cfg_gaze1;
  logic [127:0] cfg_coef;
  logic         start_valid;
  logic         start_eye;
  logic         fov_enable;
  logic [23:0]  drain_timeout;
  logic         map_req;
  logic         map_we;
  logic [9:0]   map_ptr;
  logic [31:0]  map_wdata;
  logic         map_ack;
  logic [31:0]  map_rdata;
  logic         abort_pulse = 1'b0;
  logic         input_error_pulse = 1'b0;
  logic         stray_beat_pulse = 1'b0;
  logic [1:0]   armed = 2'b10;

  fru_regs dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .test_mode(1'b0),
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
    .power_state(3'd5),
    .frame_active(1'b1),
    .armed(armed),
    .abort_pulse(abort_pulse),
    .input_error_pulse(input_error_pulse),
    .stray_beat_pulse(stray_beat_pulse)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("tb_regs: FAIL at %0t ps: %s", $time, text);
  endtask

  // Map model, answering after a random wait and reset with the core. One wait in eight
  // outlasts a reset, as when frame reads hold the maps, and the request must stay steady.
  logic [31:0] map_memory [1024];
  int          map_wait = -1;
  int          write_count [int unsigned];
  int          read_count = 0;
  logic [42:0] map_request;

  always @(posedge clk_core) begin
    map_ack <= 1'b0;
    if (!core_rst_n) begin
      map_wait = -1;
    end else if (map_req && !map_ack) begin
      if (map_wait < 0) begin
        map_wait = ($urandom_range(0, 7) == 0) ? $urandom_range(100, 200) : $urandom_range(0, 4);
        map_request = {map_we, map_ptr, map_wdata};
      end else begin
        if ({map_we, map_ptr, map_wdata} !== map_request) begin
          fail("map request changed before its acknowledge");
        end
        if (map_wait == 0) begin
          map_wait = -1;
          map_ack <= 1'b1;
          map_rdata <= map_memory[map_ptr];
          if (map_we) begin
            map_memory[map_ptr] = map_wdata;
            if (write_count.exists(map_wdata)) begin
              write_count[map_wdata]++;
            end else begin
              write_count[map_wdata] = 1;
            end
          end else begin
            read_count++;
          end
        end else begin
          map_wait--;
        end
      end
    end
  end

  int start_count = 0;

  always @(posedge clk_core) begin
    if (start_valid) begin
      start_count++;
    end
  end

  // Protocol checks
  always @(reg_ack or rst_core_n or rst_reg_n) begin
    if (reg_ack && (!rst_core_n || !rst_reg_n)) begin
      fail("reg_ack high during a reset");
    end
  end

  // The core copies take the held request only after it has been stable for a core period
  logic        held_we_before;
  logic [9:0]  held_addr_before;
  logic [31:0] held_wdata_before;
  int          captures = 0;

  always @(posedge clk_core) begin
    if (dut.capture && dut.handshake_rst_n) begin
      captures++;
      if ({dut.held_we, dut.held_addr, dut.held_wdata}
          !== {held_we_before, held_addr_before, held_wdata_before}) begin
        fail("core copies taken while the held request changed");
      end
    end
    held_we_before <= dut.held_we;
    held_addr_before <= dut.held_addr;
    held_wdata_before <= dut.held_wdata;
  end

  logic ack_seen = 1'b0;

  always @(posedge clk_reg) begin
    if (reg_ack && !reg_req && !ack_seen) begin
      fail("reg_ack rose without a request");
    end
    ack_seen <= reg_ack;
  end

  // Host
  bit abandon = 1'b0;

  task automatic access(input bit we, input logic [9:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    done = 1'b0;
    rdata = '0;
    #(300);
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    forever begin
      @(posedge clk_reg);
      if (abandon) begin
        break;
      end
      if (reg_ack) begin
        done = 1'b1;
        rdata = reg_rdata;
        break;
      end
    end
    #(300);
    reg_req = 1'b0;
    reg_we = $urandom_range(0, 1);
    reg_addr = $urandom;
    reg_wdata = $urandom;
    if (done) begin
      while (reg_ack) begin
        @(posedge clk_reg);
      end
    end
  endtask

  task automatic write(input logic [9:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    bit done;
    access(1'b1, addr, wdata, ignored, done);
    if (!done) begin
      fail($sformatf("write to %03h not acknowledged", addr));
    end
  endtask

  task automatic read(input logic [9:0] addr, output logic [31:0] rdata);
    bit done;
    access(1'b0, addr, 32'd0, rdata, done);
    if (!done) begin
      fail($sformatf("read of %03h not acknowledged", addr));
    end
  endtask

  task automatic expect_read(input logic [9:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    read(addr, rdata);
    if (rdata !== value) begin
      fail($sformatf("read %03h gave %08h, expected %08h", addr, rdata, value));
    end
  endtask

  // Register file
  task automatic check_registers();
    logic [31:0] rdata;
    logic [31:0] resets [16] = '{32'h46525501, 32'd0, 32'h0000_002D, 32'd64,
                                 32'h0000_0204, 32'h0800_0800, 32'h0800_0800, 32'd0,
                                 32'h0000_4000, 32'hFE0F_37FC, 32'hFC24_24FC, 32'hFC37_0FFE,
                                 32'd0, 32'd0, 32'd0, 32'h0001_0000};
    for (int a = 0; a < 16; a++) begin
      if (a != 13) begin
        expect_read(10'(a), resets[a]);
      end
    end
    expect_read(10'h010, 32'd0);
    expect_read(10'h3FF, 32'd0);

    // Writable bits
    write(10'h001, 32'hFFFF_FFFF);
    expect_read(10'h001, 32'd1);
    write(10'h003, 32'hFFFF_FFFF);
    expect_read(10'h003, 32'h7F);
    write(10'h004, 32'hFFFF_FFFF);
    expect_read(10'h004, 32'h0000_0707);
    write(10'h005, 32'hFFFF_FFFF);
    expect_read(10'h005, 32'h0FFF_0FFF);
    write(10'h006, 32'h1234_5678);
    expect_read(10'h006, 32'h0234_0678);
    write(10'h00B, 32'hA5A5_5A5A);
    expect_read(10'h00B, 32'hA5A5_5A5A);
    write(10'h00F, 32'hFFFF_FFFF);
    expect_read(10'h00F, 32'h00FF_FFFF);
    write(10'h000, 32'd0);
    expect_read(10'h000, 32'h46525501);
    write(10'h210, 32'hFFFF_FFFF);
    expect_read(10'h210, 32'd0);
    if (fov_enable !== 1'b1 || cfg_frame_height !== 7'h7F || cfg_band_shift !== 3'd7
        || cfg_ring_shift !== 3'd7 || cfg_gaze0 !== 32'h0FFF_0FFF || cfg_gaze1 !== 32'h0234_0678
        || cfg_coef[127:96] !== 32'hA5A5_5A5A || drain_timeout !== 24'hFF_FFFF) begin
      fail("configuration outputs differ from the registers");
    end

    // Start pulse
    begin
      int starts;
      starts = start_count;
      write(10'h007, 32'd1);
      if (start_count != starts + 1 || start_eye !== 1'b1) begin
        fail("START gave no single pulse");
      end
      expect_read(10'h007, 32'd0);
    end

    // Sticky flags
    @(posedge clk_core);
    abort_pulse <= 1'b1;
    stray_beat_pulse <= 1'b1;
    @(posedge clk_core);
    abort_pulse <= 1'b0;
    stray_beat_pulse <= 1'b0;
    expect_read(10'h00E, 32'd5);
    expect_read(10'h002, 32'h0000_052D);
    write(10'h00E, 32'd4);
    expect_read(10'h00E, 32'd1);
    write(10'h00E, 32'd7);
    expect_read(10'h00E, 32'd0);

    // A set in the cycle of the clear wins
    fork
      write(10'h00E, 32'd2);
      begin
        wait (dut.write_enable[4'hE]);
        input_error_pulse = 1'b1;
        @(posedge clk_core);
        #1;
        input_error_pulse = 1'b0;
      end
    join
    expect_read(10'h00E, 32'd2);
    write(10'h00E, 32'd2);
    expect_read(10'h00E, 32'd0);

    // Map pointer increments and wraps
    write(10'h00C, 32'h3FE);
    write(10'h00D, 32'h1111_0001);
    write(10'h00D, 32'h1111_0002);
    expect_read(10'h00C, 32'd0);
    write(10'h00C, 32'h3FE);
    expect_read(10'h00D, 32'h1111_0001);
    expect_read(10'h00D, 32'h1111_0002);
    expect_read(10'h00C, 32'd0);
  endtask

  // Resets in the middle of an access
  int unsigned next_value = 32'h5000_0000;
  logic [9:0]  pointer_model;

  // Resets that fell while the core end was copying, decoding, executing or waiting for the map
  int stage_hits [3][4];

  task automatic pulse_reset(input int which, input int length_ps);
    if (dut.capture) begin
      stage_hits[which][0]++;
    end
    if (dut.decode_valid) begin
      stage_hits[which][1]++;
    end
    if (dut.execute_valid) begin
      stage_hits[which][2]++;
    end
    if (dut.access_wait) begin
      stage_hits[which][3]++;
    end
    if (which != 1) begin
      rst_core_n = 1'b0;
    end
    if (which != 0) begin
      rst_reg_n = 1'b0;
    end
    abandon = 1'b1;
    #(length_ps);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    abandon = 1'b0;
  endtask

  // Reset kind 0 is the core alone, 1 the register port alone, 2 both
  // The delay counts from the request, or from the front end's toggle when anchored
  task automatic reset_case(input int which, input int prior, input int delay_ps, input int kind,
                            input bit access_in_reset, input bit anchored);
    int unsigned interrupted;
    int          start_before;
    int          start_after;
    int          read_before;
    logic [31:0] rdata;
    bit          done;
    int unsigned late_value;
    int          map_count;
    int          read_delta;

    // Accesses before the reset, odd or even in number
    write(10'h00C, 32'h100);
    pointer_model = 10'h100;
    for (int i = 1; i < prior; i++) begin
      write(10'h00D, next_value);
      next_value++;
      pointer_model++;
    end

    // Interrupted access, a map write, a map read or a START write
    interrupted = next_value;
    next_value++;
    start_before = start_count;
    read_before = read_count;
    fork
      begin
        case (kind)
          0: access(1'b1, 10'h00D, interrupted, rdata, done);
          1: access(1'b0, 10'h00D, 32'd0, rdata, done);
          default: access(1'b1, 10'h007, 32'd0, rdata, done);
        endcase
      end
      begin
        if (anchored) begin
          @(dut.request_toggle);
          #(delay_ps);
        end else begin
          #(delay_ps + 300);
        end
        pulse_reset(which, RESET_PS + $urandom_range(0, 3000));
      end
    join

    // A new access raised during the reset or in the first clk_reg cycle after it
    late_value = next_value;
    next_value++;
    if (access_in_reset) begin
      fork
        begin
          #(RESET_PS / 2);
          abandon = 1'b0;
          write(10'h00D, late_value);
        end
        pulse_reset(which, RESET_PS);
      join
    end else begin
      write(10'h00D, late_value);
    end

    // Read back
    map_count = write_count.exists(interrupted) ? write_count[interrupted] : 0;
    read_delta = read_count - read_before;
    start_after = start_count;
    if (!write_count.exists(late_value) || write_count[late_value] != 1) begin
      fail("access after the reset not performed exactly once");
    end
    if (done && (kind == 0 ? map_count : kind == 1 ? read_delta : start_after - start_before) != 1) begin
      fail("acknowledged access not performed");
    end
    if (map_count > 1 || read_delta > 1 || start_after - start_before > 1) begin
      fail("interrupted access performed twice");
    end
    read(10'h00C, rdata);
    if (which == 1) begin
      if (rdata !== 32'(pointer_model + 10'd1 + 10'(map_count + read_delta))) begin
        fail($sformatf("MAP_PTR %03h after a register port reset, expected %03h plus %0d",
                       rdata, pointer_model + 10'd1, map_count + read_delta));
      end
    end else begin
      if (rdata !== 32'd1) begin
        fail($sformatf("MAP_PTR %03h after a core reset, expected 001", rdata));
      end
      expect_read(10'h00F, 32'h0001_0000);
      write(10'h00F, 32'h0000_0040);
    end
  endtask

  int cases = 0;

  initial begin
    #(RESET_PS);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (4) @(posedge clk_reg);

    check_registers();

    for (int which = 0; which < 3; which++) begin
      for (int step = 0; step < 90; step++) begin
        reset_case(which, 1 + step % 4, step * CORE_HALF_PS, step % 3, step[2], 1'b0);
        cases++;
      end
    end

    // Finer steps across the core end of the access
    for (int which = 0; which < 3; which++) begin
      for (int step = 0; step < 48; step++) begin
        reset_case(which, 1 + step % 4, step * CORE_HALF_PS / 2, step % 3, step[3], 1'b1);
        cases++;
      end
    end

    for (int which = 0; which < 3; which++) begin
      for (int stage = 0; stage < 4; stage++) begin
        if (stage_hits[which][stage] == 0) begin
          fail($sformatf("reset kind %0d never fell in core stage %0d", which, stage));
        end
      end
    end

    pulse_reset(0, RESET_PS);
    repeat (4) @(posedge clk_reg);
    check_registers();

    $display("tb_regs: %0d reset cases, %0d map writes, %0d core captures, %0d errors", cases,
             write_count.size(), captures, errors);
    finished = 1'b1;
  end

endmodule
