r17 to r22: the slice's final tree and whole sign-off, the top's constraints, tree trial and ECO
=================================================================================================

These runs follow the CI failure at commit 11b8e3b and the open items of runs
r15 and r16 (``signoff/pending`` at that commit). The RTL change among them is
commit 301d1ed (the reset synchroniser's test multiplexer kept as a net of its
own); the RTL is frozen there (README, RTL freeze).

CI at 11b8e3b
-------------

The clean-checkout CI of 11b8e3b failed one step, ``signoff run --early`` at
the top, in ``constrained``: with every SI pin a full false path in func and
slice_off, the chain link from a clk_core cell into a clk_reg cell lost the
crossing's ``set_max_delay`` bound.

::

    fail crossings/func: clk_core to clk_reg: no bound on the paths to u_regs.reg_rdata[30]$_DFFE_PP_/SI

The SI false paths now start only from the cell's own clock (commit c4134ee),
and in shift the register port's D paths across the two clocks keep the
crossing's bound with no hold, as in func. ``signoff run --early`` on the
placed top then passed ``constrained`` (26 of 26), ``exceptions`` and ``sdc``.
The same commit counts scan_out[7], whose chain ends in the register port's
clk_reg cells, from clk_reg's mean arrival; that was the r15 output hold miss
of -287 ps and the crossing item on ``u_regs.held_we``.

r17: the slice
--------------

The slice's tree now starts at BUFx8 (commit 08c3274): in r08 the 51 clock
pins over sign-off's 60 ps at the typical corner all hung on BUFx4 leaves with
12 to 14 registers. r17 has a latency of 291 to 324 ps and 33.5 ps of skew at
the tree (tools/log_excerpts.rst, r17), and no clock pin over 58 ps at the typical corner by an own
STA reading of the final SPEF.

Whole sign-off of r17 (``signoff run signoff/fru_slice.toml -j 6 --record``,
108 minutes): 27 checks passed, among them slack, clocks' slew and port skew,
electrical, equiv, rtl, structure, crossings, routing, DRC (73 of 364 windows),
LVS, power, IR, bench, coverage, mutants and the gate-level runs. The one
failure was the stale pending row for the slew that the new tree had mended:

::

    FAIL  clocks       10 of 11 items passed, 2383 s
            fail pending/slew/*: nothing fails under the pending row fru_slice:clocks:slew/*: remove the row
    SIGNOFF FAIL fru_slice (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of r17 (report.json): setup +19.2 ps at SS, hold +2.9 ps at FF, clock
slew 45.5 ps at TT, port register spread 21.5 ps (limit 37.0), latency 283 ps,
power 96.7 mW, IR drop 0.51%. The row was removed and the slice's whole run
repeated on the same layout and RTL (``-j 12 --record``, 56 minutes):

::

    PASS  clocks       10 of 10 items passed, 1450 s
    PASS  mutants      2 of 2 items passed, 2994 s
    PASS  gatesim      20 of 20 items passed, 3053 s
    PASS  ir           2 of 2 items passed, 3128 s
    SIGNOFF PASS fru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slice is signed off on run r17: the same figures as above, coverage 100% of
lines and 99.4% of branches, 90% of mutants caught, 0 DRC violations on the
deck's windows and 0 router markers.

r18 to r22: the top
-------------------

Each run takes the top from synthesis to GDS on the slice's r17 views.

- r18: the constraints above, the reset multiplexer kept (the crossing check
  had found the raw rst_reg_n folded into an OA332 with the front end's reset
  logic), a buffer after global placement on any input that port buffering
  passed over (fab_tvalid since r11), and the builder's skew bounded at 50 ps.
  The builder reports 28.4 ps of skew between registers; the 342 ps
  of its summary line is the slice clock gates, reached 373 ps before the last
  register for the slices' own insertion. Routed with no marker. Own STA of
  the final SPEF: setup -47.0 ps at SS in func, 491 endpoints, 480 of them
  from ``disp_ready`` into the display queue; hold -26.5 ps at FF on one.
- Trunk trial on the r18 placement (``make trunk-trial``, doc/plan.rst, Clock
  structure): the builder's own tree clocks the top's registers at 1,051 to
  1,082 ps, two hand-built trunks at 1,239 to 1,266, an express trunk to the
  slice gates at 1,214 to 1,244; trunks with the builder below them alone
  spread the registers from 302 to 1,273 ps. The flow keeps the builder's tree.
- r19 (stopped after the tree) and r20: ``disp_ready`` first on the south
  edge, next to the queue; with it a buffer at every port's pin and a higher
  area price of speed. r20: setup -44.5 ps at SS (1,114 endpoints: 716 from
  ``disp_ready``, 331 from ``fab_tdata``), hold -44.1 ps at FF on 343 queue
  paths. The pin and the port buffers were taken back.
- r21: the area price alone (20 in place of the default). Setup -42.7 ps at SS
  (557 endpoints, 511 from ``disp_ready``), hold -32.2 ps at FF on 30.
- ECO stage (commit 28e19ee): tools/eco.tcl repairs setup and hold on the routed
  database with rerouting and extraction by the layout tool, then fill and the
  router's last pass. On r21 every round that mended hold cost more setup than
  it won and was undone. r22 is r18's flow with the ECO stage, and the ECO
  keeps its second round: from setup -54.4 ps and hold -24.0 ps as routed to
  setup -32.7 ps and hold +7.4 ps by the layout tool's own extraction, with no
  router marker left (tools/log_excerpts.rst, r21 and r22).

Whole sign-off of r22
---------------------

``signoff run signoff/fru_top.toml -j 12 --record`` on the r22 layout, after the
slice's passing run (95 minutes):

::

    PASS  crossings    9 of 9 items passed, 896 s
    PASS  lvs          7 of 7 items passed, 2695 s
    FAIL  ir           1 of 4 items passed, 3028 s
            fail drop/VDD_SW: 8.2616 % (at most 1.8), 57.8 mV at u_slice_0 (295.809, 109.477)
            fail pending/drop/VDD: nothing fails under the pending row fru_top:ir:drop/VDD: remove the row
            fail drop/VSS: 6.5023 % (at most 1.8), 45.5 mV at u_slice_1 (559.377, 109.093) [open: ...]
    FAIL  electrical   18 of 19 items passed, 3421 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_tvalid
    OPEN  slack        61 of 63 items passed, 3422 s
            fail setup/func/SS: -0.028491 ns (at least 0), disp_ready to u_disp_tx.entry_end[0]$_SDFFE_PP0P_/D; 597 of 8793 endpoints miss
    FAIL  clocks       24 of 25 items passed, 3899 s
            fail pending/port_skew/*: nothing fails under the pending row fru_top:clocks:port_skew/*: remove the row
    PASS  drc          3 of 3 items passed, 5682 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL fru_top (not signed off): 25 passed; failed: ir, clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Passed: lock, size, structure, design, placement, equiv, rtl, crossings (the two
items of r11 and r15 are gone), bench, grid, coverage (99.7% of lines, 99.2% of
branches), gate-level runs, power (483 mW, each slice at its own run's 96.7 mW),
macros, LVS, parasitics, corners, exceptions, constrained, sdc, mutants (26 of
30, 86.7%), routing, DRC (537 of 2,684 windows), levels (the slice's run says
PASS on the same GDS and RTL) and goals. Hold is met in every mode and corner
(+4.4 ps at FF), as are clock slew (35.4 ps) and the port registers' spread.

What it missed, and what ``signoff/pending`` now says:

- setup: -28.5 ps at SS in func and slice_off (597 and 596 endpoints), all on
  ``disp_ready`` (below). Listed; it was already open, so the check reads OPEN.
- port buffer of ``fab_tvalid``: the global placement hook puts a BUFx3 on it
  (its log says so), and the placement's repair takes it out again, so
  ``placed.def`` already has the port on an AND2. The fix is to keep the port's
  net from the moment the buffer goes in; listed.
- IR: the command puts each slice's whole current at one node in the middle of
  the slice (``ir/VDD_SW.voltage.csv`` has one row a slice; the four worst VSS
  nodes are the four slice centres, 30 to 46 mV, against 16.4 mV at worst for
  any top cell). That measures the spreading of 138 mA from one point of one
  M6 strap, not the top's drop to the 27 M6 supply pins of each slice where
  its straps land. Listed with the reason ``tool:``; no own check of the drop to
  the landings stands in yet. VDD, which feeds the top's own cells, passes
  (11.2 mV, 1.6%) since each bump now feeds its straps under the whole pad.
- Two pending rows were stale (VDD drop and port register spread) and are
  removed.

With the pending rows updated, the checks that had failed were run again on
the same layout (``signoff run signoff/fru_top.toml --only
ir,clocks,electrical,slack -j 12``, its own ``--out``): every miss is now listed,
and nothing is listed that does not fail.

::

    OPEN  ir           1 of 3 items passed, 1770 s
    OPEN  electrical   18 of 19 items passed, 2198 s
    OPEN  slack        61 of 63 items passed, 2198 s
    PASS  clocks       24 of 24 items passed, 2602 s
    SIGNOFF PARTIAL fru_top (not signed off): 1 passed; open: ir, slack, electrical; not run: ...

IR maps of this run: doc/images/ir_fru_top_VDD.png, ir_fru_top_VSS.png and
ir_fru_top_VDD_SW.png (the last shows only the four slice nodes that the command
gives).

Why ``disp_ready`` misses
-------------------------

The port's budget is 330 ps of the 740.7 ps period, counted from the mean clock
arrival at the port registers, which sign-off's constraints take from a
reference register's clock pin. With a tree about 1 ns deep and 5% derates, the
reference reads late and the queue's clock early: in r20 1,106 ps against
977 ps, so 129 ps of the 411 ps are gone before the path starts, and as much
again on the hold side at the fast corner. The 720 queue registers each take
``disp_ready`` through a shift-or-load multiplexer, and that fan-out does not
fit the window that is left, on either side; moving the pin did not help
(r20). The remedy is in the RTL (a queue whose data registers do not depend on
``disp_ready``, so that it reaches a few pointer and valid registers only), or a
shallower tree; neither is in this session, and the misses stand in
``signoff/pending``.
