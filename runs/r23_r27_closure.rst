r23 to r27: the display queue, the slice clock enables and the top's grid
=========================================================================

These runs follow run r22, the top's first whole sign-off, which left setup on
``disp_ready`` open (-28.5 ps at SS, 597 endpoints), the port buffer of
``fab_tvalid`` missing, and the IR drop on VDD_SW and VSS at the slices
(runs/r17_r22_closure.rst). The slice is unchanged: its run r17 and its
sign-off stand, and every top run here uses its views.

The top's own IR check
----------------------

The sign-off command's ``ir`` check puts each slice's current at the middle of
each of its M6 pin straps. In run r22's ``ir/VDD_SW.current.csv``, the
current of ``u_slice_0`` runs along each strap to x = 295.8 um, and 624
landings of the top's straps carry up to 2.5 mA each. The command's 8.26% on
VDD_SW is then mostly the drop along the slice's own straps, which the
slice's run already counts from the landings.

``make ir-slices`` (power/ir_slices.tcl) solves the top's grid from the same
bumps, sheet resistances and powers with the layout tool's solver, which
spreads a block's current over the nodes where its supply pins meet the grid
(1,222 nodes a slice, at most 0.3 mA each). On run r22's layout it read:

=======  ==========================  =========================
rail     sign-off command (r22)      own check, current at pins
=======  ==========================  =========================
VDD      1.60%                       1.78%
VDD_SW   8.26%                       4.58%
VSS      6.50%                       2.22%
=======  ==========================  =========================

So the top's grid itself missed its 1.8% on VDD_SW and VSS, and the
``tool:`` rows of r22 hid a real miss. The slices draw from one M9 strap in
three (VSS, VDD, VDD_SW in turn every 25 um), and the current spreads sideways
in M9 and M8, both 1.6 um wide. On the floorplan database, with the slices'
current alone, the own check gave:

======================================================  ======
grid over the slices                                    VDD_SW
======================================================  ======
M9 1.6 um, M8 1.6 um every 10 um (r22)                  4.58%
M8 2.0 um every 10 um                                   4.08%
M8 2.0 um every 5 um                                    2.89%
M9 4.0 um, M8 2.0 um every 5 um                         2.07%
M9 7.0 um, M8 2.0 um every 5 um                         1.58%
M9 7.0 um, M8 2.0 um every 6 um (the flow from r23)     1.69%
======================================================  ======

M8's widest strap is 2 um. At 5 um pitch the grid builder warned that 0.5 um
is under the 1 um that long wires need, and so it did for M9 at 8 um, so the
flow takes 6 um pitch on M8 and 7 um straps on M9 (1.33 um apart). An extra
M7 strap of each net over the slices did not help (2.12% against 2.07%).

r23: first display queue change
-------------------------------

The display queue took ``disp_ready`` into all 720 of its data registers
through shift-or-load multiplexers. It is now a head register that drives the
port and a two-entry store behind it, written in turn from the buffer read,
so that ``disp_ready`` reaches only the head's 244 load enables and the
pointers and counts; ``frame_done`` comes a clock after the frame's last beat
(commit 34a9df0, with the grid and the kept port buffer). The routed top
missed setup by 232.9 ps, 43.2 ns in total (tools/log_excerpts.rst, r23).
The worst path ran from ``u_seq.slice_clock_enable[3]`` to the clock gate of
slice 3, 640 um away: the gate takes its clock about 410 ps ahead of the top's
registers, as the tree balances the slice's own insertion, so its enable has
that much less time. In r22 the placer had put that register 370 um from the
gate (+8 ps). With one path far out of reach, the repair took fewer steps
(tools/log_excerpts.rst), and the rest came out worse too: the head registers
missed by 186 ps behind five hold buffers on the ``disp_ready`` trunk, and the
distribution into slice 3 by 175 ps.

r24 and r25: where the enable register goes
-------------------------------------------

r24 locked each enable register beside its gate: its input from the sequencer
then missed by 171 ps at global route, 660 um in one cycle. r25 put it two
fifths of the way from the gate to the sequencer (x = 821 um for slice 3), and
slice 2's enable missed by 96 ps at global route, where its register took its
clock at 1,071 ps and the gate at 632 ps. Both runs were stopped.

r26: enable copies beside the gates
-----------------------------------

The sequencer now holds one clock enable register, and each slice takes a copy
of it in a register locked in the row beyond its gate, as the slice resets
already did (commit 34a9df0, fru_seq). The copy has the wire across the die
to itself, and the enable only a few microns. The start-up steps move one
cycle later, so the slice pins still see 16 clocked cycles of reset; the
sequencer's unit test now expects the slice clocks stopped a cycle after an
abort, together with the resets. The room check of the display queue was also
rewritten so that ``disp_ready`` only picks between two ready answers.

The ECO stage ended at -15.7 ps by its own estimate (tools/log_excerpts.rst,
r26). An own timing reading of the final database with the flow's extraction
gave setup -33.3 ps (-2.76 ns in total) and hold +7.8 ps. Of the 255 endpoints that miss, 229 are the head registers behind
``disp_ready`` (worst -25.7 ps, with no hold buffer left on the trunk) and 17
are the clock gates of the fabric input entries behind ``fab_tvalid``
(-33.3 ps). The head registers take their clock 127 ps before the reference
register at SS: about 100 ps of that is the 5% derate on a 1 ns tree, which
OpenSTA does not give back on a path from a port timed against a reference
pin. In r22 the fabric gates passed by 28 ps, so these two groups move with
the tree from run to run.

r27: head without a reset branch, fabric entries without gates
--------------------------------------------------------------

r27 took the head register's reset into its source multiplexer, so that
``disp_ready`` meets one multiplexer, and kept the fabric input entries from
clock gating. It routed worse, setup -72.3 ps and -9.2 ns in total (tools/log_excerpts.rst,
r27), on the
clamp enable into ``u_merge.slice_credit[3]`` and the distribution into
slice 3, and was stopped in its ECO. Both changes were taken back, and r26
is the top's layout.

r26: the ECO's clock step and the whole sign-off
------------------------------------------------

A first whole sign-off of r26 (stopped before DRC) failed three things that
were mended before the second: the bench reached inside the design (a bench
change in progress had bound a checker into the clock gate cell, and it was
taken out), the ``port_buffers`` row was stale (``fab_tvalid`` now has its
buffer), and the ir check stopped on bump points that the wider M9 straps had
moved off their nets, so ``power/bumps.py`` wrote the sources again. It also
found one register clock pin over the slew limit:

::

    fail slew/func/TT: 62.952 ps (at most 60), u_regs.core_rdata[27]$_DFFE_PP_/CLK; 1 of 6115 pins over

That pin hangs alone at the end of a long wire from a BUFx8 leaf (74.3 ps at
SS). The ECO now evens out the clock trees after its timing repair, aiming at
65 ps at SS (commit 3b1d0d0 and tools/eco.tcl). It kept a round on clk_reg
(skew 30.4 to 10.8 ps) and undid its round on clk_core, which lost setup and
hold, so the pin stays over and is listed. The routed database is r26's, and
the ECO's timing rounds came out the same to the picosecond; r26 below is this
final layout.

The second whole run (``signoff run signoff/fru_top.toml -j 12 --record``,
from a clean worktree of commit 425c239 with the build folder linked; the
worktree had no copy of the locked limits beside it, so the lock check read
N/A, and ``signoff lock`` in the checkout passed):

::

    PASS  design       14 of 14 items passed, 93 s
    PASS  bench        15 of 15 items passed, 330 s
    PASS  coverage     3 of 3 items passed, 1006 s
    PASS  crossings    9 of 9 items passed, 1009 s
    PASS  gatesim      22 of 22 items passed, 1644 s
    PASS  power        4 of 4 items passed, 1716 s
    PASS  lvs          7 of 7 items passed, 2517 s
    PASS  electrical   19 of 19 items passed, 3910 s
    OPEN  slack        61 of 63 items passed, 3915 s
            fail setup/func/SS: -0.027996 ns (at least 0), fab_tvalid to clockgate$_337/ENA; 128 of 8879 endpoints miss, by 0.8658 ns in all
    OPEN  ir           1 of 3 items passed, 4093 s
            fail drop/VDD_SW: 4.8601 % (at most 1.8), 34 mV at u_slice_0 (295.809, 109.477)
            fail drop/VSS: 4.356 % (at most 1.8), 30.5 mV at u_slice_1 (559.377, 109.093)
    PASS  mutants      2 of 2 items passed, 4390 s
    OPEN  clocks       21 of 24 items passed, 4980 s
    PASS  routing      6 of 6 items passed, 5456 s

The last two checks failed, and the verdict is FAIL:

::

    FAIL  drc          3 of 4 items passed, 7212 s
            fail rule/M9.W.5: 144 of 'Max. width of M9 : 2000nm' at (105.28, 109.08) in fru_top, (571.95, 109.08) in fru_top, (580.28, 109.08) in fru_top and 141 more; stock blocks have none
    FAIL  levels       0 of 1 items passed, 0 s
            fail fru_slice: build/signoff/fru_slice/report.json says PASS, but changed since: rtl/top/fru_seq.sv, rtl/top/fru_disp_tx.sv
    SIGNOFF FAIL fru_top (not signed off): 23 passed; failed: drc, levels; open: ir, slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

The deck allows M9 at most 2 um wide, and the grid step took 7 um with no
word; run r22's 1.6 um straps were clean. So the grid that meets the IR share
breaks DRC, and the next grid needs more M9 straps of at most 2 um under each
bump instead of wider ones. A first estimate on the floorplan, 2 um every
9 um with the sources of the old grid, read 2.23% on VDD_SW. The slice's
sign-off report is from before the top's RTL change, and the slice's bench
runs inside the top's RTL, so the command asked for a new whole run of the
slice, which follows below. The DRC miss is listed in ``signoff/pending``.

The slice's whole sign-off was then repeated on the committed RTL and bench
(``signoff run signoff/fru_slice.toml -j 14 --record``, 51 minutes, on run
r17's unchanged layout): SIGNOFF PASS, 28 checks, setup +19.2 ps, hold
+2.9 ps, IR 0.51%, 96.7 mW, coverage 100% of lines and 99.4% of branches,
mutants 90% and 95% (control). The top's levels check, run on its own after
it, passed:

::

    SIGNOFF PASS fru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  levels       1 of 1 items passed, 20 s

So of the top's failures only DRC stands, with setup, the clock pin's slew
and the command's IR open as listed.

Other figures of the top's run (report.json): hold +3.2 ps at FF, power 483.6 mW,
coverage 99.68% of lines and 99.22% of branches, mutants above both bars
(survivors 4, 22, 23 and 26, and control 93), IR on VDD 1.12% by the command.
With the own check's VDD_SW and VSS, the sum of both levels at 1.25 times
the power is 2.76% on VDD_SW, 2.32% on VSS and 1.40% on VDD (``make
check-ir-sum``, limit 3%).

Own checks on r26 (``make`` targets of ``make signoff``, run one by one on
the final files): the write latency (6 cycles), the scan shift through every
chain of both levels and its spoiled run, the power-off simulation and its
spoiled run, the utilisation, channel and SLVT targets and their spoiled
inputs (slice 63.38%, channels 11.98 um, SLVT 9.9% and 28.1%), the UPF check
and its spoiled inputs, and ``make ir-slices`` (VDD_SW 1.692%, VSS 1.402%,
VDD 1.274% against 1.8%) with its spoiled run pass. The UPF check first failed
on r26: the repair had buffered 28 of the 284 clamps' enable with an inverter
pair, which the check took for a second driver; it now traces inverters with
their polarity (commit fc91c2e). Flat timing fails on the same setup paths as
the top alone, -23.8 ps at SS, and meets hold (+1.5 ps at FF); it took
2.2 minutes for 16 sessions.

=================================  ============  ============
figure                             r22           r26
=================================  ============  ============
setup WNS at SS, sign-off (ps)     -28.5         -28.0
setup endpoints that miss, func    597           128
clock slew at TT (ps)              passes        62.95
port buffers                       1 missing     all
IR, command, VDD_SW / VSS          8.26 / 6.50%  4.86 / 4.36%
IR, own check, VDD_SW / VSS        4.58 / 2.22%  1.69 / 1.40%
flat timing, setup at SS (ps)      -25.2         -23.8
=================================  ============  ============
