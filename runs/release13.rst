==========================================================
Run 025: Release 1.3
==========================================================

Release 1.3 is the low-power release of run 024, rebuilt by run 025: a
``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` in a clean clone of
commit 0137be8, placed beside the project so that the locked limits were
compared. It rebuilt releases 1.0 to 1.3 from synthesis to GDS in 63
minutes. In the same clone and at the same commit the release runs of both
low-power levels and the read-back of the 1.3 views were made with their own
output folders:

::

    signoff run signoff/hist_part_lp.toml --release -j 10 --out build/release/hist_part_lp
    signoff run signoff/hist_top_lp.toml --release -j 10 --out build/release/hist_top_lp
    make handoff-check-lp THREADS=10

``bash .ci/run`` passed 19 of 19 steps in a clean clone of 0137be8 in 11
minutes at 4 threads.

1. Verdicts
===========

The verdict lines of the whole run and of the release runs are the
following.

::

    SIGNOFF PASS hist_part: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS hist_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS hist_top_eco1: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS hist_part_125: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS hist_top_125: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS hist_part_lp: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS hist_top_lp: 31 passed; not applicable: frozen, rebuilt, record

    SIGNOFF PASS hist_part_lp: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS hist_top_lp: 32 passed; not applicable: frozen, rebuilt

``record`` is not applicable in a run that records, and passed in both
release runs, whose figures lie within 2% of runs/signoff.csv. Run 025
recorded the same rows that run 024 had committed, so runs/signoff.csv did
not change. Every own check of the four releases passed, as did the
correlation, ``make lockstep`` (12 of 12 runs), ``make lockstep-fault``
(the early close fails at ``u_part0.bg_valid`` at 37,196 ns), the
correction window's power and drop, and the hand-off views of all four
releases. ``make handoff-check-lp`` passed.

::

    lockstep: all 12 runs pass
    workload         BENCH FAIL   LOCKSTEP FAIL 189878         exit 1, 1.1 s, build/lockstep/fault/workload.log
    window_power: the correct window draws more than the virus window at hist_part_lp, hist_top_lp
    handoff_check: power PASS, ... hist_part_open 22.08 mW (100.0% of pins from the SAIF); hist_top_flat_open 91.57 mW ...

2. Main Figures
===============

Every figure of both low-power levels equals that of run 024 in the working
tree, as the layouts are rebuilt exactly at 10 threads. They are listed
below against release 1.2 (run 022).

==================================== ================ ================
Figure                               Run 025          Release 1.2
==================================== ================ ================
power, partition (virus, typical)    22.10 mW         31.72 mW
power, block                         91.70 mW         136.2 mW
power, top's own flip-flops          1.28 mW          5.83 mW
power over a correction phase        27.02 / 112.12   \-
(partition / block)
setup slack, partition / top (slow)  +0.633 / +0.671  +0.285 / +0.796
hold slack, partition / top (fast)   +0.081 / +0.066  +0.077 / +0.046
flat setup / hold                    +0.553 / +0.044  +0.295 / +0.025
clock insertion, block (slow)        2.32 to 2.63 ns  2.47 ns
skew, partition / block (slow)       0.134 / 0.308    0.165 / 0.272
drop, partition / top's own cells    0.081% / 0.200%  0.060% / 0.281%
top at partition pins, VDD / VSS     0.180% / 0.127%  0.268% / 0.182%
summed drop, VDD / VSS               0.259% / 0.208%  0.327% / 0.240%
scan chains 0 to 7 / chain 8         1,541 to 1,543   1,537 to 1,541
                                     / 1,637          / 1,637
mutants caught, partition            26 of 30, 17/20  27 of 30, 18/20
mutants caught, top                  28 of 30, 18/20  27 of 30, 18/20
==================================== ================ ================

The surviving mutants are those of run 024, listed with their reasons in
runs/mutants.rst.

3. Unchecked
============

The whole DRC deck with the kit's extra rules and the strict antenna deck
were not run on release 1.3's GDS, in the clone or in the working tree.
