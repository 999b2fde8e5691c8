==========================================================
Runs 046 to 054: Release 2.0 to Sign-off
==========================================================

This record follows runs/lr.rst, which ends at RTL freeze. It covers the
top's scan stitch and placement fixes, its margins, the power and drop of
both windows, the hand-off views, the kit's decks and the sign-off of
release 2.0. The RTL and bench stay as frozen (ab0778b and 75a46ce): no
change in this record touches lr/. Every figure names its run, and each
run names its commit.

1. Scan Chain 8 of the Top (Runs 046 to 048)
============================================

1.1 Trace
---------

Run 043's failing checks have one cause. Synthesis drives each tied-off
``scan_out`` port of the RTL through a buffer of its own from one tie
cell, which also ties the partitions' ``node_id`` bits and six gates of the
top node:

.. code-block:: text

   sg13g2_buf_1 _0991_ (.X(scan_out[8]), .A(_0974_));        synthesized netlist

The released stitch (flow/top/scan_stitch.tcl) moves each port from that
net to the chain's last net. The old net keeps the port's name and its
buffer, with no load. Global placement then rebuffered the tie net
through two inverters, and detailed placement's repair, which removes
buffers it takes for its own, hung the inverter ``rebuffer5`` that feeds
the six gates of ``u_node`` on the old net:

.. code-block:: text

   3_place.v  sg13g2_buf_1 _0991_ (.A(net2), .X(net_scan_out_8_));
              sg13g2_inv_4 rebuffer5 (.A(net_scan_out_8_), .Y(net5));
   6_final.def
              - scan_out[8] ( _0991_ X ) ( rebuffer5 A )
              - net4658 ( PIN scan_out[8] ) ( output4674 X )

In the DEF the two nets are distinct and the function is unchanged:
``net2`` is the tie inverted, ``_0991_`` buffers it, and ``rebuffer5``
gives 0 as before. A netlist written from that DEF, as sign-off writes
one, gives the old net the port's name, so that the port and the six gates'
input become one wire with two drivers:

.. code-block:: text

   sg13g2_buf_1 _0991_ (.A(net2), .X(scan_out[8]));
   sg13g2_inv_4 rebuffer5 (.A(scan_out[8]), .Y(net5));
   assign scan_out[8] = net4658;

That gives ``structure`` its second driver, ``equiv`` and ``rtl`` the six
registers that read ``net5`` (``u_node.access_q``, ``byte_hold[0]`` to
``[2]``, ``out_data[4]`` and ``out_data[5]``), and the unchain fault its
missing successor. ``u_return.cut`` drives one scan input, through a hold
delay cell (``hold5851``), and the fault's planting script looked only for
a scan input on the flop's own output net.

1.2 Why the Own Checks Passed
-----------------------------

Run 048 rebuilt run 043's top in a clean clone of e05fb78 (the DEF's
sha256 equals run 043's, 2f16c792...) and ran the sign-off's gate-level
bench on it alone (``--only gatesim``).

- The scan shift check read the layout tool's own netlist, in which the old
  net is renamed ``net_scan_out_8_``: there the port has one driver and
  chain 8 shifts correctly. The check traced chains only and counted no
  drivers.
- The gate-level bench passed 24 of 24 items again. In its flattened model
  the wire has two continuous assignments, ``1'b1`` from ``_0991_`` and the
  chain's last net from ``output4674``. The simulator keeps the constant
  of two such drivers (a two-line model gives 1 whether the other driver
  is 0 or 1), which is the value the six gates see in the layout itself,
  so the bench saw the function of the synthesized netlist. The six
  registers differ only in a netlist that joins the two nets, not in the
  layout, so no bench case was added.

1.3 Fix
-------

A stage after the stitch (flow/lr/top_stitch_tidy.tcl, b083acf) takes
off every net that carries a port's name but not the port, with the cells
that drive nothing else, and fails if such a name is left. In run 046 it
removed the nine ports' buffers ``_0983_`` to ``_0991_``, the inverter in
front of ``_0990_`` and ten nets. The routed DEF now holds one net of
that name, the port's:

.. code-block:: text

   - scan_out[8] ( PIN scan_out[8] ) ( output4582 X ) + USE SIGNAL

The scan check of the top now reads a netlist that OpenROAD writes from
the routed DEF (flow/lr/def_netlist.tcl), and fails on any net of either
level with more than one driver, naming each scan output (c4607b8). The
unchain fault follows buffers and delay cells to the next scan input. On
run 043's netlist as sign-off wrote it, the check fails with
``drivers: FAIL, scan_out[8] has 2 drivers: _0991_.X, output4674.X``. Two
faults were added and fail as they should: a second buffer on the net of
``scan_out[8]`` (``drivers: FAIL``), and a chain moved through a
register's data input, whose scan input is then tied low (``stops
after``). In run 047 ``structure``, ``equiv`` and ``rtl`` pass and
``cut_flag_unchained`` is planted and seen.

2. Placement Legality (Run 046)
===============================

The same stage takes off the four slice regions after global placement,
as the partition takes off its lane fences, so that detailed placement,
repair and the routed DEF carry none. In run 047 ``placement`` passes with
``check_placement: clean``.

3. Margins (Run 046)
====================

3.1 Setup
---------

Run 040's worst setup path (+0.079 ns) ran from ``u_exposure.init_active``
to ``u_exposure.exp_shots[5]``. Two one-drive gates drove long wires
(``a22oi_1`` 0.99 ns at 0.08 pF, ``nand4_1`` 1.23 ns at 0.08 pF), and a
hold delay cell ``dlygate4sd3_1`` of 1.17 ns stood at the endpoint. The
controller's cells spread from 378 to 3,940 um, half of them east of
3,163 um.

Two regions were tried at global placement to place the controller by its
data flow, each holding the controller's cells that no slice holds
(2,977 cells, 51,384 um2) next to the exposure ports at x = 2,300 um:

==================================== ============= =======================
Region                               Use of region Global route
==================================== ============= =======================
gap between slices 1 and 2,          49%           73,416 tracks over at
1,741 to 2,583 um                                  the first routes, not
                                                   converged
slices 1 and 2 and the gap between,  31%           23,184 tracks over,
1,501 to 2,823 um                                  not converged
==================================== ============= =======================

In both the overflow lies along the strip where the region meets the top
node's configuration registers (x 1,000 to 1,750 um) and on the way to the
east partitions (2,500 to 3,000 um): the node's 368 table bits and the
controller's wires to the four slices cross a strip of 125 um. The region
was left out (``exposure_region 0`` in flow/lr/top_settings.tcl, with the
reason), and the layout keeps the controller where the placer puts it.

Without the flow's ring_clk hold uncertainty (section 3.2) the layout was
rebuilt at b083acf. It routed with no overflow and gave, routed and
extracted at the sign-off RC, setup +0.820 ns slow and +2.775 ns fast in
func, hold +0.168 ns slow and +0.089 ns fast (shift +7.82/+0.17 and
+10.67/+0.09 ns). The worst path now runs from
``u_exposure.report_pending[1]`` to ``u_exposure.read_rate[10]``: the
register drives 0.32 pF through five fanout buffers, and a ``buf_2``
drives 0.30 pF, so wire still dominates; the next are to
``read_rate[7]`` (+0.89 ns) and ``exp_shots[6]`` (+0.96 ns).

3.2 Ring Clock Tree
-------------------

Run 040 built the ring tree with no bound on skew and added a ring_clk
hold uncertainty of 0.30 ns in the flow. The flow now builds the trees of
the call that holds the ring clock with ``-max_skew 0.20`` (flow/lr/top.tcl)
and keeps only the constraints' 0.05 ns. The tree builder reports the tree
balanced at 0.20 ns with 185 ps held back for legalization and routing.
Hold repair met hold at both corners with the released margin of at least
0.10 ns. The own clock check (run 049, flat across both levels) reports:

====== ======== ============== ======================= ================
Corner Clock    Group          Insertion (ns)          Skew (ns)
====== ======== ============== ======================= ================
slow   core_clk a partition    2.74 to 2.93            0.191 (limit 0.6)
slow   core_clk top            2.66 to 3.08            0.421
slow   core_clk block          up to 3.08 (limit 5.1)  0.421 (0.8)
slow   ring_clk a partition    2.05 to 2.29            0.054 to 0.056
slow   ring_clk top node       1.85 to 2.22            0.376
slow   ring_clk block          up to 2.29 (limit 5.1)  0.440 (0.8)
fast   core_clk a partition    1.22 to 1.32            0.088 (0.6)
fast   core_clk block          up to 1.52              0.299 (0.8)
fast   ring_clk block          up to 1.17              0.261 (0.8)
====== ======== ============== ======================= ================

Extraction still spreads the ring tree past its bound, 0.38 ns over the
top node's 921 registers at the slow corner, against 0.4 to 0.55 ns in run
040.

4. Whole Sign-off of the Top (Run 047)
======================================

``make signoff-top-lr THREADS=8 SIGNOFF_FLAGS=--record`` in the working
tree at c4607b8 passed every check of ``hist_top_lr`` (32, with
``frozen`` and ``rebuilt`` not applicable) and failed only on the rows of
tb/pending under ``structure``, ``equiv``, ``rtl``, ``placement``,
``faults`` and ``record``, under which nothing failed. The rows were
removed (a37c041) and the figures recorded in runs/signoff.csv. Its
figures: setup +0.8199 ns and hold +0.0889 ns, power 106.61 mW, die
8,271,748 um2 (goal 8,271,800), 16 hits a cycle, 2,085 correction
cycles, mutants 29 of 30 and 19 of 20 (survivors 21 and 103, as in run
043), 11 of 11 faults seen.

5. Own Checks, Power and Drop (Run 049)
=======================================

Run in the working tree at a37c041 on run 046's layouts.

================================ ============================================
Check                            Result
================================ ============================================
scan shift, top                  chains of 1,556 to 1,562 and 1,653 flops,
                                 32,294 nets with one driver, 9 scan outputs
                                 with one each, spares on no chain
flat timing                      func setup +0.464 ns slow and +2.610 ns
                                 fast, hold +0.168 and +0.058 ns; shift
                                 setup +7.678 and +10.592 ns, hold +0.169
                                 and +0.058 ns
clock                            section 3.2
summed drop, virus window        pass (below)
summed drop, correction window   pass (below)
================================ ============================================

The power and drop of each level and window are listed below. The virus
window is the workload's whole accumulation, the correction window the
second gap's correction phase alone (160,480 to 178,438 ns, 2,065 cycles).
Drops are at the run's power, at any instance and at any clock-tree cell.

============== ========== ========= =============== =============== ===============
Level          Window     Power     VDD any / clock VSS any / clock Limit of level
============== ========== ========= =============== =============== ===============
hist_part_lr   virus      25.76 mW  0.037 / 0.037%  0.039 / 0.039%  0.6%
hist_part_lr   correction 28.53 mW  0.047 / 0.039%  0.043 / 0.043%  0.6%
hist_top_lr    virus      106.61 mW 0.221 / 0.221%  0.164 / 0.164%  0.8%
hist_top_lr    correction 118.37 mW 0.242 / 0.242%  0.180 / 0.180%  0.8%
============== ========== ========= =============== =============== ===============

The top's power is the whole block's, with each partition at its own
run's power. The top's worst point is the clock trunk's root in the south
west corner. The summed drops (``check-ir-lr`` and
``check-ir-correct-lr``) are listed below, at the run's power and at 1.25
times the heavier window's, the correction window.

========================== ============= ============= =================== ======
Summed drop                Virus, 1x     Correction,   Correction, 1.25x   Limit
                                         1x                                at 1.25x
========================== ============= ============= =================== ======
VDD, any instance          0.229%        0.260%        0.325%              2%
VDD, clock-tree cell       0.229%        0.252%        0.315%              1.5%
VSS, any instance          0.183%        0.203%        0.254%              2%
VSS, clock-tree cell       0.183%        0.203%        0.254%              1.5%
top at partition pins, VDD 0.192%        0.213%        0.266%              0.75%
========================== ============= ============= =================== ======

The specification's shares hold with room: the top's own drop is 0.242% of
its 0.8% at the correction window's power, and the partition's 0.047% of
0.6%. No change to the grid was needed. The correction window draws 11%
more than the virus window at the top, 118.37 mW against the power
estimate of 103 to 110 mW, which was made for the virus window.

6. Hand-off Views and Decks (Runs 050 and 051)
==============================================

``make handoff-lr`` and ``make handoff-check-lr`` (46fc074, run 050 in
the working tree on run 046's layouts) built and read back both levels'
views: merged GDS, LEF, Liberty at three corners (one session a corner),
netlists, DEF, SPEF, SDC of each mode, the workload activity of both
netlists (100% of 317,930 top pins and 68,709 partition pins) and the
drop results per rail. The read-back's timing of the handed-off SDCs gave
+0.8175/+0.0791 ns at the top and +0.4639/+0.0669 ns at the partition in
func, and its power 106.67 and 25.74 mW against the sign-off's 106.61 and
25.76 mW. It ties each drop run to the handed-off DEF by its sha256, and
failed as it should on a top drop run of run 043's layout, on a LEF with a
pin removed, and on a drop report with its worst lines removed.

Run 051 ran the kit's decks on run 046's GDS in the working tree at
a37c041. The whole DRC deck (``make drc-full-top-lr``, extra rules in,
density out, 64 minutes at 3 cores) found 0 markers in the merged top; the
6 markers of M2.c1 lie inside the kit's 1024x16 (``RM_IHPSG13_2P_ROWDEC8``)
and are not counted, as for release 1.4's 512x16. The strict antenna deck
found 0 markers at the partition (``antenna-strict-part-lr``) and 0 at the
merged top (``antenna-strict-top-lr``).

7. Clean-Clone Sign-off and Release Runs (Runs 052 and 053)
===========================================================

Run 052 is ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` in a clean
clone of 46fc074 beside the project, so that the locked limits were
compared, with an empty environment but for the tools' paths. It ended 0
after 149 minutes. Its verdicts are listed below.

======================= ========= ================================================
Level                   Release   Verdict
======================= ========= ================================================
``hist_part``           1.0, 1.4  SIGNOFF PASS, 30 checks
``hist_top``            1.0       SIGNOFF OPEN, 27 passed, distance-1 rows
``hist_top_eco1``       1.1       SIGNOFF OPEN, 28 passed, distance-1 rows
``hist_part_125``       1.2       SIGNOFF OPEN, 26 passed, distance-1 rows
``hist_top_125``        1.2       SIGNOFF OPEN, 26 passed, distance-1 rows
``hist_part_lp``        1.3, 1.4  SIGNOFF PASS, 30 checks
``hist_top_lp``         1.3       SIGNOFF OPEN, 27 passed, distance-1 rows
``hist_top_eco2``       1.4       SIGNOFF PASS, 32 checks
``hist_top_lp_eco2``    1.4       SIGNOFF PASS, 32 checks
``hist_part_lr``        2.0       SIGNOFF PASS, 30 checks
``hist_top_lr``         2.0       SIGNOFF PASS, 31 checks
======================= ========= ================================================

The released levels' verdicts are those of runs 032 and 037.
``compare-released`` passed 122 of 122 files, so release 1.4's 44 entries,
written from run 037, were compared with another build for the first
time, and ``compare-released-fault`` saw its moved DEF component and GDS
shape. Every own check of ``checks-lr`` passed: floorplan (partition 34,
top 29 placed and 32 routed), scan shift (14,139 scan flops of the top on
their chains, every net with one driver), four-state reset on the RTL and
both netlists, flat timing in func and shift, clock at both corners for
core_clk and ring_clk, 12 of 12 held-data runs, and the summed drop of both
windows, with the figures of section 5. ``handoff-check-lr`` passed. Both
levels' routed DEFs are byte for byte those of runs 046 and 047 (sha256
8178f367... for the top, 9e5fa448... for the partition), and the recorded
figures equal runs/signoff.csv.

Run 053 is ``signoff run --release`` of both levels in the same clone
after run 052: SIGNOFF PASS at ``hist_part_lr`` (31 checks, record
included) and ``hist_top_lr`` (32), with nothing open.

8. Continuous Integration (Run 054)
===================================

``bash .ci/run`` passed 41 of 41 steps in a clean clone of d0dbf85 with an
empty home folder, in 17 minutes 19 seconds at 4 threads, beside run 052.

9. Open and Weak
================

Nothing of release 2.0 is open. The weaknesses below stand, and are
listed in the Release Notes, section 7.5.

- The exposure controller's worst paths still run through long wires
  (section 3.1), and neither region that held it by its ports routed.
- Extraction spreads the ring tree past its 0.20 ns bound: 0.376 ns over
  the top node at the slow corner, 0.440 ns across the block.
- Hold slacks are thin at the fast corner: +0.068 ns in the partition,
  +0.089 ns at the top and +0.058 ns in flat timing at a pixel input.
- The partition's scan check still reads the layout tool's netlist, not a
  netlist written from its DEF, as the top's now does.
- ``duplicates`` lists the release 2.0 files that repeat released ones,
  among them scripts/clock_metrics_lr.tcl against the released clock
  check and flow/handoff_lr.mk against the released hand-off rules,
  because released scripts are not edited.
- The correction window draws 118.37 mW at the block, over the power
  estimate of 103 to 110 mW made for the virus window.
