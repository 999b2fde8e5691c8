==========================================================
Runs 020 and 021: The 125 MHz Grade
==========================================================

The grade is release 1.1's function with ``core_clk`` at 8.0 ns
(Specification, section 14). Run 020 times the released partition at
8.0 ns. Run 021 synthesizes the top again from release 1.1's sources and
lays it out three times on the released outline: with the released grid,
with both TopMetal2 buses whole on wide jumpers and pads, and with the
same buses on strips that need no slit, which is the grade's layout. The
first two were made in the working tree at commit f9423e3, the third at
commit ee114a4, all with 10 threads (``make final-125`` and ``make
signoff-release-1.2``). The clean clone of run 022 gave the third's
figures.

1. Flow
=======

The grade's top runs the released stage scripts under its own settings
(flow/grade/top.tcl, flow/grade/settings.tcl), so releases 1.0 and 1.1
rebuild unchanged. Every estimate of placement, clock tree and global
route takes the sign-off's RC of each corner, and the routed top is
extracted and timed as sign-off does (run 019). Repair keeps a flow margin
of 0.05 ns over the SDC's uncertainty, where the released flow kept 0.5 ns.
The grid stage is the grade's own (flow/grade/pdn.tcl, section 4).

Synthesis of the 1.1 sources at 8.0 ns gave 7,940 cells, 2,397 of them
registers, and met the clock by 0.02 ns in its own estimate. At 8.695 ns
the same sources gave 7,950 cells.

2. Partition at 8.0 ns (Run 020)
================================

The released partition meets 8.0 ns in the flow's timing and in sign-off,
so its layout and its layout and timing views are reused unchanged. Its
constraints (constraints/hist_part_125.sdc), its workload activity, power
and drop are the grade's.

The partition's figures are listed below. The flow's figures come from
``make timing-part-125``, sign-off's from ``signoff/hist_part_125.toml``.

========================= ============= ============= =============
Figure                    Release 1.1   Grade, flow   Grade,
                          (8.695 ns)    (8.0 ns)      sign-off
========================= ============= ============= =============
setup slack, slow         +0.980 ns     +0.2852 ns    +0.2852 ns
hold slack, fast          +0.077 ns     +0.0772 ns    +0.0772 ns
power at the virus load   29.20 mW      \-            31.72 mW
static drop               0.055%        \-            0.060%
========================= ============= ============= =============

The worst path is still the SRAM read into the lane (section 5). The power
rose by 8.6%, against 8.7% for the clock.

3. Top (Run 021)
================

The top was laid out first with the released grid, whose VDD bus is cut
into six pieces, to see the timing early, and then twice with whole buses
(section 4). Placement is the same in all three, and routing differs.

The top's timing is listed below, in ns. The grade's figures are the
flow's, which equal sign-off's for the whole-bus layout to the fourth
decimal. The two class rows of the wide-jumper layout come from a query of
the worst path between the classes' registers, in OpenROAD on the routed
DEF and the slow SPEF, outside the make targets. Section 5 gives the
classes of the grade's layout.

=================================== ============ ============== ============== ==============
Figure                              Release 1.1  Grade,         Grade, wide    Grade,
                                    (8.695 ns)   released grid  jumpers        strips
=================================== ============ ============== ============== ==============
setup slack, slow, func             +0.088       +0.674         +0.838         +0.796
hold slack, fast                    +0.040       +0.0725        +0.041         +0.046
report read in the exposure         +0.088       \-             +1.007         \-
controller
exposure table lookup               +0.302       +0.69          +0.838         \-
=================================== ============ ============== ============== ==============

No region, sizing by hand or RTL change was needed. The 0.7 ns that the
plan expected to find came from two changes together. Synthesis at 8.0 ns
built the controller's cones for that clock, and repair at the sign-off's
RC worked on the delays that sign-off reads, where the released flow had
repaired against nominal wires and so missed the slow gates on long wires.
The report read still holds a nand4_1 that takes 1.24 ns into 70 fF and an
inv_1 that takes 0.65 ns into 110 fF (section 5).

The hold margin fell from +0.0725 ns to +0.041 ns and +0.046 ns between
the layouts, at the ring configuration's holding registers and then at the
ring inputs, because routing changed under the new grids. Repair keeps a hold margin of 0.05 ns
at the clock tree and global route, and detailed routing takes up to 9 ps
of it.

4. Grid and Drop
================

In the released grid each VSS tap reaches its bus through a gap in the VDD
bus, so the VDD bus is joined only through the TopMetal1 straps below it.
In the grade's grid the ten tap squares keep their released points in a
band along the north edge, and both buses lie south of the band, whole.
Each VDD tap sits on a TopMetal2 pad that reaches down onto the VDD bus.
Each VSS tap sits on a pad that stops short of the VDD bus, and TopMetal1
jumpers join it under the VDD bus to landings below the VSS bus, with a
TopVia2 array at each end of each jumper.

The first whole-bus grid used one jumper 65 um wide a tap and pads 40 um
tall. It passed sign-off, whose DRC leaves the kit's extra rules out, but
the kit's whole deck (``make drc-full-125``) marked 20 shapes: Slt.c.TM1 at
the five jumpers and Slt.c.TM2 at the pads and landings, because top metal
wider than 30 um both ways must carry a slit. The block draws no slit
layer, so the grade's grid builds every wide shape from strips of at most
28 um with 2 um gaps: each VSS tap has two jumper lanes, in the gap between
VDD straps around the tap and in the next one east, with 5 or 6 strips in
all; the pads are a 20 um row with a bar over each strip, and the landings
one bar a strip. The floorplan check now fails where supply metal is solid
over 30 um both ways (``--slits``), and it failed on the first whole-bus
grid at the 20 places the deck marked.

The grid stage computes each crossing from the technology LEF (TopMetal1
0.021 ohm a square, TopVia2 2.2 ohm a cut), each strip in series with its
own two arrays and the strips in parallel, and fails above 20 mOhm. With
one lane a tap it failed as intended at three taps (22.9 to 25.7 mOhm).

===================== ====== ======== ============== ============= ==============
VSS tap x (um)        Strips Width    Cuts at tap /  Jumper        Total (mOhm)
                             (um)     at bus         (mOhm)
===================== ====== ======== ============== ============= ==============
408                   5      105.10   1020 / 1040    6.39          10.67
1136                  6      123.48   1200 / 1200    5.44          9.11
1863                  5      109.30   1060 / 1080    6.15          10.26
2591                  5      110.90   1070 / 1080    6.06          10.15
3319                  6      123.48   1200 / 1200    5.44          9.11
===================== ====== ======== ============== ============= ==============

The drop per rail at the grade's virus power (136.2 mW) is listed below for
the three grids, from the top's power and drop run with each partition
loaded with run 020's power, and from ``scripts/ir_sum.py``. The first two
columns come from the same run on the earlier layouts, through a copy of
the top's configuration that named each layout. Limits are at the virus
power.

=================================== ===== ============= ============= ============= =======
Figure                              Rail  Released grid Wide jumpers  Strips        Limit
=================================== ===== ============= ============= ============= =======
top's drop at the partition pins    VDD   0.561%        0.259%        0.268%        0.6%
                                    VSS   0.285%        0.221%        0.182%        0.6%
top's own cells, worst              VDD   0.574%        0.272%        0.281%        0.8%
                                    VSS   0.301%        0.238%        0.200%        0.8%
sum at any instance                 VDD   0.621%        0.319%        0.327%        1.6%
                                    VSS   0.342%        0.278%        0.240%        1.6%
tap currents, west to east (mA)     VDD   16.9 to 28.9  21.3 to 24.1  21.4 to 24.5  \-
                                    VSS   17.2 to 30.3  21.5 to 24.6  21.1 to 25.4  \-
=================================== ===== ============= ============= ============= =======

The whole buses halve the VDD drop at the partition pins and even out the
tap currents. The strips cost VDD about 0.01 points at the pad, where the
neck under the tap and its bars replace the solid pad, and the second
jumper lane brings VSS down by about 0.04 points.

.. image:: ../doc/img/hist_top_125_edge.png
   :width: 60%

The picture shows the westmost VDD tap and its pad (left), then the VSS tap
with its row, bars and five TopMetal1 strips under the VDD bus in two
lanes, and the landings below the VSS bus, on the supply layers alone.

5. Worst Paths by Class
=======================

The classes of the grade's worst paths are listed below, from the sign-off
reports of run 022, with what limits each and what would be tried next.
The generated tables are in paths_125_tables.rst.

======================== ========= ============================================ ============================================
Class                    Slack     Limited by                                   Next step
======================== ========= ============================================ ============================================
SRAM read into the lane  +0.285 ns the SRAM's clock-to-output at the slow       Move the SRAMs' clock pins one buffer stage
(partition, setup)                 corner and the wire from its pins to         earlier, or place read_data in the gap
                                   read_data, as in release 1.0                 between the SRAM pairs
Exposure table lookup    +0.796 ns the 16-to-1 selection of a shots entry by    Register a one-hot select decoded from the
and update (top, setup)            code_value behind code_valid into exp_shots  next code one stage earlier, as planned for
                                   and update_spads                             the first RTL candidate
Partition to partition   +0.946 ns the forwarding wire across a 30 um channel   Nothing needed
(top, setup)                       between two partitions' registers
Scan outputs in func     +0.967 ns the east partition's chain end crossing the  Nothing needed, as shift holds by 8.6 ns
(top, setup)                       block to the south-west corner within the
                                   0.5 ns that func gives it outside
Ring inputs (top, hold)  +0.046 ns a ring input with no minimum input delay     Give the ring ports' first registers a hold
                                   into its first register through one buffer,  margin of 0.1 ns in the flow, or a delay
                                   clocked after the register that the port     cell
                                   budget counts from, as in release 1.0
Scan input and frame     +0.077 ns a port with no minimum input delay driving a As release 1.0: a hold margin of 0.1 ns at
parameters (partition,             register through one buffer                  the ports' first registers
hold)
======================== ========= ============================================ ============================================

The report read in the exposure controller, the worst class of release
1.0 at +0.088 ns, is no longer among the five worst paths of any group.

The flat timing of the own check (``make check-flat-timing-125``), which
times the partitions' own trees and wires in place of their timing views,
reads the grade's worst fast hold at +0.025 ns, from ``pix_bin[124]`` into
a lane register of ``u_part3``, against +0.077 ns through the partition's
view. Release 1.1 read +0.033 ns there.

6. What Failed on the Way
=========================

- The layout tool's own extraction read the routed top 82 ps below
  sign-off, so OpenROAD extracts and times the grade's layouts (run 019).
- The first sign-off run of ``hist_part_125`` could not run ``power`` and
  ``ir``: a bench run's name holds its plusargs, so the workload is
  ``test=workload,period_ns=8.0``.
- A trial grid with one large pad under each tap was fed by sign-off over
  a square of 46 um, which flattered the VDD drop (0.269%). The tap squares
  are separate shapes, so the feed is the released 20 um square.
- The first whole-bus grid broke the kit's slit rule (section 4). The
  restricted deck tables that were run on it leave that rule out, because
  the kit's runner reads its extra rules only in a run of the whole deck.
- The first hand-off run passed a blank ahead of the partition's SPEF name
  to the constraint writer and stopped. The names are now single words.

Not run: LVS outside sign-off, electromigration (about 0.07 mA a TopVia2
cut, against the LEF's limit), and the kit's density rules. The whole DRC
deck and the strict antenna deck on the grade's merged GDS are recorded in
release12.rst.
