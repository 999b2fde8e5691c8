==========================================================
Run 022: Release 1.2
==========================================================

Release 1.2 is the 125 MHz grade of run 022: a ``make signoff THREADS=10
SIGNOFF_FLAGS=--record`` in a clean clone of commit ee114a4, placed beside
the project so that the locked limits were compared. It rebuilt releases
1.0, 1.1 and 1.2 from synthesis to GDS in 44 minutes. In the same clone,
at commit b630a0e, which adds only the recorded figures and documents, the
release runs of both grade levels and the read-back of the 1.2 views were
made with their own output folders:

::

    signoff run signoff/hist_part_125.toml --release -j 10 --out build/release/hist_part_125
    signoff run signoff/hist_top_125.toml --release -j 10 --out build/release/hist_top_125
    make handoff-check-125 THREADS=10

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

    SIGNOFF PASS hist_part_125: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS hist_top_125: 32 passed; not applicable: frozen, rebuilt

``record`` is not applicable in a run that records. In the release runs it
passed, so every main figure lay within 2% of runs/signoff.csv as run 022
recorded it, and nothing was open or left unrun. The top's ``levels``
check read the partition's whole run at 8.0 ns, and its power check loaded
each partition with that run's 31.72 mW. Every own check of the three
tops passed in run 022 (floorplan, scan shift, four-state reset, flat
timing, clock, summed drop), and so did ``make correlation``.

``make handoff-check-125`` passed. Both levels' views read back, both
modes' constraints gave the grade's constraints' slack at every port with
``core_clk`` at 8.0 ns, both workload files run ``core_clk`` at 8.000 ns
over one window of 115,200 ns, and the activity annotated every pin.

::

    handoff_check: sdc PASS, hist_top_sdc_func: setup 0.7965 ns, hold 0.0311 ns, 327 port slacks, clocks core_clk 8 ns, ring_clk 50 ns; ...
    handoff_check: activity PASS, hist_top_workload.saif at hist_tb/dut, window 115200.0 ns, core_clk 8.000 ns, ring_clk 50.000 ns; ...
    handoff_check: power PASS, ... hist_part_open 31.72 mW (100.0% of pins from the SAIF); hist_top_flat_open 136.28 mW (100.0% of pins from the SAIF); ...

The read-back loads both corners in one session, as releases 1.0 and 1.1
do, so its hold figure differs from sign-off's (+0.046 ns); it checks that
the handed-off constraints time as the project's do.

2. Main Figures
===============

The main figures of the grade are listed below against release 1.1 (run
018).

==================================== ================ ================ ================
Figure                               Release run      Run 022          Release 1.1
==================================== ================ ================ ================
core clock                           8.0 ns           8.0 ns           8.695 ns
setup slack, partition (slow)        +0.285           +0.285           +0.980
setup slack, top (slow)              +0.796           +0.796           +0.089
hold slack, partition (fast)         +0.077           +0.077           +0.077
hold slack, top (fast)               +0.046           +0.046           +0.040
power at the virus load (typical)    136.2 mW         136.2 mW         125.35 mW
drop of the top's own cells, VDD     0.281%           0.281%           0.529%
correction cycles                    1,061            1,061            1,061
synthesized cells, top               7,936            7,936            7,950
die area, block                      5.955 mm2        5.955 mm2        5.955 mm2
==================================== ================ ================ ================

The flow's own final timing of the grade's top equals sign-off's at both
corners and in both modes to the fourth decimal (+0.7956 and +0.0456 ns),
as the correlation of run 019 showed on release 1.1's layouts.

3. Decks Outside Sign-off
=========================

The release runs leave out the kit's extra DRC rules, as a release of over
10,000 cells does. ``make drc-full-125`` ran the whole deck, less the
density rules, and ``make antenna-strict-125`` the strict antenna deck, on
the grade's merged GDS in the working tree at commit ee114a4, built from
the DEF that run 022 rebuilt unchanged.

::

    report 6_final_hist_top_full.lyrdb                             0 markers
    kit    M2.c1 in RM_IHPSG13_2P_ROWDEC7                          4  inside the kit's macro layout, not counted
    drc_summary: PASS full deck, 1 reports, 0 markers

    report antenna.lyrdb                                           0 markers
    drc_summary: PASS antenna deck, 1 reports, 0 markers

The whole deck had found 20 slit markers on the first whole-bus grid
(runs/grade.rst, section 4), which the grid of strips removed.

4. CI
=====

``bash .ci/run`` passed 16 of 16 steps in a clean clone of commit b630a0e
in 16 minutes at 4 threads, with the grade's sources, the top's lock,
design and bench checks at 8.0 ns, its synthesis and its early check
among them.

5. Not Run
==========

LVS and DRC outside the sign-off command on the reused partition, which is
release 1.0's layout, were not run again. Electromigration was estimated
only. The strict antenna deck was run at its limits only, not at half of
them.
