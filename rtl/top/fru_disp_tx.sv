// Display read-out. Once both buffers of a line slot are written, the slot is
// read as 512 words, first buffer then second, one a clock, and released to
// the slices with the last read. Read data goes straight into a three-entry
// queue whose head is the port register. A read is issued only while the queue
// has room for every word in flight, so disp_ready never reaches the buffer
// addresses.
module fru_disp_tx
  import fru_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,

  // line slots
  input  logic [1:0]                slot_full,
  input  logic [1:0]                slot_eye,
  input  logic [1:0]                slot_sof,
  input  logic [1:0]                slot_last,
  output logic                      slot_release,
  output logic                      read_slot,

  // buffer reads
  output logic [3:0]                read_enable,
  output logic [7:0]                read_addr,
  input  logic [4*8*PIXEL_BITS-1:0] read_data,

  // display port
  output logic                      disp_valid,
  input  logic                      disp_ready,
  output logic [8*PIXEL_BITS-1:0]   disp_data,
  output logic                      disp_sof,
  output logic                      disp_eol,
  output logic                      disp_eye,

  // frames
  output logic                      frame_done,
  output logic                      display_busy
);

  localparam int WORD_BITS = 8 * PIXEL_BITS;
  localparam int DEPTH = 3;

  // Buffer reads
  logic [8:0] read_count;
  logic       slot_ready;
  logic       queue_space;
  logic       read_start;
  logic       line_last;
  logic [1:0] read_buffer;

  logic             fetch_valid;
  logic [1:0]       fetch_buffer;
  logic             fetch_sof;
  logic             fetch_eol;
  logic             fetch_eye;
  logic             fetch_end;

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] valid_next;

  assign read_start = slot_ready & queue_space;
  assign line_last = (read_count == 9'd511);
  assign read_buffer = {read_slot, read_count[8]};
  assign slot_release = read_start & line_last;
  assign read_addr = read_count[7:0];

  for (genvar k = 0; k < 4; k++) begin : g_read
    assign read_enable[k] = read_start & (read_buffer == k);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= 9'd0;
      read_slot <= 1'b0;
      slot_ready <= 1'b0;
      queue_space <= 1'b1;
      fetch_valid <= 1'b0;
    end else begin
      // A written slot stays written until its release, so one cycle late is safe
      slot_ready <= slot_full[read_slot ^ slot_release];
      // Room in the queue for every word in flight
      queue_space <= ~valid_next[2] & ~(valid_next[1] & read_start);
      fetch_valid <= read_start;
      if (read_start) begin
        read_count <= read_count + 9'd1;
      end
      if (slot_release) begin
        read_slot <= ~read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      fetch_buffer <= read_buffer;
      fetch_sof <= slot_sof[read_slot] & (read_count == 9'd0);
      fetch_eol <= line_last;
      fetch_eye <= slot_eye[read_slot];
    end
  end

  // A flush forgets frame ends of lines that were already read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_end <= 1'b0;
    end else if (read_start) begin
      fetch_end <= slot_last[read_slot] & line_last & ~flush;
    end else if (flush) begin
      fetch_end <= 1'b0;
    end
  end

  // Output queue, entry 0 drives the port
  logic [WORD_BITS-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0]     entry_sof;
  logic [DEPTH-1:0]     entry_eol;
  logic [DEPTH-1:0]     entry_eye;
  logic [DEPTH-1:0]     entry_end;
  logic [WORD_BITS-1:0] fetch_data;
  logic                 pop;
  logic [DEPTH-1:0]     shift;
  logic [DEPTH-1:0]     load;

  assign fetch_data = read_data[WORD_BITS*fetch_buffer +: WORD_BITS];
  assign pop = entry_valid[0] & disp_ready;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WORD_BITS-1:0] next_data;
    logic                 next_sof;
    logic                 next_eol;
    logic                 next_eye;
    logic                 next_end;

    if (i == DEPTH - 1) begin : g_last
      assign load[i] = fetch_valid & (pop ? entry_valid[i] : ~entry_valid[i] & entry_valid[i-1]);
      assign shift[i] = 1'b0;
      assign next_data = fetch_data;
      assign next_sof = fetch_sof;
      assign next_eol = fetch_eol;
      assign next_eye = fetch_eye;
      assign next_end = fetch_end;
    end else begin : g_inner
      if (i == 0) begin : g_head
        assign load[i] = fetch_valid & (pop ? ~entry_valid[i+1] : ~entry_valid[i]);
      end else begin : g_middle
        assign load[i] = fetch_valid & (pop ? entry_valid[i] & ~entry_valid[i+1] : ~entry_valid[i] & entry_valid[i-1]);
      end
      assign shift[i] = pop & entry_valid[i+1];
      assign next_data = shift[i] ? entry_data[i+1] : fetch_data;
      assign next_sof = shift[i] ? entry_sof[i+1] : fetch_sof;
      assign next_eol = shift[i] ? entry_eol[i+1] : fetch_eol;
      assign next_eye = shift[i] ? entry_eye[i+1] : fetch_eye;
      assign next_end = shift[i] ? entry_end[i+1] : fetch_end;
    end

    assign valid_next[i] = shift[i] | load[i] | (entry_valid[i] & ~pop);

    // Only the head entry is reset, since it alone reaches the ports, which must not
    // be unknown after a reset
    always_ff @(posedge clk) begin
      if (i == 0 && !rst_n) begin
        entry_data[i] <= '0;
        entry_sof[i] <= 1'b0;
        entry_eol[i] <= 1'b0;
        entry_eye[i] <= 1'b0;
      end else if (shift[i] || load[i]) begin
        entry_data[i] <= next_data;
        entry_sof[i] <= next_sof;
        entry_eol[i] <= next_eol;
        entry_eye[i] <= next_eye;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_end[i] <= 1'b0;
      end else begin
        entry_valid[i] <= valid_next[i];
        if (shift[i] || load[i]) begin
          entry_end[i] <= next_end & ~flush;
        end else if (flush) begin
          entry_end[i] <= 1'b0;
        end
      end
    end
  end

  assign disp_valid = entry_valid[0];
  assign disp_data = entry_data[0];
  assign disp_sof = entry_sof[0];
  assign disp_eol = entry_eol[0];
  assign disp_eye = entry_eye[0];

  assign frame_done = pop & entry_end[0];
  assign display_busy = fetch_valid | entry_valid[0];

endmodule
