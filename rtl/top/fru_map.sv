// Density maps of both eyes, one 256x64 SRAM each.
// Register accesses arrive as a held request and finish with a one-cycle
// acknowledge. A half-0 write only fills the staging register, and a half-1
// write stores the whole word. Reads for the band unit take the SRAM whenever
// they ask, so a register access waits for a cycle in which no unit read runs.
module fru_map (
  input  logic        clk,
  input  logic        rst_n,

  // register port side
  input  logic        map_req,
  input  logic        map_we,
  input  logic [9:0]  map_ptr,
  input  logic [31:0] map_wdata,
  output logic        map_ack,
  output logic [31:0] map_rdata,

  // unit reads, data two cycles after the request
  input  logic        read_valid,
  input  logic        read_eye,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data
);

  logic        access_eye;
  logic [7:0]  access_word;
  logic        access_half;
  logic        access_go;
  logic        access_done;
  logic        read_wait;
  logic        read_issued;
  logic        read_eye_q;
  logic        read_half_q;
  logic [31:0] staging;
  logic [63:0] capture;

  logic [1:0]  sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata [2];

  assign access_eye = map_ptr[9];
  assign access_word = map_ptr[8:1];
  assign access_half = map_ptr[0];

  // Unit reads go first. After an acknowledge we wait for the request to fall,
  // so that a request held one cycle too long is never performed twice.
  assign access_go = map_req && !access_done && !read_valid;

  // SRAM port
  always_comb begin
    sram_ce = 2'b00;
    sram_we = 1'b0;
    sram_addr = access_word;
    sram_wdata = {map_wdata, staging};
    if (read_valid) begin
      sram_ce[read_eye] = 1'b1;
      sram_addr = read_addr;
    end else if (access_go && !(map_we && !access_half)) begin
      sram_ce[access_eye] = 1'b1;
      sram_we = map_we;
    end
  end

  // The core reset asserts at any phase of clk, so at one edge some of the
  // registers above can take it and others their next value. The reset itself
  // holds the enables off from then on, so such a mix never reaches a word.
  for (genvar eye = 0; eye < 2; eye++) begin : g_eye
    fru_sram_256x64 u_sram (
      .clk(clk),
      .ce(sram_ce[eye] & rst_n),
      .we(sram_we & rst_n),
      .addr(sram_addr),
      .wdata(sram_wdata),
      .rdata(sram_rdata[eye])
    );
  end

  // half-0 staging
  always_ff @(posedge clk) begin
    if (access_go && map_we && !access_half) begin
      staging <= map_wdata;
    end
  end

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_wait <= 1'b0;
      read_issued <= 1'b0;
      map_ack <= 1'b0;
      access_done <= 1'b0;
    end else begin
      read_wait <= access_go && !map_we;
      read_issued <= |sram_ce && !sram_we;
      map_ack <= (access_go && map_we) || read_wait;
      if (access_go) begin
        access_done <= 1'b1;
      end else if (!map_req) begin
        access_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_eye_q <= read_eye;
    end else if (access_go) begin
      read_eye_q <= access_eye;
      read_half_q <= access_half;
    end
  end

  // read data register, loaded only in the cycle after a read
  always_ff @(posedge clk) begin
    if (read_issued) begin
      capture <= sram_rdata[read_eye_q];
    end
  end

  assign read_data = capture;
  assign map_rdata = read_half_q ? capture[63:32] : capture[31:0];

endmodule
