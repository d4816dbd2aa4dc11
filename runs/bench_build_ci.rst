Bench build time and CI after release 1.0
==========================================

What changed after release 1.0 (commit 54a2895), why, and the runs that show
that the change left every result as it was. No RTL, constraint, flow,
layout or sign-off configuration changed.

Stop 13's CI
------------

Stop 13's CI (commit 7f98832) failed after 1,230 s. Its visible part shows
the top's routing failing after 7 minutes (it takes 12 to 16), then the
early sign-off checks and both levels' function checks of the sign-off
command, which do not depend on each other:

::

    12:16  failed flow.top-route (6:59)
    16:35  failed signoff-early (4:19)
    19:45  failed signoff-function.slice (19:45)
    20:26  failed signoff-function.top (20:26)

The part of the output that held the failing jobs' log tails was not shown,
so the cause was not read. When the next session began, the machine's disk
held 4.8 GB free, and a clean run's build folder grows to 8.7 GB (sampled
each minute in the run below). The build folders of old layout runs, CI
clones and work trees were then removed from the machine's cache, which left
53 GB free, and a clean clone of the same commit 7f98832, run with
``.ci/run`` and an empty environment, passed all 18 steps in 44 min 19 s.
A full disk is the likely cause; it was not proved.

``.ci/run`` now prints the room left on the build's disk at its start (with
a warning under 12 GB), and each failed job's last log line on its failure
line, so that the first lines of the output show why a job failed (commit
0ea31bf).

The bench's build
-----------------

That run's step log showed where CI's time went: the flow ended at 17:17,
and the function checks of the top at 44:19 and of the slice at 37:05, on
the 3 threads each that CI gives them. In the top's function run, the
command built the bench and the coverage bench side by side from the start,
and their first runs began 18.5 minutes in; the mutants' bench then took 11
minutes more to build.
Verilator's report of the bench build:

::

    - Verilator: Built from 4.073 MB sources in 47 modules, into 13.496 MB in 50 C++ files needing 0.063 MB

Two functions of that C++ held most of it: the bench's main block with
every run's task inlined (36,932 lines) and the process of the meeting run
(39,516 lines). GCC's time grows faster than a function's length. Two
edits of the bench (commit a7bb7fa) split them:

- each run of the main block, and each step of the meeting run and each
  section of its ``meeting_frames``, stands in ``fork ... join`` around one
  statement, which waits for it as the call did, so that Verilator makes
  each a function of its own;
- ``frame_like`` copies the rate map row by row in a loop instead of one
  assignment of the whole array, which Verilator had written out as 4,096
  copies (about 12,000 lines).

The bench's largest function is now 7,428 lines; the reference model's
horizontal pass (23,000 lines, its inner loop unrolled) is the largest in
the build. The same Verilator command and the
same make call as the sign-off command's (``-j 3``, ``-O1``), on three CPUs
of their own: 605 s before and 64 s after. A third edit, which kept the
reference model's horizontal pass from being unrolled, compiled no faster
(70 s) and ran slower, and was left out.

The same behaviour
------------------

- The twelve runs of the top's bench (the eleven of the slice's list and the
  meeting run), built with the sign-off command's Verilator options, gave
  the same log before and after, line for line, but for the source line
  that ``$finish`` prints.
- The same twelve runs in Poppy, four-state (``make bench-four-state``),
  gave the same logs as in the CI run of commit 7f98832, but for the line
  number in one warning.
- The sign-off command's function checks, in the CI run below, gave the
  figures of the release runs:

  ==============================  ====================  ====================
  figure                          release (54a2895)     CI (0ea31bf)
  ==============================  ====================  ====================
  top: pixels per kcycle          7,301                 7,301
  top: lines / branches           99.68% / 99.22%       99.68% / 99.22%
  top: mutants / control          86.7% / 95%           86.7% / 95%
  top: survivors                  4, 22, 23, 26, 110    4, 22, 23, 26, 110
  slice: lines / branches         100% / 99.43%         100% / 99.43%
  slice: mutants / control        90% / 95%             90% / 95%
  slice: survivors                11, 15, 23, 103       11, 15, 23, 103
  top: bench run time, all runs   32.6 s                34.2 s
  ==============================  ====================  ====================

- The command's gate-level runs with the new bench, from a clone at commit
  0ea31bf beside the main checkout, on the release's final layouts: the
  top's (r34) by ``--only gatesim``, and the slice's (r17) in the whole run
  below. A second ``--only gatesim`` run of the slice, started beside that
  whole run, was stopped once the whole run had passed the same check.

  ::

      PASS  gatesim      24 of 24 items passed, 597 s     fru_top, --only gatesim -j 6
      PASS  gatesim      22 of 22 items passed, 4272 s    fru_slice, whole run -j 10

CI after the change
-------------------

A clean clone of commit 0ea31bf, ``.ci/run`` with an empty environment and
every CPU of the 15-thread machine, 60 GB free:

::

    0:00  60 GB free on the build's disk
    14:19  passed signoff-function.slice (14:19)
    22:17  passed flow.top-route (16:20)
    24:48  passed signoff-function.top (24:48)
    25:01  passed signoff-early (10:42)
    wall time 25:01
    18 passed, 0 failed

The flow now sets the time. The top's routing took 16.3 minutes in this run
and 12.4 in the one before, on the same 8 CPUs. A clean clone of commit
0667594 (records only after 0ea31bf) passed all 18 steps in 26 min 54 s, its
top's routing ending at 24:38 after 18.5 minutes.

The slice's whole run at commit 0ea31bf
---------------------------------------

The slice's whole run had not been repeated since the ``[[retimed]]``
entries of the release (only its ``--release`` run, which runs every check,
had passed with them). It ran on the release's final layout r17, from the
clone beside the main checkout (so the lock was compared), at 10 threads,
19:50 to 21:02 UTC, beside the slice's gate-level run above:

::

    signoff run signoff/fru_slice.toml -j 10 --out build/signoff/whole_slice_0ea31bf
    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 417 s
    PASS  rtl          7 of 7 items passed, 1605 s
            note: not a full proof: 1292 of 45546 compare points rest on 20000 random cycles (...)
    PASS  bench        14 of 14 items passed, 1628 s
    PASS  drc          3 of 3 items passed, 3754 s
    PASS  ir           2 of 2 items passed, 4146 s
    PASS  mutants      2 of 2 items passed, 4269 s
    PASS  gatesim      22 of 22 items passed, 4272 s
    figures: ... power_mw=96.697 period_ns=0.7407 setup_slack_ns=0.019192 hold_slack_ns=0.002898 ...
    SIGNOFF PASS fru_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the release. The top's whole run was not repeated
on this commit: its layout and configuration are the release's, and the
checks that read the bench (bench, coverage, mutants, gatesim) passed above
with the release's figures.
