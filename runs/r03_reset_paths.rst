r03: reset fan-out after placement
==================================

With the edge cells locked at the slice pins, every path that misses at
placement in either level is a reset path. Non-reset paths are at -20.3 ps
in the slice and -17.4 ps in the top.

============================================  =========  ====================================
path                                          slack      cause
============================================  =========  ====================================
slice ``rst_n`` to ``u_ctl.halo_valid[0]``    -44.9 ps   pin drives 15,000 synchronous resets
top ``u_core_reset_sync.stage2`` to           -356 ps    one reset net spans the die to the
``u_merge.valid_edge[3]``                                slice 3 edge flops in one cycle
top ``u_seq.slice_reset_hold_n`` to slices    -43 ps     one register drives all four slices
top ``rst_core_n`` to ``fab_tready``          -130 ps    west-edge pin to the north-centre
                                                         port through the reset gate (440 ps
                                                         bound from the review's R5 fix)
============================================  =========  ====================================

Fix. The RTL registers the slice's reset at its input, gives each slice edge
of the top its own registered copy of the core reset, and makes one reset
register per slice in the sequencer. The ``fab_tready`` gate is a pin-to-pin
path that no RTL stage can shorten; it is listed as open until the reset pin
is placed beside the fabric port or the bound is met by buffering.
