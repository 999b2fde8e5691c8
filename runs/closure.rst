==========================================================
Run 012: Sign-off of Both Levels against the Locked Limits
==========================================================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran in a clean clone of
commit 34fcdd8, placed beside the project's checkout so that the sign-off
command found the locked limits, with an empty home folder. It rebuilt
both levels from synthesis to GDS, ran the power and drop run of each
level, the whole sign-off runs of the partition and the top, the
project's own checks and the hand-off views, in about 32 minutes. Both
levels gave SIGNOFF PASS, and every own check passed.

1. Verdicts
===========

The verdicts of the whole runs are listed below. ``record`` wrote the
figures to runs/signoff.csv and so compared nothing; the release runs of
run 014 compared them.

=========== ============ ========================================== ===============================
Level       Verdict      Checks                                     Not applicable
=========== ============ ========================================== ===============================
hist_part   SIGNOFF PASS 30 passed, ``lock``, ``goals`` and         ``frozen``, ``rebuilt``,
                         ``faults`` (3 of 3) among them              ``levels``, ``record``
hist_top    SIGNOFF PASS 31 passed, ``lock``, ``goals`` (3 of 3),   ``frozen``, ``rebuilt``,
                         ``levels`` and ``faults`` (6 of 6) among    ``record``
                         them
=========== ============ ========================================== ===============================

``lock`` found both locked limits files equal to the project's copies.
The goals of the locked limits held: the partition's die area
1,293,928 um2 (at most 1,294,000), the block's 5,955,115 um2 (at most
5,955,200), 1,061 correction cycles (at most 1,088) and 16 hits per
cycle. Each fault made its own check fail with its message (the
Sign-off Configuration of each level lists them), and the same command
passed on the clean copy. ``frozen`` and ``rebuilt`` have nothing to judge,
because no ECO froze a database and no view is committed.

2. Main Figures
===============

The main figures are listed below against run 011.

==================================== ============== ==============
Figure                               Run 011        Run 012
==================================== ============== ==============
setup slack, partition (slow)        +0.980 ns      +0.980 ns
hold slack, partition (fast)         +0.077 ns      +0.077 ns
setup slack, top (slow)              +0.570 ns      +0.088 ns
hold slack, top (fast)               +0.058 ns      +0.040 ns
flat setup and hold (own check)      +0.990, +0.098 +0.594, +0.033
clock insertion, block (slow)        2.39 ns        2.48 ns
skew in a partition / block (own)    0.165, 0.222   0.165, 0.254
power at the virus load (typical)    125.4 mW       125.3 mW
IR sum, any instance, VDD            0.311%         0.572%
IR sum, clock-tree cell, VDD         0.298%         0.559%
placed cells, top                    11,201         11,414
mutants caught, top                  26/30, 18/20   27/30, 18/20
lines and branches covered, top      \-             99.8%, 99.1%
==================================== ============== ==============

The partition is the same as in run 011. The top changed twice before
this run, as section 3 says, which moved its slack and drop.

3. Attempts before the Signed-off Run
=====================================

Two clean-checkout runs failed first, and each failure was fixed at its
cause before the run above.

The supply taps of VSS sat on the inner bus, 28 um inside the north edge
behind the full-width VDD bus on TopMetal2, the kit's top metal, so a core
ring outside the edge could not reach them. Each VSS tap became the end of
a stub through a gap in the VDD bus (commit 81375b1). The first clean run
on that layout then missed setup at the top by 0.197 ns in the exposure
controller, where the flow's own timing gave +0.31 ns. The flow now
repairs setup with 0.5 ns in hand (commit 1fa17bc).

The same run's fault ``top_drop_tenfold`` passed unexpectedly: the top's
drop run came ahead of the partition's whole run, found no partition
power and analysed 8.59 mW without an error, so even ten times its drop
passed. The partition's whole run now comes first, and the summed IR
check fails when the top's run draws less than its four partitions
(commit 34fcdd8).

4. Reduced or Unchecked
=======================

The whole runs leave the kit's extra DRC rules out, as a release run over
10,000 cells does. They were run on the merged GDS by ``make
drc-full-top``, with the strict antenna deck (run record "Extra DRC Rules
and Strict Antenna Deck on the Top"). The extraction rules are nominal,
and the sign-off command takes the maximum and minimum RC as their
capacitance times 1.12 and 0.88.
