==========================================================
Runs 029 and 030: ECO 2 on the Routed Tops
==========================================================

ECO 2 makes the top refuse a commit whose start byte directly follows a
commit cut after byte 0 (Interface Specification, section 8.4). In
releases 1.0 to 1.3 the top node decides on that second commit's byte 0
one ring edge after the first, while ``commit_accepted`` is set and
``in_flight`` is not yet, and ``commit_allow`` in ``ring_return`` leaves
``commit_accepted`` out. The fix adds that term. It is made on the routed
tops of the two current grades, which become release 1.4:

==================== ====================== ========================= ========
Level                Start                  Sources                   core_clk
==================== ====================== ========================= ========
``hist_top_eco2``    release 1.1's top      ``eco/*.patch``, ECO 2    115 MHz
``hist_top_lp_eco2`` release 1.3's top      ``eco/*.patch``,          125 MHz
                                            ``lp/*.patch``, ECO 2
==================== ====================== ========================= ========

The change is one patch, eco/eco2/ring_return_commit_allow.patch, in a
folder of its own, so that the ``eco/*.patch`` list of releases 1.1 to 1.3
and their copies stay as they were. ``make eco2-src`` applies it to both
copies without fuzz, and ``make eco2-synth`` maps them with the released
script and settings (7,955 and 7,646 cells, as run 032 recorded them). No register is added or
removed, and the partitions are unchanged.

Run 028 is a clean clone of ee5812b (release 1.3 and the bench revision)
whose ``make signoff`` rebuilt releases 1.0 to 1.3 on this machine, to
give the ECO its start databases and sign-off parasitics. Run 029 is the
development of the round in the working tree on copies of run 028's
folders. Run 030 is the clean clone's ``make signoff`` of 21f315d, which
failed on four causes (section 6). The figures below are run 029's, and
run 032, the clean clone's whole sign-off after the fixes, gave the same
ones (Runs 031 to 036: Release 1.4 from a Clean Clone).

1. Gated Net
============

The synthesized top keeps ``ring_node`` and ``ring_return`` whole, so
``commit_allow`` is one net out of ``u_return``, but the layout buffered
it across the strip and gave every net a generated name. The net is found
by its function (scripts/eco_gate.py). The script traces the fan-in of the
D pins of ``u_node.commit_accepted`` and ``u_node.out_data[5]``, keeps each
net whose support is exactly the five registers behind ``commit_allow``
(``commit_request``, the acknowledge synchronizer's second stage,
``in_flight``, ``holding_load`` and ``ready_count[4]``), and evaluates it
from the Liberty functions on all 32 input values against
``!(r^a) * !f * !h * c``. Buffers and inverters that carry the term or its
complement are followed, and the script fails if the complement reaches a
load or a load lies outside the two registers' cones. Given a term that no
net carries (``f`` in place of ``!f``), it stops with "no net in the load
registers' cones carries the term".

In both tops the term leaves ``u_return`` on ``_0695_``, passes an
inverter pair across the strip and reaches a single gate of ``u_node``.
The gate can go at either end of that chain. The insertion step puts it
at the end nearer ``u_node.commit_accepted``, so that neither that
register's output nor the chain takes a long new wire. The placer had
put the register at opposite ends of the strip in the two releases:

====================== ========================== ==========================
Figure                 ``hist_top_eco2``          ``hist_top_lp_eco2``
====================== ========================== ==========================
term's root net        ``_0695_``, 19.1 um from   ``_0695_``, 2,239.4 um
                       the register               from the register
term at its load       ``net571`` to              ``net640`` to
                       ``u_node._2340_`` C,       ``u_node._2282_`` C,
                       2,482.7 um away            28.6 um away
gated at               the root                   the load
gate                   ``eco2_commit_allow_0``    ``eco2_commit_allow_0``
                       (``sg13g2_nor2b_1``) at    (``sg13g2_nor2b_1``) at
                       (3,176.16, 1,591.38) um    (933.60, 1,595.16) um
====================== ========================== ==========================

``nor2b`` gives ``!A & B_N``, with ``commit_accepted`` on A and the term on
B_N. The first version of the step always gated at the load, which in
release 1.1's top would have hung 1.7 mm of new wire on a ``nor2b_1``
(run 029). A first netlist named the gate and its output net alike, which
the sign-off's netlist reader refused, so the net is now
``eco2_commit_allow_net_0``.

2. Round
========

The round runs one script a step on the database of the step before,
with 10 threads, and is written once for both tops (``make final-eco2``
and ``make final-lp-eco2``). The low-power top runs each step under the
grade's settings and wire values, as it was laid out. Opening, routing,
antenna repair and fill are ECO 1's scripts, which read and write the
checkpoint names below. The steps are listed below.

============= ====================== =============================================================
Checkpoint    Script                 Result at both tops
============= ====================== =============================================================
eco_1_open    flow/eco1/open.tcl     the released routed top with its sign-off's parasitics at
                                     both corners, timed in every mode, and the fill removed
eco_2_insert  flow/eco2/insert.tcl   one gate on the term's net, legalized with every other cell
                                     locked, at most 0.7 um from its start
eco_6_repair  flow/eco2/repair.tcl   setup and hold of the new gate only, every start cell and
                                     net held: nothing to repair
eco_7_route   flow/eco1/route.tcl    the 3 changed nets routed with every other net held, no
                                     marker
eco_8_antenna flow/eco1/antenna.tcl  no antenna violation, so no repair round
5_route       flow/eco1/fill.tcl     rows filled again: 0 router markers, 0 antenna nets, 0
                                     wiring faults
6_final       flow/top/final.tcl,    each release's own final stage, then extraction and timing
              flow/grade/final.tcl   at the sign-off's RC of each corner
============= ====================== =============================================================

The bounds of the ECO's goals follow from the insertion alone and were set
before the round ran under make: one gate, and at most two hold buffers
and two antenna diodes, so 5 cells added; no cell removed; and 3 nets
whose pins change (the term's net, ``commit_accepted`` and the gate's
output), two more for each hold buffer and three for neighbours that the
router moves, so 10 nets rerouted. The sign-off's frozen check gives the
figures below against each released routed DEF.

============================== ============= ================= =============
Figure                         hist_top_eco2 hist_top_lp_eco2  Goal
============================== ============= ================= =============
cells added                    1             1                 5 at most
cells removed                  0             0                 0
cells resized                  0             0                 \-
cells moved                    0             0                 \-
nets rerouted                  3             3                 10 at most
============================== ============= ================= =============

In run 029 the first round on release 1.3's top also rerouted two held
nets beside the gate (``net255`` and ``net2657``). With the gate at the
register's end no net outside the edit moved.

3. Timing
=========

Setup at the slow corner and hold at the fast corner, in ns, are compared
below. The flow's figures come from its timer on the released top's
sign-off parasitics with the changed nets estimated (``repair_slack.rpt``)
and from extraction at the sign-off's RC after the round
(``6_final_timing.rpt``).

================================================ ================ ================
Timing                                           hist_top_eco2    hist_top_lp_eco2
================================================ ================ ================
released, sign-off (runs/signoff.csv)            +0.0886, +0.0403 +0.6714, +0.0662
floor of the goals, 5 ps below                   +0.083, +0.035   +0.666, +0.061
flow, sign-off's parasitics, before the gate     +0.089, +0.040   +0.571, +0.059
flow, after the round, sign-off's RC             +0.0894, +0.0403 +0.6714, +0.0662
ECO, sign-off                                    +0.0894, +0.0403 +0.6714, +0.0662
================================================ ================ ================

The gate sits on a 50 ns ring_clk path with over 42 ns of setup at both
tops, so repair had nothing to do. The low-power top's flow timer reads
100 ps below its sign-off on the released parasitics, because the grade's
wire estimates replace the sign-off's values on the nets that the
incremental session reopened.

4. Sign-off
===========

Both configurations include the locked limits of the same names, which
equal ``hist_top_eco1``'s and ``hist_top_lp``'s. ``[frozen]`` keeps ports,
pins, pin order, outline, placement and clock tree of the released routed
DEF, with nothing under ``except``, since the ECO removes no cell. The
faults are the released tops' on the ECO targets, the netlist reset fault
included. The chains must keep their released lengths, so the unstitched
``CUT`` fault fails the scan check at both.

========================= =========================== ===========================
Check or figure           hist_top_eco2               hist_top_lp_eco2
========================= =========================== ===========================
whole run (run 029)       31 passed, levels and       31 passed, levels and
                          record failed               record failed
bench                     16 items, commit run passes 16 items, commit run passes
equiv, rtl                PASS                        PASS
frozen                    6 of 6                      6 of 6
electrical                19 of 19                    19 of 19
coverage                  PASS                        PASS
mutants, drawn / control  27 of 30, 18 of 20          28 of 30, 19 of 20
faults                    8 of 8                      8 of 8
power at the virus load   125.35 mW                   91.70 mW
========================= =========================== ===========================

The survivors are listed with their reasons in runs/mutants.rst, section
"Release 1.4 Survivors".

5. Bench
========

The locked bench expects the refusal at every distance. Its commit run
was run once on each grade's sources without and with the patch (run
029, build/proof_commit):

=============================== ========================= ==================
Sources                         Commit run                First error
=============================== ========================= ==================
release 1.1                     FAIL, 20 errors           second commit 1 edge after the
                                                          first left REFUSED clear
release 1.1 with ECO 2          PASS                      \-
release 1.3 (+held at 8.0 ns)   FAIL, 20 errors           the same
release 1.3 with ECO 2          PASS                      \-
=============================== ========================= ==================

Mutant numbers follow each level's own draw, and ECO 2 edits the
expression of release 1.3's survivor T110, so two bench faults on the
ECO 2 copy stand for it in ``make bench-faults``:

=============================== ============================================================
Fault                           Result
=============================== ============================================================
``eco2_term_dropped``           FAIL, 20 errors, "a second commit 1 edges after the first
                                left REFUSED clear"
``eco2_in_flight_dropped``      FAIL, 32 errors, "a second commit 2 edges after the first
                                left REFUSED clear"
=============================== ============================================================

6. Released Levels
==================

Releases 1.0 to 1.3 rebuild with the same patch lists, and stay SIGNOFF
OPEN on the distance-1 rows of tb/pending alone. At first ``make
compare-released`` compared their patched sources, synthesized netlists
and routed DEFs byte for byte with another build folder (run 028's), and
their GDS with KLayout's ``strmcmp``. It passed on run 029's working tree
(78 files equal), and it failed, as it should, on a folder in which one
DEF had a component moved. Run 030's build could not be compared before
the landing.

Run 030 failed on four causes:

- ``size``, ``equiv`` and ``gatesim`` of both ECO tops, because make never
  synthesized the patched copies.
- ``levels`` of ``hist_top_eco2``, which read release 1.2's partition run.
- ``hist_part_lp``'s drop run and the IR faults of ``hist_top_lp`` and
  ``hist_top_lp_eco2``, because ``ir-part-lp`` ran before the low-power
  ECO copy existed.
- ``held-fault``, whose fault runs had lost their plusargs.

Build folders do not outlive their machine, so the comparison now reads a
committed manifest written from a clean build of ee5812b, and run 032
signed release 1.4 off after the fixes. Both are given in the record of
runs 031 to 036.

7. Own Checks
=============

The released tops' own checks ran on both ECO tops (``make checks-eco2``,
``make checks-lp-eco2``):

=================================== ======================================== ========================================
Check                               hist_top_eco2                            hist_top_lp_eco2
=================================== ======================================== ========================================
floorplan, routed DEF               23 passed                                27 passed
scan shift                          PASS, chain lengths as release 1.1's     PASS, as release 1.3's, CUT on chain 8
four-state reset, RTL               PASS, 3 frames, 6,144 beats, 64 updates, the same
                                    293 packets
four-state reset, routed netlists   PASS, the same figures                   PASS, the same figures
flat timing                         PASS in func and shift                   PASS in func and shift
clock insertion and skew            block skew 0.254 (slow), 0.115 (fast)    0.308 (slow), 0.268 (fast)
summed IR drop, VDD worst           0.572% at an instance                    0.259% at an instance
held-data runs                      \-                                       12 of 12, bench passes in every run
=================================== ======================================== ========================================

``make lockstep`` compared release 1.2's and release 1.3's sources, each
with ECO 2: every port was equal in 12 of 12 runs and every bench passed.
``make lockstep-fault`` found the early close of the correction engine's
gate at ``u_part0.bg_valid``, 37,196 ns.

8. Views, Drop and Decks
========================

``make handoff-eco2`` and ``make handoff-lp-eco2`` write the views of each
ECO top into build/handoff/hist_top_eco2/ and hist_top_lp_eco2/, with the
partition's activity from the same run. Both tops' views are made as
release 1.3's are, a corner a session on extraction at the sign-off's RC,
so the 115 MHz top's views differ in method from release 1.1's, which
were written on the flow's nominal extraction. The partitions' views are
those of releases 1.1 and 1.3. ``make handoff-check-eco2`` and
``make handoff-check-lp-eco2`` read them back:

Both read-backs passed in run 029 (views, GDS, SDC, activity and power).

The whole DRC deck without density found 0 markers in the block at
both tops (4 M2.c1 inside the kit's SRAM) and the strict antenna deck 0,
on run 029's GDS, which equal run 030's under ``strmcmp``.

9. What Failed on the Way
=========================

- The gate and its output net had the same name, which the sign-off's
  netlist reader refused in the power run.
- Gating at the load put the gate 1.7 mm from ``commit_accepted`` in
  release 1.1's top (section 1).
- A line break in a make argument put a space before the low-power
  top's final script, and the stage failed to start.
- A hand-off target run at 4 threads remade the partitions' stages under
  other stamps. The rebuilt files were equal to run 028's, but the
  hand-off of the low-power partition then found its views half written
  and stopped, and was run again.
