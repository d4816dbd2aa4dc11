// Decimator. For an odd own-rate row it takes each word as it is written,
// together with the same word of the row above read back from its bank, and
// forms the coarser word: pixel pairs are averaged across first, then the two
// rows, each step rounding half up. Results wait in a short queue, in order
// with the end-of-row marks of even rows, until their coarser bank is free.
module fru_decim (
  input  logic         clk,
  input  logic         rst_n,

  // from the arbiter's write stage
  input  logic         issue,
  input  logic         issue_write,
  input  logic         issue_last,
  input  logic [3:0]   issue_col,
  input  logic [7:0]   issue_addr,
  input  logic [1:0]   issue_bank,
  input  logic [119:0] issue_lower,
  output logic         space,
  output logic         empty,

  // row above, registered in the banks a cycle after the read-back
  input  logic [119:0] upper,

  // queue head
  output logic         head_valid,
  output logic         head_write,
  output logic         head_last,
  output logic [3:0]   head_col,
  output logic [7:0]   head_addr,
  output logic [1:0]   head_bank,
  output logic [63:0]  head_data,
  input  logic         head_pop
);

  // Four cycles pass from issue to the earliest coarser write; the other four
  // entries ride out tap reads on the coarser banks without slowing writes.
  localparam int DEPTH = 8;

  typedef struct packed {
    logic       write;
    logic       last;
    logic [3:0] col;
    logic [7:0] addr;
    logic [1:0] bank;
  } mark_t;

  function automatic logic [9:0] average(input logic [9:0] first, input logic [9:0] second);
    average = 10'(({1'b0, first} + {1'b0, second} + 11'd1) >> 1);
  endfunction

  // Pair averages across one row: 2 coarser pixels of 3 colours
  function automatic logic [59:0] pair_average(input logic [119:0] pixels);
    for (int half = 0; half < 2; half++) begin
      for (int colour = 0; colour < 3; colour++) begin
        pair_average[30*half + 10*colour +: 10] = average(pixels[60*half + 10*colour +: 10],
                                                          pixels[60*half + 30 + 10*colour +: 10]);
      end
    end
  endfunction

  // Stage 1: lower row
  logic         valid1;
  mark_t        mark1;
  logic [119:0] lower1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      mark1 <= {issue_write, issue_last, issue_col, issue_addr, issue_bank};
    end
    if (issue && issue_write) begin
      lower1 <= issue_lower;
    end
  end

  // Stage 2: lower row averaged, upper row arrives
  logic        valid2;
  mark_t       mark2;
  logic [59:0] lower2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid1) begin
      mark2 <= mark1;
    end
    if (valid1 && mark1.write) begin
      lower2 <= pair_average(lower1);
    end
  end

  // Stage 3: upper row averaged, then both rows into the queue
  logic        valid3;
  mark_t       mark3;
  logic [59:0] lower3;
  logic [59:0] upper3;
  logic [59:0] coarse3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid2) begin
      mark3 <= mark2;
    end
    if (valid2 && mark2.write) begin
      lower3 <= lower2;
      upper3 <= pair_average(upper);
    end
  end

  always_comb begin
    for (int value = 0; value < 6; value++) begin
      coarse3[10*value +: 10] = average(upper3[10*value +: 10], lower3[10*value +: 10]);
    end
  end

  // Queue: a head register in front of an 8-entry array, so that the bank
  // compare and the pop start from flops
  mark_t       queue_mark [DEPTH];
  logic [59:0] queue_data [DEPTH];
  logic [2:0]  write_ptr;
  logic [2:0]  read_ptr;
  logic [3:0]  queued;
  logic [3:0]  pending;
  mark_t       head_mark;
  logic [59:0] head_value;
  logic        to_head;
  logic        to_array;
  logic        refill;

  assign to_head = valid3 && (!head_valid || (head_pop && (queued == 4'd0)));
  assign to_array = valid3 && !to_head;
  assign refill = head_pop && (queued != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      queued <= 4'd0;
      pending <= 4'd0;
      head_valid <= 1'b0;
    end else begin
      if (to_array) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (refill) begin
        read_ptr <= read_ptr + 3'd1;
      end
      queued <= queued + {3'd0, to_array} - {3'd0, refill};
      pending <= pending + {3'd0, issue} - {3'd0, head_pop};
      head_valid <= to_head || refill || (head_valid && !head_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (to_array) begin
      queue_mark[write_ptr] <= mark3;
    end
    if (to_array && mark3.write) begin
      queue_data[write_ptr] <= coarse3;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head_mark <= queue_mark[read_ptr];
      head_value <= queue_data[read_ptr];
    end else if (to_head) begin
      head_mark <= mark3;
      head_value <= coarse3;
    end
  end

  assign space = pending < 4'(DEPTH);
  assign empty = pending == 4'd0;

  assign head_write = head_mark.write;
  assign head_last = head_mark.last;
  assign head_col = head_mark.col;
  assign head_addr = head_mark.addr;
  assign head_bank = head_mark.bank;
  assign head_data = {2'b00, head_value[59:30], 2'b00, head_value[29:0]};

endmodule
