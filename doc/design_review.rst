Ankara-FRU design review
========================

The plan was reviewed before any design work, against the requirements and
the plan alone: concrete cases were worked through it and its budgets
recomputed, and each finding below has the case that fails. The plan was then fixed, and each row gives the fix and the bench
run, unit test, script or sign-off check that covers it. Bench runs are named
as ``make bench`` runs them and are described in the Ankara-FRU plan
(Verification).

Severity is high where the image is wrong, data is lost or the unit hangs,
medium where a requirement or a check is missed without that, and low where
only the constraints or documents are affected.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Fabric to line-buffer write took 7 cycles or more. The count had a
       routing register at the centre, and a beat is two 128-bit words into
       one single-port bank, so its second word landed at edge 7. An empty
       FIFO with a fall-through cycle, or a start-of-frame beat held while
       the gaze was latched and the first descriptors built, took longer.
     - high
     - No routing register. The port register steers into the transport
       registers, an empty FIFO passes the beat to the write stage, and the
       two words land at edges 5 and 6. The next eye's gaze is latched and
       its first descriptors sent when the previous eye's input ends.
     - write-latency check (``tests/latency/run.sh``) on ``u_slice_0`` and
       ``u_slice_3``, for an ordinary and a start-of-frame beat in an idle
       pipe: 6 cycles in each case
   * - R2
     - Configuration was replayed before the clamps opened. Every replay
       beat took a credit, but the credit return is a clamped output and
       read 0, so a 13-beat replay stopped at beat 9. A shorter one leaked
       credits until ``fab_tready`` stayed low after four power cycles. The
       slice clocks were never restarted, so the synchronous reset did
       nothing.
     - high
     - Power-up order is rail good, slice clocks on, reset held and
       released, clamps open, credit counters reloaded and top-side state
       flushed, configuration replayed under normal credits, then beats and
       line grants.
     - - ``power`` run: three power cycles, then a frame checked against
         the model at 6,214 pixels per 1000 cycles or more
       - unit test of the top's input half (``tests/unit/top_in``): every
         credit counter at 8 when the input side is idle, also after power
         cycles that cut a frame's set-up short
       - the sequencer's unit test (``tests/unit/top_out``): no replay before
         the clamps open and the credits are reloaded
       - ``make power-off`` on the final top netlist with the slice netlists,
         started from an unknown slice state: the frame after power-up
         matches the model
   * - R3
     - Foveation switched off at output line 2000 with the fabric stopped
       never reached "frame end and every slice idle", so ``rail_off_req``
       never rose. If the PMIC cut VDD_SW while running, ``rail_good`` was
       not watched, the clamps stayed open and X reached the credit counters,
       merge flops, ``fab_tready`` and ``disp_valid``.
     - high
     - Drain time-out (``DRAIN``). The time-out, or synchronised
       ``rail_good`` low in any powered state, aborts at once. The sequencer
       resets into the clamped state, and the interface gives the least time
       VDD_SW must stay in range after ``rail_good`` falls.
     - - ``abort`` run: a drain time-out with the fabric stopped, and
         ``rail_good`` falling twice while running
       - ``make power-off``: the rail falls mid-frame, the unit aborts at a
         line end and powers up again, and none of the 5,370 known top flops
         becomes unknown while the slice outputs are
   * - R4
     - After an odd number of accesses the request toggle is 1. A
       ``rst_core_n`` alone cleared only the core's toggles, so a write made
       during it was acknowledged at once and never done. A ``rst_reg_n``
       alone made the core see a phantom access.
     - high
     - Either reset clears both ends of the handshake, ``reg_ack`` stays low
       until both domains are out of reset, and the interface says what
       becomes of an access that meets a reset.
     - ``resets`` run: 96 episodes of an access meeting each kind of reset,
       after odd and even access counts, with a second access during the
       reset or in the first cycle after it, and ``MAP_PTR`` read back to
       count the accesses performed
   * - R5
     - ``rst_core_n`` falls just after an edge with ``fab_tvalid`` high. The
       port logic resets synchronously, so ``fab_tready`` is still 1 at the
       next edge and the fabric completes a transfer that is then dropped.
     - medium
     - ``fab_tready`` and ``reg_ack`` are gated by the asynchronously
       asserted resets.
     - ``resets`` run, with each reset at a random point of a clock cycle
       while the fabric streams and at eight points across a register
       access. The bench's port checker fails any transfer 440 ps or more
       after ``rst_core_n`` falls and any ``reg_ack`` 2.75 ns or more after
       either reset falls.
   * - R6
     - A slice drains half a beat a clock with 8 credits over a loop of
       about 7 cycles. In raster order a full-rate row is four runs of 128
       beats, each drained at about 2.9 clocks a beat (odd rows wait for tap
       reads), so a row takes about 1,460 cycles, 2.8 pixels a clock against
       the 6.214 needed.
     - medium
     - The interface asks for the strips in rotation with at most 8
       consecutive beats to one strip. Other orders work at lower rate.
     - - ``workload`` run with runs of 8 (``FIGURE pixels_per_kcycle`` at
         least 6,214)
       - raster order, data only, in the ``edges`` run (right frame), and
         strip by strip in the ``rates`` and ``stress`` runs
   * - R7
     - A half-rate tile at the east edge of strip 0. Output x = 1023 maps to
       coarse 511.25, so its taps are 510 to 513, and 512 and 513 belong to
       strip 1. Each beat went to one slice only, so the image would step at
       x = 1024, 2048 and 3072, and the bilinear path likewise.
     - medium
     - The first and last beat of each strip's coarse row also go to the
       neighbouring slice as halo beats in the same cycle, the slice keeps
       the halo pixels of its held rows, and the reference model works on
       the whole frame.
     - ``edges`` run: half- and quarter-rate ramps across x = 1024, 2048 and
       3072, joined and not, with and without bands, against the whole-frame
       model
   * - R8
     - 740.7 - 330 - 22 ps less 5% OCV leaves about 295 ps of clock latency
       for the ``disp_*`` registers if the budget counted from the clock
       pin, and the trunk to the far end is 300 to 500 ps.
     - none
     - No fault. Budgets count from the mean clock arrival at the port
       registers, so insertion delay cancels. The port registers must stay
       within 30 ps of that mean, at the centre and the west end alike.
       Run r22 showed that it cancels only before derating: with 5% on a
       tree about 935 ps deep, the reference register reads late and the
       display queue's clock early, some 130 ps on each side, and
       ``disp_ready`` into the queue misses setup by 28.5 ps
       (runs/r17_r22_closure.rst); the port registers do stay within the
       window. The queue now takes ``disp_ready`` into its head register
       alone (run r26), which still misses by about 26 ps for the same
       derate, as do the fabric input entries' clock gates on
       ``fab_tvalid`` (runs/r23_r27_closure.rst).
     - sign-off clocks and slack checks on the routed top (r22, r26:
       setup open)

Second review
-------------

A second round of the same review found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The next eye's first descriptors went out as soon as the previous
       eye's input ended. A host that wrote that eye's map and gaze a little
       later got tile row 0 built from the old ones and the rest of the frame
       from the new ones.
     - high
     - ``START`` per eye. It arms one frame and latches the gaze, frame
       height, band settings and coefficients, and the first descriptors go
       out only for an armed eye. The host writes map and gaze before
       ``START``.
     - - ``foveated`` run: the left eye's map and gaze written and
         ``START`` given while the right frame arrives, against the model
       - ``rates`` run: the next left map written once the previous left
         frame's input has ended
   * - S2
     - After an abort, fabric beats were refused until a start of frame. The
       fabric still held the rest of the aborted frame and could not present
       a start of frame before those beats were taken, so both sides waited
       for good.
     - high
     - After an abort or a core reset, beats are accepted and discarded
       (``FLAGS.stray_beat``) until a start-of-frame beat comes, and that
       beat waits for the power-up and its arm.
     - ``abort`` run (after each abort the fabric goes on with beats of the
       aborted frame, then sends the next frame) and ``resets`` run (the
       same after a core reset in mid-frame)
   * - S3
     - A full-rate tile next to a half-rate one. The taps of its last columns
       would reach coarse pixels on another grid, and nothing said what they
       take, so the model and the RTL could differ at every rate step.
     - medium
     - The join rule: taps cross an edge only into a tile of the same rate
       and repeat the tile's own edge pixel elsewhere. The descriptor carries
       the four joins of each tile and the north and south joins of the halo
       tiles.
     - ``foveated``, ``rates`` and ``stress`` runs (random and mixed rates)
       and the ``edges`` run, against the whole-frame model
   * - S4
     - Every input row was to end with ``fab_tlast``. At full rate the last
       three input rows of a frame carry no coarse row, and in a quarter-rate
       frame three input rows in four are empty, so there is no beat to carry
       the flag.
     - high
     - An empty input row sends nothing. The receiver counts each strip's
       beats of each row from the map, and ``fab_tlast`` is only checked
       against that count.
     - - ``rates``, ``stress`` and ``edges`` runs: quarter- and half-rate
         tile rows with empty input rows
       - ``errors`` run: a misplaced ``fab_tlast`` and an extra beat for a
         strip that has all its beats
   * - S5
     - ``fov_enable`` cleared and set again within a few cycles. The
       sequencer raised and dropped ``rail_off_req`` before the PMIC acted,
       or while the rail was still falling, saw ``rail_good`` still high and
       opened the clamps onto a collapsing rail.
     - high
     - After ``rail_off_req`` rises it stays high until synchronised
       ``rail_good`` has been seen low, and only then may a power-up start.
     - ``power`` run, with a rail model that follows ``rail_off_req`` after
       a delay: an off-on request while the rail is still falling, and
       ``fov_enable`` cleared in the fall wait, the rise wait and while
       starting. The port checker fails ``rail_off_req`` falling while
       ``rail_good`` is still high.

Plan cases
----------

These faults were found while the plan's sizes and budgets were derived, by
working the same kind of cases through the fixed plan and interface.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Left eye then right eye, every tile at full rate, 64 tile rows. The
       left frame's last input row carries coarse row 4095, and its last
       output lines 4092 to 4095 read rows 4091 to 4095 in banks 5, 0, 1, 2
       and 3. About 20 cycles later the right frame's first rows 0, 1 and 2
       arrive and go to banks 0, 1 and 2, while the left frame still has
       about 2,000 cycles of output to make from them. The six banks only
       suffice while input runs one line ahead of output, which the three
       empty input rows at a frame's end and the three rows at its start
       break.
     - high
     - A slice does not write the next frame's rows until it has sent the
       last line of the frame before: the next frame's first descriptor
       waits at the head of the slice's input buffer until the output side
       is idle, and the write counters start again from row 0 then. The
       descriptor and configuration slots let the next frame's settings
       wait there.
     - ``workload`` run (both eyes back to back, every beat checked),
       ``rates`` run (three frames back to back)
   * - P2
     - Scan shift with ``test_mode`` at 1. The sequencer's flops are on the
       chains, so ``rail_off_req`` follows the shifted data, the PMIC
       switches VDD_SW during the test, and the slice part of every chain
       shifts X.
     - medium
     - ``test_mode`` holds ``rail_off_req`` at 0 (a gate after the
       sequencer's register).
     - ``make scan-shift``: ``rail_off_req`` stays 0 in every cycle of the
       shift through the top's chains (16,483 cycles on run r26's
       netlists)
   * - P3
     - The R5 gating puts ``rst_core_n`` on a path to ``fab_tready`` of
       about 740 um, from the west edge to the middle of the north edge.
       Nothing bounded it, so after routing it could take more than a cycle,
       and a reset that fell after an edge would not block the next one, R5's
       own case again.
     - medium
     - The path is bounded to 740.7 - 300 = 440 ps (2.75 ns for ``reg_ack``),
       so a reset blocks every edge that comes one period or more after it
       falls. At the first placement it missed by 130 ps from the west edge,
       so ``rst_core_n`` now sits beside the fabric port (run r04: +242 ps).
     - sign-off slack and constraint checks at the top, and the ``resets``
       run with the port checker at 440 ps
   * - P4
     - The specification budgets the fabric port as an input and the display
       port as an output only. ``fab_tready`` then has no output delay and
       ``disp_ready`` no input delay, and the constraint check fails on
       them as unconstrained.
     - low
     - Each takes the budget of its own port, 300 ps for ``fab_tready`` and
       330 ps for ``disp_ready``. The plan lists the budget of every port.
     - sign-off constraint checks, early checks in CI
   * - P5
     - After an abort the port accepts and discards beats, so ``fab_tready``
       is high when the start-of-frame beat arrives. Refusing just that beat
       needs ``fab_tready`` to follow ``fab_tuser[2]`` in the same cycle, a
       pin-to-pin path of 740.7 - 300 - 300 - 22 = 118.7 ps.
     - medium
     - ``fab_tready`` comes from a register and says only that the port's
       two-entry buffer has room. A start-of-frame beat whose frame can't
       start yet is accepted and waits at the head of the buffer, one more
       beat may follow it, and ``fab_tready`` then stays low until the frame
       is admitted. Beats without the start flag that come while no frame's
       input is in progress are accepted and discarded.
     - - ``workload`` run: the right frame's start-of-frame beat, right
         behind the left frame's last beat, waits in the buffer for the
         frame's set-up
       - ``abort`` and ``resets`` runs: stray beats after an abort or a core
         reset, then the next frame, with the port checker
       - unit test of the top's input half: a start beat held in the buffer
         while the slices are off
       - write-latency script: a start of frame into an idle pipe

Closure review
--------------

These findings came from reading the run records, layout pictures,
constraints, grid and clock scripts and ``signoff/pending`` after run r26,
the first layout that ran whole through sign-off at both levels. Each was
then shown by a run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The top's M9 straps were 7 um wide against the deck's 2 um maximum:
       144 markers of M9.W.5 in run r26's whole sign-off, which the grid step
       drew without a warning. Over the slices a third of M9 carried VDD,
       whose bumps and cells are in the bands.
     - medium
     - M8 and M9 over each slice carry VDD_SW and VSS alone, a 2 um strap of
       each every 6 um, sized from one bump's current in
       ``power/README.rst``; the slice rows' M8 straps cross the channels so
       VDD_SW is one net. On the floorplan the drop solver reads VDD_SW 1.10%
       (1.69% before), and the deck's rules for M7 to M9 find only the via
       rule that stock blocks break too.
     - run r28's floorplan (runs/r28_r31_closure.rst), sign-off drc on run
       r31
   * - C2
     - Bumps B09 (VSS) and C09 (VDD) sit over the 12 um channel between
       ``u_slice_0`` and ``u_slice_1`` and were labelled band bumps, so C09
       fed no VDD cell.
     - low
     - ``power/bumps.py`` gives every bump over the slice row to the slice
       nearest to it (B09 and C09 to ``u_slice_1``, 1.4 um away); VDD_SW and
       VSS get equal counts over the slices, since a slice returns on VSS
       what it draws on VDD_SW.
     - ``power/bumps.csv`` (27 VDD, 21 VDD_SW, 48 VSS), sign-off ir on run
       r31
   * - C3
     - Top setup at the slow corner missed by 28 ps on ``fab_tvalid`` into
       the fabric entries' clock gates and ``disp_ready`` into the display
       head (run r26). The tree was about 1 ns deep, balanced to the slice
       registers, so the 5% derates took about 100 ps of each port's window,
       and the gates took their clock up to 200 ps before their registers.
     - medium
     - The tree is balanced to the slice clock pins, the top infers no clock
       gates, and the trunk gets twice the width and spacing and spans
       sized from the wire's RC, with skew bound at 30 ps (doc/plan.rst,
       Clock structure). The top's registers take their clock at 636 to
       736 ps instead of 972 to 1,023 ps; the sign-off command's timing of
       run r31 meets setup by 35.6 ps and hold by 4.4 ps in func and
       slice_off.
     - runs r28 to r31 and the tree trials (runs/r28_r31_closure.rst),
       sign-off slack on run r31
   * - C4
     - Flat timing missed by 16.3 ps from ``u_dist`` into ``u_slice_3``
       (run r26), 126 ps in run r28 on the same placement: a transport
       register 400 um short of the slice, and slice registers balanced with
       the top's.
     - medium
     - The slices now take their clock about 330 ps after the top's
       registers (their own tree), which the transport's hop gains and the
       returns, with 320 ps to spare, lose. Holding the transport registers
       to regions of the band was tried first and broke the clock tree
       (run r29).
     - ``make flat-timing`` on run r31: into the slices +28.5 ps setup,
       +26.4 ps hold at the fast corner, every session met
   * - C5
     - One register clock pin, ``u_regs.core_rdata[27]``, had 62.95 ps of
       slew at the typical corner (limit 60) at the end of a long wire from a
       leaf (run r26).
     - low
     - Each SRAM clock pin of the top gets a BUFx8 of its own after the tree,
       fed from the net that feeds its nearest register leaf, so no leaf
       drives registers and an SRAM together (``flow/fru_top/post_cts.tcl``).
       The placement and the tree stay r31's. Worst register clock slew at
       TT 33.0 ps in run r34 (86.7 ps in r31).
     - sign-off clocks on runs r33 and r34
   * - C6
     - The sign-off command's IR figures at the slices (``tool:`` rows on
       VDD_SW and VSS) had to be shown still true with the new grid.
     - low
     - In run r31's ``ir/VDD_SW.current.csv`` the four largest M6-to-M7
       landings carry 5.1 to 5.8 mA, all at x = 820.3 um, the middle of
       ``u_slice_2``: the command still takes each slice's current at its
       strap middles, and reads 4.40% and 4.04%. ``make ir-slices``, with
       each slice's current at its supply pins, reads 1.10% and 1.02%
       against the top's 1.8%, and the IR sum of both levels at 1.25 times
       the power 2.02% and 1.88% against 3%. The rows stay.
     - sign-off ir and ``make ir-slices`` on run r31
   * - C7
     - Five mutants survived the top's mutant check (run r26): 4, 22, 23, 26
       and control 93.
     - low
     - None changes what the ports show within the interface's rules, which
       runs of all eleven bench runs on the command's own mutated netlist
       confirmed; the reasons are in doc/plan.rst (Mutants the ports do not
       show). The design and the bench's draw are unchanged.
     - sign-off mutants (85% and 70% bars met)
   * - C8
     - CI took about 61 minutes on a clean clone, its steps one after
       another.
     - low
     - ``.ci/run`` runs the steps side by side on ``CI_THREADS`` threads,
       each on CPUs of its own, the checks of a level as soon as it is
       placed or routed; no step was dropped. A clean clone at 7 threads of
       a busy machine took 52.5 minutes (the serial run about 66 under the
       same load), the CI of commit ba19220, with every CPU, 54.8 minutes,
       and that of commit 9ae9ad2 49.0 minutes; a clean clone of commit
       2748801 47.3 minutes, set by the top's function checks on their 3
       threads (the flow ends at 18.9 minutes). Each build of the bench spent
       ten minutes compiling two functions of 37,000 and 39,000 lines, into
       which Verilator had inlined every run; with each run a process of its
       own (commit a7bb7fa, same logs), a clean clone of commit 0ea31bf
       passed in 25.0 minutes, set by the flow. The aim of 30 minutes is met
       on that clone.
     - ``.ci/run`` with a failing step seen to fail; the CI of each landing
   * - C9
     - ``fab_tvalid`` met logic with no input buffer in run r31's sign-off: a
       repair in placement removed the buffer that the flow puts on each
       input, as in run r22.
     - low
     - After the tree, each input's single buffer is set dont-touch, and an
       input that meets anything else gets a new buffer at its pin
       (``fab_tvalid`` in run r34). Keeping the buffers from placement on
       changed the placement and cost the ECO 20 ps of setup and 30 ps of
       hold (run r32).
     - sign-off electrical on runs r33 and r34
   * - C10
     - The slice's first ``--release`` run failed ``rtl`` on the netlist whose
       whole run had passed it: a second, optimised reading of the RTL named
       the flops of unpacked arrays by flat bit (``u_ctl.cur_bank[10]``) or by
       the port that they drive (``rd_own_bank0``), where synthesis names
       word and bit (``u_ctl.cur_bank[3][1]``), so 63 RTL and 62 netlist
       registers had no partner and 3,742 next states read as different.
     - medium
     - The renamed registers (eight unpacked arrays, two lane phase
       registers, and descriptor bit 168, which nothing reads) are listed
       under ``[[retimed]]`` in the slice's sign-off configuration, with the
       eqcheck proof of the final netlist (``make equiv-slice-final``,
       EQUIVALENT with registers free) as reason; that proof is now an own
       check and a CI step. The second ``--release`` run made no optimised
       reading and passed ``rtl`` (1,292 of 45,546 points on random runs,
       as in the whole run). Whether the entry or the lighter load of that
       run decided it was not found out.
     - slice ``--release`` run of release 1.0 (runs/release_1_0.rst)
   * - C11
     - A ``rail_good`` pulse in state 4, low at three edges, aborts, and
       state 1 begins while the synchroniser still holds the sample from
       before ``rail_off_req`` rose. ``rail_off_req`` falls after three
       cycles, the slices start, and the PMIC's own off aborts the next
       frame about 170 ns later.
     - high
     - State 1 counts ``rail_good`` only in samples taken 31 or more cycles
       after ``rail_off_req`` rose, and the PMIC keeps a low that comes from
       20 ns after the rise until ``rail_off_req`` falls (interface, Power and
       sequencing; integration notes, Power sequence).
     - ``meeting`` run, step ``pulse_pmic``, and the port checker in every
       run (runs/r35_r37_mend.rst)
   * - C12
     - ``rst_core_n`` falling near a ``clk_core`` edge reaches some registers
       before the edge and others after it, so ``map_req`` can set while
       ``map_pointer`` bits clear, and a map word is written at the wrong
       address, which the host has been told survives the reset.
     - medium
     - Every SRAM enable of the top is held off by the core reset
       synchroniser's output, and the ``clk_reg`` side and the core end of
       the handshake under ``rst_reg_n`` assert synchronously (plan, Clocks,
       resets and modes).
     - ``make reset-sweep`` and ``make reset-sweep-skewed`` on the final top
       (runs/r35_r37_mend.rst)
