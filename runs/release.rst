==========================================================
Run 014: Release 1.0
==========================================================

Release 1.0 is the build of run 012. In the same clean clone, at commit
bb93c48, which adds only the recorded figures to commit 34fcdd8, the
release runs of both levels were made with their own output folders:

::

    signoff run signoff/hist_part.toml --release -j 10 --out build/release/hist_part
    signoff run signoff/hist_top.toml --release -j 10 --out build/release/hist_top
    make handoff-check THREADS=10

1. Verdicts
===========

The verdict lines are the following.

::

    SIGNOFF PASS hist_part: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS hist_top: 32 passed; not applicable: frozen, rebuilt

Both runs were release runs with nothing open and nothing left unrun.
``record`` passed at both levels, so every main figure lay within 2% of
runs/signoff.csv (a slack within 2% of the period). ``make handoff-check``
passed: the LEF, Liberty, GDS, constraints and activity of both levels
read back (run 013).

2. Main Figures
===============

The release runs' main figures are listed below against the README.

==================================== ================ ================
Figure                               Release runs     README
==================================== ================ ================
setup slack, partition / top (slow)  +0.980, +0.088   +0.980, +0.088
hold slack, partition / top (fast)   +0.077, +0.040   +0.077, +0.040
power at the virus load (typical)    125.3 mW         125.3 mW
drop of the top's own cells, VDD     0.529%           0.529%
correction cycles                    1,061            1,061
die area, block                      5.955 mm2        5.955 mm2
==================================== ================ ================

3. Not Run
==========

The release runs leave out the kit's extra DRC rules, as a release of over
10,000 cells does. They were run once on the merged top GDS of the same
layout by ``make drc-full-top``, and found no marker in the block's own
layout (run record "Extra DRC Rules and Strict Antenna Deck on the Top").
``make drc-full-part`` gave the same on the partition's final GDS. The
strict antenna deck ran on the merged top alone. No dynamic drop, electromigration or drop at the slow and fast
corners was analysed.
