# Ankara-FRU

Ankara-FRU is the foveated render reconstruction unit of an eye-tracked headset
display processor. The GPU renders each 64x64 tile of a 4096x4096 eye at full,
half or quarter rate; the unit upsamples every tile to full rate with a
separable 4x4 polyphase filter, cross-fades towards a bilinear upsample of the
next coarser rate in bands around the gaze point, and sends raster lines of 8
pixels a clock to the display pipe. Four identical hardened slices
(`fru_slice`, one per column strip) sit on the switchable rail VDD_SW inside
the top (`fru_top`) on VDD, in ASAP7 at 1.35 GHz.

![fru_top routed, run r15](doc/images/fru_top.png)

## Status

The design is **not signed off**. Both levels reach GDS through the clock tree,
detailed routing and fill, and the sign-off command has run whole at each
level (the slice in run r06, the top in run r11); the misses that those runs
found were fixed in the flow and re-checked on the later layouts by partial
runs (r08 for the slice, r15 for the top). What is still missed stands in
`signoff/pending` with its figure. The largest open items are the top's clock
tree, whose skew leaves the top 123 ps short of the 740.7 ps clock at the slow
corner, and the top's IR drop in the west end (see `runs/r09_top_routed.rst`).

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 740.7 ps at SS, 5% OCV, extracted | setup +20.2 ps (SS), hold +0.9 ps (FF) | r08, sign-off |
| core clock, top | 740.7 ps at SS, 5% OCV, extracted | setup -123 ps (SS, 974 endpoints), hold -0.7 ps (FF, one endpoint) | r15, sign-off |
| clock slew at the registers (ASAP7) | at most 60 ps at TT | slice 75.9 ps on 51 of 14,808 pins (open) | r08 |
| throughput, peak workload | at least 6,214 pixels per 1000 cycles | 7,301 | bench `workload`, RTL |
| fabric port to farthest line-buffer write | at most 6 cycles | 6 | `tests/latency/run.sh`, RTL |
| slice utilisation | 63% | 63.4% in the final layout | r08, `make check-targets` |
| channels between slices | at most 12 um | 11.98 um | r15, `make check-targets` |
| SLVT share | at most 32% of cells | slice 9.4%, top 28.6% | r08, r15, `make check-targets` |
| die | strip of about 6:1 | 1,214.5 x 218.2 um; slice 251.6 x 138.2 um | r15 |
| static IR drop, top | 1.8% | VDD 3.08%, VSS 2.43%, VDD_SW passes (open) | r11 |
| static IR drop, slice share | 0.6% | passes (sign-off `ir`, fed at the top's strap landings) | r08 |
| scan shift through every chain | all chains | 8 chains of 8,157 cells pass at the top (r15), 8 of 1,851 in the slice | `make scan-shift` |
| power-off simulation | no known flop or output becomes unknown; a frame after power-up is correct | passes on the final top netlists of r11 and r15 | `make power-off` |
| line and branch coverage | at least 90% | slice 100% / 99.4%, top 99.7% / 99.2% | sign-off `coverage` |
| sign-off at both levels | SIGNOFF PASS | open, see `signoff/pending` | r06, r08, r11 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate, synchroniser and clamp wrappers), `slice/`, `top/` |
| `model/` | the frame-level reference model and its self-test |
| `tb/` | the self-checking top-level bench (one bench for both levels) |
| `tests/unit/` | unit tests of the line-buffer arbiter, the slice back end and both halves of the top |
| `constraints/` | SDC of each level, one file per level with its modes |
| `flow/` | floorplan, power grid, scan, placement, clock-tree, routing and view scripts of each level, as hooks on OpenROAD-flow-scripts |
| `scripts/` | own checks: floorplan and target checks, flat timing (`checks/`), gate-level benches (`gatesim/`), IR maps and sum |
| `power/` | the UPF of both levels, the bump view and its generator |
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
Verilator 5, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
OpenROAD for pictures, OpenSTA (`sta`) for flat timing, and Python 3 with
NumPy and matplotlib for the bump view and the IR maps.

## Test

    bash .ci/run

runs the steps of `make ci` one by one and counts them: the unit tests, the
reference model's self-test, the write-latency check, the bench in four
states, the sign-off command's lock, design, bench and mutant checks at both
levels, the flow at full size through the clock tree, detailed routing, fill
and GDS at both levels (`make flow`), equivalence of each placed netlist with
its RTL, placed slack against `signoff/pending`, the floorplan checks and the
target checks on the final layouts (each with its failure on a spoiled
input), the scan shift through every chain of both final netlists (and its
failure on a broken link), and `signoff run --early` on each placed level.

`make signoff` builds both levels to GDS, gathers the hand-off views
(`make handoff`), runs the sign-off command whole on the slice and then on
the top with `--record`, and then the project's own checks: the write
latency, the scan shift, the power-off simulation, flat timing across the
hierarchy, the utilisation, channel and SLVT targets, the UPF against the
layout, the IR maps and the IR sum of both levels. Each own check also runs
on a spoiled input, where it must fail.
