// Slice returns into raster lines. Every clamped slice output is registered
// twice on its way to the west end, and each slice's beats are gathered into
// 240-bit words that go into the output buffer of its current line slot (slices
// 0 and 1 into the first buffer of the pair, 2 and 3 into the second). A slice
// is granted a line only while it has not yet written the slot that the line
// needs, and a slot is handed to the display once all four slices have written
// it, tagged with the eye and the frame position from the queue of admitted
// frames.
module fru_merge
  import fru_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // slice returns after the clamps
  input  logic [SLICES-1:0]                slice_out_valid,
  input  logic [SLICES*SLICE_OUT_BITS-1:0] slice_out_data,
  input  logic [SLICES-1:0]                slice_idle,
  input  logic [SLICES-1:0]                slice_in_credit,
  output logic [SLICES-1:0]                slice_credit,
  output logic [SLICES-1:0]                returned_idle,
  output logic [SLICES-1:0]                line_grant,

  // sequencer
  input  logic                             flush,
  input  logic                             slice_run,

  // frames
  input  logic                             frame_admit,
  input  logic                             frame_eye,
  input  logic [6:0]                       frame_height,
  input  logic                             frame_done,
  input  logic                             display_busy,
  output logic                             frame_active,

  // output buffer writes, buffer index {slot, pair}
  output logic [3:0]                       buffer_we,
  output logic [4*8-1:0]                   buffer_waddr,
  output logic [4*8*PIXEL_BITS-1:0]        buffer_wdata,

  // line slots
  output logic [1:0]                       slot_full,
  output logic [1:0]                       slot_eye,
  output logic [1:0]                       slot_sof,
  output logic [1:0]                       slot_last,
  input  logic                             slot_release,
  input  logic                             read_slot
);

  localparam int BEATS = 8 / LANES;
  localparam int BEAT_COUNT_BITS = (BEATS > 1) ? $clog2(BEATS) : 1;
  localparam int WORD_BITS = 8 * PIXEL_BITS;
  localparam int LOW_BITS = WORD_BITS - SLICE_OUT_BITS;

  // Return registers, the first at the slice edge and two more along the south
  // band, which split the way from slice 3 to the output buffers into three
  // hops. They have no reset and no flush, so that neither net has to reach
  // the slice edges. The clamps close in the first cycle of a core reset or an
  // abort, so these stages empty themselves within three cycles.
  logic [SLICES-1:0]         valid_edge;
  logic [SLICE_OUT_BITS-1:0] data_edge [SLICES];
  logic [SLICES-1:0]         idle_edge;
  logic [SLICES-1:0]         valid_mid;
  logic [SLICE_OUT_BITS-1:0] data_mid [SLICES];
  logic [SLICES-1:0]         valid_band;
  logic [SLICE_OUT_BITS-1:0] data_band [SLICES];

  always_ff @(posedge clk) begin
    valid_edge <= slice_out_valid;
    idle_edge <= slice_idle;
    slice_credit <= slice_in_credit;
    valid_mid <= valid_edge;
    valid_band <= valid_mid;
    returned_idle <= idle_edge;
    for (int s = 0; s < SLICES; s++) begin
      data_edge[s] <= slice_out_data[s*SLICE_OUT_BITS +: SLICE_OUT_BITS];
      data_mid[s] <= data_edge[s];
      data_band[s] <= data_mid[s];
    end
  end

  // A beat that the edge stage took just before the clamps closed reaches the
  // gathering in one of the two cycles after the reset or flush, so it is
  // dropped there
  logic [1:0]        clear_stages;
  logic              return_clear;
  logic [SLICES-1:0] beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_stages <= 2'b11;
    end else begin
      clear_stages <= {clear_stages[0], flush};
    end
  end

  assign return_clear = |clear_stages;
  assign beat_valid = valid_band & {SLICES{~return_clear}};

  // Slot state
  logic [SLICES-1:0] granted [2];
  logic [SLICES-1:0] written [2];
  logic [1:0]        full;
  logic              start_slot;

  assign full[0] = &written[0];
  assign full[1] = &written[1];

  // After a flush the slices start in the first slot that the display will free
  assign start_slot = (full[read_slot] & ~full[~read_slot]) ? ~read_slot : read_slot;

  // Word gathering
  logic [BEAT_COUNT_BITS-1:0] beat_count [SLICES];
  logic [LOW_BITS-1:0]        low_part [SLICES];
  logic [6:0]                 word_index [SLICES];
  logic [SLICES-1:0]          write_slot;
  logic [SLICES-1:0]          grant_slot;
  logic [SLICES-1:0]          final_beat;
  logic [SLICES-1:0]          win;
  logic [SLICES-1:0]          line_end;
  logic [WORD_BITS-1:0]       word [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_gather
    assign final_beat[s] = beat_valid[s] & (beat_count[s] == BEAT_COUNT_BITS'(BEATS - 1));
    assign line_end[s] = win[s] & (word_index[s] == 7'd127);

    // Two slices share each buffer and the even one writes first. The odd
    // one keeps a losing word for one cycle, which is always free because
    // the even slice needs BEATS more beats for its next word.
    if (s % 2 == 0) begin : g_first
      assign win[s] = final_beat[s] & ~flush;
      assign word[s] = {data_band[s], low_part[s]};
    end else begin : g_second
      logic                      held;
      logic [SLICE_OUT_BITS-1:0] high_part;
      logic                      request;

      assign request = (held | final_beat[s]) & ~flush;
      assign win[s] = request & ~(win[s-1] & (write_slot[s-1] == write_slot[s]));
      assign word[s] = {held ? high_part : data_band[s], low_part[s]};

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          held <= 1'b0;
        end else begin
          held <= request & ~win[s];
        end
      end

      always_ff @(posedge clk) begin
        if (final_beat[s]) begin
          high_part <= data_band[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_count[s] <= '0;
        word_index[s] <= '0;
        write_slot[s] <= 1'b0;
      end else if (flush) begin
        beat_count[s] <= '0;
        word_index[s] <= '0;
        write_slot[s] <= start_slot;
      end else begin
        if (beat_valid[s]) begin
          beat_count[s] <= final_beat[s] ? '0 : beat_count[s] + BEAT_COUNT_BITS'(1);
        end
        if (win[s]) begin
          word_index[s] <= word_index[s] + 7'd1;
        end
        if (line_end[s]) begin
          write_slot[s] <= ~write_slot[s];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (beat_valid[s] && !final_beat[s]) begin
        low_part[s] <= {data_band[s], low_part[s][LOW_BITS-1:SLICE_OUT_BITS]};
      end
    end
  end

  // Buffer write ports
  for (genvar k = 0; k < 4; k++) begin : g_buffer
    localparam int EVEN = 2 * (k % 2);
    localparam logic SLOT = (k / 2) != 0;

    logic even_writes;
    logic odd_writes;

    assign even_writes = win[EVEN] & (write_slot[EVEN] == SLOT);
    assign odd_writes = win[EVEN+1] & (write_slot[EVEN+1] == SLOT);
    assign buffer_we[k] = even_writes | odd_writes;
    assign buffer_waddr[8*k +: 8] = even_writes ? {1'b0, word_index[EVEN]} : {1'b1, word_index[EVEN+1]};
    assign buffer_wdata[WORD_BITS*k +: WORD_BITS] = even_writes ? word[EVEN] : word[EVEN+1];
  end

  // Line grants, only for lines of admitted frames, so that a slice with no
  // frame to finish holds no grant and reports idle
  logic [SLICES-1:0] grant_now;
  logic [SLICES-1:0] grant_west;
  logic [13:0]       lines_open [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      grant_now[s] = slice_run & ~flush & ~granted[grant_slot[s]][s] & (lines_open[s] != 14'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n || flush) begin
        lines_open[s] <= 14'd0;
      end else begin
        lines_open[s] <= lines_open[s] + (frame_admit ? {1'b0, frame_height, 6'd0} : 14'd0) - 14'(grant_now[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_slot <= '0;
      grant_west <= '0;
    end else if (flush) begin
      for (int s = 0; s < SLICES; s++) begin
        grant_slot[s] <= start_slot;
      end
      grant_west <= '0;
    end else begin
      grant_slot <= grant_slot ^ grant_now;
      grant_west <= grant_now;
    end
  end

  // The grant register at each slice pin has no reset and no flush either. A
  // grant that is still on its way at a core reset or an abort arrives after
  // the slice clock has stopped, so the slice never takes it.
  always_ff @(posedge clk) begin
    line_grant <= grant_west;
  end

  // Frame queue
  logic       queue_eye [2];
  logic [5:0] queue_last_row [2];
  logic       admit_pointer;
  logic       tag_pointer;
  logic [1:0] frame_count;
  logic [11:0] line_count;
  logic [1:0] completes;
  logic [1:0] tag_valid;
  logic       frame_last_line;
  logic [1:0] frame_count_next;

  // A slot is tagged in the cycle after its last word is written
  assign completes = full & ~tag_valid;

  assign frame_last_line = (line_count == {queue_last_row[tag_pointer], 6'h3F});

  always_ff @(posedge clk) begin
    if (frame_admit && !flush) begin
      queue_eye[admit_pointer] <= frame_eye;
      queue_last_row[admit_pointer] <= 6'(frame_height - 7'd1);
    end
  end

  always_comb begin
    frame_count_next = frame_count;
    if (frame_admit && frame_count != 2'd3) begin
      frame_count_next = frame_count_next + 2'd1;
    end
    if (frame_done && frame_count != 2'd0) begin
      frame_count_next = frame_count_next - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_pointer <= 1'b0;
      tag_pointer <= 1'b0;
      frame_count <= 2'd0;
      line_count <= 12'd0;
    end else if (flush) begin
      tag_pointer <= admit_pointer;
      frame_count <= 2'd0;
      line_count <= 12'd0;
    end else begin
      if (frame_admit) begin
        admit_pointer <= ~admit_pointer;
      end
      frame_count <= frame_count_next;
      if (|completes) begin
        line_count <= frame_last_line ? 12'd0 : line_count + 12'd1;
        if (frame_last_line) begin
          tag_pointer <= ~tag_pointer;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else begin
      frame_active <= ((frame_count_next != 2'd0) & ~flush) | display_busy | (|full);
    end
  end

  // Slot bookkeeping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        granted[p] <= '0;
        written[p] <= '0;
        tag_valid[p] <= 1'b0;
        slot_last[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (flush) begin
          // Complete lines are kept for the display, the rest is dropped
          if (!full[p] || (slot_release && read_slot == p[0])) begin
            granted[p] <= '0;
            written[p] <= '0;
            tag_valid[p] <= 1'b0;
          end else if (completes[p]) begin
            tag_valid[p] <= 1'b1;
          end
          slot_last[p] <= 1'b0;
        end else if (slot_release && read_slot == p[0]) begin
          granted[p] <= '0;
          written[p] <= '0;
          tag_valid[p] <= 1'b0;
        end else begin
          for (int s = 0; s < SLICES; s++) begin
            if (grant_now[s] && grant_slot[s] == p[0]) begin
              granted[p][s] <= 1'b1;
            end
            if (line_end[s] && write_slot[s] == p[0]) begin
              written[p][s] <= 1'b1;
            end
          end
          if (completes[p]) begin
            tag_valid[p] <= 1'b1;
            slot_last[p] <= frame_last_line;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (completes[p]) begin
        slot_eye[p] <= queue_eye[tag_pointer];
        slot_sof[p] <= (line_count == 12'd0);
      end
    end
  end

  assign slot_full = full;

endmodule
