// Unit benches of the top's output side, run side by side
`timescale 1ps / 1ps

module tb_top_out;

  tb_regs u_regs ();
  tb_seq u_seq ();
  tb_out u_out ();

  initial begin
    wait (u_regs.finished && u_seq.finished && u_out.finished);
    if (u_regs.errors + u_seq.errors + u_out.errors == 0) begin
      $display("tb_top_out: PASS");
    end else begin
      $display("tb_top_out: FAIL");
    end
    $finish;
  end

  initial begin
    #(2_000_000_000);
    $display("tb_top_out: FAIL watchdog");
    $finish;
  end

endmodule
