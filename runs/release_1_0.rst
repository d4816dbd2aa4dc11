Release 1.0
===========

Release 1.0 is commit 54a2895: both ``--release`` runs judged it (the slice
SIGNOFF PASS, the top SIGNOFF FAIL on its two open IR rows alone), and the
commits after it change only records, documents, the hand-off manifest's
list of changed files, the lists of own checks and CI steps, the make
rule of the final netlists' eqcheck, CI's messages, and the bench's process
structure, which left every run's log as it was (``runs/bench_build_ci.rst``). The slice is
signed off (SIGNOFF PASS in its whole run and in its ``--release`` run). The
top is not: its whole run of run r34 ended SIGNOFF OPEN, with 28 checks
passed and the command's IR on VDD_SW and VSS open on two ``tool:`` rows,
for which ``make ir-slices`` stands in. The release run rebuilt both levels
from a clean checkout, the slice's layout as run r17 and the top's as run
r34, byte for byte.

The release run
---------------

The checkout was cloned from commit c8ab2a5 into a folder of its own, with
``build/`` linked to an empty folder, and ``make signoff`` started at
05:31 UTC. It rebuilt both levels from the RTL to GDS, the top's ECO
included, and ran the sign-off command whole on the slice:

::

    SIGNOFF PASS fru_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=96.697 period_ns=0.7407 setup_slack_ns=0.019192 hold_slack_ns=0.002898

The slice's final DEF, netlist, SPEF and routed database came out byte for
byte equal to run r17's, so r17 stands as the slice's layout. The top's
databases after placement, the tree, routing and the ECO, and its final DEF,
came out equal to run r33's (the same hook, run from an uncommitted copy), so
r34 is r33 made from the committed flow. The flow took 23 minutes on 8
threads: 4 for the slice (05:31 to 05:35) and 19 for the top (07:29 to
07:48, after the slice's sign-off).

Two changes reached the checkout after the slice's run had started, by a
fast-forward to commit 71b0ec8 while the slice was being signed off: the plan's
section on mutant 110, and the removal of the pending rows on the top's clock
slew and port buffers, which r33's partial run had shown to pass. Nothing that
the flow or the slice's run reads changed.

The top's first sign-off run was killed by the kernel when memory ran out,
5,129 s in, with the top's ``--release`` run and the slice's ``--release`` run
beside it (the command's own process had grown to 20 GB). The ``make
signoff`` call was stopped there, after the latency and scan-shift checks had
passed. The top's step and the rest of the own checks then ran again in the
same checkout and build folder. The IR maps, the IR sum and the hand-off,
which read the top's sign-off report, and the top's ``--release`` run were
left for the end of the top's run, which did not come in the session:

::

    make signoff-top
    make power-off power-off-bad flat-timing check-targets check-targets-bad upf-check upf-check-bad THREADS=2
    make ir-slices ir-slices-bad THREADS=2

The second top run started at 09:23 UTC, on 8 threads beside the slice's
``--release`` run. At 11:35 it had passed 23 checks and left the IR open on
its two ``tool:`` rows, with its DRC at 143 of 537 windows, when the session
closed and ended it.

The top's whole run
-------------------

The third run was made alone in the next session, from a clone beside the
main checkout (so that ``lock`` is judged) at commit 9ae9ad2, whose commits
after 71b0ec8 change only documents, records and the pending rows' texts, on
the same build folder, with 11 threads: ``signoff run signoff/fru_top.toml
-j 11 --record``, 12:26 to 14:33 UTC (7,602 s; DRC 7,586 s):

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  design       14 of 14 items passed, 136 s
    PASS  placement    4 of 4 items passed, 148 s
    PASS  grid         9 of 9 items passed, 823 s
    PASS  equiv        6 of 6 items passed, 926 s
    PASS  crossings    9 of 9 items passed, 961 s
    PASS  rtl          6 of 6 items passed, 2222 s
    PASS  bench        16 of 16 items passed, 2878 s
    PASS  coverage     3 of 3 items passed, 3633 s
    PASS  lvs          7 of 7 items passed, 3651 s
    PASS  gatesim      24 of 24 items passed, 3742 s
    PASS  power        4 of 4 items passed, 3920 s
    PASS  macros       15 of 15 items passed, 4228 s
    PASS  parasitics   3 of 3 items passed, 4796 s
    PASS  electrical   19 of 19 items passed, 4796 s
    PASS  slack        63 of 63 items passed, 4798 s
    PASS  corners      14 of 14 items passed, 4798 s
    OPEN  ir           1 of 3 items passed, 4957 s
            fail drop/VDD_SW: 4.404 % (at most 1.8), 30.8 mV at u_slice_0 (295.809, 109.477) [open: tool: ...]
            fail drop/VSS: 4.0351 % (at most 1.8), 28.2 mV at u_slice_1 (559.377, 109.093) [open: tool: ...]
    PASS  routing      6 of 6 items passed, 5283 s
    PASS  constrained  26 of 26 items passed, 5304 s
    PASS  clocks       24 of 24 items passed, 5304 s
    PASS  exceptions   3 of 3 items passed, 5304 s
    PASS  sdc          30 of 30 items passed, 5305 s
    PASS  mutants      2 of 2 items passed, 6124 s
    PASS  drc          3 of 3 items passed, 7586 s
            note: the deck ran on 537 of the die's 2684 windows; --seed draws others
            note: 471178 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... power_mw=487.68 period_ns=0.7407 setup_slack_ns=0.026281 hold_slack_ns=0.010329 ...
    SIGNOFF OPEN fru_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top is therefore open only on the command's IR on VDD_SW and VSS, whose
rows in signoff/pending start with ``tool:``: the command takes each slice's
current at the middle of its M6 pin straps, and ``make ir-slices``, with
each slice's current at its supply pins, stands in (1.10% and 1.02% against
the top's 1.8%). VDD passed at 0.973%. The mutant check's survivors were the
top's 4, 22, 23, 26 and control 110, each analysed in the plan (Mutants the
ports do not show). Its figures are in runs/signoff.csv.

Worst slack of every mode and corner in the command's timing reports:

=========  ==========  ==========  ==========
corner     func        slice_off   shift
=========  ==========  ==========  ==========
SS setup   +26.3 ps    +26.3 ps    +6.41 ns
TT hold    +27.7 ps    +28.5 ps    +27.7 ps
FF hold    +10.3 ps    +10.3 ps    +10.3 ps
=========  ==========  ==========  ==========

The worst setup path at SS is an SRAM read of the map into its capture
register (``u_map.g_eye[1].u_sram.u_ram/rd_out[33]``), the worst hold at FF a
fabric input into its entry register (``fab_tdata[243]``). The clocks check
read the worst register clock slew at TT as 33.0 ps (limit 60) and the
``clk_core`` port registers within 17.5, 17.7 and 18.1 ps of their mean at
SS, TT and FF (limit 37.0 ps).

Own checks
----------

Every own check that ran passed, and every spoiled run failed as it must. The
latency and scan-shift checks ran inside ``make signoff``, the rest after it
(642 s for the second group, 62 s for the top's drop check):

::

    LATENCY PASS limit 6 cycles
    PASS scan cells: 14808 in the netlist, 0 on no chain
    PASS scan cells: 65339 in the netlist, 0 on no chain
    PASS rail_off_req held at 0 for 16483 cycles
    PASS scan-shift-bad: trace and shift both fail on the broken link
    PASS frames: frame after power-up correct, aborted frame stopped at a line end
    PASS top flops: 5616 known before a rail-off stayed known through 2 rail-off periods
    PASS outputs: none unknown after reset
    PASS power-off-bad: the run fails with the clamps held open
    PASS flat_timing: no negative slack in 6 flat sessions
    PASS fru_slice utilization: 63.38% (21514.0 of 33941.9 um2), target 63.0% within 1.0
    PASS fru_slice slvt_share: 9.92% (6199 of 62517 cells), at most 32.0%
    PASS fru_top slice_channels: u_slice_0|u_slice_1 11.982, u_slice_1|u_slice_2 11.982, u_slice_2|u_slice_3 11.982 um, at most 12.0 um
    PASS fru_top slvt_share: 23.21% (11842 of 51018 cells), at most 32.0%
    PASS check-targets-bad: ... (four spoiled targets, each failing)
    PASS upf: 4 slices on VDD_SW, 284 outputs clamped from one enable, 0 unloaded outputs left open
    PASS upf-check-bad: the check failed both spoiled inputs
    PASS ir_slices VDD_SW: 1.101 % (7.70 mV, at most 1.8 %) at u_slice_3 (1086.5, 109.5)
    PASS ir_slices VSS: 1.017 % (7.12 mV, at most 1.8 %) at clkbuf_leaf_26_clk_core (215.5, 37.8)
    PASS ir_slices VDD: 1.057 % (7.40 mV, at most 1.8 %) at clkbuf_leaf_99_clk_core (635.9, 191.4)
    PASS ir-slices-bad: the check failed four times the slices' power

After the top's whole run, the checks that read its report ran in the same
checkout and build folder (17 s), then the hand-off (9 min 19 s, and again in
22 s from the committed tree once the new pictures had landed, for a clean
manifest) and its spoiled inputs (2 min 43 s), and the eqcheck of both final
netlists (30 s and 9 s on 4 threads):

::

    make ir-maps check-ir-sum check-ir-sum-bad
    ir_map: doc/images/ir_fru_top_VDD.png, VDD worst 6.81 mV, 55 kB
    ir_map: doc/images/ir_fru_top_VDD_SW.png, VDD_SW worst 30.83 mV at 4 points, 24 kB
    rail      fru_slice %  fru_top %    sum %   sum mV  x1.25 %  limit %
    VDD                 -      0.973    0.973     6.81    1.216      3.0
    VDD_SW          0.513      1.101    1.614    11.30    2.018      3.0
    VSS             0.485      1.017    1.502    10.51    1.878      3.0
    PASS ir_sum VDD: 1.25 x 0.973% = 1.216% (at most 3%), worst at fru_top clkbuf_leaf_99_clk_core (635.904, 191.43)
    PASS ir_sum VDD_SW: 1.25 x 1.614% = 2.018% (at most 3%), ...; fru_top u_slice_3 (1086.5, 109.5), own check
    PASS ir_sum VSS: 1.25 x 1.502% = 1.878% (at most 3%), ...; fru_top clkbuf_leaf_26_clk_core (215.5, 37.8), own check
    FAIL ir_sum VSS: 1.25 x 4.017% = 5.021% (at most 3%), ...          (the spoiled copy)
    PASS check-ir-sum-bad: the sum failed the raised drop
    make handoff
    handoff: 48 files, 623.4 MB, commit c260cfdca9e1 (tree clean); build/handoff/manifest.csv
    make handoff-bad
    PASS handoff-bad: every check failed its spoiled input
    make equiv-slice-final equiv-top-final
    Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to one) ...
    Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to one) ...

The hand-off's manifest names run r17 for the slice and r34 for the top. Its
drop maps (``doc/images/ir_*_handoff.png``, 1.25 times the power) and the
top's pin view were copied into ``doc/images`` by ``make handoff-images``;
the slice's came out unchanged. Its first run read the tree as dirty, since
the IR maps just made differed from the committed r31 ones, and cut the first
letter off the first changed file's name; that is mended in
``scripts/handoff/manifest.py``.

Flat timing of both netlists with their extractions met setup by 13.7 ps at
SS (inside a slice; +33.5 ps into the slices) and hold by 13.4 ps at FF, in
every mode.

Release runs of the sign-off command
------------------------------------

``signoff run signoff/NAME.toml --release`` ran from the clone beside the main
checkout, so that the locked limits were compared, on the same build folder.

First slice run (commit 71b0ec8): SIGNOFF FAIL, 28 checks passed and ``rtl``
failed, on the same netlist that passed ``rtl`` in the whole run two hours
before. It ran for 14,260 s beside two other runs. Its folder showed a second,
optimised reading of the RTL (``read_slang-optimised``, at 09:57), and the
failing pairing followed it: 63 RTL and 62 netlist registers had no partner,
and 3,742 next states and 90 SRAM inputs then read as different.

::

    FAIL  rtl          4 of 6 items passed, 14260 s
            fail registers: 3742 of 14746 registers' next states differ from the RTL: u_arb.beat[0], u_arb.beat[1], ...
            fail macros: 90 of 1059 macro inputs differ from the RTL: u_lb.g_own[5].u_sram.u_ram/addr_in[0], ...
            note: 63 registers of the RTL have no partner: u_ctl.desc_cur[168], u_ctl.cur_bank[10], ...
            note: 62 registers of the final netlist have no partner: u_ctl.beat_weight[0][0], ...
    SIGNOFF FAIL fru_slice (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``points.txt`` gave the cause. The unpartnered registers were those of
eight unpacked arrays in ``u_ctl`` (``cur_bank``, ``cur_cbank``,
``request_bank``, ``request_cbank``, ``halo_bank``, ``halo_cbank``,
``beat_weight``), whose flops synthesis names by word and bit
(``u_ctl.cur_bank[3][1]``) where that reading named the flat bit
(``u_ctl.cur_bank[10]``) or the port that the array drives
(``rd_own_bank0``); two one-bit lane phase registers (``u_ctl.g_lane[0].beat_phase``
in the netlist, ``u_ctl.g_lane.beat_phase`` there); and descriptor bit 168,
which nothing reads and synthesis drops. ``make equiv-slice-final``
proved the final netlist EQUIVALENT to the RTL with registers free (30 s), and
these registers were listed under ``[[retimed]]`` in the slice's sign-off
configuration with that proof as the reason (commit 54a2895). The
non-release ``--only rtl`` run then passed (684 s, 1,292 points on random
runs against 1,293 before).

Second slice run (commit 54a2895, 12:35 to 15:57 UTC, 4 threads beside the
top's runs): **SIGNOFF PASS**. It made no optimised reading this time, and
``rtl`` rested 1,292 points on random runs as the whole run does. Whether the
entry or the lighter load decided that was not found out.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 709 s
    PASS  slack        36 of 36 items passed, 3578 s
    PASS  rtl          7 of 7 items passed, 7496 s
            note: not a full proof: 1292 of 45546 compare points rest on 20000 random cycles (u_ctl.s4_coarse_digits[0][1], ...)
    PASS  bench        14 of 14 items passed, 7956 s
    PASS  ir           2 of 2 items passed, 9478 s
    PASS  drc          3 of 3 items passed, 11719 s
            note: the deck ran on 73 of the die's 364 windows; --seed draws others
    PASS  gatesim      22 of 22 items passed, 11963 s
    PASS  mutants      2 of 2 items passed, 12106 s
    PASS  record       15 of 15 items passed, 0 s
    figures: ... power_mw=96.697 period_ns=0.7407 setup_slack_ns=0.019192 hold_slack_ns=0.002898 ...
    SIGNOFF PASS fru_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's surviving mutants were 11, 15, 23 and control 103, within the
bars.

Top run (commit 54a2895, 14:40 to 16:44 UTC, 11 threads, beside the slice's
run until 15:57): **SIGNOFF FAIL** on ``ir`` alone. At a release nothing may be
open, so the two pending IR rows fail; every other check passed, with the
same figures as the whole run:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rtl          6 of 6 items passed, 765 s
    PASS  bench        16 of 16 items passed, 3578 s
    PASS  slack        63 of 63 items passed, 4289 s
    FAIL  ir           1 of 3 items passed, 4576 s
            fail drop/VDD_SW: 4.404 % (at most 1.8), 30.8 mV at u_slice_0 (295.809, 109.477) [open: tool: ...]
            fail drop/VSS: 4.0351 % (at most 1.8), 28.2 mV at u_slice_1 (559.377, 109.093) [open: tool: ...]
    PASS  clocks       24 of 24 items passed, 4826 s
    PASS  mutants      2 of 2 items passed, 5777 s
    PASS  drc          3 of 3 items passed, 7426 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=487.68 period_ns=0.7407 setup_slack_ns=0.026281 hold_slack_ns=0.010329 ...
    SIGNOFF FAIL fru_top (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The rows it fails on, with their figures:

========================  ==============================  ============================
pending row               the command                     own check (make ir-slices)
========================  ==============================  ============================
fru_top:ir:drop/VDD_SW    4.404% (30.8 mV), u_slice_0     1.101% (7.70 mV), limit 1.8%
fru_top:ir:drop/VSS       4.035% (28.2 mV), u_slice_1     1.017% (7.12 mV), limit 1.8%
========================  ==============================  ============================


README against this record
--------------------------

Each row of the README's table was compared with the lines above and the
reports behind them: the slice's slack, clock slew (45.5 ps), port register
spread (21.5 ps), drop (0.51% and 0.49%) and coverage (100% and 99.4%) with
its ``--release`` run; the top's slack, clock slew (33.0 ps), port register
spread (18.1 ps at FF), drops, coverage (99.7% and 99.2%) and DRC with its
whole run; utilisation, channels, SLVT, scan shift, power-off, flat timing,
the drop of the slices' rails and the IR sum with the own checks. No row
differed. Throughput and write latency come from the RTL bench, as the table
says.

Wall time: the flow took 23 minutes on 8 threads, the slice's whole run
about 2 hours, the top's whole run 2 hours 7 minutes on 11 threads alone, and
the own checks about 15 minutes in all. The parts ran in two sessions, so no
single wall time of the whole release is given.
