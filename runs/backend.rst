==========================================================
Runs 006 to 009: Outline, Back End and Partition Sign-off
==========================================================

1. Outline at RTL Freeze (run 006)
==================================

The partition had been sized to 52% of its synthesized area, and the
placed design stood at 57% once scan flops, lockup latches and repair
buffers were in. The core was regrown to 386 rows, 52% of the placed area
of run 004, and the top followed with a die of 3,638.40 x 1,636.74 um.
With the taller die, one VSS Metal5 stripe of the top strip fell under the
supply buses, where only VDD runs on TopMetal1, and the grid check stopped:

::

    [WARNING PSM-0038] Unconnected shape on net VSS at (2.400um, 1630.070um)
    [ERROR PSM-0069] Check connectivity failed on VSS.

Stripes under the buses are now left out.

2. Partition Back End (run 007)
===============================

Global routing first overflowed by about 1,300 tracks in the upper gap
between the SRAMs, where some 210 lane-to-engine nets climb on Metal2 and
Metal4 past logic and power via stacks. The clock-tree stage now moves the
logic out of the gap before the tree and reopens it for clock buffers, and
global routing takes per-layer adjustments. The SRAMs were clocked 0.12 to
0.19 ns ahead of their lane registers once extracted, so each SRAM's clock
pins get a buffer of their own. Ports that went straight into logic got
buffers.

=========================== ============ ============
Figure                      Before       After
=========================== ============ ============
global-route overflow       1,300        0
SRAM clock ahead of lanes   0.19 ns      0.00 ns
ports without a buffer      65           0
router violations           \-           0
=========================== ============ ============

3. Top Back End (run 008)
=========================

Rows in the 29.76 um channels drew about 1,190 top cells between the
partitions, and global routing overflowed by about 14,000 tracks at the
channel mouths (up to 350% near (864, 1354) um), stopping with GRT-0116.
Rows now stop 15 um short of each partition, so the channels carry only
wires, and the worst global-route cell is at 95%. The strip rails had
overlapped the partitions' Metal1 obstruction (2,008 shorts), and the VSS
straps ran on into the VSS bus, where two TopVia2 arrays overlapped (540
cut shorts); both were moved. The trunk of the plan was placed by script
and balanced against the partitions' view latency. Pixel inputs that ran
straight into the partitions got port buffers, which also cleared a hold
miss of -0.074 ns into u_part3 at the fast corner.

4. Partition Sign-off (run 009)
===============================

The whole sign-off run of the partition at commit 13236bb (RTL frozen at
42faaf2), with the kit's extra DRC rules left out as described in the
README, gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge. Its main figures are below.

=============================== ===================
Figure                          Value
=============================== ===================
setup slack, slow               +0.980 ns
hold slack, fast                +0.077 ns
clock latency, slow             1.193 ns
clock skew                      0.168 ns
power at the virus load, typ    29.2 mW
IR drop                         0.055% (0.66 mV)
utilization, routed             53.2%
placed cells                    18,220
router and DRC violations       0
lines and branches covered      99.7% and 98.9%
mutants caught                  90% and 80% (control)
=============================== ===================

The extra rules had passed on the partition's GDS of run 007, before the
outline was frozen (DRC run of its own, 43 minutes).
