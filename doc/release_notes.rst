==========================================================
Release Notes
==========================================================

Bangor-HIST has nine releases, all built from one checkout. Releases 1.0
and 1.1 run ``core_clk`` at 115 MHz, releases 1.2 and 1.3 at 125 MHz, and
release 1.3 stops the clocks of idle registers. Release 1.4 is releases 1.1
and 1.3 with a commit fault of the top fixed by ECO 2. Release 2.0 is the
long-range derivative with 1,024 bins a pixel, and release 2.1 is release
2.0 with ``NODE_ID``'s tag 0x4C, changed in metal only by ECO 3. Releases
1.5 and 2.2 are releases 1.4 and 2.1 with the top's commit return kept
whole across either reset by ECO 4. The sign-off state
of every level is given in `Bangor-HIST Lidar Histogrammer
<../README.rst>`_, section 3, and every run is listed in the Run Table.

1. Releases 2.2, 1.5, 2.1 and 2.0
=================================

1.1 Changes of Releases 2.2 and 1.5
-----------------------------------

Release 2.2 (level ``hist_top_lr_eco4``) is release 2.1, and release 1.5
(levels ``hist_top_eco4`` and ``hist_top_lp_eco4``) is release 1.4, each
with the top's commit return repaired by ECO 4 (Specification, section
19; Interface Specification, section 8.4; Integration Notes, section 12).
In releases 1.0 to 1.4, 2.0 and 2.1 a core reset asserted between a
commit's return at edge ``M`` and the next ring edge leaves every later
commit refused and cancelled until one returns, a ring reset asserted
there makes the commit apply the top's reset values, and a reset within a
flop's window of either edge can apply the partitions' new values with the
top's old ones. In releases 1.5 and 2.2 a reset of either domain asserted
before edge ``M + 1`` drops the commit whole, one asserted after it leaves
the commit as a reset of its kind leaves a pending one, and the next
commit follows the usual rules. The top's copy takes a top write whose
byte 3 is sampled up to edge ``M - 2``, one edge earlier than before.
The partitions are those of releases 1.4 and 2.1.

The RTL and bench changes are the patches of eco/eco4, applied after each
line's patches, so every released level rebuilds unchanged. Release 2.2's
top takes five gates of two spare groups in metal only, with the change's
nets routed again on Metal1 to Metal5; release 1.5's tops each take two
new gates and two moved pins in ECO 2's steps (Design Review, section 10).

1.2 Runs of Releases 2.2 and 1.5
--------------------------------

Releases 2.2 and 1.5 are signed off by run 074, a clean-clone ``make
signoff THREADS=10 SIGNOFF_FLAGS=--record`` of d8db1a1 beside the project
(251 minutes), moved to 0da2dc7 when it reached release 2.2, by run 077,
release 1.5's targets again in that clone at 0da2dc7, and by run 078, the
three tops' release runs there (Runs 074 to 079: Sign-off of Releases 1.5
and 2.2). Run 074 gave SIGNOFF PASS at ``hist_top_lr_eco4`` (32 checks)
and the verdicts of run 061 at releases 1.0 to 2.1. Its release 1.5 failed
because the tops' drop runs did not name the patched copy that they
simulate as a prerequisite; 0da2dc7 names it, and run 077 gave SIGNOFF
PASS at ``hist_top_eco4`` and ``hist_top_lp_eco4`` (32 checks each), with
every own check passing. The rows that both runs wrote are those of the
working tree's run 071. The kit's whole DRC deck and the strict antenna
deck found no marker in any of the three tops (run 075). CI passed 55 of
55 steps in clean clones of e4ed2b4 and 6df69d5 (runs 076 and 079). The repair's own runs are
runs 064 to 073 (Runs 064 to 073: Releases 1.5 and 2.2, ECO 4).

1.3 Targets and Results of Releases 2.2 and 1.5
-----------------------------------------------

The limits are the released tops'. The ECO's own goals held: at release
2.2, 0 cells added, removed, moved and resized and 18 nets rerouted
against the 18 that the round names; at release 1.5, 2 cells added and 9
and 10 nets rerouted against at most 5 and 14. Sign-off's slack in runs
074 and 077: release 2.2 setup +0.815994 ns and hold +0.089041 ns (release 2.1:
+0.819821 and +0.089041); release 1.5 at 115 MHz setup +0.089664 and hold
+0.040315 ns (release 1.4: +0.089371 and +0.040315); release 1.5 at 125
MHz setup +0.671449 and hold +0.066177 ns (release 1.4: +0.671390 and
+0.066177). Release 2.2's correction window drew 118.38 mW, and its
summed drop at 1.25 times that power was 0.325% on VDD and 0.254% on VSS
(run 074), against 2% and 1.5%. The README, section 4, lists every target
against release 2.2.

1.4 Closed Items of Releases 2.2 and 1.5
----------------------------------------

- The core_reset and ring_reset runs of the ECO 4 bench sweep each reset
  across a commit's return and pass on the ECO sources and netlists of all
  three tops; on releases 1.4 and 2.1 they fail with 138 and 151 errors.
- Items 1 to 10 of the documents' open outcomes are settled in the
  Specification (sections 2.1, 4.2 and 6) and the Interface Specification
  (sections 6, 8, 9.1, 10 and 12.5), among them the rate's error bound of
  4.2 LSB below the estimate.
- Releases 1.5 and 2.2 are signed off from a clean clone (runs 074, 077
  and 078), and the kit's whole DRC deck and the strict antenna deck ran
  on the three tops' merged GDS with no marker (run 075).
- The ECO 4 tops' drop runs now make the patched copy whose bench they
  simulate before they run, which a clean clone's build needs.

1.5 Make Targets of Releases 2.2 and 1.5
----------------------------------------

=============================== ===========================================
Target                          Result
=============================== ===========================================
``signoff-release-2.2``,        the ECO tops' rounds, drop runs, sign-off,
``signoff-release-1.5``         own checks and hand-off views
``eco4-src``, ``eco4-synth``    the patched copies in build/hist_top_*_eco4
                                and their netlists, the equivalence
                                references
``final-top-lr-eco4``,          plan, round, database, GDS, SPEF and
``final-eco4``,                 timing reports of each top
``final-lp-eco4``
``checks-lr-eco4``,             scan, reset, flat timing, clock, held data,
``checks-eco4``,                the reset runs on the ECO and on the
``checks-lp-eco4``              released netlists, drop
``handoff-lr-eco4``,            views of each top and their read-back
``handoff-eco4``,
``handoff-lp-eco4`` and their
``handoff-check-*``
``drc-full-*-eco4``,            the kit's whole DRC deck and the strict
``antenna-strict-*-eco4``,      antenna deck on each top's merged GDS,
``decks-eco4``                  read from ``E4_DECK_BUILD``
``image-eco4``                  picture of release 2.2's changed region
=============================== ===========================================

1.6 Changes of Release 2.1
--------------------------

Release 2.1 (levels ``hist_part_lr_eco3`` and ``hist_top_lr_eco3``) is
release 2.0 with ``NODE_ID``'s tag 0x4C at every node, so that a host can
tell the long-range block from a 512-bin one before any write
(Specification, section 18; Interface Specification, section 13;
Integration Notes, section 11). The RTL and bench changes are the patches
of eco/eco3, applied after lr/ to a copy, so releases 1.0 to 2.0 rebuild
unchanged; the model's register map takes the tag as a parameter, 0x48 by
default.

The layouts are release 2.0's routed databases changed in metal only, by
one scripted round at each level (flow/eco3): no cell is added, removed,
moved or resized, the term takes one spare mux2 in the partition and an
inverter, a nand2 and a mux2 of one group at the top, and only Metal1 to
Metal4 and Via1 to Via3 change. The round clears ``dont_touch`` on exactly
the spares and tie nets that it takes, routes only the change with every
other wire held, and keeps each tapped net's wiring (Design Review,
section 9).

1.7 Runs of Release 2.1
-----------------------

Runs 055 to 063 (Runs 055 to 063: Release 2.1, ECO 3). In the working
tree at b1a4ae2, run 057 gave SIGNOFF PASS at ``hist_part_lr_eco3`` (31
checks) and run 058 at ``hist_top_lr_eco3`` (32), and run 059 passed every
own check, the layer comparison of both GDS, both drop windows and the
kit's decks. Release 2.1 is signed off by run 061, a clean-clone ``make
signoff THREADS=10 SIGNOFF_FLAGS=--record`` of c629225 beside the project,
so that the locked limits were compared (188 minutes): SIGNOFF PASS at
both 2.1 levels (31 and 32 checks) and at both 2.0 levels, the verdicts
of releases 1.0 to 1.4 unchanged, ``compare-released`` 148 of 148 with
both faults seen, and every own check and read-back passing. The release
runs of run 062 in the same clone gave SIGNOFF PASS (32 and 33 checks),
and CI passed 47 of 47 steps in a clean clone of 2d93256 (run 063).

1.8 Targets and Results of Release 2.1
--------------------------------------

The limits equal release 2.0's, die-area goals included. The ECO's own
goals held at both levels: 0 cells added, removed, moved and resized; 4
and 8 nets rerouted against bounds of 4 and 8; setup +0.464177 and
+0.819821 ns, hold +0.067754 and +0.089041 ns, within 5 ps of release
2.0's (runs 057 and 058). The README, section 4, lists every target.

1.9 Closed Items of Release 2.1
-------------------------------

- ``NODE_ID`` reads 0x4C00 to 0x4C04 on both ECO netlists, and the same
  bench fails at every node on release 2.0's netlists.
- Both levels' scan checks read netlists written from their routed DEFs,
  which closes release 2.0's weakness of the partition's check.
- Release 2.0's files join the manifest, written from run 052's clean
  build of its release commit; its entries for releases 1.0 to 1.4 are
  unchanged.

1.10 Make Targets of Release 2.1
--------------------------------

=============================== ===========================================
Target                          Result
=============================== ===========================================
``signoff-release-2.1``         both ECO levels' rounds, drop runs,
                                sign-off, own checks and hand-off views
``eco3-src``, ``synth-eco3``    the patched copy in
                                build/hist_top_lr_eco3/src and its
                                netlists, the equivalence references
``final-part-lr-eco3``,         plan, round, database, GDS, SPEF, timing
``final-top-lr-eco3``           reports and views of each level
``checks-lr-eco3``              scan, reset, flat timing, clock, the tag on
                                the netlists, LEF and GDS layer
                                comparisons with their faults, held data,
                                drop of both windows
``handoff-lr-eco3``,            views of both levels in
``handoff-check-lr-eco3``       build/handoff_lr_eco3, and their read-back
``image-eco3``                  pictures of the changed regions
``drc-full-top-lr-eco3``,       the kit's whole DRC deck and the strict
``antenna-strict-*-lr-eco3``    antenna deck on each level's GDS
=============================== ===========================================

1.11 Changes of Release 2.0
---------------------------

Release 2.0 is the long-range derivative: release 1.4's low-power function
(release 1.3 with ECO 1 and ECO 2) with 1,024 bins of 16-bit counts a pixel
in the kit's 1024x16, at 115 MHz, on a floorplan of its own and with spare
cells in both levels. Its levels are ``hist_part_lr`` and ``hist_top_lr``.
Its function, widths, frame timing, registers, read path, floorplan and
spare cells are in the Specification, section 17, and the Interface
Specification, section 12. The RTL and bench changes are patches in lr/,
applied to a copy after release 1.4's low-power list, so releases 1.0 to
1.4 rebuild unchanged. RTL freeze is at ab0778b (RTL) and 75a46ce (bench),
and no later change touched lr/.

After the first full pass (runs 037 to 045) the top's layout changed in
three ways, each from a failing check (Runs 046 to 054: Release 2.0 to
Sign-off, sections 1 to 3):

- A stage after the scan stitch takes off the nets that keep a scan port's
  name after the stitch moved the port, with their tie-off buffers. Run
  043's second driver on ``scan_out[8]`` and its six differing registers
  of ``u_node`` came from one such net, which a repair had connected to.
- The same stage takes off the slice regions after global placement, so
  that the legality check reads a DEF without regions.
- The ring clock's tree is built to a skew bound of 0.20 ns in place of a
  ring_clk hold uncertainty of 0.30 ns that the flow had added, which
  took the top's routed setup slack from +0.079 to +0.820 ns.

1.12 Runs of Release 2.0
------------------------

Release 2.0 is signed off by run 052, a clean-clone ``make signoff
THREADS=10 SIGNOFF_FLAGS=--record`` of 46fc074 beside the project, so
that the locked limits were compared, and by the release runs of run 053
in the same clone. Run 052 took 149 minutes and gave SIGNOFF PASS at
``hist_part_lr`` (30 checks) and ``hist_top_lr`` (31), the verdicts of
run 032 at the nine levels of releases 1.0 to 1.4, ``compare-released``
122 of 122 (release 1.4's entries against a build other than run 037,
which wrote them) with both of its faults seen, and every own check and
hand-off read-back passing. The release runs gave SIGNOFF PASS at both
levels (31 and 32 checks). Its layouts are byte for byte those of the
working tree's runs. Run 047 is the top's whole run in the
working tree on the same layout, run 049 the own checks with the power and
drop of both windows, run 050 the hand-off views, run 051 the kit's decks
and run 054 CI.

1.13 Targets and Results of Release 2.0
---------------------------------------

The targets of release 2.0 against its figures are listed in the README,
section 4. The limits are those of release 1.4 with the derivative's
goals: 2,112 correction cycles at most, and the die areas measured at RTL
freeze, 1,836,700 um2 for the partition and 8,271,800 um2 for the block.

1.14 Closed Items of Release 2.0
--------------------------------

- ``hist_top_lr`` passes ``structure``, ``equiv``, ``rtl``, ``placement``
  and ``faults``, which failed in run 043, and records its figures.
- The scan check of the top reads the netlist written from the routed DEF
  and fails on any net with two drivers; the clock check reports ring_clk
  beside core_clk at both levels. Each new rule is seen to fail on a fault.
- The correction window's power and drop are measured at both levels: the
  block draws 118.37 mW there against 106.61 mW in the virus window, and
  the summed drop stays at 0.325% at 1.25 times that power.
- The hand-off views of both levels are built by make and read back.
- Specification section 17.6 gives the measured floorplan, and the record's
  die areas were corrected to the sign-off's figures.

1.15 Make Targets of Release 2.0
--------------------------------

=============================== ===========================================
Target                          Result
=============================== ===========================================
``signoff-release-2.0``         both levels' layouts, held data, power and
                                drop runs, sign-off, own checks with the
                                correction window, and hand-off views
``lr-src``                      the patched copy in build/hist_top_lr/src
``synth-part-lr``,              netlists of both levels
``synth-top-lr``
``final-part-lr``,              routed databases, GDS, SPEF, timing
``final-top-lr``                reports, the partition's views and the
                                top's netlist written from its DEF
``signoff-part-lr``,            the sign-off of each level
``signoff-top-lr``
``checks-lr``                   floorplan, scan, reset, flat timing, clock,
                                held data, drop of both windows
``handoff-lr``,                 views of both levels in build/handoff_lr,
``handoff-check-lr``            and their read-back
``records-lr``                  the pin table of the Integration Notes,
                                section 10.2
``drc-full-part-lr``,           the kit's whole DRC deck and the strict
``drc-full-top-lr``,            antenna deck on each level's GDS
``antenna-strict-part-lr``,
``antenna-strict-top-lr``
=============================== ===========================================

2. Release 1.4
==============

2.1 Changes
-----------

Release 1.4 is ECO 2 (runs 028 to 030, run record "Runs 029 and 030: ECO 2
on the Routed Tops"). Releases 1.0 to 1.3 accept a commit whose start byte
directly follows a commit cut after byte 0, and neither commit then
applies. ECO 2 adds ``commit_accepted`` to ``commit_allow`` in the top's
return stage, so that the top refuses that commit as it refuses one at
every other distance (Interface Specification, section 8.4). The change is
one patch, eco/eco2/ring_return_commit_allow.patch, outside the patch list
of releases 1.1 to 1.3. It is made on the routed tops of the two current
grades, which are listed below.

==================== ===================== ================ ================
Level                Start                 core_clk         Partition
==================== ===================== ================ ================
``hist_top_eco2``    release 1.1's top     115 MHz          ``hist_part``
``hist_top_lp_eco2`` release 1.3's top     125 MHz, low     ``hist_part_lp``
                                           power
==================== ===================== ================ ================

In each top the ECO is one inserted ``nor2b`` gate on the net that carries
``commit_allow``, found by its function and proved by the equivalence
check, at the end of that net nearer ``u_node.commit_accepted``. One cell
was added, none removed, resized or moved, and three nets were rerouted at
each top. No register, chain, clock-tree cell or partition changed. Both
tops' setup and hold slacks equal their releases' to within 1 ps.

2.2 Runs
--------

Release 1.4 is signed off by run 032, a clean-clone ``make signoff
THREADS=10 SIGNOFF_FLAGS=--record`` of e14ee32 (102 minutes), and by the
release runs of run 033 in the same clone at ca26970, which adds only the
recorded figures (Runs 031 to 036: Release 1.4 from a Clean Clone). Run
032 gave SIGNOFF PASS on ``hist_part`` (30 checks), ``hist_part_lp``
(30), ``hist_top_eco2`` (32) and ``hist_top_lp_eco2`` (32), with
``frozen`` passing at both ECO tops, and SIGNOFF OPEN on the five released
levels with only their distance-1 rows open. Every own check passed,
``held-fault`` and ``compare-released`` included. The release runs of the
four levels gave SIGNOFF PASS (31, 31, 33 and 33 checks, ``record``
passing), and both hand-off read-backs passed. Run 031 is the clean build
of the released commit ee5812b from which the manifest of releases 1.0 to
1.3 was written. Runs 034 to 036 are CI in clean clones.

The paragraphs below give the runs before the fixes. Run 028 is a clean rebuild of run 027's commit on this machine. Run 029 is
the ECO round in the working tree, and run 030 is a clean-clone ``make
signoff THREADS=10 SIGNOFF_FLAGS=--record`` of commit 21f315d (130
minutes).

Run 030 did not sign release 1.4 off. It gave SIGNOFF PASS on
``hist_part`` (30 checks) and ``hist_part_lp`` (30), and built both ECO
tops with DEFs equal byte for byte, and GDS equal under ``strmcmp``, to
those of run 029. Both ECO tops gave SIGNOFF FAIL in run 030 on ``size``,
``equiv`` and ``gatesim``, because ``make signoff`` never synthesized the
patched copies that ``files.synth`` names (the working tree had made them
by hand), and ``hist_top_eco2``'s ``levels`` read release 1.2's partition
run, whose layout is the same. ``ir-part-lp`` ran before the low-power ECO
copy existed, so ``hist_part_lp``'s drop run and the IR faults of
``hist_top_lp`` and ``hist_top_lp_eco2`` failed, and
``held-fault-stream_clear`` did not see its fault.

The first three causes are fixed in the landed commit (the ECO copies are
made first, each ECO sign-off depends on its synthesis, and
``hist_top_eco2`` names its partition's run), but no whole run of that
commit was made, and the release runs of the four 1.4 levels were not
made.

In the working tree (run 029) the same tops gave 31 checks passed, failing
only ``levels`` on a copied partition run and ``record`` for want of a
row, and ``hist_part`` gave SIGNOFF PASS (31 checks, ``record`` passing).
The five released levels gave SIGNOFF OPEN on their four distance-1 rows
alone (``hist_top`` 27 checks passed, ``hist_top_eco1`` 28,
``hist_part_125`` 26, ``hist_top_125`` 26 with ``levels`` open,
``hist_top_lp`` failing ``faults`` on the missing drop run above). ``bash
.ci/run`` passed 25 of 25 steps in a clean clone of 21f315d in 24 minutes.
runs/signoff.csv has no rows for the two ECO levels.

The Integration Notes, section 4, give the host of releases 1.0 to 1.3 a
workaround. It must never start a commit before the previous commit's
packet has returned at ``ring_out``. Releases 1.0 to 1.3 stay buildable
from the same checkout (``make signoff-release-1.0``, ``make final-eco1``,
``make signoff-release-1.2`` and ``-1.3``). They stay SIGNOFF OPEN on the
distance-1 rows of tb/pending alone, which are the ``bench`` commit run
and ``gatesim``, ``coverage`` and ``mutants`` of ``hist_top``,
``hist_top_eco1``, ``hist_part_125``, ``hist_top_125`` and
``hist_top_lp``. tb/pending does not exist. Section 6 lists what was
run in a reduced form and the known weaknesses.

2.3 Targets and Results
-----------------------

The targets of ECO 2 are listed below against the figures of run 032, the
clean clone's whole sign-off, which equal those of run 029 in the working
tree. "Top" is the
sign-off command's run on each ECO level, and "own" rows are the project's
scripts (flow/eco2.mk). Every other target of release 1.4 is that of
release 1.1 (sections 5.2 and 6.3) or release 1.3 (section 3.4) at its
grade, with the figures given there, which the ECO left unchanged.

=================================== ================= ============================ ========================
Target                              Limit             hist_top_eco2 /              Source
                                                      hist_top_lp_eco2
=================================== ================= ============================ ========================
commit one edge behind a commit cut refused           refused at distances 1 to 5, top, bench
after byte 0                                          7, 8 and 10 at both levels
setup slack                         +0.083 / +0.666   +0.0894 / +0.6714 ns         top, goals
hold slack                          +0.035 / +0.061   +0.0403 / +0.0662 ns         top, goals
cells added                         5                 1 / 1                        top, frozen and goals
cells removed                       0                 0 / 0                        top, frozen and goals
nets rerouted                       10                3 / 3                        top, frozen and goals
ports, pins, outline, placement,    unchanged         unchanged                    top, frozen
clock tree
scan chains                         released lengths  as released at both          own, check-scan-eco2,
                                                                                   check-scan-lp-eco2
IR sum, any instance (VDD)          1.6%              0.572% / 0.259%              own, check-ir-eco2,
                                                                                   check-ir-lp-eco2
mutants, drawn / control            each survivor     27/30, 18/20 /               top, mutants
                                    listed            28/30, 19/20
partitions, drawn / control         each survivor     28/30, 19/20 /               partition, mutants
                                    listed            27/30, 18/20
whole DRC deck, strict antenna deck no marker in the  0 and 0 at both (4 in the    own, drc-full-eco2,
                                    block's layout    kit's SRAM), run 033         antenna-strict-eco2,
                                                                                   antenna-strict-lp-eco2
locked limits compared              equal             equal                        top, lock
=================================== ================= ============================ ========================

2.4 Closed Items
----------------

The items below were closed in release 1.4.

- Both tops of release 1.4 refuse a commit one edge behind a commit cut
  after byte 0, the fault that the bench revision found in every earlier
  release (section 3.6). The locked bench's commit run passes at both.
- The partitions ``hist_part`` and ``hist_part_lp``, whose benches run in
  release 1.4's tops, are no longer held open by tb/pending and gave
  SIGNOFF PASS in runs 032 and 033.
- All four levels of release 1.4 are signed off from a clean clone (runs
  032 and 033), and runs/signoff.csv holds the two ECO levels' figures.
- ``held-fault`` sees both of its faults again. Its fault runs had lost
  their plusargs when ECO 2 moved the include that defines the plusarg
  macros, and a fault run without ``+held`` now fails before it starts.
- Releases 1.0 to 1.3 are compared with a committed manifest
  (flow/released_manifest.txt, written from a clean build of ee5812b)
  instead of another machine's build folder, and the comparison fails on
  a moved DEF component and a moved GDS shape.
- CI passed 34 steps in 13.5 minutes at 4 threads (run 035), against 24
  minutes before, with the superseded tops reduced to ``lock`` and
  ``design`` and an early run at every level.
- ``make lockstep`` compares release 1.2's and release 1.3's sources, each
  with ECO 2, and passes 12 of 12 runs.
- Two bench faults (``eco2_term_dropped``, ``eco2_in_flight_dropped``)
  stand for the new term, which no draw of the mutant check picked.

2.5 Make Targets
----------------

The make targets of release 1.4 are listed below.

=============================== ===========================================
Target                          Result
=============================== ===========================================
``signoff-release-1.4``         the lock-step run and its fault, then for
                                each ECO 2 top its round, power and drop
                                run, sign-off, own checks and views
``eco2-src``, ``eco2-synth``    both patched copies of release 1.4 in
                                build/hist_top_eco2/src and
                                build/hist_top_lp_eco2/src, and their
                                netlists
``final-eco2``,                 ECO 2 on release 1.1's and release 1.3's
``final-lp-eco2``               routed tops, which need their sign-off runs
``signoff-eco2``,               the sign-off of each ECO 2 top
``signoff-lp-eco2``
``checks-eco2``,                each ECO 2 top's own checks, with the
``checks-lp-eco2``              held-data runs at 125 MHz
``handoff-eco2``,               release 1.4's views in
``handoff-lp-eco2``             build/handoff/hist_top_eco2 and
                                hist_top_lp_eco2
``handoff-check-eco2``,         those views read back
``handoff-check-lp-eco2``
``compare-released``            releases 1.0 to 1.3 against the manifest
                                flow/released_manifest.txt: sha256 of the
                                sources, netlists and DEFs, and of each
                                GDS with its time records cleared
``compare-released-fault``      the comparison on a copy with one DEF
                                component moved and one with one GDS
                                shape moved, each seen to fail
``released-manifest``           writes the manifest from a build folder
                                (``BUILD``, ``SOURCE``)
``drc-full-eco2``,              the kit's whole DRC deck and the strict
``antenna-strict-eco2``         antenna deck on each ECO 2 top's merged
(and ``-lp-eco2``)              GDS
``bench-faults``                the bench's ring checks on four faulty
                                copies of release 1.0's sources and two of
                                release 1.4's, each seen to fail
=============================== ===========================================

3. Release 1.3
==============

3.1 Changes
-----------

Release 1.3 is the low-power release. It has release 1.2's function, cycle
for cycle at the ports, at 8.0 ns, with the clocks of idle registers
stopped and every limit of the grade unchanged (Specification, section
15). Each correction engine, the exposure controller and the merge have one
clock gate at their clock root, and the lanes' stages, the readout's flight
registers, the report entries and the stream slices' data load only with
their valid. The plan follows from a table of release 1.2's power by unit
and register group (run 023). The partition is laid out again on the
released floorplan (``hist_part_lp``), and the top is synthesized and laid
out again on the released outline with the grade's flow and grid
(``hist_top_lp``). The changes are patches in lp/ on a copy of the
sources, so releases 1.0 to 1.2 rebuild unchanged.

3.2 Power
---------

At the power-virus load the partition draws 22.10 mW (31.72 mW in release
1.2, goal 25.0 mW), the block 91.70 mW (136.2 mW, goal 104.0 mW) and the
top's own flip-flops 1.28 mW (5.83 mW, goal 2.5 mW). The power by unit
before and after is listed below (runs 022 and 024), against the estimate
of run 023.

======================= =========== =========== ===========
Unit                    Release 1.2 Release 1.3 Estimate
======================= =========== =========== ===========
engines, both           8.298 mW    1.654 mW    2.0 mW
partition's clock tree  4.798 mW    2.773 mW    3.5 mW
lanes and SRAMs         16.902 mW   16.200 mW   15.8 mW
other partition units   1.725 mW    1.478 mW    1.6 mW
partition, total        31.723 mW   22.105 mW   22.9 mW
exposure controller     3.540 mW    0.080 mW    0.1 mW
merge                   1.829 mW    0.783 mW    0.6 mW
top's tree and logic    3.408 mW    1.870 mW    2.4 mW
ring node and others    0.541 mW    0.544 mW    0.5 mW
top's own cells         9.318 mW    3.277 mW    3.6 mW
block                   136.212 mW  91.696 mW   95 mW
======================= =========== =========== ===========

Over a window of the same workload that holds only a correction phase,
both levels draw more than over the virus window: 27.02 mW a partition and
112.12 mW for the block. The drop and the summed check are run on that
window as well and pass (run record "Run 024: Release 1.3, Gating, Layouts
and Sign-off", section 5).

3.3 Runs
--------

A ``make signoff`` in a clean clone of commit 0137be8, placed beside the
project so that the locked limits were compared, rebuilt releases 1.0 to
1.3 from synthesis to GDS in 63 minutes at 10 threads. It gave SIGNOFF
PASS on all seven levels: ``hist_part`` (30 checks), ``hist_top`` (31),
``hist_top_eco1`` (32), ``hist_part_125`` (30), ``hist_top_125`` (31),
``hist_part_lp`` (30) and ``hist_top_lp`` (31), with ``record`` not
applicable in a run that records. Every own check of the four releases, the
lock-step run and its fault, the correlation, the correction window and
the hand-off views of all four releases passed (run 025).

In the same clone and at the same commit the release runs gave SIGNOFF
PASS on ``hist_part_lp`` (31 checks) and ``hist_top_lp`` (32), ``record``
passing, and ``make handoff-check-lp`` passed (run record "Run 025:
Release 1.3"). ``bash .ci/run`` passed 19 of 19 steps in a clean clone of
the same commit in 11 minutes. Every figure of section 3.4 comes from run
025, and equals run 024's in the working tree and run 027's.

3.4 Targets and Results
-----------------------

The targets of the requirements and of the locked limits of release 1.3 are
listed below against the measured figures. "Partition" and "top" are the
sign-off command's runs on ``hist_part_lp`` and ``hist_top_lp``, and "own"
rows are the project's scripts (flow/lp_checks.mk, flow/lp_ir.mk,
flow/lockstep.mk).

=================================== ================= ======================== ==========================
Target                              Limit             Measured                 Source
=================================== ================= ======================== ==========================
power at the virus load, partition  25.0 mW           22.10 mW                 partition, goals
power at the virus load, block      104.0 mW          91.70 mW                 top, goals
power in the top's own flip-flops   2.5 mW            1.28 mW                  top, goals
function at the ports against       equal in every    12 of 12 runs equal,     own, lockstep and
release 1.2                         defined cycle     the early-close fault    lockstep-fault
                                                      fails (run 027: the
                                                      commit run's bench
                                                      verdict fails)
core clock 125 MHz, setup slack     0 ns              +0.633 (partition),      partition, top
                                                      +0.671 ns (top)
hold slack                          0 ns              +0.081 (partition),      partition, top
                                                      +0.066 ns (top)
flat setup and hold, both modes     0 ns              +0.553 and +0.044 ns     own, check-flat-timing-lp
flow against sign-off               20 ps             0.1 ps at both corners   partition, top, slack
root gate enables, own clock        0 ns              +5.9 and +6.1 ns         own, final-part-lp
clock insertion from the block pin  5.1 ns            2.63 ns (slow)           own, check-clock-lp
skew within a partition             0.6 ns            0.134 ns                 own, check-clock-lp
skew across the block               0.8 ns            0.308 ns                 own, check-clock-lp
partition die area (locked goal)    1,294,000 um2     1,293,928 um2            partition, goals
block die area (locked goal)        5,955,200 um2     5,955,115 um2            top, goals
IR drop, partition, virus power     0.6%              0.081%                   partition, ir
IR drop, top's own cells            0.8%              0.200%                   top, ir
top's drop at partition pins        0.6%              0.180% (VDD),            own, check-ir-lp
                                                      0.127% (VSS)
IR sum, any instance                1.6%              0.259% (VDD)             own, check-ir-lp
IR sum, clock-tree cell             1.2%              0.223% (VDD)             own, check-ir-lp
IR sum over a correction phase      1.6% / 1.2%       0.298% / 0.263% (VDD)    own, check-ir-correct-lp
(any instance / clock-tree cell)
tap crossing under the VDD bus      20 mOhm           10.67 mOhm (worst)       own, grid stage
hits per cycle, block / partition   16 / 4            16.0 / 4.0               bench, workload
correction cycles (locked goal)     1,088             1,061                    bench, workload
scan chains 0 to 7 / chain 8        one chain a flop  1,541 to 1,543 / 1,637   own, check-scan-lp
DRC and LVS                         no error          0 and clean              partition, top
whole DRC deck, strict antenna deck no marker in the  0 (4 in the kit's        own, drc-full-*-lp,
                                    block's layout    SRAM), worst ratio 199.6 antenna-strict-*-lp
                                                      of 200                   (run 026)
locked limits compared              equal             equal                    partition, top, lock
=================================== ================= ======================== ==========================

3.5 Closed Items
----------------

The items below were closed in release 1.3.

- The power analysis of release 1.2 and the gating plan (run 023), the
  specification's section 15, the held data in the Interface
  Specification, and P1 to P5 of the Design Review.
- The RTL patches, proven equal to the netlists by sign-off's equivalence,
  with the locked bench passing unchanged. A lock-step run of release 1.2's
  sources beside release 1.3's under all twelve bench runs compares every
  output port of both levels in every cycle that the Interface
  Specification defines, and a fault that closes an engine's gate a cycle
  early is seen to fail (``make lockstep``, ``lockstep-fault``).
- The partition laid out on the released floorplan with the root gates
  placed at their subtrees, the flow within 0.1 ps of sign-off at both
  corners, and the top laid out with the grade's flow and grid.
- The own checks on both levels (floorplan, scan with lengths from the
  release's netlists, four-state reset, flat timing, clock insertion and
  skew with the gated subtrees, summed drop) and the correction window.
- The hand-off views of release 1.3 from its own databases.

Release 1.3 left eleven surviving mutants, of which T110 (a second commit
while one is on the ring) was a gap of the locked bench, and the whole DRC
and strict antenna decks were not run on its GDS. The bench revision of
section 3.6 closes both (T110, P5 and P94 caught, no deck marker in the
block's layout).

3.6 Bench Revision after Release 1.3
------------------------------------

The bench revision after release 1.3 is runs 026 and 027 (run record "Runs
026 and 027: Bench Revision after Release 1.3"). The bench's ring model now
predicts every ring flag and every effect of the core reset at the capture
edge that the Interface Specification, section 8.7, gives, and allows
either value only at the one edge where a crossing meets the capturing
clock. The commit run reads ``RING_FLAGS`` and status registers at every
ring edge around a commit's return, across ``PENDING``'s clear after the
apply and across a core reset, and sends a second commit at distances 1 to
10 behind an accepted one. The core reset run reads every node at every
edge of the release. Release 1.3's levels check the data held at the ports
(``+held``, and ``make held`` for the partitions' ports), the top's
four-state reset check runs on the routed netlists of releases 1.0 and 1.3,
and the whole DRC deck and the strict antenna deck ran on release 1.3's
GDS. No released RTL, layout script or limit changed.

The new checks found a fault in every release. A commit whose start byte
directly follows a commit cut after byte 0 is accepted, and neither commit
then applies (the same run record, section 3). The commit run stays in as a
listed miss, so tb/pending holds the ``bench`` row of every level and the
rows of ``gatesim``, ``coverage`` and ``mutants``, which need every run to
pass. Every level is therefore SIGNOFF OPEN, and the release runs, which
allow nothing open, fail. ECO 2 makes the fix in release 1.4.

A ``make signoff`` in a clean clone of commit 03eb706, placed beside the
project so that the locked limits were compared, rebuilt releases 1.0 to
1.3 in 79 minutes at 10 threads (run 027). All seven levels gave SIGNOFF
OPEN, each with only its tb/pending rows open (and ``levels`` at the tops,
whose partition is open): ``hist_part`` 26 checks passed, ``hist_top`` 26,
``hist_top_eco1`` 27, ``hist_part_125`` 26, ``hist_top_125`` 26,
``hist_part_lp`` 26 and ``hist_top_lp`` 26. Every layout and figure equals
run 025's, so runs/signoff.csv is unchanged.

Every own check passed, with the four bench faults, the held-data runs and
their two faults, the correlation, the correction window and the views of
all four releases. ``make lockstep`` found every port equal in 12 of 12
runs and fails on the commit run's bench verdict. The release runs of
``hist_part_lp`` and ``hist_top_lp`` gave SIGNOFF FAIL on the same checks,
with ``record`` passing, ``make handoff-check-lp`` passed, and ``bash
.ci/run`` passed 19 of 19 steps in a clean clone of 03eb706. In probe runs
with only the distance-1 case left out, the mutant checks catch T110 and
the partition's reset-edge mutants (P5 and P94), and coverage equals run
025's (section 7.2).

3.7 Make Targets
----------------

The make targets of release 1.3 and of the bench revision are listed
below.

=============================== ===========================================
Target                          Result
=============================== ===========================================
``lp-src``, ``synth-part-lp``,  release 1.3's copy of the sources and
``synth-top-lp``                both levels' netlists at 8.0 ns
``final-part-lp``,              release 1.3's partition and top to GDS,
``final-top-lp``                parasitics, timing and views
``eq-part-lp``                  equivalence of the placed low-power
                                partition and its sources
``lockstep``,                   release 1.2's sources beside release 1.3's
``lockstep-fault``              under the bench, and the early-close fault
``signoff-release-1.3``         the lock-step runs, the held-data runs,
                                power and drop runs, sign-off of both
                                levels, own checks (``checks-lp``), the
                                correction window (``power-correct-lp``,
                                ``check-ir-correct-lp``) and views
``handoff-lp``,                 the views of release 1.3 in
``handoff-check-lp``            build/handoff/hist_part_lp and hist_top_lp,
                                and their read-back
``drc-full-part-lp``,           the whole DRC deck and the strict antenna
``drc-full-top-lp``,            deck on release 1.3's GDS, from the build
``antenna-strict-part-lp``,     folder ``LP_DECK_BUILD``
``antenna-strict-top-lp``
``image-part-lp``,              pictures of release 1.3's partition and top
``image-top-lp``
``records-lp``                  the power tables of run 023 and release
                                1.3's worst paths
``held``, ``held-fault``        release 1.3's runs with the held data of
                                both levels' ports checked, and two faults
``mutants-probe``               coverage and mutants of each level with
                                the commit run's distance-1 case left out
                                (these runs sign nothing off)
=============================== ===========================================

4. Release 1.2
==============

4.1 Changes
-----------

Release 1.2 is the 125 MHz speed grade. It has release 1.1's function,
cycle for cycle at the ports, with ``core_clk`` at 8.0 ns at the slow
corner and every other target unchanged (Specification, section 14). The
partition is release 1.0's layout, which meets 8.0 ns, with the grade's own
constraints, activity, power and drop (``hist_part_125``). The top is
synthesized again from release 1.1's sources and laid out again on the
released outline, partition placement, pins and taps (``hist_top_125``).
Two faults of the released flow are fixed at their cause in the grade,
while the released layouts stay as they were.

- The flow read the top about 0.5 ns better than sign-off, because it
  extracted at nominal RC. The grade estimates, extracts and times every
  stage at the sign-off's RC of each corner, reads release 1.1's layouts
  exactly as sign-off does (run record "Run 019: Flow Timing Against
  Sign-off"), and repairs with a margin of 0.05 ns over the SDC's
  uncertainty.
- The VDD bus along the north edge was cut into six pieces by the VSS tap
  stubs. In the grade both TopMetal2 buses are whole, and each VSS tap
  crosses the VDD bus on TopMetal1 jumpers with TopVia2 arrays of at most
  20 mOhm, which halves the top's VDD drop at the partition pins (run
  record "Runs 020 and 021: The 125 MHz Grade").

The top met 8.0 ns by the layout alone, with no RTL change (the same run
record, section 3).

4.2 Runs
--------

A ``make signoff`` in a clean clone of commit ee114a4, placed beside the
project so that the locked limits were compared, rebuilt releases 1.0, 1.1
and 1.2 from synthesis to GDS in 44 minutes at 10 threads. It gave SIGNOFF
PASS on ``hist_part`` (30 checks), ``hist_top`` (31), ``hist_top_eco1``
(32), ``hist_part_125`` (30) and ``hist_top_125`` (31). Every one of the
project's own checks passed at all three tops, the correlation of the
flow's timing with sign-off passed, and the hand-off views of all three
releases were built (run 022).

In the same clone, at commit b630a0e, which adds only the recorded figures
and documents, the release runs of ``hist_part_125`` and ``hist_top_125``
and the read-back of the 1.2 views were made (run record "Run 022: Release
1.2"). The whole DRC deck and the strict antenna deck found no marker on
the grade's merged GDS, and ``bash .ci/run`` passed 16 of 16 steps in a
clean clone of b630a0e in 16 minutes. Every figure in section 4.3 comes
from run 022 unless its row names another.

4.3 Targets and Results
-----------------------

The targets of the requirements at 125 MHz are listed below against the
measured figures. "Partition" and "top" are the sign-off command's runs on
``hist_part_125`` and ``hist_top_125``, and "own" rows are the project's
scripts (flow/grade_checks.mk, flow/grade_ir.mk).

=================================== ================= ======================== ========================
Target                              Limit             Measured                 Source
=================================== ================= ======================== ========================
core clock 125 MHz, setup slack     0 ns              +0.285 (partition),      partition, top
                                                      +0.796 ns (top)
hold slack                          0 ns              +0.077 (partition),      partition, top
                                                      +0.046 ns (top)
flat setup and hold, both modes     0 ns              +0.295 and +0.025 ns     own, check-flat-timing-125
flow against sign-off, 1.1 and the  20 ps             0 ps at both corners     own, correlation and
grade's top                                                                    timing-125
setup / hold uncertainty            0.26 / 0.05 ns    in the SDC               top, sdc
port budgets (pixel 3.5, strobes    as listed         in the SDC at the mean   top, sdc and slack
4.6, ready 4.3, stream 4.3,                           clock arrival
exposure 3.9, ring 20 ns)
clock insertion from the block pin  5.1 ns            2.47 ns (slow)           own, check-clock-125
skew within a partition             0.6 ns            0.165 ns                 own, check-clock-125
skew across the block               0.8 ns            0.272 ns                 own, check-clock-125
partition die area (locked goal)    1,294,000 um2     1,293,928 um2            partition, goals
block die area (locked goal)        5,955,200 um2     5,955,115 um2            top, goals
channels between partitions         30 um             29.76 um                 own, check-floorplan-125
IR drop, partition, virus power     0.6%              0.060%                   partition, ir
IR drop, top's own cells            0.8%              0.281% (VDD)             top, ir
top's drop at partition pins        0.6%              0.268% (VDD),            own, check-ir-125
                                                      0.182% (VSS)
IR sum, any instance                1.6%              0.327% (VDD)             own, check-ir-125
IR sum, clock-tree cell             1.2%              0.314% (VDD)             own, check-ir-125
IR sum at 1.25 times virus power    2.0% / 1.5%       0.409% / 0.393% (VDD)    own, check-ir-125
(any instance / clock-tree cell)                                               scaled by 1.25
tap crossing under the VDD bus      20 mOhm           10.67 mOhm (worst)       own, grid stage
power at the virus load (typical)   \-                136.2 mW (31.72 mW a     top, partition, power
                                                      partition)
hits per cycle, block               16                16.0                     bench, workload
hits per cycle, partition           4                 4.0                      bench, workload
correction cycles (locked goal)     1,088             1,061                    bench, workload
scan chains 0 to 7 / chain 8        one chain a flop  1,537 to 1,541 / 1,637   own, check-scan-125
DRC and LVS                         no error          0 and clean              partition, top
extra DRC rules, merged top         no marker         0 (4 in the kit's SRAM)  own, drc-full-125
antenna ratio, strict deck          200               no gate over 200         own, antenna-strict-125
locked limits compared              equal             equal                    partition, top, lock
=================================== ================= ======================== ========================

Static drop is linear in current, so the figures at 1.25 times the virus
power are 1.25 times those at it.

4.4 Closed Items
----------------

Releases 1.0 to 1.2 stay buildable and signed off from the same checkout.
``make signoff-release-1.0`` rebuilds and signs off release 1.0, and
``make signoff`` builds release 1.0, the ECO round of release 1.1, the
grade and release 1.3 in turn, with every level's sign-off, own checks and
hand-off views. The released RTL is frozen at commit 42faaf2, release
1.1's patches are in eco/, and the released scripts, settings and
constraints are unchanged.

The items below were closed by release 1.2.

- The specification, reference model, RTL and self-checking testbench of
  all three releases. The locked testbench passed unchanged at 8.0 ns, so
  tb/pending stayed empty in release 1.2.
- The grade's partition signed off at 8.0 ns on the released layout, and
  the grade's top synthesized, floorplanned on the released outline,
  scan-stitched, placed, clock-tree built, routed and streamed to GDS.
- Flow timing equal to sign-off's on release 1.1's layouts and on the
  grade's own top, at both corners and in both modes.
- The grid with both buses whole, each crossing checked against 20 mOhm.
- The own checks of the grade (floorplan with whole buses, scan with the
  expected lengths from the grade's netlist, four-state reset, flat timing
  at 8.0 ns, clock insertion and skew, summed drop on both rails), each
  with its fault.
- The hand-off views of all three releases, release 1.2's with the
  partition's constraints and activity at 8.0 ns.
- ECO 1 (release 1.1) and release 1.0 as before (sections 5.2 and 6.3).

Since the bench revision, tb/pending lists the commit run's miss at the
five levels of releases 1.0 to 1.3 (bench, gatesim, coverage and mutants).

4.5 Make Targets
----------------

The make targets of release 1.2 are listed below.

=============================== ===========================================
Target                          Result
=============================== ===========================================
``grade-src``, ``synth-125``    the grade's copy of the sources and its
                                top's netlist at 8.0 ns
``final-125``                   the grade's top to GDS, with its
                                parasitics and timing as sign-off reads them
``timing-part-125``             the released partition timed at 8.0 ns
``correlation``                 release 1.1's layouts timed as the grade
                                times its own, against their sign-off
``signoff-release-1.2``         the grade's partition and top: timing,
                                power and drop runs, sign-off, own checks
                                (``checks-125``) and views
``handoff-125``,                the views of release 1.2 in
``handoff-check-125``           build/handoff/hist_part_125 and
                                hist_top_125, and their read-back
``drc-full-125``,               the whole DRC deck and the strict antenna
``antenna-strict-125``          deck on the grade's merged GDS
``image-125``                   pictures of the grade's top and a crossing
=============================== ===========================================

5. Release 1.1
==============

5.1 Changes
-----------

Release 1.1 is ECO 1 on release 1.0's routed top (``hist_top_eco1``), with
release 1.0's partition. ECO 1 adds the sticky flag ``CUT``
(``RING_FLAGS[3]``) to the top's ring return stage (Interface
Specification, section 8.6). In release 1.0 a cut write returns with done
set although it wrote nothing, and ``CUT`` is only in release 1.1. The
patches of release 1.1 are in eco/, so the released RTL and scripts still
build release 1.0.

Run 018 is the whole ``make signoff`` of commit f73ed3e in a clean clone,
which gave SIGNOFF PASS on ``hist_part`` (30 checks), ``hist_top`` (31)
and ``hist_top_eco1`` (32). The release run of ``hist_top_eco1`` was made
at commit bf084f6, which adds only the recorded figures and documents, and
gave SIGNOFF PASS (33 checks).

5.2 Targets and Results
-----------------------

The targets of ECO 1 are listed below against the measured figures of run
018. "ECO" is the sign-off command's run on ``hist_top_eco1``, and "own"
rows are the project's scripts (flow/eco1.mk). Every other target of
release 1.1 is listed in section 6.3.

=================================== ================= ======================== ========================
Target                              Limit             Measured                 Source
=================================== ================= ======================== ========================
ECO cells added / removed (goal)    32 / 4            24 / 1                   ECO, frozen and goals
ECO nets rerouted (goal)            54                49                       ECO, frozen and goals
ECO frozen ports, pins, outline,    unchanged         unchanged, CUT and one   ECO, frozen
placement, clock tree                                 removed gate excepted
ECO setup / hold slack (goal)       +0.088 / +0.040   +0.089 / +0.040 ns       ECO, slack and goals
ECO scan chain 8                    one flop longer   1,637 shifts (1,636)     own, check-scan-eco1
=================================== ================= ======================== ========================

5.3 Make Targets
----------------

The make targets of release 1.1 are listed below.

=============================== ===========================================
Target                          Result
=============================== ===========================================
``eco1-src``, ``eco1-synth``    the patched copy of the sources in
                                build/hist_top_eco1/src, and its netlist
``final-eco1``                  the ECO round on release 1.0's routed top,
                                which needs the top's sign-off run
``signoff-eco1``                the ECO's sign-off
``checks-eco1``                 the ECO's own checks
``handoff-eco1``                the top's views of release 1.1 in
                                build/handoff/hist_top_eco1
``handoff-check-eco1``          those views read back
``drc-full-eco1``               the kit's whole DRC deck, extra rules
                                included, on the ECO's merged GDS
``antenna-strict-eco1``         the strict antenna deck on the ECO's
                                merged GDS
=============================== ===========================================

6. Release 1.0
==============

6.1 Outline
-----------

The partition die is 882.24 by 1,466.64 um, sized to 52% of its placed
area. The block die is 3,638.40 by 1,636.74 um (5.955 mm2, aspect 2.22),
with the four partitions in a row 29.76 um apart and ten supply taps on
TopMetal2 at the north edge. The derivation is in the Specification,
section 10.3.

The block has 84,294 placed cells in run 012: 18,220 in each partition
and 11,414 in the top, against the estimates of about 16,000, 10,000 and
74,000. The partition is 14% over because it holds two correction engines
(15,398 cells against 9,867 with one, run record "Run 001: First Synthesis
and the Number of Engines"), and scan flops, tie cells, the clock tree and
repair come on top of its logic. The top is 14% over because its clock
trunk, port buffers, hold repair and 685 antenna diodes beside the
partitions' pins come on top of its 7,176 logic cells. The grade's top
holds 11,629 placed cells (run 022).

6.2 Runs
--------

Release 1.0 is the build of run 012 at commit 34fcdd8, which gave SIGNOFF
PASS on both levels. Its release runs were made at commit bb93c48, which
adds only the recorded figures (run 014).

6.3 Targets and Results
-----------------------

The targets of the requirements at 115 MHz are listed below against the
measured figures of run 018, which hold for releases 1.0 and 1.1.
"Partition" and "top" are the sign-off command's runs on ``hist_part`` and
``hist_top``, the ECO's run on ``hist_top_eco1`` is "ECO", and "own" rows
are the project's scripts (flow/checks.mk). Where a row gives one figure,
release 1.0's top and the ECO top measure the same.

=================================== ================= ======================== ========================
Target                              Limit             Measured                 Source
=================================== ================= ======================== ========================
core clock 115 MHz, setup slack     0 ns              +0.980 (partition),      partition, top
                                                      +0.088 ns (top)
hold slack                          0 ns              +0.077 (partition),      partition, top
                                                      +0.040 ns (top)
flat setup and hold, both modes     0 ns              +0.594 and +0.033 ns     own, check-flat-timing
setup / hold uncertainty            0.26 / 0.05 ns    in the SDC               top, sdc
port budgets (pixel 3.5, strobes    as listed         in the SDC at the mean   top, sdc and slack
4.6, ready 4.3, stream 4.3,                           clock arrival
exposure 3.9, ring 20 ns)
clock insertion from the block pin  5.1 ns            2.48 ns (slow)           own, check-clock
skew within a partition             0.6 ns            0.165 ns                 own, check-clock
skew across the block               0.8 ns            0.254 ns                 own, check-clock
partition die area (locked goal)    1,294,000 um2     1,293,928 um2            partition, goals
block die area (locked goal)        5,955,200 um2     5,955,115 um2            top, goals
partition utilization at freeze     52%               52.0% placed,            floorplan check,
                                                      53.2% routed             partition
channels between partitions         30 um             29.76 um                 own, check-floorplan-top
IR drop, partition, virus power     0.6%              0.055%                   partition, ir
IR drop, top's own cells            0.8%              0.529%                   top, ir
top's drop at partition pins        0.6%              0.516% (VDD)             own, check-ir
IR sum, any instance                1.6%              0.572% (VDD)             own, check-ir
IR sum, clock-tree cell             1.2%              0.559% (VDD)             own, check-ir
IR sum at 1.25 times virus power    2.0% / 1.5%       0.714% / 0.699% (VDD)    own, ir-report
(any instance / clock-tree cell)
power at the virus load (typical)   \-                125.3 mW                 top, power
hits per cycle, block               16                16.0                     bench, workload
hits per cycle, partition           4                 4.0                      bench, workload
correction cycles (locked goal)     1,088             1,061                    bench, workload
DRC and LVS                         no error          0 and clean              partition, top
extra DRC rules, merged top         no marker         0 (4 in the kit's SRAM)  own, drc-full-top
antenna ratio, strict deck          200               197.4                    own, antenna-strict-top
locked limits compared              equal             equal                    partition, top, ECO,
                                                                               lock
=================================== ================= ======================== ========================

Static drop is linear in current, so the figures at 1.25 times the virus
power are 1.25 times those at it. The drop per rail, the tap currents and
the drop maps are in the run record "Run 012: Static Drop per Rail at Both
Levels".

6.4 Make Targets
----------------

The make targets of release 1.0 are listed below.

=============================== ===========================================
Target                          Result
=============================== ===========================================
``synth-part``, ``synth-top``   gate netlists
``place-part``, ``place-top``   placed, scan-stitched databases
``final-part``, ``final-top``   routed databases, GDS, SPEF, partition views
``eq-part``                     equivalence of the placed partition and RTL
``checks``                      the project's own checks (floorplan, scan
                                shift, reset, flat timing, clock, IR sum)
``signoff-release-1.0``         both released levels from a clean checkout
                                to GDS, their power and drop runs, the
                                sign-off command on both, the own checks
                                and the hand-off views of release 1.0
``handoff``                     GDS, DEF, netlist, LEF, Liberty, SPEF, SDC
                                per mode and activity of both levels in
                                build/handoff, failing on a missing view
``handoff-check``               the views read back
``drc-full-top``                the kit's whole DRC deck, extra rules
                                included, on the merged top GDS
``antenna-strict-top``          the strict antenna deck on the merged top
``ir-runs``, ``ir-report``      power and drop runs, drop per rail
``records``                     generated tables and maps of the documents
=============================== ===========================================

7. Known Weaknesses and Reduced Runs
====================================

The items below were run in a reduced form or are known weaknesses. An
item that is still open says so.

7.1 Release 1.4
---------------

- Run 027's build folder was lost with the machine that made it, and run
  028's with the next. The manifest of releases 1.0 to 1.3 was therefore
  written from run 031, a clean build of the released commit on the
  machine of run 032, not from the builds that were signed off in runs 025
  and 027. Those builds' files were compared with each other under
  ``strmcmp`` and ``sha256`` while they existed (run 029 against run 028).
- ECO 2's repair step repeats ECO 1's, which names ECO 1's own register and
  checkpoints and stays unchanged as a released script. ``duplicates``
  lists the pair, and two make rules of the ECO's checks that follow the
  shape of released ones.
- The 115 MHz top's views of release 1.4 are written on extraction at the
  sign-off's RC, as release 1.3's are, and so differ in method from
  release 1.1's, which took the flow's nominal extraction.
- No draw of the mutant check picked a mutant in ECO 2's new term. Two
  bench faults stand for it (``eco2_term_dropped``,
  ``eco2_in_flight_dropped``).
- The gate goes at the end of the term's buffer chain nearer the register
  that gates it, judged by distance alone. Both choices were checked by
  the sign-off's ``electrical`` check only at the end that was taken.
- CI took 24 minutes at 4 threads in a clean clone of 21f315d. It now
  takes 13.5 minutes (run 035, closed), measured beside run 032, so on a
  loaded machine.
- The decks of release 1.4 ran on run 032's GDS of both ECO tops, in run
  033.
- Run 030 failed on the causes of section 2.2. Run 032 passed after the
  fixes (closed).
- ``held-fault`` saw neither fault in the working tree at 4f93c23, because
  its fault runs had no plusargs. Run 030's logs were lost with its
  machine, so which of its two faults had failed there could not be read
  again (closed in d82c548).
- The partitions' configurations freeze nothing, so ``frozen`` is not
  applicable at ``hist_part`` and ``hist_part_lp``. ECO 2 does not touch
  them, and ``compare-released`` shows their layouts equal to the
  manifest.
- Each mutant probe of a released level reports ``coverage`` and
  ``mutants`` as failed, only on "nothing fails under the pending row",
  because the probe keeps the level's tb/pending rows. The probes sign
  nothing off.

7.2 Bench Revision
------------------

- Releases 1.0 to 1.3 accept a second commit directly behind a commit cut
  after byte 0, and neither applies (20 errors in the commit run). The
  level's ``bench`` fails on it, and ``gatesim``, ``coverage`` and
  ``mutants`` cannot be judged, so the five levels of those releases stay
  SIGNOFF OPEN, and their release runs would fail. ``make mutants-probe``
  measures their coverage and mutants with only that case left out
  (``+skip_distance_one``). Those runs sign nothing off, and they fail on
  the tb/pending rows under which nothing fails there. This item stays
  open for releases 1.0 to 1.3, whose host must keep to the workaround of
  section 2.2.
- ``make lockstep`` compares release 1.2's and release 1.3's sources, each
  with ECO 2, and passes 12 of 12 runs. Without ECO 2 it fails 1 of 12 on
  the commit run's bench verdict, which the lock-step run cannot tell from
  a difference at the ports.
- Three to five mutants survive the probe runs at each level (run record
  "Runs 010, 012 and 015: Surviving Mutants", section "Bench Revision
  Survivors"). None shows at a port in a case that the specification
  defines, and P16 is a long counter that no run within the budget
  reaches.
- The sign-off bench must not reach inside the design, so the check of the
  partitions' held ``bg_pixel`` and ``bg_rate`` runs only in ``make held``
  and ``make held-fault``, and no sign-off mutant run can see a mutant that
  lets them change while ``bg_valid`` is low.
- No fault of a load enable shows at ``hist_tdata`` while ``hist_tvalid``
  is low, because the slices before the port hold their data too. The
  stream's fault clears the port register while idle instead.
- The fault of the top's netlist reset check shows only in the sample
  before the first clock edge, which loads the flop with a known value.
- The worst ratio of the strict antenna deck on release 1.3 is 199.6
  against the limit of 200, on a lane net inside the partition that the
  router took about 180 um aside.
- The decks ran on the GDS of run 025's clean clone, whose layout run
  027's equals (run record "Runs 026 and 027: Bench Revision after Release
  1.3", section 7), not on run 027's files.
- ``duplicates`` finds the antenna macro of flow/lp_decks.mk against the
  one of flow/decks.mk, which it repeats so that the released targets stay
  unchanged.

7.3 Release 1.3
---------------

- Over a correction phase the block draws 112.1 mW, above the goal of
  104.0 mW, which the locked limits set for the virus window that sign-off
  takes (91.7 mW). The drop there passes every check (run record "Run 024:
  Release 1.3, Gating, Layouts and Sign-off", section 5).
- The lock-step run compares outputs only where the Interface
  Specification defines them in release 1.2. The data held at the ports
  while their valid is low is checked by ``+held`` and ``make held``.
- The partition's registers sit about 0.2 ns later than in release 1.2's
  partition, because the tree runs through the engines' root gates (mean
  1.39 ns against 1.19 ns, slow corner), and the clock tree has 829 cells
  against 512. Both stay inside the limits.
- Synthesis keeps multiplexers on enables that start at a partition port,
  so the top's report entries and input slices have clock gates written in
  the RTL (Bangor-HIST Tools, section 4.1). The top's clock tree stage
  lists only gated nets one gate below the trunk, so no gate of the top
  stands behind a root gate and the merge's port slice keeps load enables.
- The partition's pins are copied from the released partition's routed
  DEF, so building release 1.3 alone also builds the released partition.
- The lane cells are fenced into the channel during global placement only.
  Where the released layout kept about 200 cells of lanes 2 and 3 north of
  their SRAMs, release 1.3 keeps none.
- The table of run 023 was committed after the RTL patches, whose groups it
  gives, and the estimate's split by unit was made by hand.
- ``duplicates`` adds pairs between release 1.3's make rules and the
  grade's and released ones (hand-off, top stages, partition stages), its
  final stage script against the released one, and the lock-step wrapper's
  port list against the top's. They follow the released files, which stay
  unchanged.

7.4 Releases 1.0 to 1.2
-----------------------

- The whole sign-off runs leave out the kit's extra DRC rules, as a release
  run over 10,000 cells does. ``make drc-full-top`` ran the whole deck,
  less the density rules, on the merged top GDS of run 012 (42 minutes).
  It found no marker in the block's layout, and 4 markers of M2.c1 inside
  the kit's SRAM, which two SRAMs placed alone give as well. ``make
  drc-full-part`` gave the same on the partition's final GDS (23 minutes).
  The density rules fail without fill, which the chip must add.
- In releases 1.0 and 1.1 the top's setup slack is +0.088 ns and its hold
  slack +0.040 ns, at the exposure controller and at the ring inputs (run
  record "Run 012: Worst Paths and Margins"), and their flow reads the top
  about 0.5 ns better than sign-off. Their VDD bus is cut into six pieces,
  which roughly doubled the drop. Both are fixed in the grade only, so
  that the released layouts stay as they were (run records "Run 019: Flow
  Timing Against Sign-off" and "Runs 020 and 021: The 125 MHz Grade").
- The grade's hold margins are thin, at +0.046 ns at the ring inputs in
  the top's sign-off, and +0.025 ns from ``pix_bin[124]`` into ``u_part3``
  in the flat own check, which times the partition's tree in place of its
  view (release 1.1: +0.033 ns). Both pass.
- The kit's whole DRC deck found 20 slit markers (Slt.c) on the grade's
  first whole-bus grid, which sign-off's deck, without the extra rules,
  passed. The grid is now built of strips and the floorplan check fails on
  solid top metal over 30 um. The whole deck and the strict antenna deck
  ran on the working tree's merged GDS of the grade, from the DEF that run
  022 rebuilt unchanged, not in the clean clone.
- The grade's estimates at placement and global route are not compared
  with the routed result, which no limit binds. Only the final timing is
  shown equal to sign-off's.
- The strips under the VDD taps cost the top about 0.01 points of VDD drop
  at the partition pins against solid pads (run record "Runs 020 and 021:
  The 125 MHz Grade", section 4).
- The grade's partition views (LEF and Liberty) are release 1.0's, written
  under the 115 MHz constraints. They hold no clock period, and the
  hand-off check reads back their arcs, but they were not written again
  under the grade's constraints to compare.
- The hand-off targets of release 1.2 do not rebuild the layouts that they
  read, so ``make final-125`` must come first, as ``make signoff`` runs it.
- The crossing from the partition's holding copy to its committed copy is
  qualified by ``cfg_apply``, an input of the partition, so the partition's
  sign-off lists it as "other" and does not verify its structure. The top's
  sign-off verifies the same structure through the synchronized commit
  request.
- The top's functional comparison holds the partitions' scan inputs at 0,
  because stitching puts the top's scan segment ahead of ``u_part0``.
- The extraction rules are nominal only. The sign-off command takes the
  maximum and minimum RC as the nominal capacitance times 1.12 and 0.88.
- The ECO's mutant check drew no mutant in the changed lines. Of ten
  mutants of those lines made by hand, eight fail the ``cut`` run and two
  change nothing at the ports (run record "Run 017: ECO 1 on the Routed
  Top", section 4).
- The router moved three nets of the return stage outside the ECO's edit,
  although they were held (the same run record). No clock net moved.
- In release 1.0 a cut write returns with done set although it wrote
  nothing, and ``CUT`` is only in release 1.1. A write to a status address
  during a core reset sets the core-in-reset bit in both releases, which
  the Interface Specification now states and the ``core_reset`` run tests.
- The four-state reset check now drives both levels through three frames
  (run 016). Of the partition's 150 groups of reset registers, 110 still
  show nothing when left unreset alone, because the reset's own clock edges
  clear them or they are loaded before use.
- The sign-off power check loaded the partitions with no power, without an
  error, when the partition's whole run was missing. ``make signoff`` now
  runs it first, and the summed IR check fails on such a run.
- The layout tool's power report reads 16% below OpenROAD's on the same
  activity (run record "Run 013: Hand-off Views of Both Levels"), so power
  for the chip comes from OpenROAD.
- ``duplicates`` lists pairs of similar port lists and SystemVerilog in the
  tree, the repeated stimulus loops of scripts/reset_xcheck.sv, and the
  ECO's fill step against the top's route step. The grade adds its final,
  views, grid and picture scripts against the released ones, whose parts
  they repeat because the released scripts stay unchanged. Its reading of
  the LEF's cut resistances repeats that of flow/common/extract.tcl, its
  make rules follow the released ones, and its two constraint files are
  the released ones with the core period changed. They were left.
- Electromigration on the grade's crossings (about 0.07 mA a TopVia2 cut)
  was estimated, not checked, and the drop is static at the typical
  corner, as in the releases.
- Every layout stage's content stamp holds the thread count, so a make
  call with another ``THREADS`` than the last redoes the layout.

7.5 Release 2.0
---------------

- The top's routed setup slack is +0.820 ns, but its worst paths still run
  through long wires inside the exposure controller, which the placer
  spreads along the strip. Two regions that held the controller by the
  exposure ports overflowed global routing (23,000 and 73,000 tracks), so
  the layout keeps the placer's spread.
- Extraction spreads the ring tree past its bound of 0.20 ns: 0.38 ns over
  the top node's registers at the slow corner, 0.44 ns across the block,
  within the limit of 0.8 ns.
- The partition's fast-corner hold slack is +0.068 ns, and flat timing's
  +0.058 ns at a pixel input.
- The correction window draws 118.37 mW, over the power estimate of 103
  to 110 mW made for the virus window.
- The release 2.0 flow copies parts of released scripts that cannot be
  edited, among them the grade's grid in flow/lr/top_pdn.tcl, the
  partition's floorplan and pin procedures, and the grouping of the clock
  check in scripts/clock_metrics_lr.tcl. ``duplicates`` lists these pairs.
- The scan check reads the top's netlist written from the DEF, but the
  partition's from the layout tool; a port-name clash inside the
  partition would show only in the sign-off's ``structure``.
- Partition mutant 108 is seen only by the held-data check, as
  ``hist_part_lp``'s P108; the partition keeps six survivors and the top
  two, each listed with its reason.
- The model's correction and readout bounds are those of one engine
  walking every pixel, which is loose at 1,024 bins, as it was at 512.

7.6 Release 2.1
---------------

- The top's new branch from ``net2438`` is long (its wiring grows from 80
  to 148 shapes), because no net near the cut carries the upper address
  nibble on Metal1 to Metal4. It runs on the ring clock, with 50 ns to
  spare; a first plan whose branch ran beside the exposure controller's
  long wire cost that path 0.05 ns and was dropped.
- The round's own slack report times both corners in one session, which
  mixes their clock arrivals; only the level's timing and sign-off, one
  corner a session, judge the slack.
- The partition's nearest spare group could not serve (its mux's output
  lies under a held clock wire), so the round took the next; the
  integration notes list the groups taken.
- The hand-off views of release 2.1 reuse release 2.0's rules in a make of
  their own, so their folders inside build/handoff_lr_eco3 keep release
  2.0's level names.
- Release 2.0's weaknesses of section 7.5 stand, except the partition's
  scan check, which now reads a netlist written from its DEF.

7.7 Releases 1.5 and 2.2
------------------------

- The clear of ``in_flight`` is kept free of a hazard from ``reset_seen``
  by the ECO netlists' structure (Design Review, finding N9), which
  equivalence does not judge; a layout synthesized again from the patched
  RTL would need the same structure, and no run shows the hazard either way.
- No run puts a reset inside a flop's window: the bench's sweeps stay 1 ns
  or more from every edge, and the reasons given for the commit logic's
  reset-domain paths are argued, not simulated.
- The sign-off command judges no reset-domain path, and a ``[[crossing]]``
  entry for one fails as matching no crossing, so the paths stand as a
  commented list in each ECO configuration.
- Release 2.2's change routes 18 nets again on Metal1 to Metal5, among
  them nets that release 2.1 had routed on Metal5, so Metal5 and Via4
  change as well as Metal1 to Metal4; the clock gate's new enable runs 672
  um from the spare group to the top node.
- ``NODE_ID`` cannot tell release 2.2 from 2.1, or 1.5 from 1.4.
- The released levels of releases 1.4 and 2.1 keep the commit-return fault
  and are not signed off for it; their benches do not sweep the resets.
- duplicates lists 26 pairs against 57d3955, most between ECO 4's scripts
  and the released ECO scripts that they follow, which are not edited.
- Releases 1.5 and 2.2 are signed off by the clean clone's whole run 074,
  moved to 0da2dc7 partway, and by run 077, a second make of release 1.5
  in the same clone, not by one unbroken ``make signoff`` of one commit;
  the change between the commits names prerequisites only.
- The GDS layer comparison was not run at release 2.2: its released script
  allows changes on Metal1 to Metal4 only, and release 2.2 also changes
  Metal5 and Via4; ``frozen`` holds the base layers and TopMetal1 and 2.
