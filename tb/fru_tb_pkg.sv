// Frame bookkeeping and failure reporting of the top-level testbench
package fru_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import fru_model_pkg::*;

  bit failed = 1'b0;

  // Print the first failure only, so that it stays the last bench line. The
  // $error after it gives the simulator a failing exit status. The work is
  // done in a class method, which the Verilator build keeps as one function
  // instead of copying it into every caller.
  class bench_report;
    static function void fail(string message);
      if (!failed) begin
        failed = 1'b1;
        $display("BENCH FAIL %s", message);
        $error("bench failed");
        $finish;
      end
    endfunction
  endclass

  function automatic void bench_fail(string message);
    bench_report::fail(message);
  endfunction

  class frame_record;
    int          id;
    bit          eye;
    fru_model    model;
    beat_queue_t stream;
    bit [31:0]   band;

    // Input side
    int          beats;
    int          accepted;
    longint      first_cycle;
    bit          input_done;

    // Display side
    int          line;
    int          beat;
    longint      output_done_cycle;
    bit          output_done;

    // An aborted frame may end early at a line boundary, or anywhere after a core reset
    bit          abortable;
    bit          partial_line;

    function new(int frame_id);
      id = frame_id;
      beats = 0;
      accepted = 0;
      input_done = 1'b0;
      line = 0;
      beat = 0;
      output_done = 1'b0;
      abortable = 1'b0;
      partial_line = 1'b0;
    endfunction
  endclass

endpackage
