r02: first placement of both levels
===================================

The slice placed at -2.5 ps of setup slack (TNS -6.8 ps) at the slow corner
with scan flops, clock gates, 5% OCV and 22 ps of uncertainty, ideal clocks.
Its worst path ran from the ``rst_n`` pin into the back end's keep registers.

The top did not come close: -2,066 ps, 63,378 cells and 36.7% SLVT, against
19,193 cells after synthesis.

::

    Startpoint: fab_tdata[150] (input port clocked by clk_core)
    Endpoint: u_fabric_rx.entry_data[406]$_DFFE_PP_
         93.4  344.8  137.0  437.0 v fab_tdata[150] (in)
          2.6  104.4  871.5 1308.4 v rebuffer65275/Y (BUFx3_ASAP7_75t_SL)
    ... 45 more buffers ...
                                -2065.6   slack (VIOLATED)

Cause. Two settings worked against each other. The clamp gates and the first
top flops after them were held in placement regions beside each slice, which
pulled the fabric receiver's port registers away from the north-centre pins,
so the fabric inputs crossed half the die with 93 fF on the pin. A 120 ps slew
limit with repair of every reachable path then strung dozens of buffers along those nets
and through the register port's read decode, tripling the cell count and
pushing SLVT over its cap.

Fix (r03). The edge cells (clamp, first top flop, line grant flop, slice clock
gate) are placed and locked at the slice pins before global placement instead
of fenced, the 120 ps slew limit and its repair are dropped, and nets over
100 um are moved to the upper layers. The register port's decode was moved behind a clk_core
copy of the held request in the RTL (4b05819).

==========  =========  ======  =====  ========
run         WNS (ps)   cells   SLVT   hold
==========  =========  ======  =====  ========
r02 top     -2,065.6   63,378  36.7%  0.0
r03 top     -356.0     26,935  12.9%  -7.2
==========  =========  ======  =====  ========

What remains in r03 is reset fan-out (see r03_reset_paths.rst).
