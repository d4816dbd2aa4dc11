// Output line buffers, two line slots of two 256x256 buffers each (index {slot, pair})
module fru_outbuf
  import fru_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [3:0]                write_enable,
  input  logic [4*8-1:0]            write_addr,
  input  logic [4*8*PIXEL_BITS-1:0] write_data,

  input  logic [3:0]                read_enable,
  input  logic [7:0]                read_addr,
  output logic [4*8*PIXEL_BITS-1:0] read_data
);

  localparam int WORD_BITS = 8 * PIXEL_BITS;

  for (genvar k = 0; k < 4; k++) begin : g_buffer
    logic [7:0]   addr;
    logic [255:0] rdata;

    // The line slots keep reads and writes of one buffer in different cycles.
    // The read enable selects because it settles well before the write enable.
    assign addr = read_enable[k] ? read_addr : write_addr[8*k +: 8];

    // Held off by the core reset, as the maps are
    fru_sram_256x256 u_ram (
      .clk(clk),
      .ce((write_enable[k] | read_enable[k]) & rst_n),
      .we(write_enable[k] & rst_n),
      .addr(addr),
      .wdata({{(256 - WORD_BITS){1'b0}}, write_data[WORD_BITS*k +: WORD_BITS]}),
      .rdata(rdata)
    );

    assign read_data[WORD_BITS*k +: WORD_BITS] = rdata[WORD_BITS-1:0];
  end

endmodule
