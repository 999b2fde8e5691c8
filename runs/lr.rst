==========================================================
Runs 037 to 045: Release 2.0 to RTL Freeze
==========================================================

Release 2.0 is the long-range derivative, with 1,024 bins a pixel in the
kit's 1024x16 (Specification, section 17). This record covers its first
synthesis, the floorplan's derivation, the placement runs, the first full
pass and the RTL freeze. Every figure names its run and the commit that
it was run at.

1. First Synthesis (Run 038)
============================

Both levels were synthesized at the slow corner from the patched copy of
ab0778b (``make synth-part-lr synth-top-lr``), with the released synthesis
script, words and constraints and the 1024x16's views in place of the
512x16's. For comparison, release 1.4's low-power sources were synthesized
the same way at 8.695 ns. The counts are given below, with the plan's
estimates.

================ ======== ========== ============= ============ =============
Level            Cells    Registers  Area (um2)    Estimate     Worst slack
================ ======== ========== ============= ============ =============
release 1.4      15,591   2,892      616,606       \-           -0.559 ns
partition
``hist_part_lr`` 15,767   2,934      886,948       16,000 cells -0.476 ns
release 1.4 top  7,659    2,399      163,713       \-           +1.481 ns
``hist_top_lr``  7,673    2,403      164,085       8,000 cells  +1.559 ns
================ ======== ========== ============= ============ =============

The partition's area includes its four SRAMs (620,600 um2 for the
1024x16, 353,900 um2 for the 512x16). The wider bins add 42 registers to
the partition and 4 to the top. Slacks are with ideal clocks and no layout
repair. The synthesis's layout estimate, which counts repair, reads
+0.12 ns at the partition and +1.26 ns at the top.

``ENGINES`` stays 2. With two engines the partition is 15,767 cells,
within 2% of its estimate of 16,000, and the correction takes 2,048
cycles plus fill, inside the 2,112 of the limits. One engine would take
4,096 cycles and miss that goal.

The partition's worst path with ideal clocks starts at the input
``rd_ready`` and ends in the readout's 12-bit position counter, which held
11 bits in release 1.4. The second is the divider stage of release 1.4
(-0.468 ns), unchanged. Both lie on paths that release 1.4's layout met
with margin after repair, so no RTL change was made for them. The SRAM read
path has no logic between ``A_DOUT`` and the lane's read-data register.
With ideal clocks and no wire it has +0.667 ns at the slow corner with the
5% derate, against +1.552 ns with the 512x16, which leaves 0.667 ns for
the wire, the register's setup margin and the skew between the SRAM's
clock pin and the register.

2. Manifest of Release 1.4 (Run 037)
====================================

Run 037 is ``make signoff THREADS=10`` in a clean clone of release 1.4's
commit 6614a2d beside the project (102 minutes). It gave the verdicts of
run 032: SIGNOFF PASS at ``hist_part``, ``hist_part_lp`` (30 checks each),
``hist_top_eco2`` and ``hist_top_lp_eco2`` (32 each), and SIGNOFF OPEN on
the distance-1 rows alone at the five released levels. ``compare-released``
passed 78 of 78 and ``compare-released-fault`` saw both planted faults.
The manifest was written again from this build with release 1.4's two ECO
tops added (``make released-manifest``). It holds 122 files, and its 78
entries of releases 1.0 to 1.3 equal those of run 031.

3. Partition Floorplan and Layout (Run 039)
===========================================

The partition's width follows the block: four partitions and three
channels of about 30 um in a die about 4,300 um wide give 2,187 sites
(1,049.76 um). The two SRAMs of each row stand flush with the west and
east core edges, which leaves a gap of 244.43 um in each row. The lower row
is mirrored, so both rows face a lane channel of 121.15 um. The height
gives 52% of the placed area, standard cells and SRAMs over the core, as
the layout tool reports it on the placed design (flow/lr/settings.tcl).

====================================== ================= ================
Quantity                               Derivation        Value
====================================== ================= ================
placed standard cells                  run 039           327,781 um2
four SRAMs                             4 x 402.61 x      620,615 um2
                                       385.37
placed total                           run 039           948,396 um2
core at 52%                            948,396 / 0.52    1,823,838 um2
core height                            460 rows          1,738.80 um
core                                   1,049.76 x        1,825,322 um2,
                                       1,738.80          52.0%
partition die                          core and margins  1,051.68 x
                                                         1,746.36 um
====================================== ================= ================

Each lane is paired with its SRAM by query and fenced for global placement
in front of its SRAM's pins, with its 16 read-data registers held at the
``A_DOUT`` pins, and the fences are taken off before the stage is saved.
After legalization the 64 read-data registers stand 13 to 27 um from
their pins. Each pixel's ports take the quarter of the lower gap nearest
its lane. Both gaps are soft blockages for global placement. The grid is
release 1.4's. The 32 spare groups stand on an 8 by 4 grid over the logic
region (Specification, section 17.7).

The layout ran at commit 14a0a7f with the layout tool at 6 threads. Its
figures by stage, at the sign-off RC, are listed below. Setup is at the
slow corner and hold at the fast corner, and the SRAM read class is
reported on its own at every stage.

=========== ============ ================ ============ ================
Stage       Area (um2)   Setup WNS / TNS  Hold WNS     SRAM read setup
=========== ============ ================ ============ ================
global      944,575      -0.65 / -12.9    -0.27        +0.521
placement
placement   948,396,     +0.52 / 0        -0.23        +0.519
            51.96%
clock tree  963,553      +0.42 / 0        +0.10        +0.418
global      964,430      -0.17 / -0.73    +0.10        +0.454
route
routed,     \-           +0.464           +0.068       +0.464
extracted
=========== ============ ================ ============ ================

Placed timing (+0.52 ns, scan flops, clock gates, 5% derates and
uncertainty in) meets the limit of -0.43 ns. Global route found no
overflow, and detailed routing left no rule, antenna or wiring violation.
The -0.17 ns at global route is the divider carry chain of engine 0, which
extraction reads at +0.46 ns, so it was left alone. The routed partition
holds 19,206 cells without fill, 592 of them clock buffers, and its
core_clk skew is 0.29 ns. A rerun gave byte-identical DEF, GDS and
Liberty. The equivalence check (``make eq-part-lr``) proved the placed
netlist with its spare flip-flops equal to the RTL. The floorplan check
passed 34 of 34 and failed, as it should, on an SRAM moved 10 um and on a
spare group moved into the channel.

.. image:: ../doc/img/hist_part_lr_placed.png
   :width: 300px
   :alt: placed hist_part_lr, two SRAM rows facing the lane channel under the logic region

4. Top Floorplan and Layout (Run 040)
=====================================

The top's outline is computed from the partition's abstract, as for
release 1.0. The width is 10.08 um of margin at each side, four partitions
of 1,051.68 um and three channels of 29.76 um, 4,316.16 um. The height is
the south strip (41.58 um), the partition (1,746.36 um) and the top strip
(128.52 um), 1,916.46 um, so the outline is 2.25 by 1 and 8.272 mm2. No
channel from 12 to 30 um puts the four partitions' straps on one grid, so
each partition strap gets a TopMetal2 strap of its own net and width
(116 in all). The taps stand at the released points, moved east until the
VSS jumpers fall between VDD straps. The south-west corner, where the
clock trunk's root and the port buffers stand, gets a Metal5 stripe in
every row for 600 um. The 20 spare groups stand along the top strip, and
the stream merge's slices are held over their partitions by regions.

The layout ran at commit d7b240a on the partition's routed views. Its
figures are listed below.

============== ==========================================================
Stage          Figures
============== ==========================================================
placement      setup +0.533 ns (limit -0.43 ns), top strip about 40% used
clock tree     insertion at most 3.23 ns, skew 0.57 ns across the block
               with the partitions' latency, 1,301 hold buffers
global route   setup +1.047 ns, hold +0.339/+0.054 ns, no overflow
detailed route no rule or antenna violation
routed,        setup +0.079 ns slow and +2.736 ns fast in func, hold
extracted      +0.259 ns slow and +0.104 ns fast; shift +8.08/+0.26 ns
               and +10.72/+0.10 ns
============== ==========================================================

The first routed run missed slow-corner hold by 13 ps on two ring_clk
shift paths in the top node, because the ring tree's skew moved by about
0.22 ns from the estimate to extraction. Raising every hold repair margin
to 0.25 ns added about 2,900 buffers and lost setup (-0.169 ns in the
exposure controller), so the flow keeps a ring_clk hold uncertainty of
0.30 ns of its own (the SDC is unchanged) with a repair margin of at least
0.10 ns. The routed setup slack of +0.079 ns is thin. Its worst path runs
through rebuffer chains in ``u_exposure``, which the placer spread over
about 3.5 mm of the top strip.

.. image:: ../doc/img/hist_top_lr_routed.png
   :width: 480px
   :alt: routed hist_top_lr, four partitions along the south edge under the top strip

5. First Full Pass (Runs 041 to 043)
====================================

The whole sign-off ran on both routed levels in the working tree at
388f695, the partition first. Run 041, the partition's first whole run,
passed 30 checks and failed only ``record``, which needs recorded figures.
Run 042, the same run with ``--record``, gave SIGNOFF PASS on
``hist_part_lr`` (30 checks) and wrote its figures to runs/signoff.csv.
Run 043, the top's first whole run, gave SIGNOFF FAIL with 26 checks
passing. Its failing lines are given below.

.. code-block:: text

   FAIL  structure    fail drivers: 1 nets with drivers that can fight not
                      listed under [[allow]] what = "drivers": scan_out[8]
   ERROR placement    error legal: check_placement gave no verdict
   FAIL  equiv        fail registers: 6 of 2403 registers' next states differ
                      from the synthesised netlist: u_node.access_q,
                      u_node.byte_hold[0], u_node.byte_hold[1],
                      u_node.byte_hold[2], u_node.out_data[4] and 1 more
   FAIL  rtl          the same 6 registers differ from the RTL
   ERROR faults       cut_flag_unchained: plant: no scan flop u_return.cut
                      whose Q drives exactly one scan input
   SIGNOFF FAIL hist_top_lr (not signed off): 26 passed; failed: equiv, rtl,
   structure, placement, faults, record

``scan_out[8]`` is the end of the ring chain, which runs through the top's
segment and then the four partitions. A second driver on it, and a flag
``u_return.cut`` that drives more than one scan input, both point at the
top's stitch of chain 8, and the six registers of the top node that
differ are ring_clk registers of that chain. The stitch was not traced in
this pass, so the three failures are listed in tb/pending as one
open cause. The legality check's log ends in an index error. The routed
DEF still holds the four regions and groups with which the flow holds the
stream merge's slices over their partitions. The partition's flow takes its
fences off before it saves, the top's does not, and whether the regions
cause the error was not established. The gate-level bench (``gatesim``)
passes on both netlists.

The figures of both runs are listed below.

============================== ================= ================= ==============
Figure                         ``hist_part_lr``  ``hist_top_lr``   Limit
============================== ================= ================= ==============
hits a cycle, block            16                16                at least 16
hits a cycle, lowest partition 4                 4                 at least 4
correction cycles              2,085             2,085             at most 2,112
setup slack, slow corner       +0.464 ns         +0.079 ns         at least 0
hold slack, fast corner        +0.068 ns         +0.104 ns         at least 0
power at the virus load        25.76 mW          106.79 mW         estimate 103
                                                                   to 110 mW
synthesized cells              15,763            7,669             32,000 and
                                                                   20,000
die area                       1,836,612 um2     8,271,748 um2     at freeze
============================== ================= ================= ==============

The mutant check passed at both levels. The partition's survivors are
listed in runs/mutants.rst (Release 2.0 Survivors). The top's two are its
survivors of release 1.4 at new numbers: 21, bit 3 of the top node's
``FLAG_CLEAR`` address compare stuck at 0 (no effect at the ports, as top
19), and the control mutant 103, the readout end qualified by the READOUT
phase stuck at 1 (no effect, as top 103).

6. Own Checks (Run 044)
=======================

``make checks-lr THREADS=3`` ran on both routed levels at 388f695. Its
results are listed below.

=========================== ===========================================================
Check                       Result
=========================== ===========================================================
floorplan                   partition 34 of 34, top 29 placed and 32 routed, all pass
scan shift                  partition chains of 343 to 344 flops and a ring chain of
                            183; top chains of 1,556 to 1,562 and 1,653; spares on none
four-state reset            pass on the RTL top (3 frames, 12,288 beats), the routed
                            partition and the routed top with four partitions
held data                   12 of 12 runs pass
flat timing                 pass in func and shift
insertion delay and skew    at most 3.183 ns (limit 5.1); skew 0.191 ns in a partition
                            (0.6) and 0.464 ns across the block (0.8)
summed IR drop              pass
=========================== ===========================================================

The correction window's power and drop (``power-correct-lr`` and
``check-ir-correct-lr``) were still running when these records were
written, and are open. At the partition alone the window holding only a
correction phase draws 28.53 mW against 25.76 mW in the virus window, so
the top's drop must also be judged over it.

7. RTL Freeze
=============

No check of the first full pass calls for an RTL change: the open items of
section 5 lie in the top's scan stitch and layout. RTL freeze is declared
at ab0778b (the RTL patches) and 75a46ce (the bench patch). The die areas
measured at freeze, which join the locked limits as goals, are listed
below.

================ ======================= ============== =====================
Level            Die                     Area           Utilization
================ ======================= ============== =====================
``hist_part_lr`` 1,051.68 x 1,746.36 um  1,836,612 um2  52.0% of the core
                                                        (948,396 um2 placed)
``hist_top_lr``  4,316.16 x 1,916.46 um  8,271,748 um2  partitions at 52.0%,
                                                        channels of 29.76 um
================ ======================= ============== =====================

The areas are the sign-off's placement figures, 1,836,611.88 um2 in run
042 (1.83661e+06 in runs/signoff.csv) and 8,271,747.99 um2 in run 043,
which are the products of the dimensions beside them. An earlier version of
this table and of section 5 gave 1,836,636 and 8,271,710 um2. Those two
figures were written into the record by hand, match neither run's output
nor the dimensions, and were corrected when the tables were checked
against the runs' reports.

8. Continuous Integration (Run 045)
===================================

``bash .ci/run`` passed 41 of 41 steps in a clean clone of 388f695 in 17
minutes at 4 threads, with the flow of ``hist_part_lr`` through
placement, its equivalence proof, its floorplan and scan checks, bench,
coverage and mutants at both release 2.0 levels, lock, design and bench at
release 1.4's levels, and an early run at every level.

9. Open and Weak
================

The items below are open or weak after this pass.

- ``hist_top_lr`` fails ``structure``, ``equiv``, ``rtl``, ``placement``,
  ``faults`` and ``record`` (section 5, tb/pending).
- The correction window's power and drop of release 2.0 were not finished
  (section 6), and the top's figures over that window are not known.
- No clean-clone ``make signoff`` has run with release 2.0 in it, and the
  release runs and hand-off views of release 2.0 are not written.
- The top's routed setup slack is +0.079 ns, and its flow holds ring_clk
  hold with an uncertainty of its own of 0.30 ns, which hides 0.4 to
  0.55 ns of skew in the ring tree. The partition's fast-corner hold slack
  is +0.068 ns.
- The top's block skew is 0.464 ns in run 044. The spare flip-flops are
  clock sinks and set the earliest arrivals.
- The release 2.0 flow copies parts of released scripts that cannot be
  edited: the grade's grid (about 130 lines in flow/lr/top_pdn.tcl), the
  partition's floorplan and pin procedures, the low-power stage wrapper and
  parts of the floorplan and scan checks. The duplicates check lists 26
  such pairs against 6614a2d.
- The model's correction and readout bounds are those of one engine
  walking every pixel (4 x bins + 64 cycles), which at 1,024 bins is
  looser than the RTL's 2,085 cycles, as it was at 512.
- Mutant 108 of ``hist_part_lr`` is seen only by the held-data check
  (runs/mutants.rst).

These items are taken up in the record "Runs 046 to 054: Release 2.0 to
Sign-off".
