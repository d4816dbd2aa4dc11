# Ankara-FRU

Ankara-FRU is the foveated render reconstruction unit of an eye-tracked headset
display processor. The GPU renders each 64x64 tile of a 4096x4096 eye at full,
half or quarter rate. The unit upsamples every tile to full rate with a
separable 4x4 polyphase filter, cross-fades towards a bilinear upsample of the
next coarser rate in bands around the gaze point, and sends raster lines of 8
pixels a clock to the display pipe. Four identical hardened slices
(`fru_slice`, one per column strip) sit on the switchable rail VDD_SW inside
the top (`fru_top`) on VDD, in ASAP7 at 1.35 GHz.

![fru_top routed, run r34](doc/images/fru_top.png)

## Release 1.0

Release 1.0 is commit 54a2895. The slice is signed off; the top is not. A
clean checkout rebuilt both levels (the slice as run r17 and the top as run
r34, byte for byte). The slice gave SIGNOFF PASS in its whole and its
`--release` run. The top's whole run gave SIGNOFF OPEN, with the command's IR
on VDD_SW and VSS open on two `tool:` rows for which an own check stands in,
and its `--release` run SIGNOFF FAIL on those two rows alone, since a release
allows nothing open (`runs/release_1_0.rst`).
Later commits change no RTL, constraint, flow or sign-off configuration: they
hold records and documents, the hand-off manifest's fix, the final-netlist
eqcheck rules, CI, and the bench's process structure (commit a7bb7fa, with the
same log in every run).

## Targets and results

Each figure names the run that made it. Layout runs are listed in
`runs/runs.csv`, and bench figures come from the RTL. Runs r17 and r34 are
the layouts that commit 54a2895 (release 1.0) rebuilds byte for byte, and
their sign-off and own-check figures come from the release run
(`runs/release_1_0.rst`), made on that commit and on commit 71b0ec8, whose
RTL and flow are the same.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 740.7 ps at SS, 5% OCV, extracted | setup +19.2 ps (SS), hold +2.9 ps (FF) | r17, sign-off |
| core clock, top | 740.7 ps at SS, 5% OCV, extracted | setup +26.3 ps (SS), hold +10.3 ps (FF), in every mode | r34, sign-off |
| clock slew at the registers (ASAP7) | at most 60 ps at TT | slice 45.5 ps; top 33.0 ps | r17, r34, sign-off |
| port registers about their clock's mean | within 5% of the period (37.0 ps) | slice 21.5 ps; top 18.1 ps | r17, r34, sign-off |
| throughput, peak workload | at least 6,214 pixels per 1000 cycles | 7,301 | bench `workload`, RTL |
| fabric port to farthest line-buffer write | at most 6 cycles | 6 | `tests/latency/run.sh`, RTL |
| slice utilisation | 63% | 63.38% in the final layout | r17, `make check-targets` |
| channels between slices | at most 12 um | 11.98 um | r34, `make check-targets` |
| SLVT share | at most 32% of cells | slice 9.9%, top 23.2% | r17, r34, `make check-targets` |
| die | strip of about 6:1 | 1,214.5 x 218.2 um; slice 251.6 x 138.2 um | r34, r17 |
| static IR drop, slice share | 0.6% | 0.51% (fed at the top's strap landings) | r17, sign-off |
| static IR drop, top | 1.8% | own check: VDD_SW 1.10%, VSS 1.02%, VDD 1.06%; sign-off command: VDD_SW 4.40% and VSS 4.04% at the slices' strap middles (open, `tool:`) | r34, `make ir-slices`, sign-off |
| static IR drop, both levels at 1.25 times the power | 3% | VDD_SW 2.02%, VSS 1.88%, VDD 1.22% | r17, r34, `make check-ir-sum` |
| scan shift through every chain | all chains | 8 chains of 8,158 to 8,233 cells at the top, 8 of 1,851 in the slice | r34, r17, `make scan-shift` |
| power-off simulation | no known flop or output becomes unknown; a frame after power-up is correct | passes | r34, `make power-off` |
| flat timing across the hierarchy | met | setup +13.7 ps (inside a slice; into the slices +33.5 ps), hold +13.4 ps | r34, `make flat-timing` |
| line and branch coverage | at least 90% | slice 100% / 99.4%; top 99.7% / 99.2% | r17 (`--release`), r34, sign-off |
| DRC | no class of error beyond a stock block's | clean at both levels | r17, r34, sign-off |
| sign-off at both levels | SIGNOFF PASS | slice PASS (whole and `--release`); top OPEN, 28 checks passed, IR open on its two `tool:` rows (`--release`: FAIL on those rows alone) | r17, r34 |

## Status

The slice is signed off: `signoff run signoff/fru_slice.toml --release` gave
SIGNOFF PASS (29 checks) on run r17 at commit 54a2895, and the whole run
SIGNOFF PASS in the release run, from a clean checkout whose flow reproduced
r17 byte for byte. Its whole run gave SIGNOFF PASS (29 checks) again at
commit 0ea31bf, with the `[[retimed]]` entries of the release and the
restructured bench (`runs/bench_build_ci.rst`).

The top is not signed off. Its layout, run r34, is run r31 with each SRAM
clock pin on a buffer of its own and `fab_tvalid` buffered again after the
clock tree. Its whole sign-off gave SIGNOFF OPEN: 28 checks passed, DRC,
slack, clocks and electrical among them, and the command's IR on VDD_SW and
VSS is open on two rows of `signoff/pending` whose reasons start with
`tool:`. The command takes each slice's current at the middle of its pin
straps; `make ir-slices`, which feeds it at the slices' supply pins, stands
in and passes (1.10% and 1.02% against 1.8%). Every own check passes on the
final layouts, and each was seen to fail on a spoiled input (the eqcheck of
the final netlists on spoiled copies, once and outside make, `tools/README.rst`).

The records are in `runs/`: the release run in `runs/release_1_0.rst`, the
bench's build time and CI after it in `runs/bench_build_ci.rst`, the
runs from the new grid to r33 in `runs/r28_r31_closure.rst`, earlier closure
runs in `runs/r23_r27_closure.rst`, and the RTL freeze in
`runs/rtl_freeze.rst`. `make handoff` gathered the views of r17 and r34.

## Build and test

| command | what it does |
|---|---|
| `make flow` | both levels from RTL to GDS in `build/`: synthesis, floorplan, placement, clock tree, routing, the top's ECO, fill |
| `make handoff` | the hand-off views of both levels from the final layouts and sign-off runs: GDS, LEF, Liberty at three corners, netlist, SPEF, the SDC of each mode and corner with port delays as numbers, UPF, bump and pin views, drop maps at 1.25 times the power, and a manifest; `make handoff-bad` shows each of its checks failing on a spoiled input |
| `make unit` | the unit tests |
| `make bench` | every run of the top-level testbench in two states; `bash tb/run.sh RUN SEED` runs one |
| `make bench-four-state` | the same runs in four states |
| `make latency` | the fabric-to-line-buffer write latency |
| `bash .ci/run` | CI: the steps listed as `CI_STEPS` in the `Makefile` side by side on `CI_THREADS` threads (every CPU by default), the flow through GDS at both levels included, each step's log in `build/ci/`, and a count of the steps passed |
| `make signoff` | both levels to GDS, the sign-off command on the slice and then the top, the project's own checks (each of which must also fail on a spoiled input), then the hand-off views |

A clean clone of commit 0ea31bf, run with `.ci/run` outside the stop's CI
with an empty environment and every CPU of the 15-thread machine, passed all
18 steps in 25 min 01 s, and one of commit 0667594 in 26 min 54 s, so the aim of 30 minutes is met there. The flow now
sets the time (the top's routing ends at 22:17, the early sign-off checks at
25:01); the sign-off command's function checks end at 24:48 for the top and
14:19 for the slice. On commit 7f98832 they ended at 44:19 and 37:05 (44 min
19 s in all): each time the command built the bench, its two largest compiled
functions, of 37,000 and 39,000 lines, took the C++ compiler ten minutes.
Commit a7bb7fa split them; every run's log stayed the same but for line numbers, in Verilator and in Poppy, and so did the function checks' figures (7,301 pixels per kcycle, coverage, the same mutant survivors). Stop 13's CI
failed after 20 minutes, in the top's routing and the sign-off runs, and the
disk held 4.8 GB free after it; `.ci/run` now prints the room left at its
start, and each failed job's last log line.

The runs of the testbench, the unit tests and the own checks are described in
the Verification section of the plan (`doc/plan.rst`).

## Tools

The project needs the sign-off command `signoff`, which is configured in
`signoff/`. The design counts as signed off only when that command prints
SIGNOFF PASS at every level and the own checks pass.

The synthesis, layout, simulation and equivalence tools are listed in
`tools/README.rst`, with their versions and the step that each one runs. The
rest is Verilator 5, OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`), OpenROAD for the layout pictures, and Python 3 with NumPy and
matplotlib for the bump view and the IR maps.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate, synchroniser and clamp wrappers), `slice/`, `top/` |
| `model/` | the frame-level reference model and its self-test |
| `tb/` | the self-checking top-level bench (one bench for both levels) |
| `tests/` | unit tests of the line-buffer arbiter, the slice back end and both halves of the top (`unit/`), and the write-latency bench (`latency/`) |
| `constraints/` | SDC of each level, one file per level with its modes |
| `flow/` | floorplan, power grid, scan, placement, clock-tree, routing and view scripts of each level, as hooks on OpenROAD-flow-scripts |
| `scripts/` | own checks: floorplan and target checks, flat timing (`checks/`), gate-level benches (`gatesim/`), IR maps and sum |
| `power/` | the UPF of both levels, the bump view and its generator |
| `signoff/` | sign-off configuration of each level, locked limits, open items |
| `doc/` | the plan, the interface specification, the integration notes, the design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

The documents are `doc/plan.rst` (the specification of the design, with its
floorplan and clocking), `doc/interface.rst` (ports, registers, beat formats
and the output pixel arithmetic), `doc/integration.rst` and
`doc/design_review.rst`.
