// Known cases of the reference model
module fru_model_selftest;
  import fru_model_pkg::*;

  int failures = 0;

  function automatic void report(string name, bit passed, string detail);
    $display("%s %s: %s", passed ? "PASS" : "FAIL", name, detail);
    if (!passed) failures++;
  endfunction

  function automatic int channel(int value, int c);
    return (value >> (10 * c)) & 10'h3FF;
  endfunction

  // Full rate with phase 0 taps gives back the input, away from the bands too
  task automatic check_identity();
    fru_model model;
    fru_random generator;
    int wrong;
    int banded;
    generator = new(1);
    model = new(1, 0);
    model.prepare();
    model.fill(0, 0, generator);
    model.own_only = 1'b1;
    model.compute();
    wrong = 0;
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 4096; x++) begin
        if (model.expected[y * 4096 + x] != model.coarse(x / 64, 0, y, x % 64)) wrong++;
      end
    end
    report("identity_polyphase", wrong == 0, $sformatf("%0d of 262144 pixels differ", wrong));

    model.own_only = 1'b0;
    model.compute();
    wrong = 0;
    banded = 0;
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 4096; x++) begin
        if (model.band_weight(x, y) != 0) begin
          banded++;
        end else if (model.expected[y * 4096 + x] != model.coarse(x / 64, 0, y, x % 64)) begin
          wrong++;
        end
      end
    end
    report("identity_outside_bands", wrong == 0 && banded > 0,
           $sformatf("%0d differ, %0d pixels in bands left out", wrong, banded));
  endtask

  // A constant colour stays constant at every rate and band width
  task automatic check_constant();
    fru_random generator;
    generator = new(2);
    for (int shift = 0; shift <= 5; shift++) begin
      fru_model model;
      int wrong;
      model = new(2, 1);
      for (int ty = 0; ty < 2; ty++) begin
        for (int tx = 0; tx < 64; tx++) model.set_rate_code(tx, ty, 2'(generator.range(0, 3)));
      end
      model.set_band_word(32'(shift));
      model.set_gaze_word({4'd0, 12'(generator.range(0, 127)), 4'd0, 12'(generator.range(0, 4095))});
      model.prepare();
      model.fill(1, {10'd1000, 10'd3, 10'd517}, generator);
      model.compute();
      wrong = 0;
      foreach (model.expected[index]) begin
        if (model.expected[index] != {10'd1000, 10'd3, 10'd517}) wrong++;
      end
      report($sformatf("constant_band_shift_%0d", shift), wrong == 0,
             $sformatf("%0d of %0d pixels differ", wrong, model.expected.size()));
    end
  endtask

  // Ramps across x = 1024: smooth when joined, clamped at a rate step
  task automatic check_ramps();
    fru_model model;
    fru_random generator;
    int steps;
    int value;
    generator = new(3);

    model = new(1, 0);
    for (int tx = 0; tx < 64; tx++) model.set_rate_code(tx, 0, 2'd1);
    model.set_band_word(32'h0000_0504);
    model.set_gaze_word(32'h0000_0400);
    model.prepare();
    model.fill(2, 0, generator);
    model.compute();
    steps = 0;
    for (int x = 992; x < 1056; x++) begin
      if (channel(model.expected[x + 1], 2) - channel(model.expected[x], 2) != 1) steps++;
    end
    value = channel(model.expected[1023], 2);
    report("ramp_half_joined", steps == 0 && value == 355,
           $sformatf("%0d uneven steps over x = 992..1056, x = 1023 gives %0d (355 expected)", steps, value));

    model = new(1, 0);
    for (int tx = 0; tx < 64; tx++) model.set_rate_code(tx, 0, (tx < 16) ? 2'd1 : 2'd2);
    model.set_band_word(32'h0000_0504);
    model.set_gaze_word(32'h0000_0400);
    model.prepare();
    model.fill(2, 0, generator);
    model.compute();
    // Taps 30, 31, 31, 31 of levels 352 and 354 give (-4 * 352 + 68 * 354 + 32) >> 6
    value = channel(model.expected[1023], 2);
    report("ramp_half_quarter_clamped", value == 354,
           $sformatf("x = 1023 gives %0d (354 expected, 355 if joined)", value));
    // Quarter phase 1 with taps 0, 0, 1, 2 of levels 356, 356, 360, 364
    value = channel(model.expected[1025], 2);
    report("ramp_quarter_clamped_west", value == 357, $sformatf("x = 1025 gives %0d (357 expected)", value));
  endtask

  // Cross-fade at a flagged edge with a band of one pixel is the bilinear value alone
  task automatic check_bilinear_edge();
    fru_model model;
    fru_random generator;
    int wrong;
    generator = new(4);
    model = new(1, 0);
    model.set_band_word(32'h0000_0000);
    model.prepare();
    model.fill(0, 0, generator);
    model.compute();
    wrong = 0;
    for (int tx = 1; tx < 64; tx++) begin
      for (int v = 0; v < 64; v += 2) begin
        int result;
        result = 0;
        for (int c = 0; c < 3; c++) begin
          int a;
          int b;
          a = (channel(model.coarse(tx, 0, v, 0), c) + channel(model.coarse(tx, 0, v, 1), c) + 1) >> 1;
          b = (channel(model.coarse(tx, 0, v + 1, 0), c) + channel(model.coarse(tx, 0, v + 1, 1), c) + 1) >> 1;
          result |= ((a + b + 1) >> 1) << (10 * c);
        end
        if (model.expected[v * 4096 + 64 * tx] != result) wrong++;
      end
    end
    report("bilinear_at_west_edge", wrong == 0, $sformatf("%0d of 2016 edge pixels differ", wrong));
  endtask

  // Half-rate vertical step ramp: odd lines sit halfway and round up
  function automatic int vertical_midpoints(int fault);
    fru_model model;
    fru_random generator;
    int wrong;
    generator = new(5);
    model = new(1, 0);
    for (int tx = 0; tx < 64; tx++) model.set_rate_code(tx, 0, 2'd1);
    model.prepare();
    model.fill(3, 100, generator);
    model.fault = fault;
    model.own_only = 1'b1;
    model.compute();
    wrong = 0;
    for (int y = 3; y < 60; y += 2) begin
      for (int x = 0; x < 4096; x += 97) begin
        if (channel(model.expected[y * 4096 + x], 0) != 100 + y / 2 + 1) wrong++;
      end
    end
    return wrong;
  endfunction

  initial begin
    int wrong;
    check_identity();
    check_constant();
    check_ramps();
    check_bilinear_edge();

    wrong = vertical_midpoints(0);
    report("vertical_midpoint_rounding", wrong == 0, $sformatf("%0d samples differ", wrong));
    // The same check on a model without the vertical rounding must fail
    wrong = vertical_midpoints(1);
    report("deliberate_fault_caught", wrong > 0,
           $sformatf("model without vertical rounding: %0d samples differ", wrong));

    $display("SELFTEST %s", (failures == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
