# Ankara-FRU

Ankara-FRU is the foveated render reconstruction unit of an eye-tracked headset
display processor. The GPU renders each 64x64 tile of a 4096x4096 eye at full,
half or quarter rate; the unit upsamples every tile to full rate with a
separable 4x4 polyphase filter, cross-fades towards a bilinear upsample of the
next coarser rate in bands around the gaze point, and sends raster lines of 8
pixels a clock to the display pipe. Four identical hardened slices
(`fru_slice`, one per column strip) sit on the switchable rail VDD_SW inside
the top (`fru_top`) on VDD, in ASAP7 at 1.35 GHz.

![fru_top placed](doc/images/fru_top.png)

## Status

The design is **not signed off**. This is the trial netlist: the RTL, the
reference model and the bench are complete at full size, and both levels are
synthesised and placed on their designed floorplans. Clock trees, routing,
GDS and the whole sign-off run come next. Every miss stands in
`signoff/pending` with its figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at placement | 740.7 ps at SS, 0.63 V, 100 C | slice met (+13.7 ps worst path); top -1.2 ps on one return hop into an output buffer (open), ideal clocks | r04, r05 |
| hold at placement | no violation | slice met; top -7.6 ps at the fast corner, ideal clocks (open) | r05 |
| throughput, peak workload | at least 6,214 pixels per 1000 cycles | 7,308 | bench `workload`, RTL |
| fabric port to farthest line-buffer write | at most 6 cycles | 6 (slices 0 and 3, ordinary and start-of-frame beats) | `tests/latency/run.sh`, RTL |
| slice cells | about 60,000 | 53,157 synthesised, 57,954 placed | r04 |
| top cells (without slices) | about 30,000 | 19,179 synthesised, 26,915 placed | r04 |
| SLVT share at each level | at most 32% of cells | 9.8% slice, 13.0% top | r04 |
| slice utilisation | 63% | 63.0% at the floorplan (core 239.49 x 136.08 um) | r04 |
| channels between slices | at most 12 um | 11.96 um | r04 |
| die | strip of about 6:1 | 1174.7 x 188.2 um | r04 |
| static IR drop, both rails | 3% at 1.25x workload power | not yet run | -- |
| sign-off at both levels | SIGNOFF PASS | not yet run whole; CI runs lock, design, bench, mutants and the early checks | -- |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate, synchroniser and clamp wrappers), `slice/`, `top/` |
| `model/` | the frame-level reference model and its self-test |
| `tb/` | the self-checking top-level bench (one bench for both levels) |
| `tests/unit/` | unit tests of the line-buffer arbiter, the slice back end and both halves of the top |
| `constraints/` | SDC of each level, one file per level with its modes |
| `flow/` | floorplan, power grid, scan and placement scripts of each level, as hooks on OpenROAD-flow-scripts |
| `scripts/` | own checks (floorplan targets) |
| `signoff/` | sign-off configuration of each level, locked limits, open items |
| `doc/` | the plan, the interface specification, the design review |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

The documents are `doc/plan.rst` (the specification of the design, with its
floorplan and clocking), `doc/interface.rst` (ports, registers, beat formats
and the output pixel arithmetic) and `doc/design_review.rst`. Which tool runs
each step, and its version, is in `tools/README.rst`.

## Tools

The project needs the machine's sign-off command `signoff`, the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`,
Verilator 5, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), and
OpenROAD for pictures.

## Test

    bash .ci/run

runs the steps of `make ci` one by one and counts them: the unit tests, the
reference model's self-test, the bench in four states, the sign-off command's
lock, design, bench and mutant checks at both levels, the flow at full size
through placement at both levels, equivalence of each placed netlist with its
RTL, placed slack against `signoff/pending`, the floorplan checks (and their
failure on a spoiled floorplan), and `signoff run --early` on each placed
level.
