# Ankara-FRU

Ankara-FRU is the foveated render reconstruction unit of an eye-tracked headset
display processor. The GPU renders each 64x64 tile of a 4096x4096 eye at full,
half or quarter rate; the unit upsamples every tile to full rate with a
separable 4x4 polyphase filter, cross-fades towards a bilinear upsample of the
next coarser rate in bands around the gaze point, and sends raster lines of 8
pixels a clock to the display pipe. Four identical hardened slices
(`fru_slice`, one per column strip) sit on the switchable rail VDD_SW inside
the top (`fru_top`) on VDD, in ASAP7 at 1.35 GHz.

![fru_top routed, run r26](doc/images/fru_top.png)

## Status

**The slice is signed off; the top is not.** `signoff run signoff/fru_slice.toml`
passed whole on the slice's final layout, run r17 (SIGNOFF PASS, all 28 checks,
every mode and corner), again on the committed RTL and bench after the top's
RTL change. The top's final layout is run r26, on RTL changed after the freeze for
two reasons from the layout reports (`runs/rtl_freeze.rst`). It has run whole,
and what it misses stands in `signoff/pending` with its figure: setup at the
slow corner (-28.0 ps, `fab_tvalid` into the fabric input entries' clock gates
and `disp_ready` into the display queue's head), one register clock pin's slew
(62.95 ps of 60 at TT), the IR drop on VDD_SW and VSS as the sign-off command
reads it, at the middle of each slice's pin straps (listed as a limit of the
command; the own check with each slice's current at its supply pins stands in
and passes, see below), and 144 DRC markers of M9's 2 um maximum width on the
7 um straps that were widened for that drop. Its verdict was SIGNOFF FAIL on
DRC and on the levels check, which passed on its own once the slice had run
whole again. The records are `runs/r23_r27_closure.rst`,
`runs/r17_r22_closure.rst` and `runs/rtl_freeze.rst`.

### RTL freeze

The RTL of both levels was frozen at commit **301d1ed** (2026-12-26). The outline
that 63% slice utilisation gives, derived from the measured cell area in
`doc/plan.rst` (Slice outline, Die): slice die 251.59 x 138.24 um (34,779 um2),
core 249.43 x 136.08 um, channels between slices 11.98 um, top die 1,214.5 x
218.2 um. An RTL change since needs a reason from a sign-off report, a review
finding or a failing test, and its run record names it. Commit 34a9df0 changed
the top's display queue and slice clock enables for the reasons that
`runs/rtl_freeze.rst` lists; the slice's RTL is unchanged.

| target | specification | measured | run |
|---|---|---|---|
| core clock, slice | 740.7 ps at SS, 5% OCV, extracted | setup +19.2 ps (SS), hold +2.9 ps (FF) | r17, sign-off |
| core clock, top | 740.7 ps at SS, 5% OCV, extracted | setup -28.0 ps (SS, 128 endpoints, `fab_tvalid` and `disp_ready`), hold met | r26, sign-off |
| clock slew at the registers (ASAP7) | at most 60 ps at TT | slice 45.5 ps; top 62.95 ps at one pin of 6,115 (open) | r17, r26, sign-off |
| port registers about their clock's mean | within 5% of the period (37.0 ps) | slice 21.5 ps; top passes | r17, r26, sign-off |
| throughput, peak workload | at least 6,214 pixels per 1000 cycles | 7,301 | bench `workload`, RTL |
| fabric port to farthest line-buffer write | at most 6 cycles | 6 | `tests/latency/run.sh`, RTL |
| slice utilisation | 63% | 63.38% in the final layout | r17, `make check-targets` |
| channels between slices | at most 12 um | 11.98 um | r26, `make check-targets` |
| SLVT share | at most 32% of cells | slice 9.9%, top 28.1% | r17, r26, `make check-targets` |
| die | strip of about 6:1 | 1,214.5 x 218.2 um; slice 251.6 x 138.2 um | r26 |
| static IR drop, slice share | 0.6% | 0.51% (fed at the top's strap landings) | r17, sign-off |
| static IR drop, top | 1.8% | own check: VDD_SW 1.69%, VSS 1.40%, VDD 1.27%; sign-off command: VDD 1.12% passes, VDD_SW 4.86% and VSS 4.36% at the slices' strap middles (open, `tool:`) | r26, `make ir-slices`, sign-off |
| static IR drop, both levels at 1.25 times the power | 3% | VDD_SW 2.76%, VSS 2.32%, VDD 1.40% | r17, r26, `make check-ir-sum` |
| scan shift through every chain | all chains | 8 chains of 8,158 to 8,233 cells at the top, 8 of 1,851 in the slice | r26, r17, `make scan-shift` |
| power-off simulation | no known flop or output becomes unknown; a frame after power-up is correct | passes | r26, `make power-off` |
| flat timing across the hierarchy | met | setup -23.8 ps (the top's own `fab_tvalid` and `disp_ready` paths), hold +1.5 ps | r26, `make flat-timing` |
| line and branch coverage | at least 90% | slice 100% / 99.4%; top 99.7% / 99.2% | r17, r26, sign-off `coverage` |
| DRC | no class of error beyond a stock block's | slice clean; top 144 markers of M9.W.5 (M9 at most 2 um) | r17, r26, sign-off |
| sign-off at both levels | SIGNOFF PASS | slice PASS (r17 layout, run again on the final RTL); top FAIL (DRC) with the rest open, see `signoff/pending` | r17, r26 |

The sign-off command's `ir` check takes each slice's current at the middle of
each of its M6 pin straps, so its VDD_SW and VSS figures at the top are mostly
the drop along the slice's own straps, which the slice's run counts from the
landings. `make ir-slices` solves the top's grid with the same bumps,
resistances and powers and each slice's current entering at its supply pins;
it stands in for those two figures, and `make check-ir-sum` adds its figures
to the slice's (`power/README.rst`, IR drop). That check showed that run r22's
grid missed on its own (VDD_SW 4.58%), and the top's M8 and M9 straps were
widened for run r26; its 7 um M9 straps break the deck's 2 um width limit, so
the grid is to change again.

## Layout of the repository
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
OpenROAD for pictures, and Python 3 with NumPy and matplotlib for the bump
view and the IR maps. Flat timing and the top's own IR check run in the
layout tool.

## Test

    bash .ci/run

runs the steps of `make ci` one by one and counts them: the unit tests, the
reference model's self-test, the write-latency check, the bench in four
states, the sign-off command's lock, design, bench, coverage and mutant checks
at both levels, the flow at full size through the clock tree, detailed routing,
the top's ECO on its routed database, fill and GDS at both levels (`make flow`), equivalence of each placed netlist with
its RTL, placed slack against `signoff/pending`, the floorplan checks and the
target checks on the final layouts (each with its failure on a spoiled
input), the scan shift through every chain of both final netlists (and its
failure on a broken link), and `signoff run --early` on each placed level.

`make signoff` builds both levels to GDS, gathers the hand-off views
(`make handoff`), runs the sign-off command whole on the slice and then on
the top with `--record`, and then the project's own checks: the write
latency, the scan shift, the power-off simulation, flat timing across the
hierarchy, the utilisation, channel and SLVT targets, the UPF against the
layout, the IR maps, the top's drop with each slice's current at its supply
pins (`make ir-slices`) and the IR sum of both levels. Each own check also runs
on a spoiled input, where it must fail.
