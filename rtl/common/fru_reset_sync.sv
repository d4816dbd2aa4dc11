module fru_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // Asserts at once and releases after two edges, or with ASYNC_ASSERT at 0 does
  // both after two edges, so that the logic behind it takes the reset at one edge
  if (ASYNC_ASSERT) begin : g_async_assert
    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
      end else begin
        stage1 <= 1'b1;
        stage2 <= stage1;
      end
    end
  end else begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage1 <= async_rst_n;
      stage2 <= stage1;
    end
  end

  // Scan shift drives the reset from the pin so that chains stay controllable. The selected
  // reset is kept as a net of its own, so that synthesis builds the test multiplexer as a
  // cell and does not fold it into the logic that the reset feeds: with test_mode at 0 the
  // raw pin then stops at the multiplexer, and only the synchroniser stages see it.
  (* keep *) logic selected_rst_n;
  assign selected_rst_n = test_mode ? async_rst_n : stage2;
  assign sync_rst_n = selected_rst_n;

endmodule
