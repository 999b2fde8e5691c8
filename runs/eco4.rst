==========================================================
Runs 064 to 073: Releases 1.5 and 2.2, ECO 4
==========================================================

This record covers ECO 4, the repair of the top's commit return on
release 1.4's two routed tops (release 1.5) and release 2.1's routed top
(release 2.2), from the faults that it mends to its sign-off. Released
RTL, benches, patches and scripts are not edited: the RTL and bench
changes are the patches of eco/eco4, applied to copies after each line's
own patches. Every figure names its run, and each run names its commit.

1. The Faults (Run 064)
=======================

Run 064 rebuilt the released layouts on a new machine, at 57d3955, in
the working tree (releases 2.0 and 2.1) and in a clone (releases 1.0 to
1.4), with the sign-off parasitics that the ECO rounds read. The ECO 4
bench (run 067) sweeps each reset across the ring cycle after a commit's
return (Interface Specification, section 8.4). On releases 1.4 and 2.1,
on the RTL and on the routed netlists alike, its core_reset run failed
with 138 errors and its ring_reset run with 151, and the sweep's summary
lines show the three faults:

::

  core reset 1 ns after edge M, held 8 ring cycles, next commit with a
    SHOTS[0] write at edge M - 2: byte 0 returned 80 with valid 1,
    expected a0 with valid 1 (accepted)
  RING_FLAGS reads PENDING 0 REFUSED 1 CANCELLED 1, expected 1 0 0
  ring reset 1 ns after edge M, held 3 ring cycles: commit applied in
    part, expected dropped whole; of 12 channels at code 0, 0 carry the
    new SHOTS[0] 420, 0 the previous 220 and 12 another (channel 0 shots
    1000 code 0); new BG_FIRST at partitions 0 1 2 3
  core reset 1 ns before edge M, held 40 ring cycles, next commit with a
    SHOTS[0] write at edge M - 1: SHOTS[0] 810 on 8 of 8 dark channels,
    expected 610, so the copy took the write at edge M - 1

The first is the refused and cancelled commit after a core reset between
M and M + 1, the second the top's reset values applied after a ring reset
there, and the third the copy's edge, which the repair moves by one edge.
The commit and ring runs pass on both releases.

2. The Repair (Run 065)
=======================

Three trials on copies of the sources (commit, core_reset and ring_reset
runs of the released bench, and later of the ECO 4 bench):

- The first cleared ``holding_load`` with both resets and ended the flight
  on any returning commit. The commit run failed with 88 errors: a refused
  commit ahead of the first accepted one after a core reset ended that
  commit's flight, which then returned cancelled (Design Review, N4). The
  flight now ends on the load term or on a cancel, as the released clear
  did with ``holding_load``.
- The plan of that trial on release 2.1's routed top stopped, since
  ``holding_load``'s reset net (``net3292``) reaches Metal5 and the
  metal-only round could not route it again (N5).
- The repair that stands gates the request's toggle with ``out_start``
  (ca3ad7c). Every run of the released benches passed on the three
  repaired copies.

3. The Rounds (Run 066)
=======================

``scripts/eco4_plan.py`` followed each load of ``holding_load`` through
buffers to the registers and clock gates that it reaches. Release 2.1's
top, with spares:

::

  load u_node._2037_/A_N on net2824: holding_gate, reaches u_node.u_holding_gate.u_cell/GATE
  load u_node.status_copy[5]$_DFF_PP0_/SCD on net2824: kept
  load u_return._110_/A on _0134_: in_flight, reaches u_return.in_flight$_DFFE_PN0P_/D
  load u_return._114_/C on _0134_: kept, reaches u_node.commit_accepted$_DFF_PN0_/D u_node.out_data[5]$_DFF_P_/D
  load u_return._186_/B on _0134_: kept, reaches u_return.commit_request$_DFF_PP0_/D
  gate inv A=u_return._076_
  gate nand2 A=@0 B=net2016
  gate nor2 A=u_return._076_ B=u_return._006_
  gate mux2 A0=_0136_ A1=u_return._083_ S=net4548
  move u_node.u_holding_gate.u_cell GATE u_node._0429_ @1
  move u_return._111_ B1 u_return._008_ @2
  move u_return.commit_request$_DFF_PP0_ D u_return._083_ @3

The request's output ``_0136_``, which the mux2 taps, reaches Metal5. The
first round routed the change on Metal1 to Metal4 with that net's wiring
kept, as ECO 3 did, and failed in each of the four groups listed:

::

  round: spare_16 does not serve: eco4: FAIL: tapped net _0136_ lost 37 of its 56 shapes
  eco4: FAIL: tapped net net2016 lost 1 of its 64 shapes

The round now routes every net of the change again on Metal1 to Metal5
with every other wire held (Design Review, N6). It took spare_16, 117 um
from the request register, with 0 rule violations, 0 antenna violations
and 0 wiring faults; the 14 nets are listed in the round's report, the
longest the clock gate's new enable (672 um, to the top node).

The design review then found that the clear of ``in_flight`` takes
``reset_seen`` through two paths of opposite sense, the load term and
the cancel term, so that a core reset at edge ``M`` could hold
``in_flight`` set through a hazard (N9). The load term is a nor of
``reset_seen`` and of nets that carry the returning commit with done set
(``u_return._063_`` at release 1.5's 115 MHz top; ``u_return._004_``,
``_077_`` or ``_072_`` and the flight's inverse in the others). The plan
now gives the clear the nor of those nets alone (06b8d5c):

::

  commit_load u_return._076_: u_return._179_ of u_return._005_ u_return._004_ u_return._072_ u_return._006_, reset_seen on u_return._005_
  gate2 nor2 A=u_return._004_ B=u_return._072_
  gate nor2 A=@2 B=u_return._006_
  spare taken: spare_17_nor2 (sg13g2_nor2_1) drives eco4_2 from A=u_return._004_ B=u_return._072_
  router: 0 rule violations, 0 antenna violations, 0 wiring faults

Release 2.2's round takes spare_17's nor2 beside spare_16's four gates
and routes 18 nets; release 1.5's tops add an inverter (115 MHz) or a
nor2 (low power) beside the mux2. Equivalence with the patched RTL, the
frozen layout and the gate-level reset runs passed at all three tops.

Release 1.4's two tops take one new mux2 each, placed beside the request
register (3,183.84, 1,598.94 um and 3,166.08, 1,572.48 um), and two moved
pins. In the first rounds the pin of the clock gate's enable moved off
``rebuffer169`` (``rebuffer181`` in the low-power top), which left that
buffer driving nothing and the load term driving its wire to the top
node: sign-off's electrical check found 3.21 ns of slew against 2.507 ns
at that pin and at the clear's gate (run 068). The plan now moves the
buffer's input instead (9e7a289). Router markers, antenna nets and wiring
faults were 0 at both tops.

The flow's timing of the three ECO tops at 06b8d5c (func mode, slow setup
and fast hold, ns), against the released tops' sign-off:

==================== ============ ============ ============ ============
Level                Setup        Hold         Released     Released
                                               setup        hold
==================== ============ ============ ============ ============
``hist_top_eco4``    +0.0897      +0.0403      +0.0894      +0.0403
``hist_top_lp_eco4`` +0.6714      +0.0662      +0.6714      +0.0662
``hist_top_lr_eco4`` +0.8160      +0.0890      +0.8198      +0.0890
==================== ============ ============ ============ ============

4. The Bench (Run 067)
======================

The ECO 4 bench was written from the Interface Specification's section
8.4 by another author than the RTL's. Its sweeps assert each reset at 30
and 1 ns before edge M, at 1, 10, 24, 40 and 49 ns after it, and at 1 and
110 ns after M + 1, and classify the next frame's exposure updates as
applied whole, dropped whole or in part. On the repaired copies all 12
runs of each line passed, in the simulator and in Verilator. On the gate
level (``check-commit-reset-*``, ``reset-released-*``) both reset runs
passed on the three ECO netlists and failed on the three released ones,
with the lines of section 1. Two broken copies of the repaired RTL were
caught: the toggle without ``out_start`` (a commit applied whole where
dropped whole was expected) and a ring reset that cancels a pending
request. The sign-off fault ``toggle_ungated``, the round's mux2 held on
the old toggle in the ECO netlist, failed the gate-level ring_reset run
with 115 errors.

The sweeps stay 1 ns or more from every edge, so no run shows a reset
inside a flop's window.

5. Sign-off in the Working Tree (Run 068)
=========================================

The released partitions' whole runs, at 9709b0c: SIGNOFF PASS at
``hist_part_lr_eco3`` (32 checks), ``hist_part`` (31) and
``hist_part_lp`` (31).

``hist_top_lr_eco4`` passed 32 checks; only ``record`` failed, for want of
its row in runs/signoff.csv. Its figures: setup +0.815994 ns, hold
+0.089041 ns, 106.61 mW, summed drop 0.221% (top's own share), 14 nets
rerouted, 0 cells added, removed, moved or resized, mutants 29 of 30 and
19 of 20 with release 2.1's survivors (Surviving Mutants, Release 2.2
Survivors).

A first ``crossings`` run with the commit logic's reset-domain paths as
``[[crossing]]`` entries of scheme other failed on all five: "matches no
crossing that an earlier entry has not taken". The paths now stand as a
commented list beside the crossing table, each with its reason.

``hist_top_eco4`` and ``hist_top_lp_eco4`` failed ``electrical`` in their
first whole runs (section 3). On the layouts of 06b8d5c, with finding N9
mended, every ECO top passed 32 checks, again with only ``record``
failing, and the own checks passed:

==================== ========== ========== ======= ========== ====== ========
Level                Setup (ns) Hold (ns)  Power   Own drop   Cells  Nets
                                           (mW)    share      added  rerouted
==================== ========== ========== ======= ========== ====== ========
``hist_top_eco4``    +0.089664  +0.040315  125.35  0.529%     2      9
``hist_top_lp_eco4`` +0.671449  +0.066177  91.70   0.200%     2      10
``hist_top_lr_eco4`` +0.815994  +0.089041  106.61  0.221%     0      18
==================== ========== ========== ======= ========== ====== ========

The released tops' figures (runs/signoff.csv) are +0.089371 and
+0.040315 ns, +0.671390 and +0.066177 ns, and +0.819821 and +0.089041 ns.
The own checks that ran in the working tree passed at all three tops:
scan, reset on the sources and on the netlists, flat timing, clock, the
floorplans of release 1.5, the summed drop of the virus window, and the
reset runs on the ECO netlists (pass) and the released ones (fail).
Release 1.5's hand-off views of ``hist_top_eco4`` were built and read
back on the first layouts. The mutant checks caught 27 of 30 and 18 of
20, 28 of 30 and 19 of 20, and 29 of 30 and 19 of 20, with the released
tops' survivors.

6. Sign-off (Runs 069 and 071)
==============================

Run 069 is the clean-clone ``make signoff THREADS=10
SIGNOFF_FLAGS=--record`` beside the project, started at 9e7a289 and moved
to 06b8d5c (finding N9 mended) before it reached release 1.5; the commits
between touch only ECO 4's files, release 1.5's hand-off rules and
records. It gave the released levels their verdicts of run 061 as far as
it came: SIGNOFF PASS at ``hist_part`` (30 checks), ``hist_part_lp`` (30),
``hist_top_eco2`` and ``hist_top_lp_eco2`` (32 each), ``hist_part_lr``
(30), ``hist_top_lr`` (31), ``hist_part_lr_eco3`` (31) and
``hist_top_lr_eco3`` (32), SIGNOFF OPEN on the distance-1 rows alone at
the five levels of releases 1.0 to 1.3, and every bench fault seen. It was
in release 2.1's own checks when it was stopped, so it reached
neither release 1.5 nor 2.2. Runs 074 and 077 signed them off from a clean clone
(Runs 074 to 079: Sign-off of Releases 1.5 and 2.2).

Run 071 is the three ECO tops' whole runs in the working tree at 3ab7504,
with ``--record``, which wrote each level's row of runs/signoff.csv: SIGNOFF
PASS at ``hist_top_lr_eco4`` (32 checks), ``hist_top_eco4`` (32) and
``hist_top_lp_eco4`` (32), on the layouts of run 068, with its figures.
Run 073, their release runs (``signoff run --release``) in the working
tree at ea302f0, which holds those rows, gave SIGNOFF PASS at all three
with 33 checks each, ``record`` included.

7. CI (Runs 070 and 072)
========================

Both ran ``bash .ci/run`` in a clean clone with an empty HOME at 4
threads, beside run 069, which slowed them: run 070 at 989b636 passed 55
of 55 steps in 37 minutes 53 seconds, and run 072 at 3ab7504, with finding
N9 mended, passed 55 of 55 in 36 minutes 58 seconds. The eight new steps
run the ECO 4 sources and synthesis, the bench of all three tops, coverage
and mutants of release 2.2's, and each top's early run.

8. Open
=======

- No gate-level run puts a reset inside a flop's window; the reasons of
  the reset-domain paths are argued, not simulated, and the freedom of
  ``in_flight``'s clear from a hazard rests on the netlists' structure,
  which equivalence does not judge.
