r04: reset registers and return registers placed by the floorplan
==================================================================

This run takes the RTL with the registered slice reset, the unreset return
flops and one slice reset register per slice in the sequencer. Both levels
now meet setup at placement at the slow corner with ideal clocks, scan cells,
5% OCV and 22 ps of uncertainty.

Reset paths. The slice's ``rst_n`` is registered at its pin, so its fan-out
left the list of failing paths. At the top, each ``u_seq.slice_reset_n[s]``
flop and the test-mode NAND behind it are locked beside the ``rst_n`` pin of
slice s, like the clamps and edge flops. ``rst_core_n`` moved from the west
edge to the north edge beside ``fab_tready``, so the reset gate of
``fab_tready`` is a short path. Its synchroniser at the west end is reached
within the one-period bound.

::

    fab_tready (output)                   440.7  198.7  242.0 (MET)
    u_core_reset_sync.stage2$_DFF_PN0_/RESETN  747.4  372.9  374.5 (MET)

Return registers. The first top run on the new RTL missed by 18 ps, every
failing path a slice 3 return from the edge register to the band register:

::

    Startpoint: u_merge.data_edge[3][15]$_DFF_P_
    Endpoint: u_merge.data_band[3][15]$_DFF_P_
       83.4   83.4 v u_merge.data_edge[3][15]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       ... 10 buffers (BUFx2), 654 um ...
      695.4 ^ u_merge.data_band[3][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                             -18.0   slack (VIOLATED)

The band registers feed the word gathering and the output buffers' write
data directly, so the placer put them by those loads at the west end (x = 114
to 350 um). The hop from slice 3 then ran 630 to 780 um and the hop after it
only about 250 um. The band register of each return is now locked in the
south band where it splits the distance from its edge register to the output
buffers into two equal hops, which puts the slice 3 band registers at x = 564
to 662 um.

Barred cells. The stock floorplan step repairs setup before it applies the
list of barred cells, and left 376 of the platform's weakest cells (``INVxp33``
and the like) in the slice and 703 in the top. The list is now set before
that repair, and no such cell remains.

Results, setup and hold at placement (ps):

=========  ========================  ======  ======  ======  ======  =====
level      run                       WNS     TNS     hold    cells   SLVT
=========  ========================  ======  ======  ======  ======  =====
fru_slice  r03                       -44.9   -796.7  0.0     58,767  8.6%
fru_slice  r04                       0.0     0.0     0.0     57,954  9.8%
fru_top    r03                       -356.0  -930.9  -7.2    26,935  12.9%
fru_top    r04, band registers free  -18.0   -54.9   -3.5    26,980  13.5%
fru_top    r04                       0.0     0.0     -4.5    26,915  13.0%
=========  ========================  ======  ======  ======  ======  =====

The worst setup slack left is 13.7 ps in the slice (a vertical filter
product, all logic) and 8.7 ps at the top (``u_merge.valid_band[2]`` through
the word select into the output buffers' write data). The read multiplexer
of the register port, from ``u_regs.register_select`` to ``u_regs.core_rdata``,
crosses about 400 um and read -6.9 ps in one run and +34.7 ps in the last.

Hold is not repaired before the clock tree. The top misses by 4.5 ps at the
fast corner into the output buffers' write data, against the SRAM model's
hold; the slow corner meets hold at both levels. Not run here: clock tree,
routing, equivalence and the early sign-off checks.
