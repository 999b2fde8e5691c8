==========================================================
Run 018: Release 1.1
==========================================================

Release 1.1 is the build of run 018: release 1.0's partition and ECO 1 on
release 1.0's routed top. In the same clean clone, at commit bf084f6,
which adds only the recorded figures and documents to commit f73ed3e, the
release run of the ECO and the read-back of its views were made with their
own output folders:

::

    signoff run signoff/hist_top_eco1.toml --release -j 10 --out build/release/hist_top_eco1
    make handoff-check-eco1 THREADS=10

1. Verdicts
===========

The verdict lines are the following.

::

    SIGNOFF PASS hist_top_eco1: 33 passed; not applicable: rebuilt

The release run had nothing open and nothing left unrun. ``record``
passed, so every main figure lay within 2% of runs/signoff.csv (a slack
within 2% of the period), as run 018 recorded them. ``make
handoff-check-eco1`` passed: the 1.1 top's LEF and Liberty read back in the
timer with 325 signal pins and 9 named arcs, its GDS matched its DEF (327
pins, 335 labels), both modes' constraints gave the project constraints'
slack at all 327 ports, and the activity annotated every pin.

::

    handoff_check: views PASS, hist_top 3638.4 x 1636.74 um, 325 signal pins, supply VDD VSS with 10 shapes (10 taps), obstructions on 7 layers, 325 Liberty pins, 9 named arcs
    handoff_check: sdc PASS, hist_top_sdc_func: setup 0.0642 ns, hold 0.0496 ns, 327 port slacks; hist_top_sdc_shift: setup 8.6196 ns, hold 0.0496 ns, 327 port slacks
    handoff_check: power PASS, ... hist_part_open 29.20 mW (100.0% of pins from the SAIF); hist_top_flat_open 125.48 mW (100.0% of pins from the SAIF); hist_top_own_open 8.59 mW (100.0% of pins from the SAIF)

2. Main Figures
===============

The release run's main figures are listed below against run 018's whole
run of the ECO and against release 1.0.

==================================== ================ ================ ================
Figure                               Release run      Run 018, ECO     Release 1.0
==================================== ================ ================ ================
setup slack, top (slow)              +0.089           +0.089           +0.088
hold slack, top (fast)               +0.040           +0.040           +0.040
power at the virus load (typical)    125.35 mW        125.35 mW        125.35 mW
drop of the top's own cells, VDD     0.529%           0.529%           0.529%
correction cycles                    1,061            1,061            1,061
synthesized cells, top               7,950            7,950            7,978
die area, block                      5.955 mm2        5.955 mm2        5.955 mm2
==================================== ================ ================ ================

3. Decks Outside Sign-off
=========================

The release run leaves out the kit's extra DRC rules, as a release of over
10,000 cells does. ``make drc-full-eco1`` ran the whole deck, less the
density rules, and ``make antenna-strict-eco1`` the strict antenna deck,
on the ECO's merged GDS of run 018, in the same clone with the targets of
commit d9bb860. Their results equal release 1.0's.

::

    report 6_final_hist_top_full.lyrdb                             0 markers
    kit    M2.c1 in RM_IHPSG13_2P_ROWDEC7                          4  inside the kit's macro layout, not counted
    drc_summary: PASS full deck, 1 reports, 0 markers

The strict antenna deck found no gate over the ratio of 200. At half the
limits (``ANTENNA_SCALE=0.5``) it marked 1,196 gates with a worst ratio of
197.4, as on release 1.0, and none of them lies within the window of the
ECO's new cells (x 3,150 to 3,300 um, y 1,550 to 1,615 um), so every new
gate stays below a ratio of 100.

4. Not Run
==========

The partition's release run of 014 stands, since the partition is
unchanged. No dynamic drop, electromigration or drop at the slow and fast
corners was analysed.
