r06 to r08: the slice through clock tree, routing and GDS, and its first whole sign-off
=====================================================================================

Run r06 took the placed slice of r05 through the clock tree, routing, fill and
GDS, wrote its views one corner a session from the routed database and its
extraction, and ran ``signoff run signoff/fru_slice.toml`` whole (108 minutes
on 6 cores). Setup, hold, clocks, electrical, LVS, DRC, coverage, mutants and
the gate-level runs passed. Six checks failed, and runs r07 and r08 fixed
them on the slice alone, re-running only the checks that had failed.

The tree builder made a 7-level tree of LVT buffers for 14,808 flops, and the
nine SRAM clock pins were set aside before it and joined to the nearest leaf
after it, so that they share the registers' tree:

(The layout tool's lines for this are in tools/log_excerpts.rst, r06.)

What failed in r06 and what changed:

* ``structure`` and ``equiv``. The tie cell on the unused SRAM write bits kept
  the net name ``scan_out[0]`` after the scan stitching freed the port, so the
  DEF showed two drivers on the port, and 60 SRAM inputs differed. The stitch
  now renames such a net. Nine inputs are unread by design (``in_rate``, bits
  31:30 of beat words 5 to 7) and ``test_mode``, which the slice does not use;
  they are listed under ``[[allow]]`` with their reasons.
* ``rtl``. 95 registers differed: the sign-off's register matching counts the
  bits of an unpacked array of ``logic [12:4]`` from 0, so ``row_base`` bits
  were paired with the wrong partners. ``row_base`` is now ``logic [8:0]``.
* ``routing``. One M4 spacing marker at the lowest pin of a stacked SRAM, 48 nm
  above the SRAM below. Stacked banks now keep a 1.08 um gap, and a hook runs
  the router's own pass on leftover markers.
* ``ir``. 0.71% on both nets against the slice's 0.6%, at clock buffers, with
  the worst points between the M5 straps. The M5 straps now stand every 2.7 um
  instead of 5.4 um. The sources are where the top's M7 straps land on the
  slice's M6 straps (see power/README.rst).
* ``record``. The run had not been asked to record its figures.

Utilisation grew from 63.0% at the floorplan to 65.6% in the final layout
(clock tree, 1,741 hold buffers and setup repair). The floorplan now aims at
60.5% so that the final layout comes out at the specification's 63%.

=====================  ================  ================
figure                 r06               r08
=====================  ================  ================
core (um)              239.49 x 136.08   249.43 x 136.08
setup, func, SS (ps)   +18.4             +20.2
hold, func, FF (ps)    +6.8              --
router markers         1                 0
IR drop VDD / VSS      0.71% / 0.71%     passes 0.6%
rtl, equiv             fail              pass
structure              fail              pass
power (mW)             97.0              --
=====================  ================  ================

Not re-run after r06: the whole run on the r08 layout. r08 ran
``placement, structure, equiv, rtl, routing, ir`` and then the timing group
(``slack, clocks, electrical, corners, parasitics, sdc, constrained,
exceptions, crossings``) with ``--record``; drc, lvs, power, bench, mutants
and the gate-level runs stand from r06, on the earlier layout.
