==========================================================
Bangor-HIST Lidar Histogrammer: Integration Notes
==========================================================

1. Block
========

``hist_top`` is a hard block (LEF class ``BLOCK``) of 3,638.40 um by
1,636.74 um (5.955 mm2), with its origin at the south-west corner. The
four partitions inside it are instances of one hardened ``hist_part`` in a
row along the south edge, and the top's own logic fills a strip along the
north edge. The pixel ports and strobes face the front ends on the south
edge. The stream, the exposure updates, the ring ports and the supply taps
face the chip's core ring on the north edge. The ports and their transfer
rules are given in the Interface Specification.

Releases 1.0 and 1.1 run ``core_clk`` at up to 115 MHz (8.695 ns) and
releases 1.2 and 1.3 at up to 125 MHz (8.0 ns), at the slow corner. Release
1.2 has release 1.1's function, ports, pins, outline and taps, and release
1.3 has release 1.2's with the clocks of idle registers stopped. Release
1.4 is release 1.1 at 115 MHz and release 1.3 at 125 MHz, each with the
commit fault of section 4 fixed. The figures of these notes are release
1.0's unless a section names another release, and section 9 lists the
views of each release.

1.1 Pins
--------

The signal pins are listed below by edge, with bus bits that lie together
grouped in one row. Positions are pin centres along the edge, measured
from the south-west corner. The table is generated from the top's LEF view
(run 013, written from the database of run 012), whose pins and outline
equal those of the final DEF.

.. include:: pin_table.rst

Every signal pin is 0.20 um wide and sits on the die edge, 0.72 um deep
(0.80 um for the pixel ports). The pixel ports of partition ``k`` lie
within about 40 um of each other above that partition's lower SRAM gap,
and alternate between Metal2 and Metal4. ``core_clk`` enters at the
south-west corner and ``ring_clk`` at the west end of the north edge.

2. Power
========

The block has one supply pair (``VDD``, ``VSS``, 1.2 V) and no other
supply. Each rail has a TopMetal2 bus 20 um wide along the north edge,
from 2.00 um inside the west edge to 2.00 um inside the east edge. The VDD
bus is centred 12.00 um and the VSS bus 38.00 um inside the north edge.
Each VSS tap is the end of a 20 um stub from the VSS bus, 44 um east of
its VDD tap, through a 32 um gap in the VDD bus. All ten taps are 20 um by
20 um and lie between 2.00 and 22.00 um inside the north edge, so the
chip's core ring reaches every tap on TopMetal2 from outside the edge
without crossing the other rail.

In release 1.2 neither bus is cut. Each VSS tap crosses the VDD bus on
TopMetal1 jumpers with TopVia2 arrays, at most 20 mOhm a tap, and the taps
keep the positions given below, in a band north of both buses.

The taps and their currents are listed below. The currents are those of
the static drop analysis of run 012 at the simulated power-virus load
(125.3 mW at the typical corner, 104.5 mA per rail) and at 1.25 times it.
Each rail's five taps add up to the rail's current within 0.05%.

======= ========= ================== ========== ===========
Tap     Layer     Centre (um)        mA, virus  mA, 1.25x
======= ========= ================== ========== ===========
VDD 1   TopMetal2 (364.00, 1624.74)  15.86      19.83
VDD 2   TopMetal2 (1092.00, 1624.74) 17.20      21.50
VDD 3   TopMetal2 (1819.00, 1624.74) 21.69      27.11
VDD 4   TopMetal2 (2547.00, 1624.74) 23.01      28.77
VDD 5   TopMetal2 (3275.00, 1624.74) 26.70      33.38
VSS 1   TopMetal2 (408.00, 1624.74)  23.64      29.55
VSS 2   TopMetal2 (1136.00, 1624.74) 27.79      34.74
VSS 3   TopMetal2 (1863.00, 1624.74) 16.19      20.24
VSS 4   TopMetal2 (2591.00, 1624.74) 15.70      19.63
VSS 5   TopMetal2 (3319.00, 1624.74) 21.12      26.40
======= ========= ================== ========== ===========

The block was analysed with ideal supplies at the taps. Its worst drop,
counted from the taps, is listed below (run 012). It is the drop at a
partition's pins in the top's run plus the partition's own drop, and for
VSS it is a rise. The drop of the chip's pads, core ring and straps up to
the taps adds to these figures.

========================== ==== ============ ============ ===========
Figure                     Rail Virus        1.25x        Limit 1.25x
========================== ==== ============ ============ ===========
any instance               VDD  6.86 mV      8.57 mV      2.0%
                                (0.572%)     (0.714%)
any clock-tree cell        VDD  6.71 mV      8.39 mV      1.5%
                                (0.559%)     (0.699%)
any instance               VSS  3.74 mV      4.68 mV      2.0%
                                (0.312%)     (0.390%)
any clock-tree cell        VSS  3.74 mV      4.68 mV      1.5%
                                (0.312%)     (0.390%)
========================== ==== ============ ============ ===========

Only static drop at the typical corner's power was analysed. Dynamic drop
and electromigration were not.

3. Clocks
=========

3.1 Insertion Delay
-------------------

The block has two asynchronous clocks, ``core_clk`` (8.695 ns, 8.0 ns in
release 1.2) and ``ring_clk`` (50 ns). Their insertion delays from the
block pins are listed below in ns. The mean arrival at the top's own
registers is the sign-off figure ``clock_arrival_*`` of run 012, in which
the partitions are timed through their views and so are not counted. The
port budgets of section 5 count from this mean, so the chip's clock tree
should clock its registers on the block's ports at it. The flat insertion
into every ``core_clk`` register, the partitions' included, comes from the
project's clock check on the databases of run 012.

=============================================== ================ ================
Figure                                          Slow             Fast
=============================================== ================ ================
``core_clk``, mean at the top's registers       2.468            1.080
``ring_clk``, mean at the top's registers       1.652            0.797
``core_clk``, flat, all 12,368 sinks            2.220 to 2.475   0.984 to 1.100
``core_clk``, flat, sinks of the partitions     2.220 to 2.404   0.984 to 1.100
``core_clk``, flat, skew across the block       0.254            0.115
=============================================== ================ ================

The two sources use different parasitics and settings, so they differ by
up to 0.1 ns. The clock check measures ``core_clk`` alone, so the flat insertion
of ``ring_clk`` into the partitions' ring nodes was not measured. The
limit of the Specification, section 11, is 5.1 ns.

3.2 Clock-Domain Crossings
--------------------------

Every signal that crosses between ``core_clk`` and ``ring_clk`` is listed
below. The sign-off configurations name the same crossings.

================================ ================ ==========================================
Crossing                         Direction        Scheme
================================ ================ ==========================================
core reset into each ring node   core to ring     reset synchronizer (``reset_sync``)
status request and acknowledge   both             two-flop synchronizers (``sync_bit``)
status words                     core to ring     qualified by the status handshake
commit request                   ring to core     two-flop synchronizer in the top
commit acknowledge               core to ring     two-flop synchronizer in the top
holding to committed copy        ring to core     qualified: holding is stable while the
                                                  request is pending, loaded on ``cfg_apply``
================================ ================ ==========================================

4. Resets
=========

Both resets are active low and are asserted asynchronously. Each is
released through a two-stage synchronizer in its own domain at the top
and reaches the four partitions as a timed signal, so they all leave reset
in the same cycle. The two resets may be asserted at any time and in any
order, so the chip needs neither reset sequencing nor a synchronizer for
them.

The resets are listed below. The effect of each one asserted alone is
given in the Interface Specification, section 10.

=============== ========== =========================================================
Reset           Domain     Release at the ports
=============== ========== =========================================================
``core_rst_n``  core_clk   The core leaves reset within 4 core cycles and
                           ``pix_ready`` rises. The 512-cycle CLEAR phase follows,
                           and the 16 reset exposure updates leave within 64 cycles.
``ring_rst_n``  ring_clk   A start byte sampled two or more ring edges after the
                           first edge that samples the reset high begins a packet
                           that every node accepts.
=============== ========== =========================================================

The chip must assert both resets at power-up. A reset released before its
clock runs takes effect at that clock's second rising edge. While
``core_rst_n`` is low the block accepts no hit (``pix_ready`` falls with
the reset), and ``hist_tvalid`` and ``exp_valid`` are low. After a core
reset the top refuses a commit until the core has been out of reset for 16
ring cycles.

Releases 1.0 to 1.3 accept a commit whose start byte directly follows, one
ring cycle behind, a commit cut after byte 0, against the Interface
Specification, section 8.4. Neither commit then applies, and ``REFUSED`` is
not set. A commit sent two or more ring cycles behind another is refused as
specified, and release 1.4 refuses it at one cycle too. The host of
releases 1.0 to 1.3 must not start a commit before the previous commit's
packet has returned at ``ring_out``. A host that never cuts a packet after
byte 0 is not affected.

With ``test_mode`` high both synchronizers are transparent
and the resets reach every register straight from their ports, so the test
controller must hold them high through shift and capture unless a pattern
drives them. In function ``test_mode`` and ``scan_en`` must be held low.

5. Port Budgets
===============

The budgets below are the time allowed outside the block, counted from
the mean clock arrival of section 3.1. They come from the project's
constraints (``func`` and ``shift`` modes) and the locked limits of the
top's sign-off configuration. The minimum delay of every port is 0 ns. In
sign-off every input is driven by ``sg13g2_buf_4`` and every output is
loaded with 10 fF. The uncertainty is 0.26 ns for setup and 0.05 ns for
hold, with 5% derates early and late.

=================================== ===== ========== ====== ============ ==========
Ports                               Dir   Clock      Mode   Outside (ns) Of period
=================================== ===== ========== ====== ============ ==========
``pix_valid``, ``pix_bin``          in    core_clk   func   3.5          40%
``shot_strobe``, ``frame_strobe``   in    core_clk   func   4.6          53%
``hist_tready``                     in    core_clk   func   4.3          49%
``pix_ready``                       out   core_clk   func   3.5          40%
``hist_tvalid``, ``hist_tdata``,    out   core_clk   func   4.3          49%
``hist_tuser``, ``hist_tlast``
``exp_*``                           out   core_clk   func   3.9          45%
``ring_in_*``                       in    ring_clk   func   20.0         40%
``ring_out_*``                      out   ring_clk   func   20.0         40%
``scan_in[7:0]``, ``scan_en``,      in    core_clk   both   4.35, 25.0   50%
``test_mode``
``scan_in[8]``                      in    ring_clk   both   25.0         50%
``scan_out[7:0]``                   out   core_clk   shift  12.5         25%
``scan_out[7:0]``                   out   core_clk   func   0.5          6%
``scan_out[8]``                     out   ring_clk   both   12.5         25%
=================================== ===== ========== ====== ============ ==========

The two test-input figures are those of ``func`` and ``shift``, in which
``core_clk`` runs at 8.695 ns and 50 ns. ``scan_en`` and ``test_mode`` are
held constant in both modes, so no path from them is timed. A chip
register clocked later than the mean arrival loses the difference from an
input budget, and one clocked earlier loses it from an output budget. The
resets carry no input delay. Each is bounded by one period of its domain
from the port to every register, and its hold is not checked.

In release 1.2 ``core_clk`` runs at 8.0 ns in ``func``. Every budget in ns
above stays, and the core test inputs, which take half the period, get
4.0 ns in ``func``. The shares of the period above are those of 8.695 ns.
What 8.0 ns leaves inside the block is derived in the Specification,
section 14.4.

6. Scan and SRAM Test
=====================

6.1 Chains
----------

The block has nine scan chains. Chains 0 to 7 run on ``core_clk`` and
chain 8 on ``ring_clk``. Chain ``i`` enters at ``scan_in[i]``, passes the
top's own segment and then partitions 0 to 3, and leaves at
``scan_out[i]``. Each partition's chain ends in a lockup latch
(``sg13g2_dllrq_1``, transparent while its clock is low), so every chain
holds four latches, which add no shift cycle. Every clock gate has
``scan_en`` on its test enable.

The chains of the databases of run 012 are listed below. Their lengths
agree with the flush of the project's scan shift simulation on those
netlists.

===== ========== =========== ============== ======= ===============
Chain Clock      Top flops   Per partition  Latches Length (shifts)
===== ========== =========== ============== ======= ===============
0     core_clk   185         338            4       1,537
1     core_clk   185         338            4       1,537
2     core_clk   185         339            4       1,541
3     core_clk   185         338            4       1,537
4     core_clk   185         338            4       1,537
5     core_clk   185         339            4       1,541
6     core_clk   185         338            4       1,537
7     core_clk   181         339            4       1,537
8     ring_clk   920         179            4       1,636
===== ========== =========== ============== ======= ===============

In release 1.1 the flag ``u_return.cut`` joins chain 8 after
``u_return.refused``, which makes the top's segment 921 flops and the
chain 1,637 shifts long. The other chains are unchanged.

6.2 Shift
---------

In shift ``scan_en`` and ``test_mode`` are both high and both clocks run
at 50 ns (20 MHz). The scan outputs change half a period after the rising
edge, when the partition's lockup latch opens, and keep a quarter period
outside the block (section 5). In run 012 the shift mode has a setup slack
of +8.591 ns (slow, at ``scan_out[8]``) and a hold slack of +0.040 ns
(fast). Capture with ``test_mode`` high is not a signed-off mode and was
not timed.

6.3 SRAMs
---------

Each partition holds four ``RM_IHPSG13_2P_512x16_c2_bm_bist`` SRAMs behind
the wrapper ``hist_sram``. The wrapper ties every BIST input of both ports
inactive (the ``*_BIST_EN``, ``*_BIST_CLK``, enables, address, data and
mask inputs to 0), ``A_DLY`` and ``B_DLY`` to 1 and the bit masks
``A_BM`` and ``B_BM`` to all ones. No port of the block reaches a BIST
pin, so the SRAMs' built-in self-test cannot be run from the chip, and
scan does not cover the arrays. The arrays are reached only through the
function.

7. Keep-outs and Antennas
=========================

The LEF obstructs the whole die on every layer from Metal1 to TopMetal2,
so the chip routes nothing over the block. The block asks for no keep-out
beyond its die. Its signals route up to TopMetal1. TopMetal2 carries the
supply buses and vertical straps (3.2 um and 4.0 um wide) over the whole
block and no signal. The supply buses end 2.00 um inside the west, east
and north edges, so the chip's TopMetal2 shapes next to those edges must
keep the kit's TopMetal2 spacing from them.

The LEF carries antenna data on every signal pin and none on the supply
pins. Each of the 188 inputs has its gate area (0.109 to 2.555 um2,
``ANTENNAMODEL OXIDE1``), its partial metal, side and cut areas, and the
cumulative ratios that the block's wiring already uses
(``ANTENNAMAXAREACAR`` up to 187.8 at ``scan_in[4]`` on Metal5). Each of
the 137 outputs has a diffusion area of 0.709 um2 and its partial areas.
No input lists a diffusion area, so no diode sits at an input pin, and the
chip's router must judge the wire it adds against the ratios above.

Inside the block the top's flow places a ``sg13g2_antennanp`` diode beside
each partition input and beside each top gate that a partition output
drives, 685 in the database of run 012, because the kit's antenna deck
does not read the partition's abstract. The sign-off antenna check of run
012 finds no net that breaks a rule at either level. A stricter copy of
the kit's antenna deck, which counts a diode only on the layer where it
joins, finds no gate over the limit of 200 in the merged top GDS of run
012. Its worst ratio is 197.4 inside a partition and 180.8 at a
partition's edge (run record "Extra DRC Rules and Strict Antenna Deck on
the Top", section 2). On release 1.3's merged GDS it finds no gate over
the limit either, and the worst ratio is 199.6 inside a partition (run
record "Bench Revision after Release 1.3", section 7).

8. DRC
======

The main rules of the kit's deck (590 rules) pass at both levels in the
sign-off runs of run 012, with no marker. The top's run takes each
partition as a black box, which passes in the partition's own run, and
that run takes each SRAM as the kit's black box.

The kit's extra rules were run on the merged top GDS of run 012, with
the whole deck less its density rules (42 minutes). They find no marker
in the block's own layout, and 4 markers, all of rule
M2.c1 and all inside the kit's SRAM row decoder cell
``RM_IHPSG13_2P_ROWDEC7``. Two SRAMs placed alone give the same 4
markers, so they are the kit's and were not fixed. Release 1.3's
partition and merged top GDS give the same 4 markers and none in the
block's own layout.

The density rules (M1.j to M5.j, M1Fil.h to M5Fil.h, AFil.g, TM1.c,
TM2.c) fail over the block, because the block carries no fill. The chip's
fill must cover the block's area and meet them.

9. Hand-off Views
=================

Each release is handed off by a target of its own. The releases are listed
below with the maximum ``core_clk`` at the slow corner and their folders
under build/handoff/.

======= ========== =================== ================== ==========================================
Release core_clk   Target              Top's views        Partition's views
======= ========== =================== ================== ==========================================
1.0     115 MHz    ``handoff``         hist_top/          hist_part/
1.1     115 MHz    ``handoff-eco1``    hist_top_eco1/     hist_part/, activity in hist_top_eco1/
1.2     125 MHz    ``handoff-125``     hist_top_125/      hist_part/ for layout and timing,
                                                          constraints and activity in hist_top_125/
1.3     125 MHz    ``handoff-lp``      hist_top_lp/       hist_part_lp/
1.4     115 MHz    ``handoff-eco2``    hist_top_eco2/     hist_part/, activity in hist_top_eco2/
1.4     125 MHz    ``handoff-lp-eco2`` hist_top_lp_eco2/  hist_part_lp/, activity in
                                                          hist_top_lp_eco2/
======= ========== =================== ================== ==========================================

Releases 1.0 to 1.3 carry the commit fault of section 4, in which a
commit one ring cycle behind a commit cut after byte 0 is accepted and
neither applies. Their host must keep to the workaround given there.
Release 1.4 refuses that commit.

9.1 Releases 1.0 and 1.1
------------------------

The Makefile's ``handoff`` target writes the views of release 1.0 below
for each level into build/handoff/LEVEL/, with ``LEVEL`` standing for
``hist_part`` or ``hist_top``. The ``handoff-eco1`` target writes the top's
views of release 1.1, from the ECO database, into
build/handoff/hist_top_eco1/ under the same names. Release 1.1 keeps the
partition's views of release 1.0, except its workload activity, which
comes from the release's own run and lies beside the top's views.

=================== ===============================================
View                File
=================== ===============================================
layout              ``LEVEL.gds``
placed design       ``LEVEL.def``
netlist             ``LEVEL.v``
abstract            ``LEVEL.lef``
timing              ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
parasitics          ``LEVEL_slow.spef``, ``_fast.spef``
constraints         ``LEVEL_func.sdc``, ``_shift.sdc``
workload activity   ``LEVEL_workload.saif``
=================== ===============================================

The timing views carry no derate, so the chip must apply its own. Their
arcs count from the clock pins and so hold the block's insertion delay,
while the constraints count the port budgets from one register near the
mean clock arrival (Run 013: Hand-off Views of Both Levels, section 1).

The power-virus activity covers the accumulation phase of the bench's
workload run, from 5,169.8 to 130,392.2 ns (14,400 ``core_clk`` cycles).
In it every pixel port takes a hit on every cycle into a random bin, while
the ring and the exposure controller run. The top's file holds every net
and cell pin of the block, the partitions included, and is read with the
scope ``hist_tb/dut``. The partition's file holds ``u_part0`` and is read
with the scope ``hist_tb/dut/u_part0``. Read by OpenROAD at the typical
corner, it gives 29.20 mW for the partition and 125.48 mW for the block
(run 013), against 29.20 and 125.35 mW in the sign-off runs of run 012.

Release 1.1 changes no pin, tap, outline, obstruction or clock insertion
of the top, and its abstract is the same as release 1.0's. Of the port
arcs that the read-back compares, only that of ``ring_out_data[3]``, which
the new cone drives, moves (by 2 ps). The top's own power at the workload
rises by 0.002 mW (run 018).

9.2 Release 1.2
---------------

The ``handoff-125`` target writes the top's views of release 1.2 into
build/handoff/hist_top_125/ under the names of section 9.1: the GDS, DEF,
netlist and LEF, the Liberty views of the slow, typical and fast corners,
the SPEF of the slow and fast corners, the SDC of ``func`` and ``shift``,
and the workload activity. The top is synthesized and laid out again, so
none of them is release 1.1's.

The partition's views of release 1.2 are release 1.0's layout and timing
views (GDS, DEF, netlist, LEF, Liberty and SPEF, in build/handoff/hist_part/)
with the grade's own constraints, activity and power. Its SDC of each mode
(``hist_part_func.sdc``, ``hist_part_shift.sdc``) has ``core_clk`` at
8.0 ns, and its activity (``hist_part_workload.saif``) comes from the same
workload run at 8.0 ns as the top's, so that both levels share one window.
Both lie beside the top's views. The partition's power, and the load that
each partition puts on the top's drop analysis, are read with that
activity.

Release 1.2 keeps the pins, outline and tap positions of release 1.0 and
the port budgets in ns of section 5. Its top has its own grid crossings,
clock tree, scan chains and antenna diodes, so its tap currents, drop,
clock insertion, chain lengths and diode count are those of its own run
(run 022), not those of sections 2, 3.1, 6 and 7.

9.3 Release 1.3
---------------

The ``handoff-lp`` target writes the views of release 1.3 for both levels,
under the names of section 9.1, into build/handoff/hist_part_lp/ and
build/handoff/hist_top_lp/. Both levels are laid out again, so every view
comes from the release's own databases, and both levels' activity comes
from one workload run at 8.0 ns on the two routed netlists. The SDC of each
mode is release 1.2's, since the gated clocks need no constraint of their
own.

Release 1.3 keeps the pins, outline and tap positions of release 1.0, the
partition's pins and SRAM placement, and the port budgets in ns of section
5. Outputs that carry data hold the last transfer's values while their valid
is low (Interface Specification, sections 3 and 6), so a chip that reads
them only with their valid sees no change. The partition's clock tree runs
through the engines' root gates, which puts its registers about 0.2 ns
later than in release 1.2's partition (mean 1.39 ns against 1.19 ns at the
slow corner), and the top's tree is balanced to that latency (run 024).

With the idle engines stopped, the virus window is no longer the heaviest
stretch of the workload. Over the 1,041 cycles of a correction phase the
block draws 112.1 mW and a partition 27.0 mW at the typical corner, against
91.7 and 22.1 mW over the virus window, and the drop at the partition pins
rises from 0.180% to 0.220% on VDD (run 024). A chip that budgets the
block's supply should take the correction phase's figures for its length.

9.4 Release 1.4
---------------

The ``handoff-eco2`` target writes the top's views of release 1.4 at
115 MHz into build/handoff/hist_top_eco2/, and the ``handoff-lp-eco2``
target those at 125 MHz into build/handoff/hist_top_lp_eco2/. They come
from the two ECO databases, on release 1.1's and release 1.3's routed
tops, and hold the same files as the top's views of releases 1.1 and 1.3.
Both are written as release 1.3's are, a corner a session on extraction at
the sign-off's RC, so the 115 MHz views differ in method from release
1.1's, which took the flow's nominal extraction. The partitions are
unchanged, so their views are those of releases 1.1 and 1.3, and each
partition's workload activity lies beside its top's, from the same run.

ECO 2 adds one gate beside the top node and no register. The pins,
outline, taps, scan chains and clock tree of each top are those of the
release it starts from.

10. Release 2.0, Long-Range Derivative
======================================

Release 2.0 holds 1,024 bins a pixel in the kit's 1024x16 and runs at
115 MHz only. The block keeps release 1.4's function, port names, clocks,
modes, ring protocol and register map, with the changes below
(Specification, section 17; Interface Specification, section 12). Its
figures come from the runs of its sign-off (runs 046 to 054).

10.1 Ports and Frames
---------------------

=============================== ================== =========================
Item                            Release 1.4        Release 2.0
=============================== ================== =========================
``pix_bin``                     ``[143:0]``, 9     ``[159:0]``, 10 bits a
                                bits a channel     channel, channel ``c`` in
                                                   bits ``10c+9:10c``
``hist_tuser``                  ``[10:0]``         ``[11:0]``, bin in bits
                                                   ``9:0``, pixel in
                                                   ``11:10``
beats a frame                   2,048              4,096, ``hist_tlast`` on
                                                   bin 1,023 of pixel 3
clearing pass after core reset  512 cycles         1,024 cycles
least frame strobe to next shot 2,700 cycles       5,260 cycles
strobe
background window at reset      bins 448 to 511    bins 960 to 1,023
(``BG_FIRST``, ``BG_LAST``)                        (0x03C0, 0x03FF)
=============================== ================== =========================

The timing generator must leave at least 5,260 core cycles between a
frame strobe and the next shot strobe, because readout ends up to 5,210
cycles after the frame strobe. A first shot strobe sooner than that skips
the next frame. From reset the background window covers the top 64 bins,
until the host writes ``BG_FIRST`` and ``BG_LAST`` and commits them
(Interface Specification, section 12.4).

10.2 Outline and Pins
---------------------

The block is 4,316.16 x 1,916.46 um (8,271,748 um2), with four partitions
of 1,051.68 x 1,746.36 um in a row along the south edge, channels of
29.76 um, a south strip of 41.58 um and a top strip of 128.52 um
(Specification, section 17.6). The supply taps stand on the north edge,
five per rail: VDD at x = 432, 1,295, 2,158, 3,021 and 3,885 um, each VSS
tap 44 um east of its VDD tap, at y = 1,904.46 um on TopMetal2. Signals use
Metal1 to TopMetal1.

The top's pins, generated from its hand-off LEF by ``make records-lr``, are
listed below. Each pixel's ``pix_bin``, ``pix_valid`` and ``pix_ready``
stand on the south edge under the partition that serves it.

.. include:: pin_table_lr.rst

10.3 Hand-off Views
-------------------

The ``handoff-lr`` target writes both levels' views into
build/handoff_lr/hist_part_lr/ and build/handoff_lr/hist_top_lr/ under the
names of section 9.1, with the level's cell name (``hist_part``,
``hist_top``): GDS, DEF, netlist, LEF, Liberty at the slow, typical and
fast corners (one session a corner, at the sign-off's RC), SPEF of the
slow and fast corners, SDC of ``func`` and ``shift``, the workload
activity of both netlists from one run, and the drop results of each rail
in ir/. ``handoff-check-lr`` reads them back: the views against the DEF,
the SDCs by timing both modes, the GDS against the DEF, the activity by
its clocks, the power by two timers and each drop run against the
handed-off DEF.

The workload's accumulation window runs from 9,622.1 to 258,676 ns at
8.695 ns. The block draws 106.61 mW in it, a partition 25.76 mW (run
047). Over the second gap's correction phase (160,480 to 178,438 ns) the
block draws 118.37 mW and a partition 28.53 mW (run 049), so a chip that
budgets the block's supply should take the correction phase's figures for
its length, as for release 1.3. The worst static drop summed over both
levels is 0.260% on VDD and 0.203% on VSS at that power.

10.4 Spare Cells
----------------

Both levels carry spare cells for metal-only changes (Specification,
section 17.7). A group holds, side by side on one row, a tie-low and a
tie-high cell and one each of ``sg13g2_inv_1``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_mux2_1`` and ``sg13g2_dfrbpq_1``. The
partition has 32 groups on an 8 by 4 grid over its logic region, at
x = 50.88 to 969.60 um and y = 1,009.26 to 1,636.74 um; the top has 20
along the middle row of the top strip, at y = 1,852.20 um, every 215.5 um
from x = 115.68 um. Each level lists its groups with the cell positions in
reports/spares.txt of its build folder.

Every spare's instance name starts with ``spare_``, every data input is on
one of the group's tie cells, the flip-flop's reset is tied high and its
clock pin is on a ``core_clk`` leaf, and every output is open. They are on
no scan chain. A metal-only change finds the nearest group by query,
disconnects the inputs it needs from the tie nets, connects them and the
output to the nets to change, and reroutes only the touched nets
(incremental global routing, the touched nets' wires taken off, detailed
routing). No cell moves or is added, so the base layers stay as released.
A spare flip-flop is clocked already; one taken into use must be added
to the scan chains by the change, or listed as unchained.

11. Release 2.1, Node Identification
====================================

Release 2.1 (levels ``hist_top_lr_eco3`` and ``hist_part_lr_eco3``) is
release 2.0 with one change: ``NODE_ID`` reads 0x4C and the node number at
every node, 0x4C00 at the top node and 0x4C01 to 0x4C04 at the partitions'
nodes (Interface Specification, section 13). The change is metal-only:
the chip keeps release 2.0's base layers, and Metal5, TopMetal1 and
TopMetal2 with their vias are release 2.0's too. Ports, pins, pin order,
outline, placement, clock tree, supply taps, timing arcs and every other
register and behaviour are release 2.0's, so section 10 holds for release
2.1 as written.

11.1 Host Rule
--------------

A host reads node 0's ``NODE_ID`` before any write. 0x4C00 means release
2.1: 4,096-beat frames, 10-bit window fields with their reset values and a
least frame gap of 5,260 cycles (section 10 and the Interface
Specification, section 12). 0x4800 means a release from 1.0 to 2.0. Of
these, only release 2.0 has the long-range frame; a host that must tell it
from a 512-bin block still reads a window field's reset value, as before.

The read follows the ring's rules: after a ring reset the first packet
that any node takes is the first whose start byte is sampled at edge
``R + 2`` or later, and an earlier read comes back unchanged with done
clear. After a core reset alone, the tag reads from the first packet on.

11.2 Spare Cells after ECO 3
----------------------------

ECO 3 took the cells below; every other spare cell, tie cell and spare net
of release 2.0 is left, with ``dont_touch`` set again, and each ECO
database's reports/spares.txt lists every spare as taken or left.

========= ========= ===================================== ========================================
Level     Group     Cells taken                           Left
========= ========= ===================================== ========================================
partition spare_26  ``spare_26_mux2_1``                   the group's inverter, nand2, nor2 and
                                                          flip-flop; the other 31 groups whole
                                                          (287 of 288 spare and tie cells)
top       spare_8   ``spare_8_inv``, ``spare_8_nand2``,   the group's nor2 and flip-flop; the
                    ``spare_8_mux2``                      other 19 groups whole (157 of 160)
========= ========= ===================================== ========================================

In the partition the nearest group, ``spare_18``, was tried first: its
mux's output could not be reached under a held clock wire, so the round
took the next group. Section 10.4 gives the groups' places.

11.3 Procedure for a Metal-Only Change
--------------------------------------

Release 2.1's round (flow/eco3) is the procedure for later metal-only
changes, at either level:

1. Query before any edit. Write a netlist from the routed DEF, with the
   DEF's net names, and find the nets that carry the new term's parts by
   their function. Cut and tap only nets whose wiring has no shape above
   Metal4, and stop if no such point serves. A tapped net keeps its
   wiring; only a cut net, whose pins change, is routed again.
2. Take the nearest spare group that holds the gates, found by query, and
   check that each gate is unused: every input on a ``spare_*`` tie net,
   the output open.
3. Clear ``dont_touch`` on exactly the gates and tie nets taken. Release
   2.0 set it on every spare gate, tie cell and ``spare_*`` net, and the
   layout tool refuses to connect or disconnect them otherwise.
4. Take the gates' inputs off their tie nets, connect them and the
   outputs, and move the cut pin. Take the wiring off the cut net and off
   each tie net that lost pins.
5. Route only the change, on Metal1 to Metal4, in a session read from the
   DEF in which every other net is special with its wiring held. Repair
   antennas on the changed nets by rerouting only, since a diode is a
   base-layer cell. Check that each tapped net keeps every shape.
6. Put the change's wiring into the edited DEF, read the database from it,
   set ``dont_touch`` again on every spare left, and write the spare
   report. Extract only then, since extraction drops the router's patches.
7. Compare each level's merged GDS with the released one layer by layer:
   only Metal1 to Metal4 and Via1 to Via3 may change.

A gate that the change takes must keep its inputs' nets within the
library's fanout limit of 8. A spare flip-flop taken into use must also
join the scan chains, which ECO 3 did not need.

12. Releases 1.5 and 2.2, Commit Return across Resets
=====================================================

Release 1.5 (levels ``hist_top_eco4`` and ``hist_top_lp_eco4``) is release
1.4, and release 2.2 (level ``hist_top_lr_eco4``) is release 2.1, each
with the top's commit return changed so that a reset of either domain near
a commit's return drops the commit whole or leaves it whole (Interface
Specification, section 8.4; Specification, section 19). The partitions,
their views and their GDS are those of releases 1.4 and 2.1. Ports, pins,
pin order, outline, clock tree, supply taps and timing arcs are the
released tops'. Release 2.2 is metal-only, with changed wiring on Metal1
to Metal5 and Via1 to Via4, and keeps every cell in place. Release 1.5
adds one mux2 to each top, placed in free sites beside the return stage,
and changes the fill around it.

12.1 Host Rules
---------------

A write to a top register is taken by a commit if its byte 3 is sampled at
``ring_in`` up to edge ``M - 2``, that is for a write whose start byte is
sampled up to ``C + 5``. A host that writes every register before it sends
the commit is not affected.

After a reset of either domain that may have met a commit's return, the
host reads ``RING_FLAGS``. With ``PENDING`` set, the commit applies at the
next frame strobe. With ``PENDING`` clear, no node applied it: after a
ring reset the host writes the staged registers again, which the reset
returned to their reset values, and commits again. After a core reset the
committed configuration is the reset one, and the host commits again once
the core has been out of reset for 16 ring cycles.

12.2 Spare Cells after ECO 4
----------------------------

Release 2.2 took five gates of two groups of the top; release 1.5's tops
have no spare cells. The database's reports/spares.txt lists every spare
of the top as taken or left, with the cells that ECO 3 took.

======= ========= ====================================== ======================================
Release Group     Cells taken                            Left
======= ========= ====================================== ======================================
2.1     spare_8   ``spare_8_inv``, ``spare_8_nand2``,    the group's nor2 and flip-flop
                  ``spare_8_mux2``
2.2     spare_16  ``spare_16_inv``, ``spare_16_nand2``,  the group's flip-flop
                  ``spare_16_nor2``, ``spare_16_mux2``
2.2     spare_17  ``spare_17_nor2``                      the group's inverter, nand2, mux2 and
                                                         flip-flop; the other 17 groups whole
                                                         (152 of 160 cells left)
======= ========= ====================================== ======================================

12.3 Procedure for a Metal-Only Change
--------------------------------------

Release 2.2's round (flow/eco4) follows section 11.3 with two changes.
Where a net that the change must tap reaches Metal5, a router limited to
Metal4 takes part of its kept wiring off, so every net of the change loses
its wiring and is routed again on Metal1 to Metal5, and only TopMetal1,
TopMetal2 and their vias stay as released. A gate whose input must change
but whose input net keeps its wiring is rebuilt from spare gates beside
it, and its loads move to the spare's output. A term that one group cannot
give takes the nearest other group's gate.
