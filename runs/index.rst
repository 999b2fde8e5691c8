==========================================================
Bangor-HIST Lidar Histogrammer: Run Table
==========================================================

1. Runs
=======

Every run of the flow that decided something is listed below, newest last.
Slacks are in ns at the slow corner (1.08 V, 125 C) in the mode named, and
come from the flow's own reports at that stage (placement slacks use
estimated wire parasitics and ideal clocks). Area is the standard-cell and
macro area that the layout tool reports.

======= ================= ========= ======== ======== ======= ========= ===== ============ ========================
Run     Level             Stage     WNS      TNS      Hold    Overflow  DRC   Area (um2)   Record
======= ================= ========= ======== ======== ======= ========= ===== ============ ========================
001     hist_part         synthesis \-       \-       \-      \-        \-    531,134      engines.rst (1 engine)
001     hist_part         synthesis \-       \-       \-      \-        \-    612,221      engines.rst (2 engines)
002     hist_part         placement -0.93    -7.16    -0.23   \-        \-    667,800      scan_budget.rst
003     hist_top          placement -2.32    \-       +0.25   \-        \-    \-           scan_budget.rst
004     hist_part         placement +1.08    0.00     -0.21   \-        \-    667,701      scan_budget.rst
005     hist_top          placement +0.35    0.00     +0.21   \-        \-    4,952,969    scan_budget.rst
006     hist_part         placement +0.89    0.00     \-      \-        \-    667,914      backend.rst (outline)
007     hist_part         routed    +0.98    0.00     +0.077  0         0     682,863      backend.rst
008     hist_top          routed    +1.15    0.00     +0.105  0         0     \-           backend.rst
009     hist_part         sign-off  +0.980   0.00     +0.077  0         0     682,863      backend.rst (PASS)
010     hist_top          mutants   \-       \-       \-      \-        \-    \-           mutants.rst
011     both              sign-off  +0.570   0.00     +0.058  0         0     \-           signoff.rst (PASS)
012     both              sign-off  +0.088   0.00     +0.040  0         0     \-           closure.rst (PASS), ir.rst,
                                                                                           paths.rst, decks.rst,
                                                                                           mutants.rst
013     both              views     \-       \-       \-      \-        \-    \-           handoff.rst
014     both              release   +0.088   0.00     +0.040  0         0     \-           release.rst (PASS)
015     hist_part         mutants   \-       \-       \-      \-        \-    \-           mutants.rst
016     both              checks    \-       \-       \-      \-        \-    \-           checks.rst
017     hist_top_eco1     ECO       +0.595   0.00     +0.052  0         0     \-           eco1.rst
018     all three         sign-off  +0.088   0.00     +0.040  0         0     \-           eco1.rst (PASS),
                                                                                           release11.rst
019     hist_top_eco1,    timing    +0.089   0.00     +0.040  \-        \-    \-           correlation.rst
        hist_part
020     hist_part_125     sign-off  +0.285   0.00     +0.077  0         0     682,863      grade.rst (PASS)
021     hist_top_125      routed    +0.838   0.00     +0.041  0         0     \-           grade.rst
022     all five          sign-off  +0.285   0.00     +0.041  0         0     \-           release12.rst (PASS)
023     hist_part_125,    power     \-       \-       \-      \-        \-    \-           power.rst, power_tables.rst
        hist_top_125
024     hist_part_lp,     sign-off  +0.633   0.00     +0.066  0         0     690,726      lp.rst (PASS), mutants.rst,
        hist_top_lp                                                                        paths_lp_tables.rst
025     all seven         sign-off  +0.633   0.00     +0.066  0         0     \-           release13.rst (PASS)
026     all seven         bench     \-       \-       \-      \-        \-    \-           benchrev.rst, mutants.rst,
                                                                                           decks.rst
027     all seven         sign-off  +0.633   0.00     +0.066  0         0     \-           benchrev.rst (OPEN)
028     all seven         sign-off  +0.633   0.00     +0.066  0         0     \-           eco2.rst (rebuild of
                                                                                           run 027's commit)
029     hist_top_eco2,    routed    +0.089   0.00     +0.040  0         0     \-           eco2.rst
        hist_top_lp_eco2            +0.671            +0.066
030     all nine          sign-off  +0.089   0.00     +0.040  0         0     \-           eco2.rst (FAIL, section
                                                                                           2.2 of the Release Notes)
031     releases 1.0      rebuild   \-       \-       \-      \-        \-    \-           release14.rst (manifest)
        to 1.3
032     all nine          sign-off  +0.089   0.00     +0.040  0         0     \-           release14.rst (PASS at
                                                                                           the four 1.4 levels)
033     four 1.4 levels   release   +0.089   0.00     +0.040  0         0     \-           release14.rst
034     CI, 25 steps      \-        \-       \-       \-      \-        \-    \-           release14.rst (12 min)
035     CI, 34 steps      \-        \-       \-       \-      \-        \-    \-           release14.rst (13.5 min)
036     CI, 34 steps      \-        \-       \-       \-      \-        \-    \-           release14.rst (13.5 min)
037     all nine          sign-off  +0.089   0.00     +0.040  0         0     \-           lr.rst (clean build of
                                                                                           1.4, manifest)
038     hist_part_lr,     synthesis \-       \-       \-      \-        \-    886,948      lr.rst
        hist_top_lr
039     hist_part_lr      placement +0.52    0.00     -0.23   \-        \-    948,396      lr.rst
039     hist_part_lr      routed    +0.464   0.00     +0.068  0         0     \-           lr.rst
040     hist_top_lr       placement +0.533   0.00     \-      \-        \-    \-           lr.rst
040     hist_top_lr       routed    +0.079   0.00     +0.104  0         0     \-           lr.rst
041     hist_part_lr      sign-off  +0.464   0.00     +0.068  0         0     \-           lr.rst (FAIL on record)
042     hist_part_lr      sign-off  +0.464   0.00     +0.068  0         0     \-           lr.rst (PASS), mutants.rst
043     hist_top_lr       sign-off  +0.079   0.00     +0.104  0         0     \-           lr.rst (FAIL)
044     both 2.0 levels   checks    \-       \-       \-      \-        \-    \-           lr.rst
045     CI, 41 steps      \-        \-       \-       \-      \-        \-    \-           lr.rst (17 min)
046     hist_top_lr       global    \-       \-       \-      73,416,   \-    \-           release20.rst (two
                          route                               23,184                         exposure regions)
046     hist_top_lr       routed    +0.820   0.00     +0.089  0         0     \-           release20.rst
047     hist_top_lr       sign-off  +0.820   0.00     +0.089  0         0     \-           release20.rst (PASS but
                                                                                           the stale pending rows)
048     hist_top_lr       gatesim   +0.079   0.00     +0.104  0         0     \-           release20.rst (run 043
                                                                                           rebuilt)
049     both 2.0 levels   checks    \-       \-       \-      \-        \-    \-           release20.rst (drop of
                                                                                           both windows)
050     both 2.0 levels   hand-off  \-       \-       \-      \-        \-    \-           release20.rst
051     hist_top_lr       decks     \-       \-       \-      \-        0     \-           release20.rst
052     all eleven        sign-off  +0.820   0.00     +0.089  0         0     \-           release20.rst (PASS,
                                                                                           149 min)
053     both 2.0 levels   release   +0.820   0.00     +0.089  0         0     \-           release20.rst (PASS)
054     CI, 41 steps      \-        \-       \-       \-      \-        \-    \-           release20.rst (17 min)
055     hist_part_lr_eco3 ECO round +0.464   0.00     +0.068  \-        0     \-           release21.rst (1 spare
                                                                                           gate)
055     hist_top_lr_eco3  ECO round +0.820   0.00     +0.089  \-        0     \-           release21.rst (3 spare
                                                                                           gates)
056     hist_part_lr_eco3 sign-off  +0.464   0.00     +0.068  0         0     \-           release21.rst (FAIL on
                                                                                           design)
057     hist_part_lr_eco3 sign-off  +0.464   0.00     +0.068  0         0     \-           release21.rst (PASS),
                                                                                           mutants.rst
058     hist_top_lr_eco3  sign-off  +0.820   0.00     +0.089  0         0     \-           release21.rst (PASS),
                                                                                           mutants.rst
059     both 2.1 levels   checks    \-       \-       \-      \-        0     \-           release21.rst (drop,
                                                                                           masks, decks)
060     both 2.1 levels   hand-off  \-       \-       \-      \-        \-    \-           release21.rst
061     all thirteen      sign-off  +0.820   0.00     +0.089  0         0     \-           release21.rst (PASS,
                                                                                           188 min)
062     both 2.1 levels   release   +0.820   0.00     +0.089  0         0     \-           release21.rst (PASS)
063     CI, 47 steps      \-        \-       \-       \-      \-        \-    \-           release21.rst (19 min)
064     released levels   flow      \-       \-       \-      \-        \-    \-           eco4.rst (rebuilt on a
                                                                                           new machine)
065     ECO 4 sources     bench     \-       \-       \-      \-        \-    \-           eco4.rst (88 errors,
                                                                                           then a reset net on
                                                                                           Metal5)
066     three ECO 4 tops  ECO round +0.816   0.00     +0.089  \-        0     \-           eco4.rst (first
                                                                                           rounds; crossings
                                                                                           fail on 5 entries)
067     three ECO 4 tops  bench     \-       \-       \-      \-        \-    \-           eco4.rst (sweeps pass;
                                                                                           released fail)
068     three ECO 4 tops  sign-off  +0.816   0.00     +0.089  0         0     \-           eco4.rst (32 passed,
                                                                                           record open)
069     all sixteen       sign-off  \-       \-       \-      \-        \-    \-           eco4.rst (clean clone;
                                                                                           stopped in release
                                                                                           2.1)
070     CI, 55 steps      \-        \-       \-       \-      \-        \-    \-           eco4.rst (38 min)
071     three ECO 4 tops  sign-off  +0.816   0.00     +0.089  0         0     \-           eco4.rst (PASS,
                                                                                           working tree)
072     CI, 55 steps      \-        \-       \-       \-      \-        \-    \-           eco4.rst (37 min)
073     three ECO 4 tops  release   +0.816   0.00     +0.089  0         0     \-           eco4.rst (PASS,
                                                                                           working tree)
074     all sixteen       sign-off  +0.816   0.00     +0.089  0         0     \-           release22.rst (clean
                                                                                           clone, 251 min; 1.5
                                                                                           FAIL on drop runs)
075     three ECO 4 tops  decks     \-       \-       \-      \-        0     \-           release22.rst (whole
                                                                                           DRC, strict antenna)
076     CI, 55 steps      \-        \-       \-       \-      \-        \-    \-           release22.rst (31 min)
077     both 1.5 tops     sign-off  +0.090   0.00     +0.040  0         0     \-           release22.rst (PASS,
                                                                                           same clone)
078     three ECO 4 tops  release   +0.816   0.00     +0.089  0         0     \-           release22.rst (PASS,
                                                                                           33 checks each)
079     CI, 55 steps      \-        \-       \-       \-      \-        \-    \-           release22.rst (25 min)
======= ================= ========= ======== ======== ======= ========= ===== ============ ========================

The hold column at placement is measured before the clock tree exists and
before hold repair, which both come with the clock-tree stage.
