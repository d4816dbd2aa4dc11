Release 1.0
===========

Release 1.0 is not complete. The release run rebuilt both levels from a clean
checkout, the slice's layout as run r17 and the top's as run r34, and the
slice passed its whole sign-off, though its ``--release`` run failed the
``rtl`` check. The top's whole sign-off run had not ended when this
record was written (23 checks passed, IR open on its ``tool:`` rows, DRC
and mutants not ended), and the top's ``--release`` run was not made, so the top
is not signed off and no commit is named release 1.0 yet. The code that the
run built and judged is commit 71b0ec8; the commits after it change only
documents and records.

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
its two ``tool:`` rows. Its DRC had read 143 of 537 windows at about four a
minute, so it could not end before the session closed, and its mutant,
levels, goals and record checks had not reported either:

::

    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    6 of 6 items passed, 80 s
    PASS  design       14 of 14 items passed, 136 s
    PASS  placement    4 of 4 items passed, 209 s
    PASS  equiv        6 of 6 items passed, 320 s
    PASS  rtl          6 of 6 items passed, 322 s
    PASS  grid         9 of 9 items passed, 983 s
    PASS  crossings    9 of 9 items passed, 1121 s
    PASS  bench        16 of 16 items passed, 3569 s
    PASS  lvs          7 of 7 items passed, 4348 s
    PASS  coverage     3 of 3 items passed, 4369 s
    PASS  macros       15 of 15 items passed, 5031 s
    PASS  power        4 of 4 items passed, 5914 s
    PASS  gatesim      24 of 24 items passed, 6090 s
    PASS  electrical   19 of 19 items passed, 6573 s
    PASS  parasitics   3 of 3 items passed, 6578 s
    PASS  slack        63 of 63 items passed, 6580 s
    PASS  corners      14 of 14 items passed, 6582 s
    PASS  constrained  26 of 26 items passed, 7268 s
    PASS  exceptions   3 of 3 items passed, 7268 s
    PASS  clocks       24 of 24 items passed, 7269 s
    PASS  sdc          30 of 30 items passed, 7270 s
    OPEN  ir           1 of 3 items passed, 7478 s
            fail drop/VDD_SW: 4.404 % (at most 1.8), 30.8 mV at u_slice_0 (295.809, 109.477) [open: tool: ...]
            fail drop/VSS: 4.0351 % (at most 1.8), 28.2 mV at u_slice_1 (559.377, 109.093) [open: tool: ...]
    PASS  routing      6 of 6 items passed, 7787 s

The command's own timing reports of r34 give, as worst slack of every
mode and corner:

=========  ==========  ==========  ==========
corner     func        slice_off   shift
=========  ==========  ==========  ==========
SS setup   +26.3 ps    +26.3 ps    +6.41 ns
TT hold    +27.7 ps    +28.5 ps    +27.7 ps
FF hold    +10.3 ps    +10.3 ps    +10.3 ps
=========  ==========  ==========  ==========

``fab_tvalid`` has its input buffer again, and the clock slew and port
buffer rows are gone with nothing failing. The clocks check on r33, the same
layout, read the worst register clock slew at TT as 33.0 ps (86.7 ps in r31)
and the ``clk_core`` port registers within 18.1 ps of their mean. The IR
figures are r31's to the digit, and ``make ir-slices`` stands in for them as
before. Without the top's report the IR maps, the IR sum of both levels and
the hand-off were not run on r34.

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

Not run on r34: ``ir-maps``, ``check-ir-sum`` and ``check-ir-sum-bad``, which
read the top's sign-off report.

Flat timing of both netlists with their extractions met setup by 13.7 ps at
SS (inside a slice; +33.5 ps into the slices) and hold by 13.4 ps at FF, in
every mode.

Release runs of the sign-off command
------------------------------------

``signoff run signoff/NAME.toml --release`` ran from a second clone of commit
71b0ec8 beside the first, so that the locked limits were compared, on the same
build folder:

- ``fru_slice``: SIGNOFF FAIL, 28 checks passed and ``rtl`` failed, on the
  same netlist that passed ``rtl`` in the whole run two hours before. Here the
  check paired 14,746 registers instead of 14,808, left 63 of the RTL's and 62
  of the netlist's without a partner (``u_ctl.desc_cur[168]`` and
  ``u_ctl.cur_bank[10]`` against ``u_ctl.beat_weight[0][0]``, among others),
  and then read 3,742 next states and 90 SRAM inputs as different. It ran for
  14,260 s against 2,356 s in the whole run, beside two other runs and after
  the kernel had killed processes for memory. Its folder shows a third
  reading of the RTL (``read_slang-optimised``, at 09:57) beside the two
  that the whole run also made, and the failing pairing follows it. Whether
  that reading comes from the release bars or from the load was not found
  out, and the registers were
  not given a ``[[retimed]]`` entry or kept names in synthesis. The record is
  this run's only failure, and stands as a miss of release 1.0.

  ::

      FAIL  rtl          4 of 6 items passed, 14260 s
              fail registers: 3742 of 14746 registers' next states differ from the RTL: u_arb.beat[0], u_arb.beat[1], ...
              fail macros: 90 of 1059 macro inputs differ from the RTL: u_lb.g_own[5].u_sram.u_ram/addr_in[0], ...
              note: 63 registers of the RTL have no partner: u_ctl.desc_cur[168], u_ctl.cur_bank[10], ...
              note: 62 registers of the final netlist have no partner: u_ctl.beat_weight[0][0], ...
      SIGNOFF FAIL fru_slice (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

- ``fru_top``: not run. Its first try was the run that the kernel killed,
  and the whole run on the same layout had not ended.

README against this record
--------------------------

Every figure of the README's table that this run made was checked against
the lines above. The top's clock slew and port register spread come from run
r33, the same layout, and the IR sum, the top's DRC and power from earlier
runs, each named in its row. The wall time of the whole release is not given,
since the run did not end.
