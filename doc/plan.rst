Ankara-FRU plan
===============

Ankara-FRU rebuilds full-resolution eye images from a foveated render. The
GPU renders each 64 x 64 tile of a 4096 x 4096 eye at full, half or quarter
rate, and the unit upsamples every tile back to full rate with a separable
4 x 4 polyphase filter. Near tile edges that are flagged as bands it
cross-fades towards a bilinear upsample of the next coarser rate, so that rate
steps do not show. Both eyes share the unit, one eye frame after the other,
and the output leaves as raster lines of 8 pixels a clock.

The design has two levels. ``fru_slice`` is a hardened block, placed four
times (``u_slice_0`` to ``u_slice_3``, west to east) on the switchable rail
VDD_SW, and each slice handles one column strip of 1024 output pixels.
``fru_top`` holds the four slices and everything else, on VDD, so the maps and
settings survive while the slices are off. The ports, registers, input order
and pixel arithmetic are specified in the Ankara-FRU interface. This plan
explains how the design meets it, and derives its sizes and margins.

The sizing parameter is ``LANES`` in ``fru_pkg``, the number of output pixels a
slice makes each clock. It is planned at 2 and may go to 1 only if the slice
does not fit the sign-off machine. The top never overrides it.

Data flow
---------

A beat enters at the fabric port in the middle of the north edge. The top
routes it along the north band to the slice of its strip, which writes it into
its line buffers. The slice filters its rows and returns ``LANES`` pixels a
clock on its south edge. The south band carries the four returns west to the
output buffers in the west end, and the display port reads them out as raster
lines on the south edge.

Units of the top:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - what it does
   * - ``fru_fabric_rx``
     - Port registers, per-strip beat counts checked against the map, halo
       marking, and one credit counter per slice.
   * - ``fru_dist``
     - The 256-bit distribution along the north band. The port buffer
       steers straight into one transport register on each side, and no ready
       runs backwards (credits stand in for it).
   * - ``fru_map``
     - The two density maps (one ``fakeram_256x64`` each), written from the
       register port and read one tile row ahead.
   * - ``fru_band``
     - Gaze latch, ring index per tile, band and join flags, and the tile-row
       descriptors for the slices.
   * - ``fru_regs``
     - Register port in ``clk_reg``, the handshake crossing into
       ``clk_core``, and the register file in ``clk_core``.
   * - ``fru_seq``
     - Rail sequencer, driving the clamps, slice resets, slice clock
       enables, configuration replay and ``rail_off_req``, with the
       ``rail_good`` synchroniser.
   * - ``fru_clamp``
     - One AND gate per slice output bit, clamping it to 0, placed at the
       slice pin.
   * - ``fru_merge``
     - Top flops after the clamps, the return pipeline along the south band,
       gathering into 240-bit words, and the line grants.
   * - ``fru_outbuf``
     - Four ``fakeram7_256x256`` output buffers, used as two line slots of two
       buffers each.
   * - ``fru_disp_tx``
     - Raster read-out, output registers and skid buffer for ``disp_*``.

Units of the slice:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - unit
     - what it does
   * - ``fru_slice_in``
     - Input register and 8-beat FIFO at the north edge, credit return, beat
       decode and the halo store.
   * - ``fru_lb_arb``
     - Line-buffer arbiter. Bank rotation per tile column, scheduling of
       writes, decimator reads and tap reads, bank conflicts and stalls.
   * - ``fru_lb``
     - Six own-rate banks (``fakeram_256x128``), three coarser banks
       (``fakeram_256x64``), the 6:1 tap selects and the tap registers.
   * - ``fru_decim``
     - 2 x 2 average of own-rate rows into the coarser banks.
   * - ``fru_vfilt``, ``fru_hfilt``
     - Vertical then horizontal 4-tap polyphase filter, per lane and colour.
   * - ``fru_bilin``
     - Bilinear upsample of the coarser rows.
   * - ``fru_fade``
     - Cross-fade of the two by the band weight, rounding and clipping.
   * - ``fru_slice_ctl``
     - Output position, tile, phase and band weight sequencing, descriptor
       and configuration slots.
   * - ``fru_slice_out``
     - Output registers at the south edge.

Every memory sits behind a wrapper (``fru_sram_256x128``, ``fru_sram_256x64``
and ``fru_sram_256x256``), and so do the clock gates, synchronisers and clamps.
The memories have only a typical Liberty view (clock to output 218 ps), so
sign-off derates them by 10% and every figure here uses 240 ps.

Input and distribution
~~~~~~~~~~~~~~~~~~~~~~

The fabric port takes beats into a two-entry buffer at the pins, and
``fab_tready`` comes from a register that says whether an entry will be free
at the next edge. It can't depend on the beat being presented, because the
300 ps budgets on both sides of the fabric would leave
740.7 - 300 - 300 - 22 = 118.7 ps for a path from ``fab_tuser`` to
``fab_tready``. So the port can't look at a beat's strip before it accepts
it, and it can't refuse a start-of-frame beat by its flag alone (Ankara-FRU
design review, P5).

Between frames the port therefore keeps taking beats while it has room. A
start-of-frame beat that comes before its frame can start (eye not armed,
slices not on, or the frame's configuration and first descriptors still
going out) waits at the head of the buffer. The next beat takes the second
entry, and ``fab_tready`` then stays low until the frame is admitted. A beat
without the start-of-frame flag that comes while no frame's input is in
progress is accepted and discarded (``FLAGS.stray_beat``). That is how the
rest of a frame cut off by an abort or a core reset leaves the fabric before
the next start of frame.

A beat at the head of the buffer moves on when its slice has a credit. The top
counts each strip's beats of every input row from the map, so it knows which
beat is the first or last of a strip's coarse row. Such a beat also goes to
the neighbouring slice as a halo beat in the same cycle, and then needs a
credit at both slices. The count also tells the top when an input row has
ended, including rows that carry no beats.

The distribution is one 256-bit word broadcast along the north band, with a
valid, kind, tile column, rate and last flag for each slice. The port buffer
sits at the middle of the slice row and drives a west transport register
(for slices 0 and 1) and an east one (for slices 2 and 3), each about 245 um
away. Descriptor and configuration beats take a bus cycle of their own. There
are four descriptor beats per tile row, so they cost about one cycle in 8,000
at full rate.

Credits and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~

A slice writes one 128-bit line-buffer word a clock, four coarse pixels, so it
drains at most one beat every two clocks. Its input FIFO holds 8 beats and the
top starts each credit counter at 8. A credit goes around this loop, counted
in the same edges as the write latency below:

====  =============================================================
edge  step
====  =============================================================
1     beat at the head of the port buffer, credit checked
2     beat in the transport register, counter decremented
3     slice input register
4     beat leaves the input buffer, ``in_credit`` register set
5     clamp flop at the slice's north edge
6     return register at the fabric receiver
7     counter incremented
8     the next beat can take the credit
====  =============================================================

So a credit comes back about 7 cycles after it was checked. The 8 credits let
a run of up to 8 beats go to one strip at one beat a clock. After such a run
the other three strips take the next 24 beats, during which the slice drains
its 8 in 16 clocks (32 if every word meets a bank conflict) and its credits
are back before its next run. This is why the interface asks for the strips in
rotation with at most 8 consecutive beats to one strip. A halo beat needs no
SRAM write and drains in one clock, so a run with a halo beat at each end
costs at most one stall cycle.

Raster order still works, at about a third of the speed. A full-rate input
row is then four runs of 128 beats, and each slice takes its run at its own
drain rate while the other three wait. A beat of an even coarse row drains in
two clocks. A beat of an odd row also reads back the row above for the
decimator, in the same cycles, and the tap reads of the line that the slice is
producing meanwhile win that bank in about 1.75 clocks of each such beat. A
run then takes about 128 x 2.9 = 370 cycles and a row about 1,460 cycles for
4096 pixels, or 2.8 pixels a clock. In rotation a slice is asked for a quarter
of that rate, so the same waits cost no throughput. (The figures come from the
measurement in ``runs/raster_throughput.rst``.)

Line buffers
~~~~~~~~~~~~

Each own-rate bank holds one coarse row of the strip, 16 words for each of the
16 tile columns (64 coarse pixels at full rate, 32 at half and 16 at quarter).
Banks rotate per tile column, and coarse row ``g`` of a column (numbered as in
the interface's Input rows section) sits in bank ``g mod 6``.

Output line ``y`` of a column with centre row ``c`` needs these rows, worked
at full rate and even ``y``:

- rows ``c - 1`` to ``c + 2`` for the four vertical taps,
- row ``c + 3``, because the bilinear path reads the coarser row below the
  current one, which averages rows ``c + 2`` and ``c + 3``,
- and row ``c + 4``, which input row ``y + 1`` is writing meanwhile.

That is six rows, so six banks. Half and quarter rate need the same rows,
only for more output lines each. Within a frame the centre row moves down by
at most one row per output line, so six banks are always enough there.

The coarser banks hold one coarser row each (16 words of two 30-bit values
per tile column at full rate). The bilinear path reads two of them and the
decimator writes the third, so three are enough, and they rotate the same
way. The decimator works when the second row of a pair arrives. For each word
written, it reads the matching word of the pair's first row, the row written
just before, from its own-rate bank, averages the 2 x 2 groups and writes one
coarser word.

At the strip edges the taps reach one coarse pixel into the west neighbour
and two into the east one. The halo store keeps these for each of the
six held rows, 6 x 3 x 30 = 540 bits plus rate and row tags, about 600 flops
(estimate). The east neighbour's coarser value is averaged from the same
pixels when it is needed, so it takes no storage.

The arbiter follows four rules:

- Tap reads go first. No bank is read in two consecutive clocks, even when the
  window is filled at the start of a line.
- A write or a decimator read takes the next clock in which its bank is not
  being read, so it waits at most one clock per word.
- A bank is freed only when the last output line that reads its row is done,
  and a write waits for a free bank. This matters at a frame boundary
  (Ankara-FRU design review, P1), where the next frame's first rows arrive
  while the last lines of the previous frame are still being made.
- The FIFO holds beats while writes wait, and credits stop when it is full,
  so no beat is ever lost to a conflict.

The bandwidth then works out as follows. With ``LANES = 2`` a line advances 2
pixels a clock, so at full rate each tap bank gives a new 4-pixel word every
other clock (every fourth at half rate, every eighth at quarter rate). At peak
a slice receives one beat in 4 clocks on average, which is one word write in 2.
A conflict needs two tile columns at different coarse rows, which happens only
where their rates differ in the current tile row or above it. In the worst case
every word waits a clock and a beat takes 4 clocks, which still matches the
peak input rate, and the 78% load we need leaves 22% in hand. In a frame with
every tile at one rate all columns share one rotation, so the peak workload
has no conflicts at all.

Filter pipeline
~~~~~~~~~~~~~~~

The tap registers feed a window of three words per tap row, which the
alignment stage fills from the own banks, the halo store or a repeated edge
pixel, as the join flags say. The vertical filter makes one value ``V`` per
coarse column, with ``LANES`` units because at full rate two new columns enter
the window each clock. The horizontal filter makes one pixel per lane. The
bilinear path runs beside them on the coarser rows (one column unit and
``LANES`` pixel units), and the fade stage mixes the two by the band weight.

=================  ============  ===============  ==================
stage              products      operand sizes    products per slice
=================  ============  ===============  ==================
vertical filter    4 per value   8 x 10 bits      24
horizontal filter  4 per pixel   8 x 14 bits      24
bilinear           2 per value   4 x 10, 4 x 14   18
fade               2 per pixel   6 x 10 bits      12
=================  ============  ===============  ==================

Counts are for ``LANES = 2`` and three colours. Coefficients are registers,
so these are real multipliers, about 20,000 cells together (estimate). Each
filter takes two stages (products and reduction, then the final sum with
rounding), so the slice runs about ten stages from tap read to output
register (plan). A slice holds two configuration slots and two descriptor
slots, the current and the next, so a new frame's settings can arrive while
the last lines of the previous frame are still being made.

Output merge and display read-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two line slots are each a pair of 256 x 256 buffers, 2048 pixels in each
buffer. While the display reads line ``L`` from one slot, the slices write line
``L + 1`` into the other, slices 0 and 1 into its first buffer and slices 2 and
3 into its second. The top grants each slice a line only when the whole line
has room, so no stall ever reaches a slice in the middle of a line.

Each slice return crosses its clamp into a top flop at the slice edge, then
two register stages in the south band, and is gathered into 240-bit words at
the west end. A slice fills a word every 4 clocks, so a buffer receives at most
two words every 4 clocks from its two slices. When both arrive in the same
clock one of them waits a clock in a holding register, and one holding
register per buffer is enough. The display reads its slot at one word a clock
into a head register, which drives the port, and a two-entry store behind it,
which covers the SRAM read latency. ``disp_ready`` reaches only the head's
load enable and the queue's pointers and counts, since its port budget leaves
no time for a tree to every queue register (run r22 missed by 28.5 ps when it
reached all 720).

Each line costs 512 display cycles plus a turnaround, in which the grant goes
east through the south band, the slice fills its pipeline and the last word
comes back through the return pipeline before the display may start the line.
The turnaround is about 20 cycles (estimate), so the unit peaks near
8 x 512 / 532 = 7.7 pixels a clock.

Throughput
~~~~~~~~~~

Two 4096 x 4096 eyes in the 4 ms late-latch window at 1.35 GHz are 33,554,432
pixels in 5,400,000 cycles, which is 6.214 pixels a clock. With ``LANES = 2``
the four slices peak at 8 pixels a clock, so we need 78% of the peak. The
line turnaround above leaves about 7.7 pixels a clock (estimate). Filling the
line buffers at the start of each eye frame takes four input rows (2,048
cycles at full rate), which is under 0.1% of the frame. ``LANES = 1`` would cap
the unit at 4 pixels a clock, short of the target.

The workload run measures this as ``FIGURE pixels_per_kcycle``, display pixels
times 1000 over the cycles from the first accepted input beat to the last
display beat, and must reach 6,214.

Write latency
~~~~~~~~~~~~~

From the fabric port to the line-buffer write of the farthest slice, in an
idle pipe without bank conflicts, the count is:

====  ===========================================================
edge  register or write
====  ===========================================================
1     port buffer at the fabric pins
2     transport register, west or east
3     slice input register
4     write stage (empty FIFO passes the beat straight through)
5     SRAM write of word 0
6     SRAM write of word 1
====  ===========================================================

A beat is two 128-bit words into one single-port bank, so its second word is
the one that counts. A start-of-frame beat counts the same way when its frame
is ready (eye armed, slices on, configuration and first descriptors sent). One
that comes earlier waits at the head of the port buffer until the frame is
admitted, as described under Input and distribution. The write-latency script
(``make latency``) sends an ordinary and a start-of-frame beat into an idle
pipe with the frame ready, to ``u_slice_0`` and to ``u_slice_3``, and counts
6 cycles in all four cases on the RTL.

Clocks, resets and modes
------------------------

========  =========  ===============================================
clock     period     runs
========  =========  ===============================================
clk_core  740.7 ps   top datapath and, through a gate each, the slices
clk_reg   5 ns       the register port's front end only
========  =========  ===============================================

The two clocks are asynchronous. A register access crosses into ``clk_core``
as a synchronised toggle with the address and data held, and the acknowledge
comes back the same way. The held bits are bounded by one ``clk_core`` period
so that they settle before the toggle arrives. ``rail_good`` has a two-flop
synchroniser.

Every flop behind a reset uses a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. The resets reach them through ``fru_reset_sync``
in two forms. The core reset in ``clk_core`` asserts at once (its two stages
are cleared by the pin) and is released after two edges, so the display port
stops and the clamps close within two edges of the pin. Its fall can come at
any phase of ``clk_core``, so at the first edge after it some flops can take
the reset and others their next value, and one can go metastable. Everything
in ``clk_core`` is reset by it except the maps, the output buffers and the
staging register, so only the SRAMs are exposed. Their chip and write enables
are ANDed with the synchroniser's output itself (``rst_n``), which has no flop
between it and the pin. The pin bounds every path from it to one period, so
the gate is closed before the second edge after the fall, and the only access
that a reset can cut is the one that the first edge starts from a
consistent state.

The ``clk_reg`` front end (``rst_reg_n`` and, synchronised into ``clk_reg``,
``rst_core_n``) and the core end of the handshake under ``rst_reg_n`` use the
other form, with both edges through two flops and no asynchronous clear. The
register file, which ``rst_reg_n`` does not reset, therefore sees its writers
reset at one edge, so no write is cut or made from a half-reset decode. A
reset from either pin takes two or three edges to reach that logic, while
``fab_tready`` and ``reg_ack`` are gated by the pins themselves. The 40 ns
minimum of the interface is eight ``clk_reg`` cycles, so every flop behind
either reset sees several edges in reset, the crossing synchronisers
included. The slice's ``rst_n`` comes from the sequencer and is already
synchronous.

=========  ============================================================
mode       what it times
=========  ============================================================
func       everything at speed
slice_off  top at speed, slices off, clamp enables held by case analysis
shift      scan shift at 100 MHz, ``scan_en`` and ``test_mode`` at 1
=========  ============================================================

The slice has the modes ``func`` and ``shift``.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so the
clock tree's insertion delay does not eat them. The port registers of each
clock must then stay close to that mean, within 5% of the period (37 ps) or
30 ps. We hold them to 30 ps, which passes under either reading.

.. list-table::
   :header-rows: 1
   :widths: 32 12 22 34

   * - ports
     - direction
     - outside
     - inside
   * - ``fab_tvalid``, ``fab_tdata``, ``fab_tuser``, ``fab_tlast``
     - in
     - 300 ps
     - 418.7 ps to the port buffer
   * - ``fab_tready``
     - out
     - 300 ps
     - 418.7 ps from its register
   * - ``disp_valid``, ``disp_data``, ``disp_sof``, ``disp_eol``, ``disp_eye``
     - out
     - 330 ps
     - 388.7 ps from the output registers
   * - ``disp_ready``
     - in
     - 330 ps
     - 388.7 ps
   * - ``reg_*``
     - both
     - 2.25 ns
     - 2.728 ns of the 5 ns period
   * - ``rst_core_n``, ``rst_reg_n`` to ``fab_tready`` and ``reg_ack``
     - through
     - 300 ps, 2.25 ns
     - 440 ps to ``fab_tready``, 2.75 ns to ``reg_ack``
   * - ``rst_core_n``, ``rst_reg_n``, ``rail_good``
     - in, asynchronous
     - none
     - one period of the receiving clock to the first flop
   * - ``rail_off_req``
     - out, asynchronous
     - none
     - one ``clk_core`` period from its register
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - shift mode
     - 1 ns
     - 8.978 ns of the 10 ns period
   * - ``test_mode``
     - static
     - case analysis in every mode
     -

The inside figure is the period less the outside budget and the 22 ps setup
uncertainty. The specification gives the fabric and display budgets in one
direction only, so ``fab_tready`` and ``disp_ready`` take the budget of their
own port (Ankara-FRU design review, P4). The reset gating of ``fab_tready`` is a
pin-to-pin path, so ``rst_core_n`` is placed on the north edge beside the
fabric port rather than on the west edge with the other control pins: from the
west edge the path was about 740 um and missed its bound by 130 ps at the
first placement. Its bound of 740.7 - 300 = 440 ps means that a reset blocks the transfer at every
edge that comes one period or more after it falls (Ankara-FRU design review,
P3).

Every budget has a minimum of 0. A port register may sit up to 30 ps after the
mean arrival, so the short paths from the pins to the port registers and from
the output registers to the pins need a little hold delay at the fast corner.

The slice has its own constraints, with every input and output registered and
60% of the period outside the slice. That is 444.4 ps for the top's part of
each slice path and 274.3 ps inside the slice.

Power domains and sequencing
----------------------------

PD_TOP is on VDD and PD_SLICE, the four slices, on VDD_SW, both 0.7 V and with
a shared VSS that is joined in metal across both domains. The PMIC switches
VDD_SW, and there is no switch cell on the die. The library has no isolation
cells, so every slice output bit passes an AND gate in the top with the clamp
enable, and the top flop after it samples 0 while the slice is off. Each slice
has 71 clamped outputs (``in_credit``, ``out_valid``, 60 bits of ``out_data``,
``idle`` and 8 bits of ``scan_out``), 284 gates in all. The UPF describes both
domains, their power states, and the clamps as isolation located in the parent
and mapped onto the plain AND cell.

The sequencer steps through the states given in the interface's Power and
sequencing section. It leaves reset with the slices clamped, in reset and with
their clocks stopped by a clock gate per slice in the top. On power-up it waits
for the rail to fall, looking at ``rail_good`` only from 32 cycles after
``rail_off_req`` rose, then for it to rise, and starts the slice clocks, holds the slice reset for a fixed count,
releases it, opens the clamps, reloads the credit counters, flushes the
top-side state of each slice and replays the configuration under normal
credits. Only then are fabric beats admitted and line grants given. Power-down
drains the frame, clamps, resets, stops the clocks and raises ``rail_off_req``.
A drain time-out, or ``rail_good`` low in any powered state, aborts at once.

The clamp enable comes from one register in the west end and is buffered along
both bands to all 284 gates, about 1,100 um to the farthest, within one cycle.
With the two synchroniser flops this makes the three ``clk_core`` cycles
between ``rail_good`` falling and the clamps holding, well inside the 8 ns
that the interface asks the PMIC to keep VDD_SW in range. The slice resets and
clock enables go out through one register next to each slice, each a copy of a
hold register in the sequencer. The copy has the wire across the die to itself,
and the clock enable could not afford it after the gate, which takes its clock
a slice's insertion delay early (runs r23 to r25 missed by 95 to 235 ps with
the enable registers 160 to 640 um from their gates). Both copies fall in the
same cycle, so the slices see 16 clocked cycles of reset at start-up.

``test_mode`` opens the clamps, turns the slice clocks on, releases the slice
resets, bypasses the reset synchronisers and holds ``rail_off_req`` at 0. The
last is needed because the sequencer's flops are on the scan chains, and
without it ``rail_off_req`` would follow the shifted data and switch the rail
during the test (Ankara-FRU design review, P2).

Floorplan
---------

The die is a strip of about 6:1, with the four slices in one row, a top band
along each long edge and the west end. The fabric port is on the north edge,
the display port on the south edge and everything else on the west edge,
except ``rst_core_n``, which sits beside the fabric port because it gates
``fab_tready`` within 440 ps.

::

    north edge, fabric pins centred on x = 650 um
    +--------+---------------------------------------------------------------+
    |        | north band: port stage, transport, credits, clock gates       |
    |  west  +------------+---+------------+---+------------+---+------------+
    |  end   | slice 0    |ch | slice 1    |ch | slice 2    |ch | slice 3    |
    |        | VDD_SW     |   |            |   |            |   |            |
    |        +------------+---+------------+---+------------+---+------------+
    |        | south band: clamps, return pipeline, line grants              |
    +--------+---------------------------------------------------------------+
    south edge, display pins near the west end

The west end is 170 um wide, each slice 251.6 x 138.2 um, each channel 12 um
wide and each band 40 um high.

Slice outline
~~~~~~~~~~~~~

The outline is set at RTL freeze (commit 301d1ed, README) from the measured
cell area. After synthesis and the scan swap a slice has 9,997 um2 of cells, and its SRAMs take
6 x 16.72 x 84 + 3 x 16.72 x 42 = 10,534 um2. The clock tree, about 2,400 hold
buffers and setup repair then add about 10% to the cells (run r06: 63.0% at
the floorplan became 65.6% in the final layout). The floorplan therefore aims
at 60.5%: (9,997 + 10,534) / 0.605 = 33,940 um2, with the height held at
138.24 um so that the bands and bump rows stay put. That gives a core of
249.43 x 136.08 um and a die of 251.59 x 138.24 um (34,779 um2), and the final
layout measures 63.4% (run r08) and 63.38% (run r17: 10,980 um2 of cells and
10,534 um2 of SRAM in 33,942 um2 of core, ``make check-targets``). Four such
slices with channels of 11.98 um between them (run r22, ``make
check-targets``) give the top's die below.

Inside the slice, a strip of 14 um along the north edge holds the input
register, the FIFO and the credit return under the input pins. The SRAMs sit
in one row below it, 84 um tall, in four mirrored pairs whose pin edges face
a shared channel of 16 um. Three pairs are own-rate banks, and the fourth
pairs a stack of two coarser banks with the third. The two stacked banks keep
1.08 um between them, because the lowest pin of the upper bank is too close to
the bank below for the router otherwise. The write path sits in the channels,
which are at least 14 um wide so that their rows get tap cells. Each channel
carries a pair's 256 read wires south on M3 and M5, where 16 um offers 777
tracks. The tap selects and tap registers sit right below the row, in its
middle, so that no read wire is longer than about 170 um, and the filter
pipeline fills the space below, flowing south to the output pins.

::

    +---------------------------------------------------------------+
    | input registers, FIFO, credit return                          |
    +-----+----+--+----+----+--+----+----+--+----+----+--+----+-----+
    |     | o0 |ch| o1 | o2 |ch| o3 | o4 |ch| o5 | c0 |ch| c2 |     |
    |     |    |  |    |    |  |    |    |  |    |----|  |    |     |
    |     |    |  |    |    |  |    |    |  |    | c1 |  |----|     |
    |     |    |  |    |    |  |    |    |  |    |    |  |    |     |
    +-----+----+--+----+----+--+----+----+--+----+----+--+----+-----+
    | tap selects, tap registers, filters, fade, output registers   |
    +---------------------------------------------------------------+

Here ``o0`` to ``o5`` are the own-rate banks, ``c0`` to ``c2`` the coarser
banks and ``ch`` the shared pin channels.

Die
~~~

The die is 170 + 4 x 251.59 + 3 x 11.98 + 2.15 = 1,214.5 um wide and
40 + 138.24 + 40 = 218.2 um high (265,000 um2), a ratio of 5.6. The channels
between slices are 11.98 um, under the 12 um that the specification allows.
A row that narrow beside a macro gets no tap cells, so the channels hold no
cells and carry only the few top wires that run north to south (the scan links
between slices) on M5 and M7. No top cell is placed inside a slice, and no
buffer sits over one.

The bands are 40 um high. Over the slices, M1 to M6 belong to the slices and
M7 runs north to south, so every wire along the row must stay in a band. The
distribution sends each slice its own 256-bit word with its control bits,
about 1,100 wires along the north band near the west end, and the south band
carries the four returns with their two band stages. At 25 um both bands
overflowed global routing (run r09); at 40 um, with room kept on each layer
for the detailed router and the first 10 um above the slices kept clear for
the cells at the pins, the top routed with three markers left (run r11).

The west end is 170 um wide. From the west edge it holds a 30 um strip with
the register port and sequencer, the two maps stacked in one column (16.7
um), a 16 um channel, the four output buffers as two mirrored pairs around a
shared pin channel (2 x 33.25 + 16 = 82.5 um, two buffers high), and a 25 um
strip with the merge gather and the display read-out next to the south band.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - top pins
   * - north
     - fabric port (``fab_*``), centred on x = 650 um, the middle of the
       slice row
   * - south
     - display port (``disp_*``), near the west end
   * - west
     - register port, ``clk_core``, ``clk_reg``, resets, ``rail_off_req``,
       ``rail_good``, ``scan_*``, ``test_mode``
   * - east
     - none

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - slice pins
   * - north
     - ``clk``, ``rst_n``, ``in_*``, ``in_credit``, ``scan_en``,
       ``test_mode``, ``scan_in``
   * - south
     - ``line_grant``, ``out_valid``, ``out_data``, ``idle``, ``scan_out``
   * - east, west
     - none

``line_grant`` and ``idle`` sit on the south edge with the returns, because
the merge, which grants lines and counts them, lives in the south band.

The fabric port registers sit right under the fabric pins, and the transport
registers above the first and third channels (x = 407 and 893 um). The
display output registers sit by their pins, and the clamps and the first top
flop of each return at the slice's south edge.

Layers
~~~~~~

=====  =========  ===============================  ==========================
layer  direction  slice                            top
=====  =========  ===============================  ==========================
M1-M3  V, H, V    cells and local wiring           cells, bands and west end
M4     H          signals, SRAM pins               band signals
M5     V          signals                          band and channel signals
M6     H          signals, VDD_SW and VSS straps   band signals
M7     V          none                             signals, grid
M8     H          none                             power only
M9     V          none                             power only, bumps
=====  =========  ===============================  ==========================

A slice owns M1 to M6 over its whole area. The top may cross a slice only on
M7, which runs north to south, so every long east-west top wire runs in a
band. This is why the distribution and the returns can be buffered, in the
bands, although none of them may be buffered over a slice.

Clock structure
---------------

``clk_core`` enters at the west end and feeds one balanced tree: every top
register, the four slice clock gates and, on the nearest leaves, the SRAM
clock pins. The tree is balanced to the slice clock *pins*, not to the slice
registers behind them, and the top infers no clock gates of its own, so every
top register is a direct sink of the tree and the only gates are the four
instantiated slice gates.

Why balance to the pins
~~~~~~~~~~~~~~~~~~~~~~~

A slice's own tree adds about 330 ps at the slow corner (its view's
``max_clock_tree_path``). Until run r29 the builder balanced the top's
registers to the slice registers, so it first reached the far slice's gate
(about 1,200 um of wire from the root, 600 to 700 ps) and then padded every
top register to that plus 330 ps, 1.0 ns in all. With 5% late and early
derates and no common-path credit for a port timed against a reference
register, such a tree takes about 100 ps of each port's window at the slow
corner, and half that again from the hold side at the fast corner, where the
port registers need hold buffers that then lie on their setup paths.

The top's registers that talk to slices are the transport registers (into the
slices) and the first flop of each return (out of them). Every other top
register talks only to top registers. So the slices can run late against the
top by their own insertion, as long as the two boundary classes take it:

- into the slices, the transport's last hop gains the 330 ps at setup, and at
  hold its long wires (200 to 400 um) cover the same skew at the fast corner;
- out of the slices, a return crosses only its clamp and the channel to a top
  flop locked at the slice edge, and had 320 ps to spare in run r26, which
  the skew takes.

The builder is run with ``-no_insertion_delay`` (``tools/cts_fru_top.mk``)
and gives the top's registers their clock at about the time the slice pins
get theirs.

Clock gates
~~~~~~~~~~~

A gate takes its clock ahead of the registers behind it by its own delay and
whatever the builder puts below it. In run r28 the top's 577 inferred gates
drove five or six registers each through up to four buffers, and took their
clock 68 ps ahead of their registers on average and up to 200 ps ahead. The
enable of a gate from a port then loses that time: ``fab_tvalid`` missed the
fabric entries' gates by 24 to 28 ps in run r26. Balanced to the slice pins,
the builder no longer counts the time behind a gate, so gated registers would
also come out late against the rest. The top therefore keeps its enables as
multiplexers (``fru_top_CLOCK_GATE_EXCEPT`` in the Makefile), for about 2,800
more cells and some clock power; its clock power was 7.4 mW of 484 mW in run
r26.

Trunk
~~~~~

Long clock wires are repeated by the builder. Its spans follow from the wire's
resistance and capacitance. A repeater stage of length L costs about
t0 + 0.69 Rb (c L + Cb) + 0.38 r c L^2 + 0.69 r L Cb, and the delay per
micron is least where 0.38 r c L^2 = t0 + 0.69 Rb Cb. On M6 at twice the
width and spacing, r is about 6 ohm/um and c 0.19 fF/um; a large buffer at
the slow corner has t0 of about 20 ps and Rb Cb of a few picoseconds, so L is
about 220 um and a stage costs about 60 ps, 27 ps per 100 um. The builder
gets that wire figure (``flow/fru_top/pre_cts.tcl``), a BUFx24 root, the
BUFx24 to BUFx4 buffers and spans of at most 250 um. Every clock net that
reaches no register is trunk: it gets twice the width and spacing on M4 to
M7 (``flow/fru_top/post_cts.tcl``), and global routing keeps clock trunks on
M4 to M7. Horizontal trunk runs in the bands, since over the slices only M7
is free.

Results
~~~~~~~

Insertion at the slow corner, by register group, and the worst setup slack of
each path class, on the final databases (the layout tool's timer on the
flow's extraction; sign-off's figures are in runs/):

=================================  ===============  ===============  =================
group or path class                r26              r29              r31
=================================  ===============  ===============  =================
fabric port registers              980 to 1,023     978 to 1,019     656 to 692
display port registers             975 to 1,013     945 to 989       675 to 707
transport registers                986 to 1,023     978 to 1,021     651 to 686
return registers                   972 to 1,021     950 to 1,016     636 to 722
slice clock pins                   670 to 677       703 to 717       673 to 711
inferred clock gates               782 to 969       796 to 957       none
fabric inputs, setup               -23.8            -73.3            +40.5
``disp_ready``, setup              -16.2            -59.4            +39.8
display outputs, setup             +22.3            +12.8            +43.5
into the slices, setup             -16.2            -53.8            +28.5
out of the slices, setup           +319.8           +218.7           +107.9
all paths, hold (fast corner)      +1.5             +10.7            +11.3
=================================  ===============  ===============  =================

Insertion is in picoseconds, the range of each group's clock pins at the slow
corner with the late derate; slack is in picoseconds in func. Run r26 is the
builder's stock tree balanced to the slice registers, with inferred gates;
r29 added the trunk rule and figures and took the fabric entries' gates out,
and put the slices 60 ps later by two buffers after each slice gate; r30 is
the structure above with a 50 ps skew bound, and r31, the final layout, with
a 30 ps bound, since at 50 ps the display registers came out 20 ps after the
port registers' mean and missed hold from ``disp_ready`` at the fast corner
(runs/r28_r31_closure.rst). Hand-built trunks
(``make trunk-trial``, run r18) came out later than the builder's tree in
every form that was tried, since the builder then still balanced the top to
the slice registers. Run r34, the released layout, keeps r31's placement and
tree and gives each SRAM clock pin a BUFx8 of its own after the tree, fed
from the net of the nearest register leaf, which took the worst register
clock slew at TT from 86.7 to 33.0 ps (runs/release_1_0.rst).

``clk_reg`` has a small tree in the west end (latency about 300 ps, skew
under 10 ps). In shift mode both clocks run from the tester at 100 MHz through
the same trees, and the slice clock gates are forced on.

Power grid and bumps
--------------------

Each slice brings VDD_SW and VSS out as M6 straps. The top meshes M7 to M9 over
the whole die. M7 runs north to south with all three nets and drops onto the
slices' M6 straps and onto the lower straps of the bands and the west end. Over
the bands and the west end, M8 (1.6 um every 10 um) and M9 (2 um every 6 um)
carry VDD and VSS. Over each slice they carry VDD_SW and VSS alone, a 2 um
strap of each every 6 um on both layers, the densest that the deck's 2 um
width limit and 1 um spacing of long wires allow, and about four straps of
each net lie under a bump's pad. The slice rows' M8 straps continue across the
channels, so VDD_SW is one net, and the M9 straps over the slices are pins of
VDD_SW and VSS. ``power/README.rst`` derives the strap sizes from the current
of one bump, and gives the drop solver's figures on the floorplan: VDD_SW
1.10% and VSS 0.59% at the slices' pins, where run r26's 7 um M9 straps, with
VDD among them over the slices, gave 1.69% and broke the deck's width rule.

Bumps are on a 50 um pitch, in four rows at y = 34, 84, 134 and 184 um and 24
columns centred on the die (``power/bumps.csv``, written by ``power/bumps.py``
from the floorplans). The outer rows fall in the bands and the two middle rows
over the slice row, where every bump, the column over the first channel
included, feeds the slice nearest to it.

=======  =====  ======  ===
sites    VDD    VDD_SW  VSS
=======  =====  ======  ===
96       27     21      48
=======  =====  ======  ===

Each slice has 5 VDD_SW and 5 VSS bumps above it in a checkerboard, and
``u_slice_1`` 6 of each. These sites are the bump view and the top's IR
sources. The slice is judged from the
points where the top's M7 straps land on its M6 straps, since its own straps
cannot spread one bump's current over 100 um (26% drop when fed at its 10
bump sites alone); the top's run covers the drop from the bumps down to those
points, so the two levels' drops add. The slice's M5 straps stand every 2.7
um, which took its own drop from 0.71% to under its 0.6% share (runs r06,
r08).

The static IR limit is 3% of 0.7 V at 1.25 times the peak-workload power.
Static drop scales with current, so at workload power the levels share
3% / 1.25 = 2.4%, which is 0.6% (4.2 mV) inside a slice plus 1.8% (12.6 mV)
in the top, on each rail. Sign-off judges each level at workload power
against its own share. VDD has no slice share, so its drop stays within
1.8% x 1.25 = 2.25%. For the SRAMs alone a slice draws 6 x 3.5 + 3 x 2 = 27 mW
and the top 2 x 2 + 4 x 6 = 28 mW. VDD_SW then carries 4 x 27 / 0.7 = 154 mA,
7.3 mA per bump, before the cells, whose power comes from the workload run.

Scan
----

There are eight chains at the top ports. Chain ``i`` enters at
``scan_in[i]``, passes chain ``i`` of each slice from west to east, then a
segment of top flops, and leaves at ``scan_out[i]``. Between slices, each link
leaves a slice's south edge through its clamp, which ``test_mode`` holds open,
and runs north through the channel to the next slice's north edge. The top
segments are stitched by location from the east end back to the west edge.
Each slice spreads its flops evenly over its eight chains (1,851 each), and the
top cuts its own ``clk_core`` flops into eight slabs from south to north, one
segment each, walked from the east end back to the west edge in columns of
5 um. In run r26 a top segment held 754 cells, so a chain was 8,158 cells
long, and chain 7 was 8,233 with the 75 ``clk_reg`` flops at its end.
``make scan-shift`` shifts through every chain of the final netlists.

The ``clk_reg`` flops go at the end of one segment, just before its
``scan_out``. The only link between the two clock trees then runs from the
later ``clk_core`` tree into the earlier ``clk_reg`` tree, which is safe for
hold. ``scan_en`` and ``test_mode`` fan out from the west edge along both bands
and get their own buffer trees.

Timing budgets
--------------

The estimates below take about 40 ps per 100 um for buffered wire on M6 and
M7 at the slow corner, and more on M4 (estimate from the kit's layer
resistance and capacitance and the slow buffer tables). They are replaced by
the measured paths once the levels are routed.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - path
     - budget
     - plan
   * - SRAM read, 6:1 select, tap register
     - 718.7 ps
     - 240 ps for the derated macro, about 480 ps left for the select, up to
       170 um of wire (70 ps) and setup
   * - slice output flop, clamp, channel, top flop
     - one cycle, 444.4 ps outside the slice
     - output flops at the pins, clamp and top flop at the slice edge
   * - port buffer to transport register (245 um)
     - 718.7 ps
     - about 100 ps of wire, each bit driving both transport registers
   * - transport register to slice input register (up to 240 um)
     - 444.4 ps outside the slice
     - about 100 ps of wire
   * - return pipeline, slice edge to the west end (up to 850 um)
     - three hops of 718.7 ps
     - two register stages in the south band, about 280 um a hop
   * - clamp enable to the farthest clamp (about 1,100 um)
     - 718.7 ps
     - about 450 ps of wire (estimate)
   * - ``rst_core_n`` to ``fab_tready`` (pins side by side)
     - 440 ps
     - a few buffers
   * - fabric to the farthest line-buffer write
     - 6 cycles
     - 6 cycles (see Write latency)

SLVT cap
~~~~~~~~

At most 32% of the cells at each level may be SLVT, which is 19,200 cells of a
60,000-cell slice and 9,600 of a 30,000-cell top. The filter arrays alone are
about 20,000 cells (estimate), so they can't be mapped to SLVT wholesale.
Synthesis maps with RVT and LVT only, each filter takes two stages so that it
closes on LVT at the slow corner, and timing repair may use SLVT where a path
still fails. The floorplan check counts the SLVT share at each level.

Verification
------------

The interface and a SystemVerilog reference model, which works on the whole
frame, come before the RTL. One self-checking top-level testbench, written
from the interface, serves both levels, and the slices are tested where they
stand (the sign-off command takes the slice at ``dut.u_slice_0``). Every run
checks each display beat against the model, and a port checker runs beside
it. The checker fails ``fab_tready`` high at an edge 440 ps or more after
``rst_core_n`` falls, ``reg_ack`` high 2.75 ns or more after either reset
falls, an unknown control output after reset, a display beat that changes or
is withdrawn while ``disp_ready`` is low, and ``rail_off_req`` falling before
``rail_good`` has been low at an edge 31 or more cycles after its rise.

``make bench`` runs the list below in two states, with every flop starting
from a random value, and ``make bench-four-state`` runs the same list from
unknown values. The sign-off command runs it too, at both levels.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - run
     - seeds
     - what it drives and checks
   * - ``workload``
     - 1
     - The peak workload. Both eyes back to back, 4096 pixels wide and one
       tile row (64 lines) high, every tile at full rate, ``ring_shift`` 0 and
       ``band_shift`` 4 so that every tile edge inside the frame carries a
       band of 16 pixels. Strips come in runs of exactly 8, the right frame's
       first beat follows the left frame's last at once, and ``disp_ready``
       stays high. The run prints ``FIGURE pixels_per_kcycle`` (at least
       6,214) and gives the activity for power.
   * - ``foveated``
     - 1, 2
     - Three frames (left, right, left) with foveated and random-rate maps
       around a random gaze, random band settings and one of four coefficient
       sets (the reset kernel, linear, sharp, and random words that reach the
       clipping). The left frames come in random strip order in runs of 1 to 8
       and the right one in runs of 8, the fabric leaves gaps, and
       ``disp_ready`` is high 60 to 95% of the time. Both eyes are armed before
       the first power-up, and the second left frame's map and gaze are written
       and armed while the right frame arrives. ``ID`` and ``STATUS`` reads and
       map read-back run during the frames, after a check of every register's
       reset value. Seed 1 makes the first frame two tile rows high.
   * - ``edges``
     - 1
     - Ramps across x = 1024, 2048 and 3072. The left frame, two tile rows
       high, has a joined half-rate edge at 1024, a joined quarter-rate edge
       at 2048 (rate codes 2 and 3 side by side) and a half-to-quarter step at
       3072, bands away from the strip edges and a quarter-rate tile row
       below. The right frame has a joined quarter-rate edge at 1024, a
       half-to-quarter step at 2048 and a joined half-rate edge at 3072, bands
       on every edge and half rate elsewhere, so that every odd input row is
       empty. It arrives in raster order while ``disp_ready`` is high half the
       time.
   * - ``power``
     - 1
     - The rail is still up at the start, so the unit must first see it fall.
       Three power cycles without traffic, ``fov_enable`` cleared while the
       slices start, then a frame that must reach 6,214 pixels per 1000
       cycles. A right frame armed next stays armed through ``fov_enable``
       cleared in the rise wait and through an off-on request made while the
       rail is still falling (withdrawn in the fall wait and made again), and
       is then checked the same way.
   * - ``abort``
     - 1
     - A drain time-out (``DRAIN`` 3000) with the fabric stopped a third into a
       frame, then ``rail_good`` falling twice while running, once while a beat
       is presented and the display holds at a line end, once while the fabric
       streams to every slice. After each abort the complete lines leave and
       the frame stops at a line end. The fabric goes on with a few beats of
       the frame, which are taken as stray beats, the unit powers up again, and
       the next frames are checked, a left one first and then the right frame
       armed before the abort.
   * - ``resets``
     - 1, 2
     - Every reset at the minimum of 40 ns, at a random point of the clock
       cycle. ``rst_reg_n`` alone during a frame and a ``STATUS`` read (the
       frame goes on and the registers keep their values), ``rst_core_n``
       alone during a frame and a ``GAZE0`` write that waits it out (the write
       is done once, the maps are kept, the next frame is a left one), and
       both together during a frame and an ``ID`` read, each followed by a
       frame. Then 96 episodes of a register access meeting a reset: each
       kind of reset, after an odd and an even number of accesses, with a
       second access during the reset or in the first cycle after it, at
       eight points across the access, with ``MAP_PTR`` counting the accesses
       performed. It also writes all ones to the read-write registers and
       checks that their unused bits read 0 and that ``ID`` ignores writes.
   * - ``errors``
     - 1
     - Stray beats before any frame and between frames (some with
       ``fab_tlast``), an extra beat for a strip that has all its beats, a
       misplaced ``fab_tlast``, a start of frame with the wrong eye, and a
       second ``START`` of an armed eye with new ``GAZE0`` and ``BAND``
       values written before it. Every frame is still checked against the
       model, and ``FLAGS`` must show the expected flag each time.
   * - ``stress``
     - 1
     - The line-buffer arbiter at rate steps, in three tile rows. The top two
       are at full rate with quarter-rate columns beside the strip edges, so
       that the full columns start the third row at coarse row 128, and the
       third is at quarter rate with one half-rate column. Input rows 67 to
       79 arrive strip by strip, and phase 0 has outer taps, so that
       full-rate lines read rows ``c - 1`` and ``c + 2``.
   * - ``rates``
     - 38
     - Three frames (left, right, left), one tile row each, with a random
       rate in every tile and bands of 32 pixels (``band_shift`` 5) on every
       inner tile edge. Each input row comes strip by strip, so that each
       slice writes without a break and its decimator queue fills. The
       second left frame's map is written and armed once the first left
       frame's input has ended, while the right frame is still arriving.
   * - ``meeting``
     - 1
     - One short directed sequence for each meeting point of the interface
       that no other run drives (21 cases): register writes and reads that
       meet a change, ``START`` against a frame's start-of-frame beat, map
       writes against an armed frame, drains against time-outs and the
       rail, a ``rail_good`` pulse low at three edges followed by the PMIC's
       own off (``pulse_pmic``), ``disp_ready`` low across a drain and a core
       reset. A miss is
       counted by case, so every case shows in the log, and fails the run
       at its end.

``make unit`` runs the unit tests. The line-buffer arbiter, the hardest unit,
came first with a stress test of random rates per tile column, run with the
slice's input buffer, banks and decimator against a model of every bank
write and tap read. The slice's back end is tested against the output pixel
arithmetic, and each half of the top on its own. The input half's test also
checks the credit counters, which the top-level bench sees only through the
ports: each counter must read 8 once the input side is idle, after power
cycles that cut a frame's set-up short and at the end of the test. The
sequencer's test fails a configuration replay that comes before the clamps
open and the credits are reloaded.

Our own scripts cover the rest:

- the write-latency script, to the second word's write, on ``u_slice_0`` and
  ``u_slice_3``, for an ordinary beat and a start-of-frame beat in an idle
  pipe,
- the power-off simulation, four-state on the final netlist with VDD_SW off,
  in which no top flop or output may be unknown and a short frame must be
  correct after power-up,
- the four-state runs of the bench above, in which no control output may be
  unknown after reset,
- a scan shift simulation through every chain, which also checks that
  ``rail_off_req`` stays 0,
- flat timing across the hierarchy,
- the floorplan check (utilisation, channel widths, keep-outs, pin sides,
  macro orientation, chains, routing layers and SLVT share),
- the IR sum of both levels on each rail,
- a reset sweep on the final top netlist with its extracted delays at the
  slow corner, in which ``rst_core_n`` falls in 10 ps steps across the edges
  of a half-1 ``MAP_DATA`` write and both maps are then compared word by
  word, once as laid out and once with the reset made to reach ``map_req``
  and ``map_pointer[0]`` 150 ps later, which turns round the order in which
  the reset tree reaches them.

Sign-off runs at both levels, and CI runs the early checks and the flow
through detailed routing at every level. CI fails on setup or hold slack
below zero on each level's final database with its extraction, and on a
marker left by the router after routing or after the top's ECO, unless
``signoff/pending`` lists the miss, and then on a figure worse than the
listed one (``make check-routed``, which ``make check-routed-bad`` shows
failing on spoiled inputs).

Mutants the ports do not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's mutant check in the whole sign-off of run r37 caught 27 of 30
mutants and 19 of 20 in control logic. Its survivors are 4, 23 and 26, and
110 in control logic. The bench sees only the top's ports, and none of them
changes anything there that the interface specifies. Mutant 23 of r37 is the
mutation that was 22 in the runs on r26 and r31. For that mutation, for 26
and for two more survivors of r26 that r37 does not draw, the mutated
netlists of r26 were run in all eleven bench runs of the time, and the ports
matched the design cycle for cycle. We gave 110 the same treatment on r31's mutated netlist in
all twelve runs of that bench, the meeting run included, and its port traces
matched the unmutated netlist's in every run, 1,561,355 ``clk_core`` cycles
in all. These comparisons were not repeated on r37.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - survivor
     - why the ports do not show it
   * - 4, ``u_seq.slice_run`` inverted
     - The merge then grants lines only in every other cycle, so a line can
       start a cycle later (74,463 cycles for the workload run against
       74,456, both 7,301 pixels per 1,000 cycles). The interface gives the
       throughput only as a lower bound, and the reference model computes
       pixels, not cycles, so no run can predict the exact cycle count.
   * - 23, ``out_valid`` of slice 1 never reset
     - The slice reset is held for 16 clocked cycles and the stage in front of
       the output register is cleared in the first of them, so ``out_valid``
       is 0 from the second. The clamps open two cycles after the release.
   * - 26, clock enable of slice 1 stuck at 1
     - The slice clock keeps running while the slice is off, which changes
       only power. The extra edges come while the slice is in reset or
       clamped, and every power-up resets it for 16 cycles before the clamps
       open.
   * - control 110, ``!stage_valid && dec_empty`` held at 1 in slice 3's
       ``writer_idle``
     - The flag then ignores a staged word and the decimator queue. The gate
       on a first-row descriptor also needs ``frame_idle``, which rises only
       after the previous frame's last line. That line reads the frame's
       last row, and a row is counted only once its last coarser write has
       left the queue. The descriptor is queued ahead of its own frame's
       beats, so the writer is empty whenever it reaches the gate. The
       mutant does change the slice's ``idle`` while a frame's first rows
       are written before its first line starts, but that frame is active
       by then, and the sequencer reads ``idle`` only in a drain with no
       frame active. A probe that computed the mutated flag beside the real
       one on the RTL, in the same twelve runs, saw slice 3's ``idle``
       differ in 49 cycles (``foveated`` seeds 1 and 2), all in state 4
       with ``frame_active`` set. No slice had a first-row descriptor
       waiting at the gate while its writer was busy.

Measured
--------

Figures from the final layouts (slice run r17, top run r37), their whole
sign-off runs on the present RTL and bench, the own checks and the bench's
workload run on the RTL.

===============================  ==========  ==============  ==================
figure                           target      slice           top
===============================  ==========  ==============  ==================
synthesized cells                60k / 30k   53,148          23,228
placed cells (final)                         62,517          52,190
utilisation                      63%         63.38%          --
die (um)                         6:1 strip   251.6 x 138.2   1,214.5 x 218.2
setup WNS, func, slow (ps)       >= 0        +19.2           +9.4
hold WNS, fast (ps)              >= 0        +2.9            +11.6
port register spread (ps)        <= 37       21.5            13.7
clock slew at TT (ps)            <= 60       45.5            29.0
SLVT share                       <= 32%      9.9%            20.7%
IR drop, own share               0.6 / 1.8%  0.51%           VDD_SW 1.10%,
                                                             VSS 1.03%,
                                                             VDD 1.00% (own
                                                             check)
write latency (cycles)           <= 6        6 (RTL)         6 (RTL)
pixels_per_kcycle                >= 6,214    7,301 (RTL)     7,301 (RTL)
workload power (mW)                          96.7            488.4 (all)
sign-off                         PASS        PASS            OPEN (IR tool:)
===============================  ==========  ==============  ==================
