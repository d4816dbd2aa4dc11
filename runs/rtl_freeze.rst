RTL freeze
==========

The RTL of both levels is frozen at commit 301d1ed (2026-12-26), "RTL: the
reset synchroniser's test multiplexer is kept as a net of its own". It is the
last RTL change that the first whole sign-off runs called for:

- commit 0a965ab: slices on the scan chains, the second south-band return
  stage, per-slice clock enables, known display outputs after reset (runs r06
  to r11);
- commit a8664d8: the per-slice clock enables computed as the single one was
  (run r16, sequencer unit test);
- commit 301d1ed: the reset multiplexer kept as a cell of its own, so that the
  raw rst_reg_n stops there under test_mode = 0 (crossing item reset/rst_core_n
  of runs r11 and r15).

The layouts that stand on it are the slice's run r17 and the top's run r22
(runs/r17_r22_closure.rst). Their outline at 63% slice utilisation is derived
in doc/plan.rst (Slice outline, Die): slice die 251.59 x 138.24 um
(34,779 um2), core 249.43 x 136.08 um, channels between slices 11.98 um, top
die 1,214.5 x 218.2 um (265,000 um2).

From here an RTL change needs a reason from a sign-off report, a review
finding or a failing test, and its run record names that reason. CI runs the
sign-off command's coverage check at both levels from this commit on
(``make signoff-function``).

Changes after the freeze
------------------------

===========  ==========================================  =====================================
commit       change                                      reason
===========  ==========================================  =====================================
34a9df0      display queue as a head register and a      run r22's sign-off: setup -28.5 ps on
             two-entry store, so that ``disp_ready``     ``disp_ready`` into all 720 queue
             reaches the head's load enable and the      registers (runs/r17_r22_closure.rst)
             pointers only; ``frame_done`` a clock
             after the frame's last beat
34a9df0      slice clock enables as per-slice copies of  runs r23 to r25: the slice clock
             one hold register, placed beside the        gates' enables missed by 95 to 235 ps
             gates; start-up steps one cycle later       (runs/r23_r27_closure.rst)
===========  ==========================================  =====================================

The slice's RTL is unchanged since the freeze. The top's layout on the
changed RTL is run r26 (runs/r23_r27_closure.rst); the outline above stands.
