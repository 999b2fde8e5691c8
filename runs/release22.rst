==========================================================
Runs 074 to 079: Sign-off of Releases 1.5 and 2.2
==========================================================

This record covers the sign-off of releases 1.5 and 2.2 (ECO 4) from a
clean clone, and the kit's decks on their merged GDS. The repair itself,
its rounds and its first runs are in the record "Runs 064 to 073:
Releases 1.5 and 2.2, ECO 4". Every figure names its run, and each run
names its commit.

1. Whole Sign-off from a Clean Clone (Run 074)
==============================================

Run 074 is ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` in a clean
clone of d8db1a1 beside the project, in an environment holding only the
tools' and kit's paths, so that the locked limits were compared. It ran to its end in 251 minutes, with
make's status 2, which release 1.5 alone caused.

- Releases 1.0 to 2.1 kept the verdicts of run 061: SIGNOFF PASS at
  ``hist_part`` and ``hist_part_lp`` (30 checks each), ``hist_top_eco2``
  and ``hist_top_lp_eco2`` (32 each), ``hist_part_lr`` (30), ``hist_top_lr``
  (31), ``hist_part_lr_eco3`` (31) and ``hist_top_lr_eco3`` (32); SIGNOFF
  OPEN on the distance-1 rows of tb/pending alone at ``hist_top``,
  ``hist_top_eco1``, ``hist_part_125``, ``hist_top_125`` and
  ``hist_top_lp``; every bench fault seen.
- Release 2.2: SIGNOFF PASS at ``hist_top_lr_eco4`` (32 checks), with
  the figures of run 071: setup +0.815994 ns, hold +0.089041 ns, 106.61
  mW. Every own check passed: scan, reset on the sources and the
  netlists, flat timing, clock, held data, the reset runs on the ECO
  netlists (pass) and on release 2.1's (fail, with 138 and 151 errors),
  and the summed drop of both windows. The correction window, run for
  release 2.2 for the first time, drew 118.38 mW at the top and 28.53 mW
  in each partition. Its summed drop at that power was 0.260% on VDD and
  0.203% on VSS at any instance, and 0.252% and 0.203% at clock-tree
  cells, against the check's 1.6% and 1.2% (the requirements' 2% and
  1.5% at 1.25 times the power); at 1.25 times it, 0.325% and 0.254% at
  any instance, as at release 2.1. ``handoff-lr-eco4`` and its read-back passed.
- Release 1.5 failed. ``ir-eco4`` and ``ir-lp-eco4``, the tops' drop runs,
  simulate the workload on the patched copy's bench, but did not name the
  copy as a prerequisite. In the clean clone they ran before anything had
  made it, and both power and ir stopped on "there is no file
  build/hist_top_eco4/src/tb/hist_tb.sv". The whole runs that followed
  made the copy and passed 31 checks each, but failed ``faults``: the
  fault ``top_drop_tenfold`` first runs ``check-ir-eco4`` without the
  fault, and that read the missing drop run. ``check-ir-eco4`` and
  ``check-ir-lp-eco4`` failed in the own checks for the same cause; every
  other own check and both hand-offs passed. In the working tree the copy
  had been made earlier, so no run there showed it.
- ``compare-released``: releases 1.0 to 2.0 rebuilt equal to their
  committed manifest, 148 of 148 files, and ``compare-released-fault``
  saw its moved DEF component and GDS shape.

The rows that ``--record`` wrote into runs/signoff.csv are byte for byte
the committed ones of run 071.

2. Release 1.5 Again in the Same Clone (Run 077)
================================================

0da2dc7 names the patched copy as a prerequisite of each ECO 4 top's drop
runs (``ir-eco4``, ``ir-lp-eco4``, ``ir-top-lr-eco4`` and
``power-correct-lr-eco4``); a dry run in a fresh clone with an empty
build folder then makes the copy first. When run 074 reached release 2.2,
its clone was moved to 0da2dc7, whose only change is those prerequisites,
and ``make signoff-release-1.5 THREADS=10 SIGNOFF_FLAGS=--record`` ran there
beside it. The layouts were not made again: every stage's stamp was
current.

- SIGNOFF PASS at ``hist_top_eco4`` (32 checks) and ``hist_top_lp_eco4``
  (32), ``faults`` included, with the figures of run 071: setup
  +0.089664 and +0.671449 ns, hold +0.040315 and +0.066177 ns, 125.35 and
  91.70 mW. Their rows are again byte for byte the committed ones.
- Every own check of both tops passed: floorplan, scan, reset on the
  sources and the netlists, flat timing, clock, summed drop, held data at
  125 MHz, and the reset runs on the ECO netlists (pass) and on release
  1.4's (fail, with 138 and 151 errors). Both hand-offs and their
  read-backs passed.
- The run took 28 minutes, and make's status was 0.

3. Kit Decks on the Merged GDS (Run 075)
========================================

The six targets of ``make decks-eco4`` ran in the working tree at d8db1a1
on the three tops' merged GDS that runs 068 and 071 signed off, each
summary ending in a line such as "drc_summary: PASS full deck, 1 reports,
0 markers". Run 074 built the same routed DEFs in the clean clone, byte
for byte, and GDS that klayout's strmcmp finds equal to them (the files
differ only in their time stamps; strmcmp was seen to fail on two
different tops):

======================= ================ ================ ==================
Top                     Whole DRC deck   Strict antenna   Kit's SRAM layout
                        (markers)        deck (markers)   (not counted)
======================= ================ ================ ==================
``hist_top_lr_eco4``    0                0                6 M2.c1 in
                                                          RM_IHPSG13_2P_ROWDEC8
``hist_top_eco4``       0                0                4 M2.c1 in
                                                          RM_IHPSG13_2P_ROWDEC7
``hist_top_lp_eco4``    0                0                4 M2.c1 in
                                                          RM_IHPSG13_2P_ROWDEC7
======================= ================ ================ ==================

The whole deck ran without density rules, as for every earlier level; the
strict deck is release 2.0's copy at release 2.2 and decks.mk's at
release 1.5. Each whole deck took 50 to 71 minutes at 4 processes, and
each strict deck about 10 minutes.

4. CI (Runs 076 and 079)
========================

``bash .ci/run`` in a clean clone with an empty HOME at 4 threads: run
076 at e4ed2b4, beside runs 074 and 075, passed 55 of 55 steps in 31
minutes, and run 079 at 6df69d5, which holds 0da2dc7's prerequisites and
these records, passed 55 of 55 in 25 minutes.

5. Release Runs (Run 078)
=========================

Run 078 is the three tops' release runs (``signoff run --release -j 5``)
in the clone of runs 074 and 077 at 0da2dc7, whose runs/signoff.csv
equals the committed one, side by side in 15 minutes: SIGNOFF PASS at
``hist_top_lr_eco4``, ``hist_top_eco4`` and ``hist_top_lp_eco4``, 33
checks each, ``record`` included. The last lines of
``hist_top_lr_eco4``'s report:

::

  PASS  slack        45 of 45 items passed, 80 s
  PASS  frozen       11 of 11 items passed, 111 s
  PASS  lvs          10 of 10 items passed, 477 s
  PASS  drc          3 of 3 items passed, 478 s
  PASS  ir           2 of 2 items passed, 542 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       10 of 10 items passed, 58 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS hist_top_lr_eco4: 33 passed; not applicable: rebuilt

6. Open
=======

- The GDS layer comparison was not run at release 2.2: its script, which
  is released and not edited, allows changes on Metal1 to Metal4 only,
  and release 2.2 also changes Metal5 and Via4. ``frozen`` holds the base
  layers and TopMetal1 and 2 instead.
- The strict antenna deck reports only gates over the limit; no run with
  lowered limits (``ANTENNA_SCALE``) bracketed the worst ratio at the ECO
  4 tops.
- Run 074 was moved to 0da2dc7 partway, and release 1.5 was signed off
  by a second make in the same clone (run 077), not by one unbroken
  ``make signoff`` of one commit. The change between the commits is
  prerequisites only, and every layout stage's stamp was current.
- No gate-level run puts a reset inside a flop's window (Runs 064 to 073:
  Releases 1.5 and 2.2, ECO 4, section 8).
