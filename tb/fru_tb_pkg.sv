// Frame bookkeeping and failure reporting of the top-level testbench
package fru_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import fru_model_pkg::*;

  bit failed = 1'b0;

  // The meeting run keeps going after a miss and counts misses by case
  bit    keep_going = 1'b0;
  string case_name = "";
  string case_names[$];
  int    case_missed[$];

  function automatic int case_index(string name);
    foreach (case_names[index]) begin
      if (case_names[index] == name) return index;
    end
    case_names.push_back(name);
    case_missed.push_back(0);
    return case_names.size() - 1;
  endfunction

  // Print the first failure only, so that it stays the last bench line. The
  // $error after it gives the simulator a failing exit status. The work is
  // done in a class method, which the Verilator build keeps as one function
  // instead of copying it into every caller.
  class bench_report;
    static function void fail(string message, string which);
      if (keep_going) begin
        int index;
        index = case_index((which != "") ? which : (case_name != "") ? case_name : "run");
        if (case_missed[index] < 3) $display("MISS %s: %s", case_names[index], message);
        case_missed[index]++;
        return;
      end
      if (!failed) begin
        failed = 1'b1;
        $display("BENCH FAIL %s", message);
        $error("bench failed");
        $finish;
      end
    endfunction
  endclass

  function automatic void bench_fail(string message, string which = "");
    bench_report::fail(message, which);
  endfunction

  class frame_record;
    int          id;
    bit          eye;
    string       owner;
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
    int          errors;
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
      errors = 0;
      output_done = 1'b0;
      abortable = 1'b0;
      partial_line = 1'b0;
      owner = "";
    endfunction
  endclass

endpackage
