r01: first synthesis at full size
=================================

Both levels were synthesised at the slow corner (SS, 0.63 V, 100 C) with LVT,
RVT and SLVT allowed, registers kept as written, instantiated clock gates kept
and more inferred, and the slice as a black box at the top.

=========  ======  =========  ===========  =======================================
level      cells   registers  area (um2)   timing by the synthesis estimate
=========  ======  =========  ===========  =======================================
fru_slice  55,891  14,357     19,547       met with 1 ps to spare at 740.7 ps
fru_top    19,079  5,826      15,413       met with 4 ps to spare at 740.7 ps
=========  ======  =========  ===========  =======================================

The slice came out at 93% of the 60,000-cell estimate with ``LANES`` at 2, the
plan's value. One lane would cap the unit at 4 pixels a clock, below the 6.214
that two 4096 x 4096 eyes in 4 ms need, so ``LANES`` stays at 2. Four slices
and the top come to about 243,000 cells before scan, clock tree and repair.

The synthesis tool has no bound on one threshold's share. Pricing each cell's
SLVT twin at 30% more area kept SLVT at 1.5% of the slice's cells, where the
default price gave 8.7% and missed the clock by 70 ps. Repair in layout may use
the rest of the 32% cap.

Not checked here: equivalence of the netlists with the RTL, and the slices'
cells together with the top's in one count.
