r09 to r15: the top through clock tree, routing and GDS, and its first whole sign-off
=====================================================================================

These runs take the top, with the slices' routed views, from placement to GDS.
Each fixed what the one before showed; the RTL changes among them are in
commit 0a965ab.

Placement. With the slices' routed views the first placement missed by 397 ps,
mostly scan paths timed at speed (a chain head from the last slice's clamp to
a cell in the west end took 20 buffers) and the return hop into the output
buffers. The layout mode now times no setup into scan inputs, the merge has a
second band stage per return, and the two band registers of each return are
locked at equal hops. Placement then met setup (+5.2 ps, r09) and later read
-14.7 ps on one endpoint (r11).

Routing. The top first left 114,320 router markers, almost all M6 shorts in the
north band. Over the slices M1 to M6 belong to the slices and M7 runs north to
south, so every wire along the row stays in a band, and the distribution sends
each slice its own 256-bit word. The bands went from 25 to 40 um, global
routing now keeps room on each layer (M2 50%, M6 40%, the others 30%), and a
soft blockage keeps the first 10 um of the north band over the slices for the
cells at the pins. Global routing overflow fell from 59,600 tracks to 91, and
detailed routing left 3 markers, each an M4 spacing at the lowest pin of a
stacked SRAM in the west end, as in the slice before its banks got a gap.

(The layout tool's lines for this are in tools/log_excerpts.rst, r09 to r11.)

Clock tree. The tree builder reaches the slice clock gates at about 580 ps and
delays the top's registers by the slices' insertion, to 670 to 1,040 ps. After
the tree the worst paths were clock-gating checks of the display queue
(-106 ps, enables that follow ``disp_ready``) and the slice clock gates
(-111 ps, one enable register for all four at the west end). The display
queue keeps its multiplexers, and each slice's enable has its own register.
After repair at the tree the top still reads -72.6 ps (TNS -30.5 ns), which
the planned trunks should take back (doc/plan.rst, Clock structure).

Isolation. ``make upf-check`` on the r11 layout found 215 slice outputs that
reached their clamp through a hold buffer, a VDD cell with a floating input
while VDD_SW is off. r12 marks the 284 slice output nets so that repair leaves
them alone, and renames the scan head nets, which kept the name of the
``scan_out`` ports and read as second drivers in the sign-off's structure
check (as in the slice in r06).

Whole sign-off of r11. ``signoff run signoff/fru_top.toml`` ran whole on the
r11 layout with 12 cores. Lock, size, design, bench, coverage, mutants, the
gate-level runs, equivalence, rtl, placement, grid, macros, power, corners,
parasitics, sdc, constrained, exceptions and LVS passed. It failed:

::

    fail drivers: 8 nets with drivers that can fight ...: scan_out[0], ...
    fail setup/func/SS: -1.6184 ns ..., u_seq.clamp_hold_n$_SDFFE_PP0P_/QN to u_disp_tx.entry_data[1][91]$_DFFE_PP_/SI; 687 of 14929 endpoints miss
    fail hold/shift/SS: -0.70756 ns ..., u_regs.held_addr[8]$_DFFE_PP_/QN to u_regs.core_addr[8]$_DFFE_PP_/D; 44 of 14924 endpoints miss
    fail output_hold/shift/SS: -0.32081 ns ..., u_regs.held_wdata[1]$_DFFE_PP_/QN to scan_out[7]
    fail port_skew/func/SS/clk_core: 0.039425 ns (at most 0.037035) ...; 2 of 1265 port registers over
    fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_tvalid
    fail drop/VDD: 3.078 % (at most 1.8), 21.5 mV at clkbuf_leaf_17_clk_core (102.168, 114.75)
    fail drop/VSS: 2.4334 % (at most 1.8), 17 mV at clkbuf_leaf_17_clk_core (102.168, 114.48)
    fail rules/Metal_Spacing/M4: 3 ...

plus the crossing check (scan_in into the first slice, now listed as static;
the held data leaving through chain 7's scan_out; the raw register-port reset
reaching the front end) and ``levels`` (no run of the slice's own has judged
its current GDS under build/signoff/fru_slice). DRC passed on 537 of the die's
2,684 windows. The whole run took 123 minutes; its 14 figures are in
runs/signoff.csv (workload power 97.0 mW).

r12 to r15. The isolation fix and the scan head names (r12), the SRAM gap
(r13, no router marker), then the functional modes' false paths into the scan
inputs, which the bench asserts by failing any functional run with scan_en or
test_mode high. A run that timed the scan inputs at speed in layout too (r14)
lost 190 ps after the tree and was stopped. r15 is the committed flow. Its
partial sign-off (structure, equiv, crossings, placement, electrical, slack)
passed structure and equivalence, and now shows the functional paths behind
the scan links:

::

    fail setup/func/SS: -0.12298 ns ..., u_dist.slice_in_data[829]$_DFFE_PP_/QN to u_slice_3/in_data[61]; 974 of 8793 endpoints miss
    fail hold/func/FF: -0.000702 ns ..., fab_tvalid to u_fabric_rx.ready_q$_SDFF_PP0_/D; 1 of 8749 endpoints miss

The worst functional paths run from the distribution's registers to slice 3's
inputs: the tree reaches the slice pins some 300 ps before the top's registers
on average, but unevenly. ``make upf-check``, ``make check-targets`` and
``make scan-shift`` and ``make power-off`` pass on r15 (8 chains of 8,157
cells). Run r16, the flow on the last RTL (the per-slice clock enables computed
as the single one was), routed with no marker and read -64.2 ps after the tree;
it had no sign-off run.

====================  ========  ========  ========  ========  ========
figure                r08       r09       r10       r11       r15
====================  ========  ========  ========  ========  ========
band height (um)      25        25        40        40        40
placed setup (ps)     -49.8     +5.2      0.0       -14.7     0.0
GRT overflow          --        59,600    28        91        --
router markers        --        122,078   114,320   3         0
tree latency (ps)     --        622-981   672-1033  670-1042  621-980
setup after tree      --        -66.5     -72.6     -72.6     -46.9
setup, sign-off SS    --        --        --        -1,618    -123
SLVT share            --        --        --        26.7%     28.6%
====================  ========  ========  ========  ========  ========
