==========================================================
Run 012: Static Drop per Rail at Both Levels
==========================================================

The figures below come from run 012 (whole sign-off runs of commit
<to be filled>). They were read from the power and static drop results of
the partition's and the top's runs with

::

    make ir-report IR_PART_RUN=build/signoff/hist_part IR_TOP_RUN=build/signoff/hist_top IR_MAPS=doc/img

By default the target reads the runs that ``make ir-runs`` writes.

1. Method
=========

The power-virus load is the accumulation phase of the bench's workload run
at the typical corner. It draws 29.20 mW in each partition and 125.40 mW in
the whole block, which is 104.50 mA per rail at 1.2 V. The partition's run
feeds each rail at its 36 TopMetal1 pin shapes, and so gives the
partition's own drop. The top's run feeds each rail at its five TopMetal2
taps and loads every partition with the power of the partition's run.

A cell inside ``u_partN`` sees the drop at that partition's pins in the top
run plus its own drop in the partition run. Every partition is placed
unrotated at (10.08 + 912.00 N, 41.58) um, and locations below are in the
top's coordinates unless marked otherwise.

The solution is linear in its current loads, so the figures at 1.25 times
the virus power are those at the virus power scaled by 1.25. The sign-off
command has no setting that scales the load (its macro power setting only
adds to a macro), so no second run was made. The limits at 1.25 times the
virus power are those of the specification, section 12.

2. Drop per Rail
================

The worst drop of each rail is listed below, in mV and in percent of the
1.2 V supply, with the limits at 1.25 times the virus power. A ground
rail rises instead of dropping, and its rise is given.

============================ ==== ======= ======= ========= ========= ======= =====================================================
Figure                       Rail Drop mV Drop %  1.25x mV  1.25x %   Limit   Instance (x, y in um)
============================ ==== ======= ======= ========= ========= ======= =====================================================
partition at its own pins    VDD  0.661   0.055   0.826     0.069     0.75%   input3656 (465.57, 7.39) in the partition
top's own cells              VDD  3.245   0.270   4.056     0.338     1.0%    clock_trunk_root (39.12, 8.07)
top at the partition pins    VDD  3.067   0.256   3.834     0.319     0.75%   u_part3 (3201.44, 774.90)
sum at any instance          VDD  3.728   0.311   4.660     0.388     2.0%    u_part3/input3656 (3211.65, 48.97)
sum at any clock-tree cell   VDD  3.579   0.298   4.474     0.373     1.5%    u_part3/clkbuf_leaf_119_core_clk (3257.74, 352.03)
partition at its own pins    VSS  0.631   0.053   0.789     0.066     0.75%   clkbuf_0_core_clk (419.76, 78.99) in the partition
top's own cells              VSS  2.125   0.177   2.656     0.221     1.0%    clock_trunk_root (39.12, 10.95)
top at the partition pins    VSS  1.919   0.160   2.399     0.200     0.75%   u_part0 (428.96, 774.90)
sum at any instance          VSS  2.550   0.212   3.188     0.266     2.0%    u_part0/clkbuf_0_core_clk (429.84, 120.57)
sum at any clock-tree cell   VSS  2.550   0.212   3.188     0.266     1.5%    u_part0/clkbuf_0_core_clk (429.84, 120.57)
============================ ==== ======= ======= ========= ========= ======= =====================================================

Every figure passes. The worst sum, 0.388% at 1.25 times the virus power,
leaves more than five times its limit of 2.0%.

3. Drop at the Partition Pins
=============================

The solver joins the supply pin shapes of a partition in one node at their
mean point, 774.90 um up the block, so the top run gives one drop per
partition. The top's own cells that lie south and north of a partition
hang from the same straps, and their worst drop shows how much lower the
south ends of the pins may lie. Both are listed below.

========= ==== ========== ========== ================== ==================================================
Partition Rail Node, mV   Node, %    Top cells, mV      Worst top cell in the partition's span (um)
========= ==== ========== ========== ================== ==================================================
u_part0   VDD  2.924      0.244      3.245              clock_trunk_root (39.12, 8.07)
u_part1   VDD  2.781      0.232      3.139              clock_trunk_centre_3 (1374.96, 22.17)
u_part2   VDD  2.875      0.240      3.082              clock_trunk_east_1 (2274.96, 22.17)
u_part3   VDD  3.067      0.256      3.228              input2982 (3182.85, 7.73)
u_part0   VSS  1.919      0.160      2.125              clock_trunk_root (39.12, 10.95)
u_part1   VSS  1.799      0.150      2.085              clock_trunk_west_1 (1362.96, 19.29)
u_part2   VSS  1.788      0.149      1.981              clock_trunk_east_1 (2274.96, 19.29)
u_part3   VSS  1.896      0.158      2.016              clock_trunk_leaf_0 (3186.96, 34.41)
========= ==== ========== ========== ================== ==================================================

With the worst top cell of each span in place of the node, the worst sum
becomes 3.906 mV on VDD (0.326%, and 0.407% at 1.25 times the virus
power), which still passes.

4. Tap Currents
===============

The current of a tap is the sum over the grid branches that leave it. The
ten taps are listed below. Each rail's five add up to the 104.50 mA that
the block's power draws, within 0.01%.

======= ========= ================== ======== ========== =======
Tap     Layer     Centre (um)        mA       mA 1.25x   Share
======= ========= ================== ======== ========== =======
VDD 1   TopMetal2 (364.00, 1624.74)  20.42    25.53      19.5%
VDD 2   TopMetal2 (1092.00, 1624.74) 20.03    25.03      19.2%
VDD 3   TopMetal2 (1819.00, 1624.74) 20.63    25.79      19.7%
VDD 4   TopMetal2 (2547.00, 1624.74) 21.56    26.94      20.6%
VDD 5   TopMetal2 (3275.00, 1624.74) 21.86    27.32      20.9%
VSS 1   TopMetal2 (364.00, 1598.74)  21.67    27.09      20.7%
VSS 2   TopMetal2 (1092.00, 1598.74) 20.47    25.59      19.6%
VSS 3   TopMetal2 (1819.00, 1598.74) 20.19    25.23      19.3%
VSS 4   TopMetal2 (2547.00, 1598.74) 20.67    25.84      19.8%
VSS 5   TopMetal2 (3275.00, 1598.74) 21.50    26.87      20.6%
======= ========= ================== ======== ========== =======

The busiest tap carries 21.86 mA, 4.6% above the mean of 20.90 mA.

5. Drop Maps
============

The maps show the drop at every instance at the virus power. Outside the
partition outlines it is the top's own drop. Inside them it is the drop at
that partition's pins plus the partition's own drop. The SRAMs hold no
standard cells and are left grey, with their supply node as a dot. Black
squares mark the rail's taps and the cross marks the worst instance.

.. image:: ../doc/img/ir_top_vdd.png

.. image:: ../doc/img/ir_top_vss.png

6. Where the Drop Sits
======================

Most of the drop builds up along the supply buses. The cells at the south
edge of the top strip, between taps 4 and 5, already lie 2.72 mV (VDD) and
1.57 mV (VSS) below the taps. VDD, whose straps pass under the VSS bus on
TopMetal1 jumpers, loses about 1.1 mV more there than VSS. The TopMetal2
straps down the block add about 0.5 mV, so the worst top cell is
``clock_trunk_root`` in the south-west corner, where ``core_clk`` enters
and which is the point farthest from the taps.

The partitions add little of their own (0.66 mV on VDD), because their pins
are full-height TopMetal1 straps fed along their whole length. Their worst
own drop lies on the south edge near its centre, where the pixel ports
enter and the partition's core clock tree starts. The worst sums therefore lie there
too, in ``u_part3`` on VDD and in ``u_part0`` on VSS, whose pins see
0.1 to 0.3 mV more than those of the inner partitions.

7. Not Checked
==============

Only static drop was analysed. Dynamic drop, electromigration and the
drop at the slow and fast corners were not, and the power is that of the
typical corner, which the sign-off command uses for power. The drop at the south ends of the partition
pins is bounded by the top cells of section 3, not solved.
