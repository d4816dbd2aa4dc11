r28 to r31: the top's grid, its clock structure and the transport's hop
=====================================================================

These runs follow run r26, whose whole sign-off failed DRC on 144 markers of
M9.W.5 (7 um M9 straps against the deck's 2 um) and left setup open on
``fab_tvalid`` into the fabric entries' clock gates and ``disp_ready`` into
the display head (runs/r23_r27_closure.rst). The slice is unchanged. Slacks
below are the layout tool's timer on each run's final netlist and extraction,
func mode, setup at the slow corner and hold at the fast one, unless a line
says otherwise.

r28: the grid alone
-------------------

The grid over the slices now carries VDD_SW and VSS alone on M8 and M9, each
a 2 um strap every 6 um, with the slice rows' M8 straps carried across the
channels (power/README.rst, commit ee5d333). On the floorplan database the
drop solver gave VDD_SW 1.10% and VSS 0.59% at the slices' pins, against
1.69% and 0.79% with r26's grid, and the deck's M7 to M9 and V7 to V8 rules on
the grid alone found only V7.M8.AUX.2, a rule that stock blocks break too and
that sign-off does not judge.

The rest of the flow was r26's, and the placement came out the same to the
nanometre, but the routed top did not:

::

    [INFO RCX-0910] Routed: setup slack -132.990, total -28270.221, hold slack 3.113, pins at or over limits 0.
    worst slack max -126.1

===================  ======  ======
path class           r26     r28
===================  ======  ======
fabric inputs        -23.8   -13.5
``disp_ready``       -16.2   -53.2
display outputs      +22.3   -57.2
into the slices      -16.2   -126.1
===================  ======  ======

The worst path ran from ``u_dist.slice_in_data[798]``, placed at x = 590 um
in both runs, through eight small buffers to slice 3's pin at x = 990 um
(442 ps of the 740.7). The top was closing by luck: a grid change that
touches no signal layer moved it by 100 ps.

Tree trials
-----------

To see where the clock's time goes, the tree was built alone on placed
databases, with the post-tree SDC and estimated wires, and timed by group
(pre-repair slacks, so only the differences count):

=============================================  ========  ======  =======  =====  =====  ======
trial                                          top regs  slices  fabric   disp_  disp   into
                                                         (pins)  inputs   ready  out    slices
=============================================  ========  ======  =======  =====  =====  ======
X0: r26's options (r28's placement)            1,025     705     -71.8    -68.2  -45.1  -98.6
X1: BUFx16f root, M6 wire figure, rule half    945       615     -59.5    -62.9  -84.1  -98.8
X4: BUFx24 root, M6 at twice the width, 250    922       595     -58.1    -59.9  -41.0  -98.2
um spans, rule full
X8: X4 with every gate a leaf of the tree      1,018     688     -106.8   -78.0  -95.4  -106.8
X13: X4 balanced to the slice pins             680       681     -54.2    -66.8  +19.7  +225
(r29's placement)
=============================================  ========  ======  =======  =====  =====  ======

X8 left a register clock pin at 1.4 ns of slew and was dropped. A script that
moved the buffers below a gate above it found only 18 gates with a single
chain and made their registers later, and was dropped too. The top's 577
gates drove five or six registers each, through up to four buffers, and took
their clock 68 ps ahead of their registers on average and up to 200 ps.

r29: trunk figures, no gates at the fabric entries, slices 60 ps later
-------------------------------------------------------------------------

A first r29 also held each slice's transport registers to a region of the
north band between the fabric pins and the slice. The regions covered almost
the whole band, so the tree's buffers had nowhere to go:

::

    [INFO CTS-0901]  Latency 768.1 - 1554.2 ps, skew 786.1 ps, largest slew at a register 527.5 ps, wire 28879 um

It was stopped after the tree and the regions were taken out. r29 then ran
with X4's options, the fabric entries' enables as multiplexers, and two
buffers after each slice gate, 60 ps at the slow corner.

===================  ======  ======
path class           r26     r29
===================  ======  ======
fabric inputs        -23.8   -73.3
``disp_ready``       -16.2   -59.4
display outputs      +22.3   +12.8
into the slices      -16.2   -53.8
hold                 +1.5    +10.7
===================  ======  ======

The tree on the flow's own estimate did not shrink (top registers at 996 ps,
against 1,007 in r26), and the fabric inputs got worse: without the gate,
``fab_tvalid`` reaches the entries' data pins through the hold buffers that
the fast corner asks of ``fab_tdata`` (four BUFx2, 100 ps at the slow corner,
on ``u_fabric_rx.entry_data[33]``). A deep tree costs the ports at both
corners, setup by the slow corner's derates and hold by the fast corner's.

r30: balanced to the slice pins, no inferred gates
---------------------------------------------------

The builder balanced the top's registers to the slice registers, 330 ps
behind the slice pins, and the top waited for them (doc/plan.rst, Clock
structure). r30 balances to the slice pins (``-no_insertion_delay``), infers
no clock gates in the top, and keeps X4's trunk options and the trunk rule;
the slice gate buffers of r29 are gone, since the slices now run 330 ps late
anyway (commits 03e7898, b36e7d3).

::

    [INFO CTS-0901]  Latency 695.0 - 743.1 ps, skew 48.1 ps, largest slew at a register 44.9 ps, wire 13618 um
    [INFO RCX-0910] Routed: setup slack -10.864, total -38.898, hold slack -10.151, pins at or over limits 43.
    [INFO RCX-0911] Round 2 kept: setup slack 15.565, total 0.000, hold slack 8.189, pins at or over limits 0.

The ECO's own estimate then read 16 ps better than the final extraction
(setup -0.5 ps on ``u_disp_tx.store_count[1]``, fabric inputs +0.1 ps), so
the ECO now aims at 25 ps (r30 below is that second ECO on the same routed
database):

::

    [INFO RCX-0911] Round 2 kept: setup slack 25.892, total 0.000, hold slack 2.609, pins at or over limits 0.
    [INFO CTS-0905] Round 1 undone: skew of clk_core 399.5 ps, slew 107.8 ps, setup slack 3.6 ps, hold slack -31.2 ps, ...

===================  ======  ======  ======
path class           r26     r29     r30
===================  ======  ======  ======
fabric inputs        -23.8   -73.3   +9.7
``disp_ready``       -16.2   -59.4   +9.6
display outputs      +22.3   +12.8   +38.3
into the slices      -16.2   -53.8   +28.2
out of the slices    +319.8  +218.7  +68.1
hold                 +1.5    +10.7   +5.6
===================  ======  ======  ======

The top's registers take their clock at 695 to 761 ps at the slow corner,
against 972 to 1,023 ps in r26, and the tree has 13.6 mm of wire instead of
22 to 28. The ECO's clock step undid its round on ``clk_core`` as in r26.

r31: skew bound 30 ps, ECO hold aim 22 ps (the final layout)
-------------------------------------------------------------

A partial sign-off of r30 (``--only slack,clocks,electrical``, stopped once
its timing reports were written) met setup by 5.4 ps at the slow corner and
missed hold at the fast corner by 12.0 ps on five paths from ``disp_ready``
into the display queue:

::

    Startpoint: disp_ready (input port clocked by clk_core)
    Endpoint: u_disp_tx.store_count[1]$_SDFF_PP0_
    0.0000    0.4508 ^ input external delay        (reference u_merge.data_edge[2][43]/CLK)
    0.0034    0.5444 ^ u_disp_tx.store_count[1]$_SDFF_PP0_/CLK
                                       -0.0120   slack (VIOLATED)

The display registers took their clock about 20 ps after the mean of the port
registers, which the builder's 50 ps bound allowed, and the port's minimum
input delay of 0 leaves hold nothing else. r31 bounds the skew at 30 ps
(commit d75b7e7) and rebuilds from the tree; its ECO first aimed hold at 8 ps,
then at 22 ps on the same routed database (commit ea51358), which changed
little on these paths, since the ECO's own figures already read them above
22 ps:

::

    [INFO CTS-0901]  Latency 652.4 - 690.0 ps, skew 37.5 ps, largest slew at a register 44.9 ps, wire 14154 um
    [INFO RCX-0910] Routed: setup slack -18.930, total -315.690, hold slack 8.036, pins at or over limits 0.
    [INFO RCX-0911] Round 3 kept: setup slack 25.370, total 0.000, hold slack 22.039, pins at or over limits 0.

A partial sign-off of r31 (``--only slack``) then read, in func and slice_off:

=========  ========  =========
corner     setup     hold
=========  ========  =========
SS         +35.6 ps  +39.6 ps
FF         +181.4    +4.4 ps
=========  ========  =========

===================  ======  ======  ======
path class           r26     r30     r31
===================  ======  ======  ======
fabric inputs        -23.8   +9.7    +40.5
``disp_ready``       -16.2   +9.6    +39.8
display outputs      +22.3   +38.3   +43.5
into the slices      -16.2   +28.2   +28.5
out of the slices    +319.8  +68.1   +107.9
hold                 +1.5    +5.6    +11.3
===================  ======  ======  ======

The top's registers take their clock at 636 to 736 ps at the slow corner.

Whole sign-off of r31
---------------------

``signoff run signoff/fru_top.toml -j 10 --record`` from the checkout at
commit ea51358, after the slice's whole run on the same RTL gave SIGNOFF PASS
(28 checks, with the slice's power sources at the new landings):

::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_tvalid
    FAIL  slack        63 of 64 items passed
            fail pending/setup/*: nothing fails under the pending row fru_top:slack:setup/*: remove the row
    OPEN  ir           1 of 3 items passed
            fail drop/VDD_SW: 4.404 % (at most 1.8), 30.8 mV at u_slice_0 (295.809, 109.477)
            fail drop/VSS: 4.0353 % (at most 1.8), 28.2 mV at u_slice_1 (559.377, 109.093)
    OPEN  clocks       21 of 24 items passed
            fail slew/func/TT: 86.712 ps (at most 60), u_merge.low_part[1][26]$_DFFE_PP_/CLK; 35 of 6115 pins over
    FAIL  drc          3 of 4 items passed
            fail pending/rule/M9.W.5: nothing fails under the pending row fru_top:drc:rule/M9.W.5: remove the row
    SIGNOFF FAIL fru_top (not signed off): 24 passed; failed: drc, slack, electrical; open: ir, clocks

Setup (+35.6 ps at the slow corner), hold (+4.4 ps at the fast corner) and the
deck's rules are met, so two of the three failures are the stale pending rows
of r26's misses, now removed. Three misses are real:

- ``fab_tvalid``'s input buffer was taken out by a repair in placement, as
  in run r22; the placement hook keeps only the buffers it inserts itself.
- 35 register clock pins have up to 86.7 ps of slew at the typical corner. Its
  leaf, ``clkbuf_leaf_44_clk_core``, a BUFx4, drives twelve registers and
  the clock pin of ``u_outbuf.g_buffer[0]``, which the step after the tree
  hangs on the nearest leaf (130 ps at the slow corner by the layout tool's
  timer).
- The command's IR at the slices stays a ``tool:`` row: the four largest
  M6-to-M7 currents in its ``ir/VDD_SW.current.csv`` are all at the middle of
  ``u_slice_2`` (x = 820.3 um):

  ::

      M6,820.2800,128.3770,M7,820.2800,128.3770,5.764e-03
      M6,820.2800,122.9770,M7,820.2800,122.8050,5.713e-03
      M6,820.2800,133.7770,M7,820.2800,133.7770,5.534e-03
      M6,820.2800,139.1770,M7,820.2800,139.1770,5.057e-03

  ``make ir-slices`` reads VDD_SW 1.10%, VSS 1.02% and VDD 1.13% on r31, and
  the IR sum of both levels at 1.25 times the power 2.02%, 1.88% and 1.28%.

The mutant check caught 26 of 30 (86.7%) and 19 of 20 control mutants, with
control survivor 110 in place of 93. Coverage is 99.7% of lines and 99.2% of
branches, power 488.4 mW.

r32 and r33: the fixes not landed
---------------------------------

r32 kept every input's buffer from repair from the placement on, and gave
each SRAM clock pin a BUFx8 of its own, fed from the net that feeds its
nearest leaf. The placement then came out different, and the ECO ended at
setup +6.0 ps and hold -8.2 ps by its own figures, against r31's +25.4 and
+22.0, so r32 was not carried on.

r33 makes the same two changes in the top's hook after the tree only, so
that the placement and the tree stay r31's (latency 652.4 to 690.0 ps, skew
37.5 ps, the same to the picosecond). The hook found ``fab_tvalid`` already
without its buffer there and gave it one again, kept from later repairs; its
first try stopped on a bracket in the hook. The ECO ended at setup +21.5 ps and
hold +19.8 ps by its own figures. The largest register clock slew at the slow
corner, by the layout tool's timer on r33's extraction, is 48.1 ps (130 ps in
r31). A partial sign-off (``--only slack,clocks,electrical``) had written its
timing reports when this record was made:

=========  ========  =========
corner     setup     hold
=========  ========  =========
SS         +26.3 ps  +50.2 ps
TT         +126.2   +27.7 ps
FF         +171.1   +10.3 ps
=========  ========  =========

Its clocks and electrical verdicts had not come out, and no whole sign-off ran
on r33, so r33 is not the final layout and its hook is not in the committed
flow. It is the fix to carry into the next layout: in the top's post-tree hook,
an own BUFx8 for each SRAM clock pin beside its nearest leaf, and
``set_dont_touch`` on each input's buffer (or a new one at the pin).

The hook then went into the committed flow (commit a3b2608). A later run of
``--only clocks,electrical`` on r33 passed every item: the worst register
clock slew at TT is 33.0 ps (86.7 ps in r31), the port registers sit within
17.5 ps of their mean, and ``fab_tvalid`` has its buffer. The release run
rebuilt the top from a clean checkout as run r34, byte for byte equal to r33
(runs/release_1_0.rst).

The bench after the whole runs
------------------------------

The bench's ``meeting`` run (one directed sequence for each of the 20
meeting points of the interface that no other run drove) came after both
whole runs. ``signoff run ... --only design,bench,coverage,mutants`` at both
levels with it passed: the slice caught 27 of 30 mutants and 19 of 20 control
ones, the top 26 of 30 and 19 of 20, with the top's control survivor 93
again; coverage is unchanged (slice 100% and 99.4%, top 99.7% and 99.2%).
