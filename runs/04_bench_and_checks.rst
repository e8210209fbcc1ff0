===========================================================
Run 04: bench, mutants and the sign-off checks of the logic
===========================================================

The bench was first run on the integrated RTL at commit e5268c1. Nine of its
twelve runs passed. The failures decided two changes of the aligner and a
tightening of the specification.

* After a tag jump the aligner kept the old skew, so the first frames of the
  new sequence left alone on the old timeline and the later copies were
  dropped as late (``+test=skew``: tag 1010 left 448 cycles before the later
  port; ``+test=resets_together``: tag 6000 left at latency 292 with a failed
  merged status). The plan asks for a new timeline, so the first copy of a new
  sequence now waits for its partner as at start-up (commit 76a3792).
* HELD_FRAMES and ALIGN_LOSSES differed from the reference model by a few
  counts (``+test=failover``: 32 against 28, and 1 against 0). The
  specification had not defined them exactly; it now does, and the model
  follows it (commit 3c6a099).
* In the held-phase case of the second review the RTL dropped the earlier
  branch's copies at the slot limit, where the model expected the later
  branch to be dropped. The specification now states the outcome of the
  review's fix, which the RTL follows.

The table below gives the sign-off command's verdicts before and after.

===========  ==================  =============================
Check        Commit e5268c1      Commits 3c6a099 and e466e60
===========  ==================  =============================
design       14 of 14            14 of 14
bench        14 of 17            17 of 17
coverage     not run             3 of 3
mutants      not run             2 of 2 (3 survivors)
gatesim      not run             24 of 24
equiv        not run             6 of 6
rtl          not run             7 of 7
crossings    not run             9 of 9 (after listing)
structure    not run             6 of 6 (after listing)
===========  ==================  =============================

The twelve runs take 8.6 s of simulation in all; the optimised build of the
bench fell from about 4 minutes to 90 s once the tests stopped being inlined
into one function. The workload prints 3,840 Mb/s per branch at three lanes.

Mutants. The first draw left five survivors. Two got better tests: the loss
counter (STATUS.LOST_x is now read after exactly LOSS_LIMIT-1 and LOSS_LIMIT
missing releases for limits 2, 3, 11 and 0) and the BIST controller (a second
MBIST start must show busy). Three remain, and nothing at the ports can show
them: an evaluator strobe two cycles early whose loads are overwritten before
use, a write strobe without reset whose word is never read, and a clock-gate
enable stuck open that only costs power. Each was probed in a scratch copy of
the RTL against every run; the sign-off command did not prove them within its
time limit.

The ``rtl`` check rests 117 of 41,995 compare points (the pre-scan's root
flags) on 20,000 random cycles rather than a proof.

A fresh clone ran ``.ci/run`` with an empty home in 17 minutes and passed.

The same sign-off pass, on the layout of run 03, measured 126.7 mW for the
workload (24.7 mW of it in the clock tree, 10.0 mW in the macros) and a static
drop of 1.00% (12.0 mV) per rail, against the 1.6% limit, with the grid fed
only over the six TopMetal2 pins per rail. Its goals and record checks could
not run, because that pass left out the bench and no runs/signoff.csv existed.
