# Ankara-FRU

Ankara-FRU is the foveated render reconstruction unit of an eye-tracked headset
display processor. The GPU renders each 64x64 tile of a 4096x4096 eye at full,
half or quarter rate. The unit upsamples every tile to full rate with a
separable 4x4 polyphase filter, cross-fades towards a bilinear upsample of the
next coarser rate in bands around the gaze point, and sends raster lines of 8
pixels a clock to the display pipe. Four identical hardened slices
(`fru_slice`, one per column strip) sit on the switchable rail VDD_SW inside
the top (`fru_top`) on VDD, in ASAP7 at 1.35 GHz.

![fru_top routed, run r37](doc/images/fru_top.png)

## Release 1.0

Release 1.0 is commit 54a2895. The slice is signed off; the top is not. A
clean checkout rebuilt both levels (the slice as run r17 and the top as run
r34, byte for byte). The slice gave SIGNOFF PASS in its whole and its
`--release` run. The top's whole run gave SIGNOFF OPEN, with the command's IR
on VDD_SW and VSS open on two `tool:` rows for which an own check stands in,
and its `--release` run SIGNOFF FAIL on those two rows alone, since a release
allows nothing open (`runs/release_1_0.rst`).
After the release, commit c3eccc3 mends two faults of the RTL: the fall wait
could take a low of `rail_good` from before `rail_off_req` rose as the PMIC's
answer, and a core reset asserting near an edge could write a map word at
the wrong address. The top was laid out again for them (run r37, with a new
first step in its ECO), and CI now fails on routed slack and router markers
(`runs/r35_r37_mend.rst`). The slice's RTL, flow and layout are unchanged.

## Targets and results

Each figure names the run that made it. Layout runs are listed in
`runs/runs.csv`, and bench figures come from the RTL. Run r17 is the slice's
layout and run r37 the top's, and their sign-off and own-check figures come
from the whole runs and own checks on commit 0f0a986
(`runs/r35_r37_mend.rst`), whose RTL, flow and bench are this commit's.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 740.7 ps at SS, 5% OCV, extracted | setup +19.2 ps (SS), hold +2.9 ps (FF) | r17, sign-off |
| core clock, top | 740.7 ps at SS, 5% OCV, extracted | setup +9.4 ps (SS), hold +11.6 ps (FF), in every mode | r37, sign-off |
| clock slew at the registers (ASAP7) | at most 60 ps at TT | slice 45.5 ps; top 29.0 ps | r17, r37, sign-off |
| port registers about their clock's mean | within 5% of the period (37.0 ps) | slice 21.5 ps; top 13.7 ps | r17, r37, sign-off |
| throughput, peak workload | at least 6,214 pixels per 1000 cycles | 7,301 | bench `workload`, RTL |
| fabric port to farthest line-buffer write | at most 6 cycles | 6 | `tests/latency/run.sh`, RTL |
| slice utilisation | 63% | 63.38% in the final layout | r17, `make check-targets` |
| channels between slices | at most 12 um | 11.98 um | r37, `make check-targets` |
| SLVT share | at most 32% of cells | slice 9.9%, top 20.7% | r17, r37, `make check-targets` |
| die | strip of about 6:1 | 1,214.5 x 218.2 um; slice 251.6 x 138.2 um | r37, r17 |
| static IR drop, slice share | 0.6% | 0.51% (fed at the top's strap landings) | r17, sign-off |
| static IR drop, top | 1.8% | own check: VDD_SW 1.10%, VSS 1.03%, VDD 1.00%; sign-off command: VDD_SW 4.40% and VSS 4.03% at the slices' strap middles (open, `tool:`) | r37, `make ir-slices`, sign-off |
| static IR drop, both levels at 1.25 times the power | 3% | VDD_SW 2.02%, VSS 1.89%, VDD 1.10% | r17, r37, `make check-ir-sum` |
| scan shift through every chain | all chains | 8 chains of 8,159 to 8,238 cells at the top, 8 of 1,851 in the slice | r37, r17, `make scan-shift` |
| power-off simulation | no known flop or output becomes unknown; a frame after power-up is correct | passes | r37, `make power-off` |
| core reset across a map write | no map word changes but the access's own | 297 trials pass, and 297 with the reset order turned round | r37, `make reset-sweep`, `make reset-sweep-skewed` |
| flat timing across the hierarchy | met | setup +13.7 ps (inside a slice; into the slices +17.7 ps), hold +11.0 ps | r37, `make flat-timing` |
| line and branch coverage | at least 90% | slice 100% / 99.4%; top 99.7% / 99.2% | r17, r37, sign-off |
| DRC | no class of error beyond a stock block's | clean at both levels | r17, r37, sign-off |
| sign-off at both levels | SIGNOFF PASS | slice PASS (28 checks); top OPEN, 28 checks passed, IR open on its two `tool:` rows | r17, r37 |

## Status

The slice is signed off. Its whole run gave SIGNOFF PASS (28 checks) on run
r17 at commit 0f0a986, with the present bench, and its `--release` run gave
SIGNOFF PASS at release 1.0 (commit 54a2895). Its layout has not changed
since: the flow rebuilds r17 byte for byte.

The top is not signed off. Its layout, run r37, is the flow of release 1.0
on the mended RTL, with the ECO's new first step, which takes surplus hold
padding off the paths that miss setup. Its whole sign-off gave SIGNOFF
OPEN: 28 checks passed, DRC, slack, clocks and electrical among them, and
the command's IR on VDD_SW and VSS is open on two rows of
`signoff/pending` whose reasons start with `tool:`. The command takes each
slice's current at the middle of its pin straps; `make ir-slices`, which
feeds it at the slices' supply pins, stands in and passes (1.10% and 1.03%
against 1.8%). No `--release` run was made of r37, since the release bars
fail on those open rows. Every own check passes on the final layouts, and
each was seen to fail on a spoiled input (the eqcheck of the final netlists
on spoiled copies, once and outside make, `tools/README.rst`). The reset
sweep passes as laid out on the layout before the mend too; its skewed run,
which turns the reset tree's order round at two registers, is the one that
fails there.

The records are in `runs/`: the mend and its layouts in
`runs/r35_r37_mend.rst`, the raster-order measurement in
`runs/raster_throughput.rst`, the release run in `runs/release_1_0.rst`,
the bench's build time and CI after it in `runs/bench_build_ci.rst`, the
runs from the new grid to r33 in `runs/r28_r31_closure.rst`, earlier closure
runs in `runs/r23_r27_closure.rst`, and the RTL freeze in
`runs/rtl_freeze.rst`. `make handoff` gathered the views of r17 and r37.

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

A clean clone of commit 57afa8d, run with `.ci/run` outside the stop's CI
with an empty environment and every CPU of the 15-thread machine, passed all
21 steps in 17 min 45 s, and its flow rebuilt r17 and r37 byte for byte (final
DEF). The top's function checks set the time (17:45); the top's routing ended
at 8:37. `make check-routed` fails CI on negative routed slack or router
markers that `signoff/pending` does not list, and `make check-routed-bad`
shows it failing on 14 spoiled inputs. `.ci/run` prints the room left on the
build's disk at its start, and each failed job's last log line.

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
