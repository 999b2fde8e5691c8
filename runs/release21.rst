==========================================================
Runs 055 to 063: Release 2.1, ECO 3
==========================================================

This record covers ECO 3, the metal-only change of ``NODE_ID``'s tag on
release 2.0's routed partition and top, from its plan to its sign-off.
Release 2.0's RTL, bench, patches and scripts are not edited: the RTL and
bench changes are the patches of eco/eco3, applied after lr/ to a copy.
Every figure names its run, and each run names its commit.

1. Trace of the Read Value (Run 055)
====================================

``scripts/eco3_plan.py`` reads a netlist written from release 2.0's routed
DEF (``build/hist_part_lr_eco3/start_def.v`` and
``build/hist_top_lr/6_final_def.v``) and evaluates every net whose support
lies in the node's 15 packet registers over all their values. With A the
decode of address 0x0F, H a read's high byte and T = A and H, it found:

- Partition: H on ``u_ring._0091_`` (a nor2 with 8 loads), not-H on
  ``net3546`` and not-T on ``u_ring._0096_`` (an or4 with 2 loads), all on
  Metal1 to Metal4; no net carries A alone. out_data[2]'s D input is the
  nand4 ``u_ring._0357_`` of four and-or terms, whose input A
  (``u_ring._0137_``, an a221oi) takes bit 10 of a status word, the passing
  byte and the held low byte.
- Top: H on ``u_node._0433_`` and not-H on ``u_node._0525_``; A on
  ``u_node._0711_`` (a nor2b), which runs on Metal5 and can be neither
  tapped nor cut; no net carries T. D comes through ``rebuffer1267`` from
  the o21ai ``u_node._2226_``, whose A1 is not-H and whose A2 takes the
  data of bit 10 through ``rebuffer1157`` from the nor3 ``u_node._0612_``.
  D's own nets run on Metal5.

The plan tries every input pin of the D cone to three gates as a cut
point, with a select of T, A or H and a constant, in 3,072 lanes of random
values of the cone's inputs. At the top the node's own logic gates A2 with
H, so A alone selects there: ``rebuffer1157``'s input takes A ? 0 : old.
In the partition the nand4's input A takes T ? 0 : old.

2. The Round (Run 055)
======================

``make final-part-lr-eco3 final-top-lr-eco3`` at c629225 (layouts
identical to those of 43ef1c4; the round's script changed only its report
text, and a rerun gave the same DEFs). The report lines
(reports/round.rpt of each level):

Partition::

  round: spare_18 does not serve: 1 rule violations (a short of the mux's
         output to the held clknet_leaf_7_u_ring__0045_ on Metal2)
  group spare_26
  query: u_ring._0137_ has wiring on Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
  query: u_ring._0096_ has wiring on Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
  dont_touch cleared: spare_26_mux2_1 and tie nets spare_26_low_1
  spare taken: spare_26_mux2_1 (sg13g2_mux2_1) drives eco3_0 from
               A0=u_ring._0096_ A1=u_ring._0137_ S=u_ring._0096_
  cut: u_ring._0357_/A moves from u_ring._0137_ to eco3_0
  tie net spare_26_low_1: 1 spare inputs left, dont_touch set again
  router: 0 rule violations, 0 antenna violations, 0 wiring faults
  tapped net u_ring._0096_ keeps all 40 of its shapes

Top::

  group spare_8
  query: u_node._0612_ has wiring on Metal1 Metal2 Metal3 Via1 Via2
  query: net2438 has wiring on Metal1 Metal2 Metal3 Via1 Via2
  query: u_node._0459_ has wiring on Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
  dont_touch cleared: spare_8_inv spare_8_nand2 spare_8_mux2 and tie nets
                      spare_8_low_gates spare_8_low_other
  spare taken: spare_8_inv (sg13g2_inv_1) drives eco3_0 from A=net2438
  spare taken: spare_8_nand2 (sg13g2_nand2_1) drives eco3_1 from A=@0 B=u_node._0459_
  spare taken: spare_8_mux2 (sg13g2_mux2_1) drives eco3_2 from A0=@1 A1=u_node._0612_ S=@1
  cut: rebuffer1157/A moves from u_node._0612_ to eco3_2
  router: 0 rule violations, 0 antenna violations, 0 wiring faults
  tapped net net2438 keeps all 80 of its shapes
  tapped net u_node._0459_ keeps all 38 of its shapes

``net2438`` is the upper address nibble not zero and ``u_node._0459_`` the
lower nibble 0xF, so the nand2 gives not-A. Every changed wire lies on
Metal1 to Metal4; the nets changed are 4 in the partition and 8 in the
top, as sign-off's ``nets_rerouted`` counts them (runs 057 and 058).

Pictures of the changed regions, drawn from each round's routing session,
whose only signal wiring is the change's (make image-eco3):

.. image:: ../doc/img/hist_part_lr_eco3_change.png
   :width: 480px
   :alt: the partition's changed region, the spare mux and its four nets

.. image:: ../doc/img/hist_top_lr_eco3_change.png
   :width: 480px
   :alt: the top's changed region, three spare gates and their eight nets

2.1 Plans that were dropped
---------------------------

- The first top plan cut the o21ai's B1 with T built from four gates,
  tapping ``net2438`` near the o21ai. The new branch ran beside the
  exposure controller's long wire from ``u_exposure._3926_`` and slowed it
  by 0.05 ns: the top's routed setup slack fell from +0.8199 to +0.7597 ns,
  below the goal of +0.814. The plan then learned the weaker select, and
  the cut moved behind ``rebuffer1157``.
- The first partition plan tapped H on ``u_ring._0091_``, which already
  had 8 loads. Sign-off's ``electrical`` rejected 9 (at most 8) in an
  ``--only`` run, so the plan keeps each tapped net within 8 loads.
- In the partition the nearest group, ``spare_18``, does not route: its
  mux's output lies under a held clock wire. The round takes the next.

3. Timing Before and After (Runs 052, 057, 058)
================================================

Sign-off's figures of release 2.0 (runs/signoff.csv, run 052) and of
release 2.1 (runs 057 and 058, the working tree), worst over both modes
and the three corners:

================== ========== ========== ========== ==========
Level              Setup 2.0  Setup 2.1  Hold 2.0   Hold 2.1
================== ========== ========== ========== ==========
partition          +0.464177  +0.464177  +0.067752  +0.067754
top                +0.819903  +0.819821  +0.088905  +0.089041
================== ========== ========== ========== ==========

The goals are 5 ps below release 2.0's: +0.459 and +0.062 ns in the
partition, +0.814 and +0.083 ns at the top. The flow's own timing of the
routed layouts (reports/6_final_timing.rpt) agrees to 0.1 ps at each mode
and corner.

4. Whole Sign-off in the Working Tree (Runs 056 to 058)
=======================================================

- Run 056, ``hist_part_lr_eco3`` at 9242199: SIGNOFF FAIL on ``design``
  (13 bench runs, at most 12) and ``record``; 30 checks passed. The
  node_id checks then moved into the ring run (b1a4ae2), and the designs
  keep twelve plusarg sets.
- Run 057, ``hist_part_lr_eco3`` at b1a4ae2 with ``--record``: SIGNOFF PASS, 31
  checks. ``frozen`` passed 13 of 13 items, with 0 cells added, removed,
  moved or resized and 4 nets rerouted. 25.76 mW, 4 hits a cycle.
- Run 058, ``hist_top_lr_eco3`` at b1a4ae2 with ``--record``: SIGNOFF PASS, 32
  checks, 12 faults seen. 0 cells added, removed, moved or resized, 8
  nets rerouted, 106.61 mW, 16 hits a cycle.

The mutant check caught 27 of 30 and 17 of 20 in the partition, 29 of 30
and 19 of 20 at the top, with the survivors of release 2.0 at the same
numbers (runs/mutants.rst, Release 2.1 Survivors).

5. Own Checks, Masks and Decks (Run 059)
========================================

At c629225's layouts, in the working tree:

- Scan shift, both levels on netlists written from the routed DEFs:
  chain lengths as in release 2.0's (2,934 flops in the partition, 14,139
  in the block), drivers and spare cells pass.
- Four-state reset: partition netlist, top RTL and top netlist, PASS.
- Flat timing across both levels: func +0.464 / +0.058 ns (setup slow /
  hold fast), shift +7.678 / +0.058 ns, PASS.
- Clock: core_clk skew 0.191 ns in a partition and 0.421 ns across the
  block at the slow corner; ring_clk 0.261 ns across the block at the fast
  corner; PASS at both corners.
- Held data: all twelve runs BENCH PASS.
- The tag on the gate-level netlists: ``check-node-id-lr-eco3`` BENCH PASS
  (40 checks); ``node-id-released-lr-eco3`` on release 2.0's netlists
  BENCH FAIL with 70 errors, 7 failed reads at each of nodes 0 to 4, as
  ``NODE_ID FAIL: node 0, in a core reset: read 4800, ... expected 4c00``.
  The two faults that put a round's cut pin back on its old net fail the
  run at node 0 (top) and at nodes 1 to 4 (partition), in run 058's
  ``faults``.
- The partition's LEF equals release 2.0's: header, 174 pins and the
  obstructions. Its fault (one pin moved by a track) fails.
- Masks, ``check-gds-layers-eco3``: in both levels' merged GDS only Metal1,
  Metal2, Metal3, Metal4, Via1, Via2 and Via3 change (partition 3, 34, 35,
  9, 3, 15 and 6 shapes or via instances; top 27, 146, 166, 27, 18, 61
  and 18); every other layer, Metal5, TopMetal1, TopMetal2, Via4, TopVia1
  and TopVia2 among them, is equal. The masks that change are therefore
  Metal1 to Metal4 and Via1 to Via3. The fault, one inverter moved by a
  site, changes Activ, GatPoly and four other base layers and fails.
- Drop, virus window (check-ir-lr-eco3): 106.61 and 25.76 mW; summed VDD
  0.229% at any instance and at clock-tree cells, VSS 0.183%, PASS.
- Drop, correction window: 118.37 and 28.53 mW; summed VDD 0.260% at any
  instance and 0.252% at clock-tree cells, VSS 0.203%, PASS. At 1.25 times
  that power the VDD sum is 0.325%, against 2%.
- Kit decks on the merged GDS: the whole DRC deck found 0 markers in the
  block (6 M2.c1 inside the kit's 1024x16, not counted); the strict
  antenna deck found 0 at the top and 0 in the partition.

6. Hand-off Views (Run 060)
===========================

``make handoff-lr-eco3 handoff-check-lr-eco3`` in the working tree at
c629225's layouts: release 2.0's hand-off rules, in a make of their own on
the ECO layouts, drop runs, sources and design, built the views of both
levels in build/handoff_lr_eco3 (GDS, LEF, Liberty at three corners,
netlists, DEF, SPEF, SDC of both modes, workload activity and the drop
results per rail) and read them back: views, GDS, SDC, activity and power
passed, and each drop run was tied to the handed-off DEF (VDD 2.654 mV,
0.22%, at the top; 0.444 mV, 0.04%, in the partition). The folders inside
keep release 2.0's level names, hist_part_lr and hist_top_lr.

7. Whole Sign-off from a Clean Clone (Runs 061 and 062)
=======================================================

Run 061 is ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` in a clean
clone of c629225 beside the project, so that the locked limits were
compared. It took 188 minutes and ended with make's status 0.

- ``hist_part_lr_eco3``: SIGNOFF PASS, 31 checks; ``hist_top_lr_eco3``:
  SIGNOFF PASS, 32 checks, with every fault seen. Their routed DEFs are
  byte for byte those of the working tree (run 055), and their figures
  equal runs 057 and 058's.
- Release 2.0: SIGNOFF PASS at ``hist_part_lr`` (30) and ``hist_top_lr``
  (31); release 1.4: PASS at ``hist_part``, ``hist_part_lp`` (30 each),
  ``hist_top_eco2`` and ``hist_top_lp_eco2`` (32 each); releases 1.0 to
  1.3: ``hist_top``, ``hist_top_eco1``, ``hist_part_125``,
  ``hist_top_125`` and ``hist_top_lp`` OPEN on the distance-1 rows alone,
  as in runs 032 and 052.
- ``compare-released``: 148 of 148 files equal to the manifest, release
  2.0's 26 entries among them, against a build other than run 052, which
  wrote them; ``compare-released-fault`` saw the moved DEF component and
  the moved GDS shape.
- Every own check passed: ``checks-lr-eco3`` (scan, reset, flat timing,
  clock, the tag on the netlists and on release 2.0's, LEF and GDS layer
  comparisons with their faults, held data, drop of both windows), and
  ``handoff-lr-eco3`` with its read-back, as every earlier release's.

Run 062 is the release runs of both 2.1 levels in the same clone
(``signoff run --release -j 6``): SIGNOFF PASS at ``hist_part_lr_eco3`` (32 checks)
and ``hist_top_lr_eco3`` (33), ``record`` included.

8. CI (Run 063)
===============

``bash .ci/run`` in a clean clone of 2d93256 with an empty HOME at 4
threads, beside run 061: 47 of 47 steps in 18 minutes 38 seconds. Bench,
coverage and mutants ran at both release 2.1 levels, lock, design and
bench at release 2.0's, and early runs at both ECO levels.

9. Open and Weak
================

Nothing of release 2.1 is open. The weaknesses of the Release Notes,
section 7.6, stand: the top's tap of ``net2438`` is a long branch, the
round's own slack report mixes the corners, the partition's nearest spare
group could not serve, and the hand-off folders keep release 2.0's level
names. ``duplicates`` lists twelve pairs against b47544a: the planner's
Liberty and netlist readers against ECO 2's scripts/eco_gate.py, which is
released, shared procedures of the round's three scripts, and make rules
that repeat release 2.0's shape.
