r35 to r37: the fall wait, the core reset's memory enables and the routed CI check
=================================================================================

Three faults were mended together, and the top was laid out again once. The
slice's RTL, flow and layout did not change: its flow rebuilt run r17 byte
for byte (routed database, final DEF, netlist and SPEF), so r17 stays the
slice's layout.

The faults
----------

Fall wait. After an abort, state 1 began one edge after state 0, while the
``rail_good`` synchroniser still held the sample taken at the edge that
raised ``rail_off_req``. A pulse on ``rail_good`` in state 4 that was low at
three edges therefore took the unit through state 1 at once, ``rail_off_req``
fell after three cycles, the slices started, and the PMIC's own off about
170 ns later aborted the next frame. The sequencer now looks at ``rail_good``
in state 1 only once ``rail_off_req`` has been high for 32 cycles, and the
documents add the PMIC's side of the rule: from 20 ns after ``rail_off_req``
rises until it falls, a low of ``rail_good`` lasts until ``rail_off_req``
falls (commit c3eccc3).

The bench's new meeting step ``pulse_pmic`` drives that pulse with a PMIC
model that answers every rise of ``rail_off_req``, and its port checker now
fails any fall of ``rail_off_req`` that comes before ``rail_good`` was low at
an edge 31 or more cycles after the rise. On the RTL of commit 7083163 the
meeting run fails on it:

::

    MISS pulse_pmic: rail_off_req fell 3 cycles after it rose, and rail_good was not low at any edge from 31 cycles after the rise
    MISS pulse_pmic: rail_off_req rose again 230 cycles after the abort, frame 10 at line 0 with 178 of 6560 beats taken
    BENCH FAIL meeting: flags_clear rail_falls_starting pulse_pmic write_at_abort sof_at_abort start_at_sof status_read

On the mended RTL it passes: ``rail_off_req`` falls 231 cycles after the
abort and the frame is sent whole with one abort.

Core reset. ``rst_n`` is cleared asynchronously by the pin, so at the first
``clk_core`` edge after a fall some registers can take the reset and others
their next value. The map and output-buffer SRAMs keep their contents
through a core reset, and their enables come from such registers. Every
SRAM enable of the top is now ANDed with ``rst_n`` itself, and the
``clk_reg`` side and the crossing of ``rst_reg_n`` into ``clk_core`` assert
synchronously through two flops (plan, Clocks, resets and modes).

``make reset-sweep`` drops ``rst_core_n`` in 10 ps steps across the edges
of a half-1 ``MAP_DATA`` write on the final top with its slow-corner SDF, 297
trials, and compares both maps word by word. On commit 7083163's layout it
passed as laid out, because the reset tree reaches ``map_req`` 34 ps or more
before every bit of ``map_pointer``, so a fall that leaves ``map_req`` set
leaves the pointer whole. ``make reset-sweep-skewed`` delays the reset at
``map_req`` and ``map_pointer[0]`` by 150 ps, an order that another tree or
on-chip variation of 5% on those 800 ps paths can give, and fails there in
15 trials:

::

    FAIL offset -270 ps: left map word 0 holds 0x600d0001600d0000, expected 0x5a0000c3ff960035
    FAIL offset -270 ps: SRAM writes seen: left word 0 at X+2;

The other failing offsets wrote right word 0, or left or right word 0 one
edge later, after the right write. On run r37 both sweeps pass (297 of 297
trials each, about 22 s).

CI. The routing rule failed only on unrouted nets, and the placed slack
check passed any figure of a listed row. ``make check-routed`` now times each
level's final database on its own extraction, one corner a session, and
counts the router's markers after routing and after the top's ECO, each held
to zero or to its row in ``signoff/pending``. ``make check-routed-bad``
shows it failing on 14 spoiled inputs (a shorter slice period, a larger hold
uncertainty, four times the top's wire capacitance, a net missing from the
extraction, reports and logs with markers, and pending rows that the
figures break). On the first new layout, r35, it failed: top setup
-59.8 ps with 240 endpoints failing.

The layouts
-----------

r35 is the flow of release 1.0 on the mended RTL. Its placement and tree
differ from r34's throughout, and its ECO ended at -59.8 ps setup
(TNS -7,478 ps by the ECO's own timing). Timed with the extraction read
first, as sign-off reads it, 217 of the 240 failing endpoints were fabric
inputs into the port buffer's entries:

::

    fab_tdata[240] (input)   u_fabric_rx.entry_data[496]$_DFFE_PP_/D   -44.7
      hold16659 hold16660 hold31370 hold31371 hold31372 hold32375 hold16661 on the path
    same input, fast corner: hold slack +69.7 ps

Each such input carried seven hold buffers. The tree and routing stages
pad hold against the port budgets' reference register, which the
constraints pick when they are read, and there they were read before any
extraction: r35's stages chose ``u_merge.data_band[2][53]``, r34's chose a
fabric entry register. On the extracted layout the padding was 70 ps more
than hold needed, and it cost setup about 2.5 times that at the slow corner.
Reading the constraints after an estimate in the tree's hook was tried
first and changed nothing (the tree's database came out byte for byte r35's,
with the same register), so it was taken back.

r36 has the ECO extract before it reads the constraints. The ECO then
picks its reference register on the extracted tree, as sign-off does, and
ended at -66.9 ps (TNS -2,080 ps): it can no longer be misled, but hold
repair still leaves the old padding in place.

r37 adds a first step to the ECO (tools/README.rst, ECO): on each path
that misses setup, its hold buffers go, largest first, while the extracted
hold slack through every buffer output on the path keeps the hold margin of
22 ps. That took 246 hold buffers off, and the ECO's repair then reached
its target in two rounds:

::

    eco: 246 hold buffers taken off late paths
    eco: after that ... setup -66.65 hold 9.96 tns -628.69
    [INFO RCX-0911] Round 1 kept: setup slack 12.814, total 0.000, hold slack 12.869
    [INFO RCX-0911] Round 2 kept: setup slack 12.860, total 0.000, hold slack 16.182
    eco: 0 router markers left

===========================  ==========  ==========  ==========  ==========
figure                       r34         r35         r36         r37
===========================  ==========  ==========  ==========  ==========
ECO's own setup (ps)         +21.5       -59.8       -66.9       +12.9
ECO's own hold (ps)          +19.8       +8.3        +16.6       +16.2
check-routed setup (ps)      +27.9       -59.8       -66.9       +13.0
check-routed hold (ps)       +13.4       +7.6        n/a         +16.2
setup endpoints failing      0           240         246         0
router markers after ECO     0           0           0           0
===========================  ==========  ==========  ==========  ==========

r34's check-routed figures come from commit 7083163's rebuild of it; r36's
hold was not run through the check. The top's placement of r35, which r37
keeps, misses setup by 2.1 ps and hold by 4.0 ps with ideal clocks (r34's
met both), and both stand in ``signoff/pending`` with the routed result
that meets them.

The route rule now keeps the router's report beside the routed database,
because a floorplan that runs again empties the level's flow folder while an
unchanged routed database is kept, and the check then found no report. A
rebuild of the slice's and the top's routing from their unchanged trees gave
the same routed databases and final files (the slice's GDS differs only in
its date stamp).

Sign-off
--------

Both whole runs ran on commit 0f0a986, from the checkout beside the locked
limits (lock passed), one after the other: the slice on 10 threads from
07:13 to 08:32 UTC, the top on 11 threads from 08:33 to 10:00.

::

    SIGNOFF PASS fru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN fru_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
      setup/func/SS : 0.009398 ns, disp_ready to u_disp_tx.head_data[41]$_SDFFE_PP0P_/D
      hold/func/FF  : 0.011636 ns, fab_tdata[178] to u_fabric_rx.entry_data[434]$_DFFE_PP_/D
      fail drop/VDD_SW: 4.4037 % (at most 1.8) ... [open: tool: ...]
      fail drop/VSS: 4.0349 % (at most 1.8) ... [open: tool: ...]

The top's IR is open on the same two ``tool:`` rows as r34's, with the same
figures, and ``make ir-slices`` stands in (VDD_SW 1.10%, VSS 1.03%,
VDD 1.00% against 1.8%). The slice's figures equal the release run's but
for the workload power (96.69 against 96.70 mW), whose cause was not looked
into. The top's mutant check
caught 27 of 30 and 19 of 20, with survivors 4, 23, 26 and control 110; line
and branch coverage were 99.68% and 99.22%.

Every own check of ``make signoff`` passed on r17 and r37: the write latency
(6 cycles), the scan shift (8 chains of 8,159 to 8,238 cells at the top,
65,351 scan cells), the power-off run, flat timing (setup +13.7 ps inside a
slice and +17.7 ps into the slices, hold +11.0 ps), the targets (top SLVT
20.7%, channels 11.98 um), the UPF check, the IR maps and sum (VDD_SW 2.02%,
VSS 1.89%, VDD 1.10% at 1.25 times the power), both final-netlist
eqchecks (EQUIVALENT), both reset sweeps and the hand-off views, and each
check's spoiled run failed as it must. The IR maps and the hand-off's pin
view first failed on this machine because matplotlib was not installed; it
was installed from PyPI and both ran again.

The hand-off's date check failed once on the slice's views after its
routing was run again with the same result: the views, whose inputs had not
changed, were older than the rewritten final database. They were written
again (byte for byte the same) and the hand-off then passed.
