Ankara-FRU integration notes
============================

``fru_top`` is a hard block of 1,214.46 x 218.24 um that sits between the
fabric and the display pipe. It holds four hardened slices (``u_slice_0`` to
``u_slice_3``, west to east) on the switchable rail VDD_SW, and everything else
on VDD. Coarse pixels come in on the north edge, raster lines leave on the
south edge, and the register port, clocks and rail control are on the west
end. These notes give what the chip team needs to place it, power it and
test it. The ports and registers are specified in the Ankara-FRU interface,
and the figures below come from the top's final layout, run r37, and the
slice's, run r17, unless a row says otherwise.

Outline
-------

The block is one rectangle with its origin at the south-west corner. Inside
it, the slices stand in one row between a band along each long edge, with the
west end holding the register port, sequencer, density maps and output
buffers.

================  ======================  ======================
region            x (um)                  y (um)
================  ======================  ======================
die               0 to 1,214.46           0 to 218.24
west end          0 to 170.02             0 to 218.24
south band        170.02 to 1,214.46      0 to 40.00
``u_slice_0``     170.02 to 421.60        40.00 to 178.24
``u_slice_1``     433.58 to 685.17        40.00 to 178.24
``u_slice_2``     697.15 to 948.74        40.00 to 178.24
``u_slice_3``     960.72 to 1,212.31      40.00 to 178.24
north band        170.02 to 1,214.46      178.24 to 218.24
================  ======================  ======================

Each slice is 251.59 x 138.24 um, placed unflipped, with channels of 11.98 um
between them. The west end also carries the six SRAMs of the top: the two
maps in one column at x = 30.02 um and the four output buffers in two
mirrored pairs from x = 62.74 um.

Pins
----

Every signal pin sits on the die edge as a 0.024 x 0.084 um shape, on M4 along
the west edge and on M5 along the north and south edges. The east edge has no
pins. The positions are the pin centres of run r37's final layout.

=====  =====  ==========================================  =====================
edge   layer  pins                                        span (um)
=====  =====  ==========================================  =====================
north  M5     ``fab_tdata[127:0]``                        x = 559.64 to 686.65
north  M5     ``fab_tvalid``, ``fab_tready``,             x = 687.66 to 694.67
              ``rst_core_n``, ``fab_tuser[3:0]``,
              ``fab_tlast``
north  M5     ``fab_tdata[255:128]``                      x = 695.68 to 822.68
south  M5     ``disp_data[119:0]``                        x = 145.50 to 264.54
south  M5     ``disp_valid``, ``disp_ready``,             x = 265.50 to 269.53
              ``disp_sof``, ``disp_eol``, ``disp_eye``
south  M5     ``disp_data[239:120]``                      x = 270.54 to 389.53
west   M4     ``scan_out[7:0]``                           y = 6.06 to 20.60
west   M4     ``rail_off_req``, ``rail_good``,            y = 22.72 to 28.96
              ``clk_core``, ``clk_reg``
west   M4     ``reg_rdata[31:0]``, ``reg_ack``            y = 31.02 to 97.64
west   M4     ``reg_wdata[31:0]``, ``reg_addr[9:0]``,     y = 99.76 to 191.39
              ``reg_we``, ``reg_req``, ``rst_reg_n``
west   M4     ``test_mode``, ``scan_en``,                 y = 193.45 to 212.22
              ``scan_in[7:0]``
=====  =====  ==========================================  =====================

Note that ``rst_core_n`` is on the north edge, in the middle of the fabric
port, and not with the other resets. It gates ``fab_tready`` within 440 ps,
and from the west edge that path did not fit. The chip's core reset must
therefore be routed to the middle of the north edge.

The supply pins are the block's M9 straps, which run north to south over the
whole height of the die (see Power).

Layers and keep-outs
--------------------

The block uses every metal layer over its whole outline, so the chip routes
nothing across it and reaches each pin from outside the edge on the pin's own
layer. The abstract view obstructs every layer that the block uses.

=====  =========  ===============================================================
layer  direction  use in the block
=====  =========  ===============================================================
M1-M3  V, H, V    cells and local wiring, slice and top
M4     H          top band signals, SRAM pins, west-edge pins
M5     V          band and channel signals, north and south pins, power straps
M6     H          band signals, power straps, the slices' own VDD_SW and VSS
M7     V          top signals (the only top layer over a slice), power straps
M8     H          power only
M9     V          power only, the supply pins and the bump landings
=====  =========  ===============================================================

In run r37 no signal wire was drawn on M8 or M9. Inside the block a few
regions are kept free, which the layout already honours and the chip team
needs only to know about: no top cell stands in the slice row, the channels
between slices hold no cells, and the first 10 um of the north band above the
slices are kept for the cells at the slice pins.

Power
-----

Rails
~~~~~

The block has two supplies at 0.7 V and a shared ground. VDD feeds the top,
which never turns off, so the register file, the maps and the output buffers
keep their contents. VDD_SW feeds the four slices and is switched by the PMIC
on ``rail_off_req``. There is no power switch and no level shifter on the die.

The top's grid meshes M7 to M9 over the whole die. M7 runs north to south
with all three nets. Over the bands and the west end, M8 and M9 carry VDD and
VSS; over each slice they carry VDD_SW and VSS alone, a 2 um strap of each
every 6 um on both layers. The slice rows' M8 straps continue across the
channels, so VDD_SW is one net on the die, and the M9 straps over the slices
are pins of VDD_SW and VSS, as the core grid's M9 straps are of VDD and VSS
(run r37, ``power/README.rst``).

Bumps
~~~~~

Bumps stand on a 50 um pitch in four rows and 24 columns, centred on the die,
with 25 um pads. Rows A to D run from south to north at y = 34.12, 84.12,
134.12 and 184.12 um, and column ``n`` is at x = 32.23 + 50 (n - 1) um. A01
is VDD, and supply and VSS alternate along every row and column. The two
middle rows lie over the slices and carry VDD_SW and VSS of the slice beneath.
The outer rows and the three west columns carry VDD and VSS. Column 09 lies
over the channel between ``u_slice_0`` and ``u_slice_1`` and is given to
``u_slice_1``.

============  =====  ========  ====  ======  ===  ===============================
group         rows   columns   VDD   VDD_SW  VSS  feeds
============  =====  ========  ====  ======  ===  ===============================
west end      A-D    01-03     6             6    the top's VDD mesh
south band    A      04-24     10            11   the top's VDD mesh
north band    D      04-24     11            10   the top's VDD mesh
u_slice_0     B, C   04-08           5       5    ``u_slice_0``
u_slice_1     B, C   09-14           6       6    ``u_slice_1``
u_slice_2     B, C   15-19           5       5    ``u_slice_2``
u_slice_3     B, C   20-24           5       5    ``u_slice_3``
all                            27    21      48
============  =====  ========  ====  ======  ===  ===============================

Each bump lands on the M9 straps of its net under its pad, about four of them. The bump view
(``bumps.csv`` and its picture, written by ``make bumps`` from the
floorplans) names each site, its net, position, layer and region, and its
sites are the sources of the block's IR analysis.

Drop and current
~~~~~~~~~~~~~~~~

The workload power is 488.4 mW in all (sign-off of run r37, typical corner),
of which each slice takes 96.7 mW (run r17), so VDD_SW carries about 553 mA
and VDD about 145 mA at that load. The static drop limit of 3% at 1.25 times
that power is shared out as 0.6% inside a slice and 1.8% in the top, and the
two add on VDD_SW and VSS.

=======  ==================  ===========  ==============================
rail     top (run r37)       slice (r17)  both levels at 1.25 x the power
=======  ==================  ===========  ==============================
VDD      0.88%                            1.10%
VDD_SW   1.10% (own check)   0.51%        2.02%
VSS      1.03% (own check)   0.49%        1.89%
=======  ==================  ===========  ==============================

The top's VDD_SW and VSS figures come from ``make ir-slices``, which feeds
each slice's current in at its supply pins. The sign-off command takes that
current at the middle of the slices' own straps and reads 4.40% and 4.04%
there, which counts the slice's straps a second time. The IR maps of both
levels are part of the hand-off.

Power sequence
--------------

The sequencer in the west end runs the rail with the PMIC through two
asynchronous signals. ``rail_off_req`` is a level from a register, 1 to ask
for VDD_SW off and 0 to ask for it on. ``rail_good`` tells the block that
VDD_SW is within range and passes a two-flop synchroniser in ``clk_core``.
After a core reset ``rail_off_req`` is 1 and the slices are clamped, held in
reset and unclocked.

The PMIC must:

- switch VDD_SW off and drop ``rail_good`` after every rise of
  ``rail_off_req``, however short, since the block powers up again only once
  it has seen ``rail_good`` low,
- once ``rail_good`` is low from 20 ns after ``rail_off_req`` rose, keep it
  low until ``rail_off_req`` falls, because the block takes the first such
  low as the rail's off (a glitch that aborts must therefore end within
  20 ns of the rise),
- switch VDD_SW on after ``rail_off_req`` falls, and raise ``rail_good`` only
  while VDD_SW is within range,
- keep VDD_SW within range for at least 8 ns after it drops ``rail_good`` on
  its own, because the synchroniser and the clamps take 3 ``clk_core`` cycles
  to close,
- keep VDD_SW on while ``test_mode`` is 1, which holds ``rail_off_req`` at 0.

The host drives the sequence through ``CTRL.fov_enable`` and watches
``STATUS.power_state``:

=========  =====================================  ================================
step       the host                               the block
=========  =====================================  ================================
power-up   sets ``fov_enable`` and waits for      waits for ``rail_good`` low,
           state 4 (on)                           drops ``rail_off_req``, waits for
                                                  ``rail_good``, starts the slices
                                                  in 27 cycles, replays their
                                                  configuration
frames     writes maps and settings, ``START``    admits frames only in state 4
           for each eye
power-     clears ``fov_enable``, waits for       finishes the frame in progress
down       state 0, reads ``FLAGS.aborted``       (state 5), clamps, resets and
                                                  stops the slices and raises
                                                  ``rail_off_req``
=========  =====================================  ================================

A power-up needs no register write beyond ``CTRL``. Settings, maps and
pending ``START`` arms survive the power cycle, and the block replays the
configuration into the slices. A drain that does not end within
``DRAIN`` cycles (65,536 after reset), or ``rail_good`` falling while the
slices are powered, aborts the frame in progress and sets ``FLAGS.aborted``.
The Ankara-FRU interface gives each state and what happens where requests
meet, in its Power and sequencing and its Meeting points sections.

Clamps and the slice_off mode
-----------------------------

Every slice output passes a plain ``AND2x2_ASAP7_75t_R`` in the top, 71 per
slice and 284 in all (``u_clamp_0`` to ``u_clamp_3``), because the library has
no isolation cell. The clamps hold the outputs at 0 while ``clamp_n`` is low,
and ``clamp_n`` comes from one register in the sequencer, buffered to every
gate within one ``clk_core`` period. The UPF describes them as isolation
located in the parent and mapped onto that AND cell, and ``make upf-check``
checks the layout against it (every slice output drives exactly one clamp,
and all clamps take their enable from one driver in one polarity).

The top is timed in three modes. In ``slice_off`` the clamp register is held
at its clamped value by case analysis, so the top's timing with the slices
off is timed at speed like ``func``.

Clocks
------

Both clocks enter on the west edge. In scan shift the tester drives both pins
at 100 MHz, and there is no clock multiplexer in the block.

============  ===================  ============================  ===========================
clock         frequency            source                        mean arrival at the port
                                                                 registers (SS, TT, FF)
============  ===================  ============================  ===========================
``clk_core``  1.35 GHz (740.7 ps)  the chip's core clock         645.0, 517.9, 442.0 ps
``clk_reg``   200 MHz (5 ns)       the host's register bus       279.3, 222.9, 189.4 ps
                                   clock, asynchronous
============  ===================  ============================  ===========================

The arrivals are from the sign-off of run r37. The top's tree is balanced to
the slice clock pins, so each slice's registers take their clock about 330 ps
(the slice's own tree, at SS) after the top's. Each slice takes ``clk_core``
through a clock gate in the top, which the sequencer opens at power-up and
``test_mode`` forces open. The uncertainty is 22 ps for setup and 8 ps for
hold on both clocks.

Resets
------

Both resets are active low and asynchronous at their pins. ``rst_core_n``
resets the ``clk_core`` logic at once and is released through a two-flop
synchroniser. The ``clk_reg`` logic and the core end of the register
handshake take their resets through two-flop synchronisers in both
directions. Each reset must stay low for at least 40 ns (8 ``clk_reg`` and
54 ``clk_core`` cycles), and both clocks must run during it, because
everything behind the synchronisers resets synchronously.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - reset
     - pin
     - clears
   * - ``rst_core_n``
     - north edge
     - The register file, the sequencer (slices clamped and off,
       ``rail_off_req`` 1), the frame in progress, the ``START`` arms, the
       input and output paths and the core end of the register handshake.
       The maps and the output buffers keep their contents.
   * - ``rst_reg_n``
     - west edge
     - The register port's front end and the core end of the handshake. No
       register, map or frame is touched.
   * - slice ``rst_n``
     - internal
     - Each slice, driven by the sequencer for 16 clocked cycles at every
       power-up.

``fab_tready`` is low at every ``clk_core`` edge that comes 440 ps or more
after ``rst_core_n`` falls, and ``reg_ack`` at every ``clk_reg`` edge that
comes 2.75 ns or more after either reset falls.

Port budgets
------------

Every port is timed from the mean clock arrival at the port registers of its
clock. The constraints pick a reference register whose clock pin arrives at
that mean, and set each port's delay against it, so the block's insertion
delay is not charged to the budget. The port registers must then stay within
5% of the period (37.0 ps) or 30 ps of the mean. In run r37 the 777
``clk_core`` port registers stayed within 13.7 ps of it at every corner and
the 78 ``clk_reg`` port registers within 16.5 ps. The Liberty views carry the block's
clock insertion, so the chip's own timing with them includes it.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 14 20

   * - ports
     - direction
     - clock
     - outside
     - inside
   * - ``fab_tvalid``, ``fab_tdata``, ``fab_tuser``, ``fab_tlast``
     - in
     - ``clk_core``
     - 300 ps
     - 418.7 ps
   * - ``fab_tready``
     - out
     - ``clk_core``
     - 300 ps
     - 418.7 ps
   * - ``disp_valid``, ``disp_data``, ``disp_sof``, ``disp_eol``,
       ``disp_eye``
     - out
     - ``clk_core``
     - 330 ps
     - 388.7 ps
   * - ``disp_ready``
     - in
     - ``clk_core``
     - 330 ps
     - 388.7 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - ``clk_reg``
     - 2.25 ns
     - 2.728 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``clk_reg``
     - 2.25 ns
     - 2.728 ns
   * - ``rst_core_n`` to ``fab_tready``
     - through
     - ``clk_core``
     - 300 ps
     - 440 ps
   * - ``scan_in``, ``scan_en``, ``scan_out`` in shift mode
     - both
     - both
     - 1 ns
     - 8.978 ns

"Inside" is the period less the outside budget and the setup uncertainty.
Every budget has a minimum of 0. Each input is driven by a
``BUFx2_ASAP7_75t_R`` and each output loaded with 5 fF. ``rst_core_n``,
``rst_reg_n`` and ``rail_good`` are asynchronous and held to one period of the
receiving clock up to their first flop, ``rail_off_req`` to one ``clk_core``
period from its register, and ``test_mode`` is static (case analysis in every
mode). ``scan_out[7]`` counts from ``clk_reg`` and the other scan ports from
``clk_core``. Outside shift the scan ports are held to the shift period.

Timing is checked at three corners, SS (0.63 V, 100 C) for setup, FF
(0.77 V, 0 C) for hold and TT (0.70 V, 25 C) for clock slew and power, with a
derate of 5% early and late on every cell and net and 10% on the SRAMs, and
with the one extraction of the final layout. In run r37 setup is met by
9.4 ps at SS and hold by 11.6 ps at FF in every mode.

Test mode and scan
------------------

With ``test_mode`` at 1 the clamps are open, the slice clocks run, the slice
resets are released, the reset synchronisers are bypassed and
``rail_off_req`` is held at 0, so VDD_SW must be on. ``scan_en`` at 1 shifts.
There are eight chains. Chain ``i`` enters at ``scan_in[i]``, passes chain ``i``
of each slice from west to east, then a segment of top flops, and leaves at
``scan_out[i]``. Each link between slices leaves through its clamp, which
``test_mode`` holds open. The first cell of every chain is clocked by
``u_slice_0``'s gated ``clk_core``, and chain 7 ends in the register port's
``clk_reg`` flops, so that the only link between the two trees runs from
``clk_core`` into ``clk_reg``, which is safe for hold.

=======  ==================  ==============  ===========  ============  =============
chain    cells (r37)         in each slice   top segment  last clock    at scan_out
=======  ==================  ==============  ===========  ============  =============
0 to 6   8,159               1,851           755          ``clk_core``  inverted
7        8,238               1,851           834          ``clk_reg``   as shifted in
=======  ==================  ==============  ===========  ============  =============

The counts and polarities are the chain trace of ``make scan-shift`` on run
r37's netlists, which found all 65,351 scan cells on a chain. The same target
shifts every chain of both final netlists at 100 MHz and checks that
``rail_off_req`` stays 0. The ``shift`` mode meets setup and hold at both
levels (at the top +6.45 ns at SS and +11.6 ps at FF in run r37).

Hand-off views
--------------

``make handoff`` gathers the views of both levels from their final layouts into
``build/handoff/fru_slice`` and ``build/handoff/fru_top``. Nothing there is
edited by hand or committed. ``build/handoff/manifest.csv`` lists every file
with its size, SHA-256, origin, the run that made it and the commit (and
whether the tree had changes). The target fails when a file is missing, when
a copy differs from its origin, when a file or its origin is older than its
level's final database, when the sign-off run whose drop maps are handed off
read another DEF than the final one, and when a map's worst drop is not that
run's figure times 1.25. ``make handoff-bad`` spoils one input of each check
and passes only if every check fails.

In the table, LEVEL is ``fru_slice`` or ``fru_top``, MODE is ``func`` or
``shift`` for the slice and ``func``, ``slice_off`` or ``shift`` for the top,
and CORNER is ``slow`` (SS), ``typical`` (TT) or ``fast`` (FF).

===============================  ============================================  =======  ============================================
file                             what                                          corner   made by
===============================  ============================================  =======  ============================================
``LEVEL.gds``                    layout; the top's holds the four slices       --       the flow's final stage
``LEVEL.lef``                    abstract: outline, pins, obstructions         --       ``flow/write_views.tcl``
``LEVEL_CORNER.lib``             timing model, without port drivers            each     ``flow/write_views.tcl``, a session a corner
``LEVEL.v``                      final netlist                                 --       the flow's final stage
``LEVEL.spef``                   extraction                                    all      the flow's final stage
``LEVEL_MODE_CORNER.sdc``        constraints of one mode, port delays as       each     ``scripts/handoff/write_sdc.tcl``
                                 plain numbers
``LEVEL.upf``                    power intent (the top's holds both domains)   --       copy of ``power/LEVEL.upf``
``LEVEL_pins.csv``, ``.png``     every signal and supply pin with direction,   --       ``scripts/handoff/pin_view.py``
                                 layer, edge and position
``LEVEL_ir_NET.csv``, ``.png``   static drop at 1.25 times the workload power  typical  ``scripts/ir_map.py`` on sign-off's voltages
``bumps.csv``, ``.png`` (top)    bump view                                     --       ``power/bumps.py`` on the final DEFs
``fru_top_func_slow_check.txt``  the top's func SDC read alone into OpenSTA,   slow     ``scripts/handoff/check_sdc.py``
                                 against its constraints
``manifest.csv``                 every file with its digest, origin and run    --       ``scripts/handoff/manifest.py``
===============================  ============================================  =======  ============================================

ASAP7 has one RC rule set, so each level has one extraction, which serves
all three corners. The maps cover VDD and VSS of the slice (its VDD is VDD_SW
at the top) and VDD_SW, VDD and VSS of the top.

Each SDC reads alone in any timer: the mode is fixed, nothing is sourced, and
the clocks are propagated. Sign-off times the ports against the clock's mean
arrival at the level's registers, by a reference register. The hand-off SDC
writes each delay as a number from the clock edge at the clock port: the
budget plus (inputs) or minus (outputs) that register's late arrival for
``-max`` and its early arrival for ``-min``, at the file's own corner. Its
head names the register and both arrivals. A ``set_max_delay`` that reaches
an output is repeated for that output, less the late arrival, because the
bound takes the output's delay as written. For example, in run r30's ``func``
file at the slow corner the top's reference register for ``clk_core`` arrives
at 591.0 ps early and 672.4 ps late, so ``fab_tdata`` gets 972.4 ps for
``-max`` (300 ps plus 672.4 ps) and 591.0 ps for ``-min``, and ``disp_data``
gets -342.4 ps for ``-max`` (330 ps less 672.4 ps).

The top's VDD_SW and VSS maps are the sign-off command's reading, with each
slice's current at the middle of its M6 pin straps (Power intent and bumps,
IR drop). The top's drop with each slice's current at its supply pins comes
from ``make ir-slices``.

What was not checked
--------------------

The top is not signed off. Run r37's whole sign-off ended SIGNOFF OPEN: 28
checks passed, DRC, slack, clocks, electrical, LVS, power and the function
checks among them, and the command's own drop on VDD_SW and VSS, for which
the own check above stands in, is open on its ``tool:`` rows. Flat timing across both levels meets setup
(+13.7 ps at SS) and hold (+11.0 ps at FF). The slice passed its whole
sign-off on run r17 again with the present bench.

The SRAMs have only a typical Liberty view, which sign-off derates by 10% at
every corner. Every path through an SRAM in the slow and fast views, and the
SRAMs' share of the workload power, therefore rests on a typical model and is
an estimate. The IR analysis takes the SRAM array power from the
specification (3.5 mW per 256x128, 2 mW per 256x64 and 6 mW per 256x256),
which is an estimate as well.

Only static drop was analysed.

ASAP7 has no antenna rules, so the antenna check had nothing to judge at
either level. No capture mode is timed with ``test_mode`` at 1, and no test
patterns were made. The PMIC was simulated only as a delay between
``rail_off_req`` and ``rail_good`` (60 to 600 ns in the testbench). The
power-off simulation of the final netlists switches VDD_SW off at once, 8 ns
after ``rail_good`` falls, and models no ramp of the rail.
