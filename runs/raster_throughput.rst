Raster-order throughput
=======================

The interface gave raster order (all beats of one strip's input row, then the
next strip's) as about half the throughput, and the plan derived 4.16 pixels
a clock from a drain rate of one beat every two clocks. That rate holds only
on even coarse rows.

Measurement
-----------

One run of the top-level testbench on the RTL of commit c3eccc3, in
Verilator, with a run added to a copy of the testbench outside the tree. It
builds a left frame of one tile row, every tile at full rate, ``BAND``
0x00000500 (no band inside the frame), fill random, in runs of 128 beats
(each strip's whole input row in one run) and with ``disp_ready`` high, and
counts cycles at slice 0's line-buffer write stage while the frame is in
progress:

::

    model = new(1, 1'b0);
    model.set_band_word(32'h0000_0500);
    set_map(model, MAP_FULL);
    left = build_frame(model, FILL_RANDOM, 128, 1'b0, 32'h0000_0500);
    power_up(); configure(left); start(1'b0);
    send_frame(left, 1'b1); wait_output(left);
    figure = pixels_per_kcycle(4096 * 64, left.first_cycle, left.output_done_cycle);

Result (seed 1):

::

    FIGURE raster 2862
    RASTER cycles 91592 valid 23420 take 8192 stall_stage 15228 stall_row 0
           bank_busy 7162 bank_busy_odd 7162 dec_full 0 reads 16384

Slice 0 took its 8,192 beats in 23,420 cycles of valid input, 2.86 cycles a
beat. Two of those are the two words of each beat. The rest, 7,162 cycles,
are all cycles in which the write stage held a beat of an odd row whose
read-back of the row above met a tap read of the line in production, about
1.75 cycles for each of the 4,096 odd-row beats. No beat waited for the row
limit or the decimator's queue. At 2.86 cycles a beat a strip's run of 128
beats takes about 366 cycles and an input row about 1,460, which gives the
2.8 pixels a clock that the frame reached (2,862 pixels per 1000 cycles,
counted from the first accepted beat to the last display beat).

The interface now gives raster order as about a third of the throughput
(2.8 pixels a clock with every tile at full rate), and the plan's
derivation, in Credits and FIFO depth, uses the measured drain rate. No
requirement sets a raster-order rate, and the design was not changed. The
added run is not part of the testbench.
