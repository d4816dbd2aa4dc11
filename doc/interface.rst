Ankara-FRU interface
====================

Ankara-FRU takes coarse pixels of a foveated render on the fabric port and sends
full-resolution raster lines on the display port. This document gives what is
seen at the ports and registers, and the arithmetic of every output pixel,
fully enough to build a reference model and a testbench from it. The plan
(Ankara-FRU plan) explains how the design meets it.

Frame geometry
--------------

An eye frame is 4096 pixels wide and ``64 * H`` lines high, where ``H`` is the
frame height in tile rows (register ``FRAME``, 1 to 64; 64 for a headset
panel). The frame is cut into tiles of 64 x 64 output pixels, tile ``(tx, ty)``
with ``tx`` from 0 to 63 (west to east) and ``ty`` from 0 to ``H-1`` (top to
bottom). Four column strips of 16 tiles each are handled by the four slices:
strip ``s`` holds tile columns ``16s`` to ``16s+15`` and output columns
``1024s`` to ``1024s+1023``.

Each tile has a rate ``r`` from the density map of its eye.

===========  ====  ===========================  ===========================
rate code    r     coarse pixels of a tile      beats per coarse row
===========  ====  ===========================  ===========================
0 (full)     1     64 x 64                      8
1 (half)     2     32 x 32                      4
2 (quarter)  4     16 x 16                      2
3            4     treated as quarter           2
===========  ====  ===========================  ===========================

A tile at rate ``r`` has ``W = 64/r`` coarse columns and ``W`` coarse rows.
Coarse pixel ``P[i][k]`` of a tile (row ``i``, column ``k``) is the value that
the GPU rendered for output pixels ``i*r .. i*r+r-1`` by ``k*r .. k*r+r-1``.

Pixels
------

A coarse pixel on the fabric is 32 bits, ``{2'b00, R[9:0], G[9:0], B[9:0]}``.
The two top bits are ignored. A display pixel is 30 bits, ``{R, G, B}``.
All arithmetic below is done on each colour separately.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

============  =====  =============================================================
port          dir    meaning
============  =====  =============================================================
clk_core      in     core clock, 1.35 GHz
clk_reg       in     register port clock, 200 MHz, asynchronous to ``clk_core``
rst_core_n    in     core reset, active low, asynchronous assertion
rst_reg_n     in     register port reset, active low, asynchronous assertion
============  =====  =============================================================

``clk_reg`` may stop while no access is in progress (``reg_req`` and
``reg_ack`` low), but not during a reset.

Fabric port (AXI4-Stream, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  ====================================================
port            dir    meaning
==============  =====  ====================================================
fab_tvalid      in     beat valid
fab_tready      out    beat accepted when both are high at a rising edge
fab_tdata       in     eight coarse pixels, pixel ``p`` in bits ``32p+31:32p``
fab_tuser[1:0]  in     strip of the beat
fab_tuser[2]    in     start of an eye frame (first beat of the frame)
fab_tuser[3]    in     eye of the frame (0 left, 1 right)
fab_tlast       in     last beat of an input row
==============  =====  ====================================================

Display port (valid/ready, ``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  ====================================================
port            dir    meaning
==============  =====  ====================================================
disp_valid      out    beat valid
disp_ready      in     beat taken when both are high at a rising edge
disp_data       out    eight display pixels, pixel ``p`` in bits ``30p+29:30p``
disp_sof        out    first beat of an eye frame
disp_eol        out    last beat of a line
disp_eye        out    eye of the frame
==============  =====  ====================================================

A line is 512 beats, west to east: beat ``b`` of line ``y`` holds output
pixels ``8b`` to ``8b+7``. ``disp_valid`` never falls while ``disp_ready`` is
low, except when ``rst_core_n`` resets the port. ``disp_data``, ``disp_sof``,
``disp_eol`` and ``disp_eye`` hold while ``disp_valid`` is high and
``disp_ready`` low.

Register port (request/acknowledge, ``clk_reg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ====================================================
port              dir    meaning
================  =====  ====================================================
reg_req           in     access request
reg_we            in     1 write, 0 read
reg_addr[9:0]     in     word address
reg_wdata[31:0]   in     write data
reg_ack           out    access done
reg_rdata[31:0]   out    read data, valid while ``reg_ack`` is high
================  =====  ====================================================

The handshake has four phases. The host raises ``reg_req`` with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable. The unit performs the access once and
raises ``reg_ack``. The host drops ``reg_req``, and the unit then drops
``reg_ack``. The host holds the request signals until it sees ``reg_ack`` and
raises the next request only after ``reg_ack`` has fallen. ``reg_ack``
rises at most 5 ``clk_reg`` cycles plus 9 ``clk_core`` cycles after
``reg_req`` rises (8 ``clk_core`` cycles more for a ``MAP_DATA`` access
during a frame), and falls at most 2 ``clk_reg`` cycles after ``reg_req``
falls.

Rail control (``clk_core``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =====  ==============================================================
port          dir    meaning
============  =====  ==============================================================
rail_off_req  out    1 asks the PMIC to switch VDD_SW off, 0 to switch it on
rail_good     in     asynchronous, 1 while VDD_SW is within its range
============  =====  ==============================================================

Test
~~~~

==============  =====  ==============================================================
port            dir    meaning
==============  =====  ==============================================================
scan_en         in     scan shift enable
test_mode       in     1 in every test mode: clamps open, slice clocks on, slice resets released, reset synchronisers bypassed, ``rail_off_req`` held at 0
scan_in[7:0]    in     scan chain inputs
scan_out[7:0]   out    scan chain outputs
==============  =====  ==============================================================

In functional operation ``scan_en`` and ``test_mode`` are 0, and
``scan_out`` is undefined.

Registers
---------

Registers are 32 bits, at word addresses. Unused bits read 0 and ignore
writes. A write returns 0 on ``reg_rdata``. A FLAGS bit that is set in the
same cycle as a write of 1 to it stays set. Addresses not listed read 0 and ignore writes. Every register is
reset by ``rst_core_n`` only; ``rst_reg_n`` leaves them as they are.

=======  ==========  ====  ===========  ============================================================
address  name        type  reset        fields
=======  ==========  ====  ===========  ============================================================
0x000    ID          RO    0x46525501   identification
0x001    CTRL        RW    0            bit 0 ``fov_enable``: 1 powers the slices up, 0 powers them down
0x002    STATUS      RO    see below    state and sticky flags
0x003    FRAME       RW    64           bits 6:0 frame height ``H`` in tile rows; 0 and values over 64 act as 64
0x004    BAND        RW    0x00000204   bits 2:0 ``band_shift`` (band width ``B = 1 << band_shift``, values over 5 act as 5); bits 10:8 ``ring_shift`` (values over 5 act as 5)
0x005    GAZE0       RW    0x08000800   left eye gaze: bits 11:0 x, bits 27:16 y, in output pixels
0x006    GAZE1       RW    0x08000800   right eye gaze, as GAZE0
0x007    START       WO    --           bit 0 eye: arms one frame of that eye (see Frames); reads 0
0x008    COEF0       RW    0x00004000   phase 0 taps; tap ``t`` in bits ``8t+7:8t``, signed
0x009    COEF1       RW    0xFE0F37FC   phase 1 taps
0x00A    COEF2       RW    0xFC2424FC   phase 2 taps
0x00B    COEF3       RW    0xFC370FFE   phase 3 taps
0x00C    MAP_PTR     RW    0            bits 9:0: bit 9 eye, bits 8:1 map word, bit 0 half
0x00D    MAP_DATA    RW    --           density map access at ``MAP_PTR`` (see Density maps)
0x00E    FLAGS       W1C   0            sticky flags, write 1 to clear: bit 0 ``aborted``, bit 1 ``input_error``, bit 2 ``stray_beat``
0x00F    DRAIN       RW    0x00010000   drain time-out in ``clk_core`` cycles (bits 23:0)
=======  ==========  ====  ===========  ============================================================

STATUS reads:

=====  ============  ============================================================
bits   name          meaning
=====  ============  ============================================================
2:0    power_state   0 off, 1 waiting for the rail to fall, 2 waiting for the rail to rise, 3 starting, 4 on, 5 draining
3      frame_active  an eye frame is in progress, from its admission (see Arming) to its last display beat. After an abort it stays 1 until the lines already complete in the output buffers have been sent, and ``rst_core_n`` clears it.
4      armed0        a START for the left eye is pending
5      armed1        a START for the right eye is pending
8      aborted       copy of FLAGS bit 0
9      input_error   copy of FLAGS bit 1
10     stray_beat    copy of FLAGS bit 2
=====  ============  ============================================================

Coefficients are 8-bit two's complement and sum to 64 for unity gain. The
reset values are a Catmull-Rom kernel: phase 0 ``{0, 64, 0, 0}``, phase 1
``{-4, 55, 15, -2}``, phase 2 ``{-4, 36, 36, -4}``, phase 3 ``{-2, 15, 55, -4}``
for taps 0 to 3.

Density maps
~~~~~~~~~~~~

Each eye has a map of 256 words of 64 bits. Word ``4*ty + s`` holds the 16
tiles of tile row ``ty`` in strip ``s``; tile ``16s + k`` is in bits
``4k+3:4k``, of which bits 1:0 are its rate code and bits 3:2 are stored and
read back but not used. The maps are not reset.

``MAP_DATA`` reaches the word and half that ``MAP_PTR`` points at (half 0 is
bits 31:0, half 1 bits 63:32). A write to half 0 is held in a staging register;
a write to half 1 writes the whole word, taking bits 31:0 from the staging
register. The staging register is not reset. A read returns that half of
the stored word. Every access to
``MAP_DATA`` then adds 1 to ``MAP_PTR`` (wrapping from 1023 to 0), so a map is
written by setting ``MAP_PTR`` once and writing 512 words in order.

A map word of an eye is read for a frame from arming until the frame's input
ends. The host must write an eye's map before its ``START``: a map write while
that eye's frame is armed or its input is in progress may or may not be seen
by the frame (the order is free). Once the frame's last input beat has been
accepted, the map can be written for the next frame. Register accesses to the maps wait while the unit reads
them, so an access may take up to 8 ``clk_core`` cycles longer during a frame.

Frames
------

Arming
~~~~~~

Eyes alternate, left first: after a reset or an abort the next frame is a
left-eye frame, and each frame is followed by one of the other eye. The host
writes the map and the gaze of an eye, and then writes ``START`` with that
eye. ``START`` arms one frame of the eye: it latches the gaze, the frame
height, ``BAND`` and the coefficients. Each eye holds at most one arm; a
``START`` for an eye that is already armed is ignored. A write to ``GAZE0``
or ``GAZE1`` after ``START`` takes effect at the next ``START`` of that eye.
``FRAME``, ``BAND`` and ``COEF`` serve both eyes, so a write to them takes
effect at the next ``START`` of either eye.

Once the next frame's eye is armed and the previous frame's input has ended
(its last input beat accepted), the unit reads the first map rows of that eye
and sends the frame's configuration and first descriptors to the slices. This
takes about 25 cycles. Until they have been sent, the frame's start-of-frame
beat is not admitted. The port has a two-entry buffer, so it may take the
start-of-frame beat and the beat after it, and then holds ``fab_tready`` low
until the frame is admitted. A host that writes ``START`` early never
delays it. A start-of-frame beat whose ``fab_tuser[3]`` is not the expected
eye is taken as the expected eye's frame and sets ``FLAGS.input_error``. The
arm is used up, and ``frame_active`` rises, when the frame is admitted, that
is when its start-of-frame beat leaves the port buffer. The port may have
taken the beat earlier. Arms survive a
slice power cycle and an abort: after every power-up the unit sends the
configuration and first descriptors of an armed frame again.

Input rows
~~~~~~~~~~

The fabric sends only the coarse rows that are needed, each once, in a fixed
order. Within a tile column (all tile rows ``ty`` of one ``tx``), coarse rows
are numbered down the frame: row ``g`` of the column counts the coarse rows of
all tiles above. Let ``K(tx, ty)`` be the number of coarse rows of the column
above tile row ``ty`` (the sum of ``64/r`` over tile rows ``0..ty-1``), and
for output line ``y`` (``ty = y / 64``, ``v = y % 64``, ``r`` the rate of tile
``(tx, ty)``), let the centre row be ``c(y) = K(tx, ty) + v / r``.

The input of a frame is a sequence of input rows ``n = -3 .. 64H-1``:

- Input rows -3, -2 and -1 carry coarse rows 0, 1 and 2 of every tile column.
- Input row ``n >= 0`` carries coarse row ``g = c(n) + 3`` of every tile
  column for which ``v % r == 0`` (with ``v = n % 64`` and ``r`` the rate of
  the column's tile in tile row ``n / 64``) and ``g`` exists in the frame
  (``g`` is below the sum of ``64/r`` over all ``H`` tile rows).

Row ``g`` may lie in the next tile row; its beats then follow that tile's
rate. Within an input row, each strip's beats go west to east: for each tile
column that sends, its ``64/r`` coarse pixels in ``8/r`` beats of 8 pixels,
pixel 0 first. Beats of different strips may be interleaved in any order.
``fab_tuser[1:0]`` gives each beat's strip. The last beat of an input row has
``fab_tlast`` set. An input row with no beats sends nothing (no beat and no
``fab_tlast``). The first beat of a frame (input row -3) has
``fab_tuser[2]`` set, and every beat of the frame carries its eye in
``fab_tuser[3]``.

Example: with every tile at full rate, input rows -3 to -1 carry coarse rows
0 to 2, input row ``n`` carries row ``n + 3`` for ``n <= 64H-4``, and the last
three input rows are empty. Each non-empty input row has 512 beats, 128 to
each strip. With every tile at quarter rate, input rows -3 to -1 carry rows 0
to 2, and input row ``n`` carries row ``n/4 + 3`` when ``n % 4 == 0``: 32
beats to each strip.

Order and throughput
~~~~~~~~~~~~~~~~~~~~

Any order of strips within an input row is accepted. Full throughput (8
output pixels a clock) needs the strips in rotation with at most 8
consecutive beats to one strip (for example 8 beats to strip 0, 8 to strip 1,
8 to strip 2, 8 to strip 3, and again). Raster order (all beats of strip 0,
then strip 1) works at about a third of the throughput (2.8 pixels a clock
with every tile at full rate).

Input errors
~~~~~~~~~~~~

The unit counts each strip's beats of each input row from the map. A beat
for a strip that has all its beats for the row, a ``fab_tlast`` on a beat
that is not the row's last, or a row's last beat without ``fab_tlast``, sets
``FLAGS.input_error``. Only the start-of-frame beat's ``fab_tuser[3]`` is
looked at; the eye bit of later beats is ignored. A beat for a strip that is
full is accepted and discarded; an input row ends when every strip has its
count, whatever ``fab_tlast`` says. A beat without ``fab_tuser[2]`` while no
frame's input is in progress (in any power state) is accepted and discarded,
and sets ``FLAGS.stray_beat``. After an abort or a core reset, beats are therefore
accepted and discarded until a start-of-frame beat is presented. That beat
is held in the port buffer, with at most one beat behind it and
``fab_tready`` low, until the slices are on and its eye is armed. Beats of an
aborted frame that are still in the port buffer are discarded and set
``FLAGS.stray_beat``.

``FLAGS.input_error`` and ``FLAGS.stray_beat`` are set when the beat leaves
the port buffer, which can be many cycles after the port took it while the
slices hold their credits. A wrong eye bit is flagged when its frame is
admitted.

Output
~~~~~~

Output lines leave in order, 512 beats each, ``64H`` lines a frame.
``disp_sof`` is set on the first beat of line 0 and ``disp_eol`` on beat 511
of every line. With ``disp_ready`` high throughout and the fabric sending in rotation,
every tile at full rate, the unit sends at least 6,214 pixels in every 1000
cycles over a frame, counted from the first accepted input beat to the last
display beat (each line costs a short turnaround on top of its 512 beats).

Output pixel arithmetic
-----------------------

For output pixel ``(x, y)``, let ``(tx, ty) = (x/64, y/64)``, ``u = x % 64``,
``v = y % 64``, ``r`` the tile's rate and ``W = 64/r``. Division is integer
division throughout, and ``>>>`` is an arithmetic (floor) shift.

Joins
~~~~~

A tile edge is joined when the tile across it exists in the frame and has the
same rate (codes 2 and 3 are the same rate). Taps cross a joined edge into the neighbouring tile and stop at an
edge that is not joined, where they repeat the tile's own edge pixel. The
frame's outer edges are never joined.

Polyphase path
~~~~~~~~~~~~~~

The phase of a position ``p`` in a tile at rate ``r`` is ``q = (p % r) * 4 / r``
(0 to 3); its coarse index is ``i = p / r``. ``C[q][t]`` is coefficient
``t`` of phase ``q``.

Vertical pass. For every coarse column ``k`` of the tile (and of the
neighbouring tiles, in their own tile, as the horizontal pass needs):

::

    iv = v / r,  qv = (v % r) * 4 / r
    row(t) = iv - 1 + t                       for t = 0..3
    if row(t) < 0  and north edge not joined: row(t) = 0
    if row(t) >= W and south edge not joined: row(t) = W - 1
    S     = sum over t of C[qv][t] * P[row(t)][k]
    V[k]  = (S + 32) >>> 6                    (14-bit signed)

A row ``-1`` is the last coarse row of the tile above, and rows ``W`` and
``W+1`` are rows 0 and 1 of the tile below (both at the same rate when
joined).

Horizontal pass:

::

    ih = u / r,  qh = (u % r) * 4 / r
    col(t) = ih - 1 + t
    if col(t) < 0  and west edge not joined: col(t) = 0
    if col(t) >= W and east edge not joined: col(t) = W - 1
    S2    = sum over t of C[qh][t] * V[col(t)]
    own   = clip((S2 + 32) >>> 6, 0, 1023)

A column ``-1`` is the last coarse column of the west tile, and ``W`` and
``W+1`` are columns 0 and 1 of the east tile; their ``V`` values are computed
in that tile, with that tile's own north and south joins.

Coarser path
~~~~~~~~~~~~

The coarser grid of a tile has ``W2 = W/2`` rows and columns. Each value is
the 2 x 2 average

::

    a       = (P[2j][2m]   + P[2j][2m+1]   + 1) >> 1
    b       = (P[2j+1][2m] + P[2j+1][2m+1] + 1) >> 1
    D[j][m] = (a + b + 1) >> 1

The bilinear upsample uses eighths:

::

    j0 = v / (2r),  fy = (v % (2r)) * 4 / r         (0 to 7)
    j1 = j0 + 1; if j1 >= W2: row 0 of the tile below if the south edge is joined, else j1 = W2 - 1
    BV[m] = (8 - fy) * D[j0][m] + fy * D[j1][m]
    m0 = u / (2r),  fx = (u % (2r)) * 4 / r
    m1 = m0 + 1; if m1 >= W2: column 0 of the east tile if the east edge is joined, else m1 = W2 - 1
    bil = ((8 - fx) * BV[m0] + fx * BV[m1] + 32) >> 6

``BV`` of the east tile's column 0 is computed in that tile, with its own
south join.

Band weight and cross-fade
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile carries four band flags, one per edge (see Bands). With band width
``B = 1 << band_shift``, the distance of the pixel from each edge is
``dN = v``, ``dS = 63 - v``, ``dW = u``, ``dE = 63 - u``. For each flagged
edge with distance ``d < B``, the edge weight is ``B - d``; ``w`` is the
largest edge weight, or 0.

::

    out = (own * (B - w) + bil * w + B/2) >> band_shift

``out`` is the display pixel (10 bits per colour).

Bands
~~~~~

The gaze tile of an eye is ``(gx, gy) = (gaze_x / 64, gaze_y / 64)``. The
ring index of a tile is ``ring = (|tx - gx| + |ty - gy|) >> ring_shift``.
A tile edge is flagged when the tile across it exists in the frame and has a
different ring index. With ``ring_shift`` 0 every inner tile edge is flagged.

Power and sequencing
--------------------

The slices are on VDD_SW, which the PMIC switches by ``rail_off_req``. The
register file, the maps and the output buffers are on VDD and keep their
contents while the slices are off. STATUS.power_state shows the sequence.

=====  ============  ===================================================================
state  name          what the unit does
=====  ============  ===================================================================
0      off           ``rail_off_req`` 1, slices clamped, in reset, clocks stopped; no frame is admitted
1      fall wait     ``rail_off_req`` 1, waiting for synchronised ``rail_good`` to be low
2      rise wait     ``rail_off_req`` 0, waiting for synchronised ``rail_good`` to be high
3      starting      slice clocks on, reset held 16 cycles and released, clamps released, credits reloaded, configuration sent
4      on            frames are admitted
5      draining      ``fov_enable`` fell: waiting for the frame in progress to end, with the ``DRAIN`` time-out
=====  ============  ===================================================================

Power-up. With ``fov_enable`` set in state 0, the unit goes to state 1 and
waits until synchronised ``rail_good`` is low, so that a rail that is still
falling after an earlier ``rail_off_req`` is never taken as on. It then drops
``rail_off_req`` (state 2), waits for synchronised ``rail_good`` high, and
starts the slices (state 3, 27 ``clk_core`` cycles). A frame is admitted in
state 4 only.

In state 1 the unit takes ``rail_good`` as low only in samples taken 31 or
more ``clk_core`` cycles after ``rail_off_req`` rose, so that neither the
synchroniser's older samples nor a low that began before the rise is taken as
the PMIC's answer. State 1 therefore ends no sooner than 33 cycles after
``rail_off_req`` rose. The PMIC must switch VDD_SW off and drop ``rail_good``
after every rise of ``rail_off_req``, and switch it on after the fall. From
20 ns after ``rail_off_req`` rises until it falls, a low of ``rail_good``
lasts until ``rail_off_req`` falls.

Each change of ``power_state`` comes within 3 ``clk_core`` cycles of its
cause (a change of ``rail_good`` through the two-flop synchroniser, a ``CTRL``
write, the end of the start-up or of a drain). The one exception is the end
of state 1, which also waits for the 33 cycles above.

Power-down. With ``fov_enable`` cleared in state 4 or 3, the unit drains (state
5) until no frame is in progress, then clamps the slices, resets them, stops
their clocks and raises ``rail_off_req`` (state 0). A frame in progress ends
when its last display beat has been taken.

Abort. If the drain time-out runs out, or synchronised ``rail_good`` is low in
state 3, 4 or 5, the unit aborts at once: clamps and slice resets are set,
slice clocks stop, ``rail_off_req`` rises, the frame in progress is dropped
(its input is no longer admitted; lines already complete in the output
buffers are sent and no more), ``FLAGS.aborted`` is set and the state becomes
0. A frame admitted after the next power-up runs normally. After
``rail_good`` falls, VDD_SW must stay within its range for at least 8 ns
(the synchroniser and the clamp take 3 ``clk_core`` cycles).

``fov_enable`` is looked at in every state: set in state 0, the unit goes to
state 1; cleared in state 1 or 2, it goes back to state 0 (raising
``rail_off_req``); cleared in state 3 or 4, it drains (state 5). A drain always
ends in state 0, from which the unit powers up again if ``fov_enable`` is set
by then. With ``fov_enable`` still set after an abort, the unit also powers up
again by the same sequence.

Resets
------

Both resets are asynchronous at their pins. ``rst_core_n`` resets the
``clk_core`` logic at once and is released through a two-flop synchroniser.
In ``clk_reg``, and where ``rst_reg_n`` reaches the core end of the register
handshake, each reset passes a two-flop synchroniser both ways, so that
logic takes it at the second or third edge after the pin falls. While a reset
is low, the port behind it accepts nothing:
``fab_tready`` is low at every rising edge of ``clk_core`` that comes 440 ps
or more after ``rst_core_n`` falls, and ``reg_ack`` is low at every rising
edge of ``clk_reg`` that comes 2.75 ns or more after either reset falls. No
beat is taken at such an edge.

``rst_core_n`` resets everything in ``clk_core``: the register file to its
reset values, the sequencer to state 0 (so the slices are clamped and, at the
next power-up, reset), the input and output paths (a frame in progress is
dropped, as in an abort, but without ``FLAGS.aborted``, which resets to 0),
and the core end of the register handshake. The display port stops at once,
possibly within a line. The maps and output buffers keep their contents. After the release, ``rail_off_req`` is 1 and the unit waits
for ``rail_good`` low before it can power up, as in state 1.

``rst_reg_n`` resets the register port's front end and, through a
synchroniser, the core end of the register handshake. It changes no register,
map or frame.

Either reset cancels an access in progress. An access in progress when
``rst_core_n`` falls is lost with the register file. An access in progress
when ``rst_reg_n`` falls has been performed once or not at all, and is not
acknowledged. An access whose ``reg_req`` is high after both resets have been
released is performed once, as a new access, so a host that is not reset
with ``rst_reg_n`` must drop ``reg_req`` while it is low if the access must not
be repeated. No access is performed twice
and none is performed without a request.

Minimum reset length: each reset must stay low for at least 40 ns (8
``clk_reg`` cycles and 54 ``clk_core`` cycles), which clears both ends of the
handshake through the crossing synchronisers. Both clocks must run during a
reset.

Timing of an access after a reset: the first ``reg_req`` may rise in the first
``clk_reg`` cycle after ``rst_reg_n`` rises; it is acknowledged once both
domains are out of reset.

Meeting points
--------------

Where two requests can meet on one address or resource, the tables below give
the outcome, or say that the order is free. The last column names the run of
the top-level testbench that drives the case and checks its outcome. The
``meeting`` run drives every case that no other run does, one short directed
sequence a case.

Register accesses
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - case
     - outcome
     - run
   * - A write and a read of one address, at the register port
     - They cannot meet there. The port takes one access at a time and the
       next ``reg_req`` rises only after ``reg_ack`` has fallen, so accesses
       are performed in the host's order, and a read returns the value left
       by every earlier access.
     - resets (every register written and read back)
   * - A write to a register in the ``clk_core`` cycle in which the unit
       reads it
     - The unit sees the new value from the next cycle. ``CTRL`` and
       ``DRAIN`` are read in every cycle (see Power and rail below). ``GAZE0``,
       ``GAZE1``, ``FRAME``, ``BAND`` and ``COEF`` are read for a frame only
       by ``START``, which is an access of its own, so the host's order
       decides.
     - foveated, errors (settings written after a ``START`` do not reach its
       frame)
   * - ``FRAME``, ``BAND`` or ``COEF`` written between the ``START`` of one
       eye and the ``START`` of the other
     - Each ``START`` latches the values of that moment. The earlier frame
       keeps the earlier values, and the later ``START`` takes the new ones.
     - foveated (the right eye's settings are written after the left eye's
       ``START``)
   * - ``DRAIN`` written during a drain
     - The new value applies at once, against the cycles counted since the
       drain began. A value at or below that count aborts within 2
       ``clk_core`` cycles unless the drain ends first.
     - meeting
   * - A ``FLAGS`` bit set by the unit and cleared by the host
     - A set in the cycle of the clear wins (see Registers). A flag that is
       set between the host's read and its clear is cleared with the others,
       so the host writes back only the bits that it has read as 1.
     - meeting
   * - ``STATUS`` or ``FLAGS`` read while a field changes
     - The read returns every field as it stood at one ``clk_core`` edge
       during the access, and the ``STATUS`` copies agree with ``FLAGS`` at
       that edge. A later change shows in the next read, and a sticky flag is
       never missed.
     - meeting (foveated reads ``STATUS`` during frames, but checks only
       fields that stay put)

Maps and frames
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - case
     - outcome
     - run
   * - A ``MAP_DATA`` access while the unit reads the maps
     - The unit's read goes first and the access waits for it (see Density
       maps). It is then performed once.
     - foveated (map read-back during frames)
   * - A map write of one eye while that eye's frame is armed or its input is
       in progress
     - The order is free. Each word is read when its tile row comes up, so
       the frame may see some new words and some old ones.
     - meeting
   * - A map write of one eye once its frame's input has ended
     - Not seen by that frame. Seen by the eye's next frame if written before
       that frame's ``START``.
     - rates (the left map written once the previous left frame's input has
       ended)
   * - A map or gaze write of one eye during a frame of the other eye
     - No effect on the frame in progress. Seen by the next frame of the
       written eye if written before its ``START``.
     - foveated (the left eye written and armed while the right frame
       arrives)
   * - A half-1 ``MAP_DATA`` write after a half-0 write to another word or
       eye
     - One staging register serves both maps and every word. The half-1 write
       stores bits 31:0 from the last half-0 write, whichever word or eye it
       was for. A ``MAP_DATA`` read in between leaves the staging register
       as it is.
     - meeting
   * - ``START`` of an eye that is armed
     - Ignored. The arm keeps the settings of the first ``START``.
     - errors
   * - ``START`` of an eye whose frame is in progress
     - That frame's arm was used up by its start-of-frame beat, so the
       ``START`` arms the eye's next frame, with the settings of this moment.
       Eyes alternate, so that frame comes after the other eye's next one.
     - rates (after the frame's input has ended); meeting during its input
   * - ``START`` of an eye in the cycle in which its frame is admitted
     - The arm is still set in that cycle, so the ``START`` is ignored. A
       ``START`` written after ``STATUS`` has shown the eye's armed bit at 0
       always arms.
     - meeting
   * - ``START`` while the slices are off, starting or draining
     - The eye is armed. Its frame is admitted once the unit is in state 4.
     - foveated (both eyes armed before the first power-up)
   * - A start-of-frame beat while its frame cannot be admitted (eye not
       armed, slices not on, or the frame's set-up still going out)
     - The port buffer takes the start-of-frame beat and at most one beat
       after it, and holds ``fab_tready`` low until the frame is admitted. No
       beat is discarded.
     - workload (the right frame's first beat follows the left frame's last
       at once), data only; meeting for an unarmed eye or slices that are off
   * - A beat with ``fab_tuser[2]`` set while a frame's input is in progress
     - ``fab_tuser[2]`` is looked at only while no frame's input is in
       progress. Here the beat is a beat of the frame in progress and counts
       against its strip.
     - meeting
   * - A frame admitted in the cycle of an abort
     - The frame counts as the aborted one and uses up its eye's arm. It is
       dropped, and ``STATUS`` shows the eye not armed.
     - meeting

Power and rail
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - case
     - outcome
     - run
   * - ``fov_enable`` cleared while a frame is in progress
     - The unit drains (state 5). The frame's input and output go on, no
       later frame is admitted, and the slices power down once the frame's
       last display beat is taken and every slice is idle. A later
       start-of-frame beat waits in the port until the next power-up.
     - meeting (abort clears it only with the fabric stopped, so the drain
       times out)
   * - ``fov_enable`` cleared while an eye is armed and its frame's set-up
       has been sent, but no beat of it taken
     - The frame is not in progress, so the drain ends at once. The arm stays,
       and the set-up goes out again after the next power-up.
     - power (the right frame stays armed through the later power cycles and
       is then checked)
   * - ``fov_enable`` set again during a drain
     - The drain goes on to state 0 and raises ``rail_off_req``. The unit then
       waits in state 1 for ``rail_good`` low, so the PMIC always completes
       one off-on cycle.
     - meeting
   * - ``fov_enable`` cleared while the slices start (state 3)
     - The start-up completes in state 5, and the slices then power down.
     - power
   * - ``fov_enable`` cleared in state 1 or 2
     - Back to state 0, with ``rail_off_req`` high.
     - power
   * - ``fov_enable`` set while ``rail_good`` is still high
     - The unit waits in state 1 until it sees ``rail_good`` low.
     - power
   * - The drain time-out runs out with the fabric stopped
     - Abort.
     - abort
   * - A drain ends in the cycle in which its time-out runs out, or in which
       synchronised ``rail_good`` falls
     - Against the time-out the drain ends normally, with no abort. Against
       ``rail_good`` the abort wins and ``FLAGS.aborted`` is set. That cycle
       is not seen at the ports. A time-out that runs out within 3
       ``clk_core`` cycles after the frame's last display beat is taken may
       end the drain normally or abort.
     - meeting
   * - ``rail_good`` falls in state 4 during a frame
     - Abort.
     - abort (once while a beat is presented, once while the fabric streams
       to every slice)
   * - ``rail_good`` falls in state 3 or 5
     - Abort, and ``FLAGS.aborted`` is set even when no frame is in
       progress.
     - meeting
   * - A low pulse on ``rail_good`` in state 3, 4 or 5
     - A low level that lasts more than one ``clk_core`` period (740.7 ps)
       always aborts. A shorter one may or may not. After an abort the pulse
       must end within 20 ns of the rise of ``rail_off_req`` (see Power and
       sequencing), and the frame admitted after the next power-up is sent
       whole.
     - meeting
   * - A low pulse on ``rail_good`` in state 4 that is low at three edges,
       with the PMIC switching VDD_SW off after the rise of ``rail_off_req``
     - The pulse aborts. The unit stays in state 1 until it sees the PMIC's
       off (see Power and sequencing), so the frame admitted after the next
       power-up is sent whole, with no second abort.
     - meeting (the PMIC switches off 150 to 200 ns after every rise of
       ``rail_off_req``)
   * - A ``CTRL`` write or a ``FLAGS`` clear in the cycle of an abort
     - The abort takes the unit to state 0 first. ``fov_enable`` is then
       looked at in state 0, so the unit powers up again if it is set. A
       clear of ``aborted`` in that cycle loses to the set.
     - meeting

Display
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - case
     - outcome
     - run
   * - ``disp_ready`` low across a drain
     - The frame in progress ends only when its last display beat is taken,
       so the drain waits. If the frame has not ended ``DRAIN`` cycles after
       the drain began, the unit aborts. The beat on the port stays as it is,
       and the lines already complete in the output buffers leave when
       ``disp_ready`` rises, in any power state.
     - meeting
   * - ``disp_ready`` low across an abort
     - As above. The beat on the port stays, the complete lines leave when
       ``disp_ready`` rises, and the next frame's lines follow them after the
       power-up.
     - abort (the display holds at a line end while the rail falls, takes one
       line while the slices are off and the rest after the power-up)
   * - ``disp_ready`` low when ``rst_core_n`` falls
     - The port stops at once. ``disp_valid`` falls at one of the next two
       ``clk_core`` edges, and the waiting beat is lost. A beat taken at those
       two edges belongs to the cut line, and its data is not defined.
     - meeting

Resets in traffic
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - case
     - outcome
     - run
   * - ``rst_reg_n`` alone during an access and a frame
     - As in Resets. The frame goes on, and every register keeps its value.
     - resets
   * - ``rst_core_n`` alone during an access and a frame
     - As in Resets. The frame is dropped, and an access whose ``reg_req``
       stays high through the reset is performed once after it.
     - resets
   * - Both resets together during an access and a frame
     - As in Resets.
     - resets
   * - Either reset or both in any phase of an access, after an odd or even
       number of accesses, with a new access during the reset or in the
       first cycle after it
     - The access is performed once or not at all (as in Resets), and none is
       performed twice or without a request.
     - resets (each kind at eight points of the access, with ``MAP_PTR``
       counting the accesses performed)
   * - A fabric beat presented as ``rst_core_n`` falls
     - No beat is taken at an edge 440 ps or more after the fall.
     - resets (the port checker fails any such transfer)
   * - ``rst_core_n`` while an eye is armed
     - The arm is cleared. The next frame is a left one, and needs a new
       ``START``.
     - meeting
   * - ``rst_core_n`` in a powered state
     - The slices are clamped within two ``clk_core`` edges. After the
       release ``rail_off_req`` is 1, and the next power-up waits for
       ``rail_good`` low.
     - resets (a core reset mid-frame, then a power-up)

Slice boundary
--------------

This section specifies the ports of ``fru_slice`` as the top drives them. A
testbench checks the slices through the top; the slice has no bench of its
own.

===============  =====  ==================================================================
port             dir    meaning
===============  =====  ==================================================================
clk              in     gated ``clk_core``
rst_n            in     synchronous reset from the sequencer
in_valid         in     one distribution beat
in_kind[2:0]     in     0 pixel, 1 west halo, 2 east halo, 3 descriptor, 4 configuration
in_col[3:0]      in     pixel beats: tile column in the strip (0 west)
in_rate[1:0]     in     pixel and halo beats: rate code of the beat's tile
in_last          in     pixel beats: last beat of the column's coarse row
in_data[255:0]   in     beat data
in_credit        out    one pulse for each beat that leaves the input buffer
line_grant       in     one pulse grants the slice one output line
out_valid        out    ``LANES`` output pixels
out_data         out    pixel ``x`` in bits 29:0, pixel ``x+1`` in bits 59:30
idle             out    no beat buffered and no line in progress
scan_en          in     scan shift enable
test_mode        in     test mode
scan_in[7:0]     in     scan chain inputs
scan_out[7:0]    out    scan chain outputs
===============  =====  ==================================================================

The slice holds up to 8 beats; the top sends a beat only with a credit, and
starts with 8. Every output of the slice leaves a register.

Pixel beats. The beats of strip ``s`` in the fabric's order, tagged with the
tile column, the rate of the tile that holds the coarse row, and the last beat
of each column's row.

Halo beats. The last beat of each coarse row of tile column ``16s - 1`` goes to
slice ``s`` as a west halo beat (``s`` from 1 to 3), and the first beat of each
coarse row of tile column ``16s + 16`` goes to slice ``s`` as an east halo beat
(``s`` from 0 to 2), in the same distribution cycle as the pixel beat to its
own slice.

Descriptor beats. One descriptor beat for each tile row, to each slice:

============  =================================================================
bits          field
============  =================================================================
10k+1:10k     tile ``k`` (0 to 15): rate code
10k+2         band flag north
10k+3         band flag east
10k+4         band flag south
10k+5         band flag west
10k+6         joined north
10k+7         joined east
10k+8         joined south
10k+9         joined west
161:160       west halo tile (column ``16s - 1``): rate code
162           west halo tile: joined north
163           west halo tile: joined south
165:164       east halo tile (column ``16s + 16``): rate code
166           east halo tile: joined north
167           east halo tile: joined south
168           first tile row of the frame
169           last tile row of the frame
============  =================================================================

The descriptors of tile row 0 are sent when the frame is armed, the slices
are on and the previous frame's input has ended (see Arming); those of tile
row ``t + 1`` are sent after the last beat of input row ``64t + 47`` and
before any beat of input row ``64t + 48``. Halo beats carry the source
column's tags (``in_col`` 15 and ``in_last`` 1 for a west halo, 0 and 0 for an
east halo). ``in_rate`` carries rate code 3 as 2; the slice needs it only for
checks, because ``in_last`` marks the end of each row. Unused data bits of
descriptor and configuration beats are 0.

Configuration beats. Bits 127:0 hold the 16 coefficients (phase ``q``, tap
``t`` in bits ``32q+8t+7 : 32q+8t``) and bits 130:128 ``band_shift``. A
configuration beat is sent to every slice before the first descriptor of each
frame and after every power-up. The slice takes the last configuration beat
it has received when it starts the first output line of a frame, and keeps it
for the whole frame.

Output. For each line grant the slice sends its 1024 pixels of the next line,
west to east, ``LANES`` a beat, as fast as its input allows.
