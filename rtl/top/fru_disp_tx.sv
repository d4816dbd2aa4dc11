// Display read-out. Once both buffers of a line slot are written, the slot is
// read as 512 words, first buffer then second, one a clock, and released to
// the slices with the last read. Read data goes into a three-word queue, a head
// register that drives the port and a two-entry store behind it. A read is
// issued only while the queue has room for every word in flight, so disp_ready
// never reaches the buffer addresses.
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
      fetch_valid <= 1'b0;
    end else begin
      // A written slot stays written until its release, so one cycle late is safe
      slot_ready <= slot_full[read_slot ^ slot_release];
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

  // Output queue. The head register drives the port, and two store entries behind it
  // are written in turn from the buffer read. disp_ready reaches only the head's load
  // enable and the pointers and counts, never the store, because its port budget leaves
  // too little time for a tree to every queue register.
  logic [WORD_BITS-1:0] fetch_data;
  logic                 head_valid;
  logic [WORD_BITS-1:0] head_data;
  logic                 head_sof;
  logic                 head_eol;
  logic                 head_eye;
  logic                 head_end;
  logic [WORD_BITS-1:0] store_data [2];
  logic [1:0]           store_sof;
  logic [1:0]           store_eol;
  logic [1:0]           store_eye;
  logic [1:0]           store_end;
  logic                 store_write_pointer;
  logic                 store_read_pointer;
  logic [1:0]           store_count;
  logic                 store_empty;
  logic                 pop;
  logic                 head_load;
  logic                 head_from_fetch;
  logic                 store_keep;
  logic                 store_take;
  logic [1:0]           store_count_next;
  logic                 head_valid_next;
  logic [2:0]           words_ahead;

  assign fetch_data = read_data[WORD_BITS*fetch_buffer +: WORD_BITS];
  assign store_empty = (store_count == 2'd0);
  assign pop = head_valid & disp_ready;

  // Head loads from the store when it holds a word, else from the read in this cycle
  assign head_from_fetch = store_empty;
  assign head_load = (pop | ~head_valid) & (~store_empty | fetch_valid);
  assign store_take = pop & ~store_empty;
  assign store_keep = fetch_valid & ~(head_load & head_from_fetch);

  // The store entry at the write pointer takes every read, and the pointer moves on only
  // when the word stays there
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (fetch_valid && store_write_pointer == k) begin
        store_data[k] <= fetch_data;
        store_sof[k] <= fetch_sof;
        store_eol[k] <= fetch_eol;
        store_eye[k] <= fetch_eye;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (!rst_n) begin
        store_end[k] <= 1'b0;
      end else if (fetch_valid && store_write_pointer == k) begin
        store_end[k] <= fetch_end & ~flush;
      end else if (flush) begin
        store_end[k] <= 1'b0;
      end
    end
  end

  assign store_count_next = store_count + 2'(store_keep) - 2'(store_take);
  assign head_valid_next = head_load | (head_valid & ~pop);

  // Words held after this clock and the read in flight, counted without a pop, so that
  // disp_ready only picks between two ready answers
  assign words_ahead = 3'(store_count) + 3'(head_valid) + 3'(fetch_valid) + 3'(read_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write_pointer <= 1'b0;
      store_read_pointer <= 1'b0;
      store_count <= 2'd0;
      head_valid <= 1'b0;
      queue_space <= 1'b1;
    end else begin
      if (store_keep) begin
        store_write_pointer <= ~store_write_pointer;
      end
      if (store_take) begin
        store_read_pointer <= ~store_read_pointer;
      end
      store_count <= store_count_next;
      head_valid <= head_valid_next;
      // Room for every word in flight: at most two held after this clock with the
      // read in flight, one more when the port takes a word now
      queue_space <= (words_ahead <= 3'd2) | (pop & (words_ahead == 3'd3));
    end
  end

  // Head register, the only queue entry that is reset, since it alone reaches the ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_data <= '0;
      head_sof <= 1'b0;
      head_eol <= 1'b0;
      head_eye <= 1'b0;
    end else if (head_load) begin
      head_data <= head_from_fetch ? fetch_data : store_data[store_read_pointer];
      head_sof <= head_from_fetch ? fetch_sof : store_sof[store_read_pointer];
      head_eol <= head_from_fetch ? fetch_eol : store_eol[store_read_pointer];
      head_eye <= head_from_fetch ? fetch_eye : store_eye[store_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_end <= 1'b0;
    end else if (head_load) begin
      head_end <= (head_from_fetch ? fetch_end : store_end[store_read_pointer]) & ~flush;
    end else if (flush) begin
      head_end <= 1'b0;
    end
  end

  assign disp_valid = head_valid;
  assign disp_data = head_data;
  assign disp_sof = head_sof;
  assign disp_eol = head_eol;
  assign disp_eye = head_eye;

  // The frame end is taken a clock after its last word, off the disp_ready path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= pop & head_end;
    end
  end

  assign display_busy = fetch_valid | head_valid;

endmodule
