==========================================================
Bangor-HIST Lidar Histogrammer: Specification
==========================================================

1. Design
=========

Bangor-HIST builds, corrects and streams the time-of-flight histograms of a
16-channel SPAD lidar receiver. It is implemented in IHP SG13G2 and runs at
115 MHz at the slow corner (1.08 V, 125 C).

The block has two levels. The partition ``hist_part`` serves four pixels. It
is hardened once and placed four times as ``u_part0`` to ``u_part3``, from
west to east. The top ``hist_top`` holds the four partitions, the stream
merge, the exposure controller, the strobe registers, the reset
synchronizers and the top node of the configuration ring. Channel ``4k + j``
is pixel ``j`` of partition ``k``.

Each pixel owns one two-port SRAM (``RM_IHPSG13_2P_512x16_c2_bm_bist``) of
512 bins with 16-bit counts. The block holds 16 of them.

The ports, registers and transfer rules are given in the Interface
Specification. This document gives the function, the arithmetic, the
clocking and the floorplan.

2. Frame Operation
==================

2.1 Phases
----------

Every partition runs the same phase sequence, driven by its frame sequencer
``frame_seq``. All four partitions see the same strobes in the same cycle and
leave reset in the same cycle, so they are always in the same phase.

The phases are listed below.

========== ================================================================
Phase      Activity
========== ================================================================
CLEAR      512 cycles after a core reset. Every bin of the four SRAMs is
           written with zero. Hits and strobes are discarded and counted.
SYNC       Waits for a frame strobe. Hits and shot strobes are discarded
           and counted. A frame strobe starts ACCUM in the next cycle.
ACCUM      Hits are counted into the histograms. Shot strobes are counted.
           A frame strobe closes the frame.
DRAIN      Six cycles in which hits already accepted reach their SRAM.
CORRECT    The two correction engines walk the four histograms, each one
           bin per cycle, and write each corrected rate in place.
READOUT    Corrected bins are streamed and cleared. It overlaps CORRECT:
           pixel ``j`` is read out once its last corrected bin is written.
========== ================================================================

After READOUT ends (the last bin of pixel 3 is cleared) the partition
returns to ACCUM. If a shot strobe arrived after the cycle of the closing
frame strobe, up to and including the cycle in which that last bin is
cleared, the next frame has lost shots, so the partition goes to SYNC
instead and starts accumulating at the next frame strobe. The
frame in between is neither corrected nor streamed, and the status counter
``FRAMES_SKIPPED`` counts it.

The timing generator must therefore leave at least 2,700 cycles between a
frame strobe and the next shot strobe when ``hist_tready`` is held high.
The derivation is in section 2.6.

2.2 Shot Window
---------------

Each pixel has a shot count ``shots`` and an enabled SPAD count ``spads``,
its frame parameters, which the exposure controller sets. In ACCUM the
partition counts the shot strobes of the frame. Let ``S(t)`` be the number
of shot strobes at the port in ACCUM cycles up to and including cycle
``t``. A hit offered to pixel ``j`` at the port in cycle ``t`` enters the
histogram only if ``1 <= S(t) <= shots_j``. The window therefore closes at
the first shot strobe after the pixel's shot count is reached, and hits are
discarded from that strobe on. Discarded hits are counted in
``HITS_DISCARDED``.

The shots that enter the denominator are ``min(S_frame, shots_j)``, where
``S_frame`` is the number of shot strobes in the frame, including one in
the cycle of the closing frame strobe.

2.3 Hits at Phase Boundaries
----------------------------

``pix_ready`` is low only while the core is in reset, so a hit is never held
over a phase boundary. A hit offered at the port in the cycle of the
closing frame strobe, or earlier, belongs to that frame. Hits in any other
phase are accepted by the handshake, discarded and counted in
``HITS_DISCARDED``. Hits that enter the histogram are written to their SRAM
four cycles after the port cycle, inside the six cycles of DRAIN.

2.4 Strobes Outside Accumulation
--------------------------------

Strobes outside ACCUM are ignored and counted in ``STROBES_IGNORED``.
A frame strobe in SYNC is not ignored: it starts ACCUM. A shot strobe
in the cycle of a frame strobe in ACCUM is counted in the closing frame.
A shot strobe in the cycle of a frame strobe in SYNC is ignored and
counted.

2.5 Frame Parameters
--------------------

Each pixel's frame parameters have a pending copy and an active copy,
both reset to the values of attenuation code 0 in the top's reset tables
(1,000 shots and 64 SPADs). An
update on the ``fp_*`` bus writes the pending copy. At every frame strobe,
in any phase, the active copy takes the pending copy for all four pixels.
The exposure port ``exp_*`` follows the same rule, so the front ends and
the partitions change their parameters at the same strobe: an update that
is on ``exp_*`` in cycle ``t`` applies from the first frame strobe at the
port in a cycle after ``t``. The correction of a frame uses the active
copy of that frame, held from its closing strobe until CORRECT ends.

2.6 Frame Timing
----------------

The cycle counts below are counted from the frame strobe at the top's port.

============================================= ==========
Event                                         Cycle
============================================= ==========
frame strobe at ``frame_strobe``              0
strobe reaches the partition's sequencer      2
DRAIN ends                                    8
first bin read for correction                 9
last corrected write, two engines             at most 1,060
last bin of pixel 3 cleared, no stall         at most 2,650
============================================= ==========

Each engine takes two pixels, so the correction takes 1,024 cycles, one
per bin, and its pipeline adds at most 36 cycles. Readout streams the
pixels in order at one bin per cycle, so it ends about 2,048 cycles after
the first pixel is corrected when ``hist_tready`` stays high. The
2,700-cycle gap that section 2.1 asks of the timing generator leaves 50
cycles of margin.

3. Histogram Lane
=================

Each pixel has a lane ``hist_lane`` with a five-stage read-modify-write
pipe.

======= ===============================================================
Stage   Action
======= ===============================================================
1       The port's hit is registered (``pix_valid``, ``pix_bin``).
2       The shot window is applied and the read address is driven on
        port A.
3       SRAM read. The read data is registered at the SRAM's pins.
4       The count is incremented with saturation at 65,535 into the
        result register, taking forwarded data where needed.
5       The result is written on port B.
======= ===============================================================

A read issued within three cycles of an earlier hit to the same bin returns
stale data, and at distance three the read meets that hit's write on the
other port, where the SRAM gives no defined result. Stage 4 therefore
compares its bin with the bins of the hits that entered stage 4 one, two
and three cycles earlier and takes the newest matching result. The history
shifts every cycle with a valid bit, so empty cycles flush it and nothing is
forwarded across a frame boundary. A hit that finds its bin at 65,535 leaves
it there and is counted in ``HITS_SATURATED``.

4. Correction
=============

4.1 Walk and Denominator
------------------------

Each correction engine ``coates_engine`` walks its two pixels in order
(engine 0 takes pixels 0 and 1, engine 1 takes pixels 2 and 3) and each
pixel's bins in order 0 to 511. Both engines run at the same time. For pixel ``j`` the running
denominator starts at

``D_0 = min(S_frame, shots_j) * spads_j``

which fits 23 bits. After bin ``i`` is used, ``D_{i+1} = max(0, D_i - n_i)``,
where ``n_i`` is the count read from bin ``i``. The engine writes the rate
``r_i`` back into bin ``i``.

4.2 Rate Arithmetic
-------------------

The rate is the Coates estimate ``-ln(1 - n/D)``, written as an unsigned
16-bit fixed-point number with 15 fraction bits (UQ1.15, so 32,768 stands
for 1.0). It is computed exactly as follows, with integers throughout.

1. If ``n = 0``, then ``r = 0``.
2. Else, if ``n >= D`` (which includes ``D = 0``), then ``r = 65535``.
3. Else ``q = floor(n * 65536 / D)``, which lies in 0 to 65,535.
4. ``x = 65536 - q`` (1 to 65,536). Let ``s`` be the shift that sets bit 16
   of ``m = x << s`` (``s`` is 0 to 16).
5. ``i = m[15:9]`` and ``f = m[8:0]``.
6. ``L = T[i] + (((T[i+1] - T[i]) * f) >> 9)``, where the table is
   ``T[k] = floor(ln(1 + k/128) * 2^18 + 0.5)`` for ``k`` = 0 to 128.
   ``T[0] = 0`` and ``T[128] = 181704``.
7. ``y = s * 181704 - L``, in units of 2^-18.
8. ``r = min(65535, (y + 4) >> 3)``.

The result saturates at 65,535 from a rate of 2.0 upward, that is from
``p = n/D`` of about 0.865. Because ``q`` is rounded down, the result is
never above the exact estimate by more than 1 LSB. It lies at most 2 LSB
below it for ``p`` up to 0.6 and at most 4.2 LSB below it up to
saturation. The divider is a pipelined restoring divider and the logarithm
a normalized table with linear interpolation, both pipelined for the core
clock with no multicycle paths.

4.3 Background Report
---------------------

While it walks pixel ``j``, the engine sums the rates of the bins from
``BG_FIRST`` to ``BG_LAST`` inclusive of the partition's configuration. The
sum saturates at 65,535. An empty window (``BG_FIRST > BG_LAST``) gives 0.
After the pixel's last bin the engine reports the sum on ``bg_*`` once.
When both engines finish a pixel in the same cycle, the lower pixel is
reported first and the other one cycle later.
The window in force is the one committed at the closing frame strobe,
including a commit applied at that strobe.

5. Readout and Stream
=====================

The readout unit reads the corrected bins of pixel 0 to 3, each in bin
order, sends them on the partition stream ``rd_*``, and writes zero into
each bin after it has been read. The top's merge joins the four partition
streams into beats of the 64-bit stream ``hist_t*``. A beat carries bin
``b`` of pixel ``j`` from all four partitions, so a frame is 2,048 beats.
The merge raises ``hist_tvalid`` only when all four partitions have data,
and a low ``hist_tready`` stalls all four.

6. Exposure Control
===================

The exposure controller ``exposure_ctrl`` keeps for each channel ``c`` a
filtered background ``F_c`` (16 bits, reset to 0) and an attenuation code
``A_c`` (4 bits, reset to 0). On each background report ``R`` for channel
``c`` it computes, in this order:

1. ``F_c = F_c + floor((R - F_c) / 4)``, with the difference signed.
2. If ``F_c > BG_HIGH`` and ``A_c < 15``, then ``A_c = A_c + 1``. Else if
   ``F_c < BG_LOW`` and ``A_c > 0``, then ``A_c = A_c - 1``.
3. It sends the channel's update: ``exp_*`` carries ``c``, ``SHOTS[A_c]``
   and ``A_c``, and the partition's ``fp_*`` carries ``j``, ``SHOTS[A_c]``
   and ``SPADS[A_c]``.

An update is sent for every report, changed or not. The two thresholds
form the hysteresis band. ``SHOTS`` and ``SPADS`` are tables of 16
entries in the top's registers, indexed by the attenuation code.

The thresholds are compared one cycle before the tables are read. At a
frame strobe that applies a commit, the update on ``exp_*`` in cycle 4,
counted from that strobe at ``frame_strobe``, therefore takes its code
from the old ``BG_HIGH`` and ``BG_LOW`` and its entries from the new
``SHOTS`` and ``SPADS``.

After every core reset the controller sends one update for each channel,
in channel order 0 to 15, with ``A_c = 0`` and the committed tables'
defaults. These sixteen updates leave ``exp_*`` before the partitions'
CLEAR phase ends, so the first frame after a reset starts at a frame
strobe after the last of them, and the front ends and partitions agree
from that frame on.

7. Configuration Ring
=====================

Configuration and status travel on a byte-wide ring on ``ring_clk``. A
packet is four bytes. It enters at ``ring_in_*``, passes the top node,
partitions 0 to 3, and the top's return stage, and leaves at
``ring_out_*``. The packet format, the commands and the register map are in
the Interface Specification.

Each node frames packets by the start flag and takes a byte only if it
directly follows the previous byte of its packet. A gap or a new start byte
therefore cuts a packet. The bytes before the cut travel on as a short
packet and the rest are dropped. A commit acts on byte 0 and a write on
byte 3, so a cut commit still takes full effect and a cut write has none.
A cycle that carries no packet byte passes the ring unchanged with valid
low. The Interface Specification, sections 8.2 and 8.6, gives the outcome
of each case.

From release 1.1 the top's return stage also records every cut in the
sticky flag ``CUT`` of ``RING_FLAGS``, beside ``REFUSED`` and
``CANCELLED``, so the host need not count the bytes at ``ring_out``. Like
them it is cleared through ``FLAG_CLEAR`` and by the ring reset, and the
core reset leaves it. A packet that no node took after a ring reset sets
nothing. The flag changes no packet, and the partition is unchanged.

Configuration written over the ring is first staged in the ring domain. A
commit is a broadcast packet. The top node alone decides whether to accept
it. An accepted commit makes every node copy its staged registers into a
holding copy as the packet passes. When the packet returns to the top
without having been cancelled, the top raises one commit request. The top
synchronizes it once into the core domain and drives ``cfg_apply`` with the
next frame strobe that it sends to the partitions, so every node copies its
holding registers into its committed registers in the same core cycle. The
top then acknowledges the request back into the ring domain, which ends
the pending state. The holding copies stay unchanged until then. The staged
registers stay writable meanwhile, and a commit while one is pending is
refused and flagged. A commit directly behind an accepted one, which only a
commit cut after byte 0 allows, is refused from release 1.4 (section 16).

The holding copies and the commit request are reset by the core reset,
which enters the ring domain through a synchronizer of its own in each
node. The ring reset does not touch them. A core reset that is asserted
while an accepted commit packet is on the ring cancels the commit at every
node: a node whose holding copy is in reset clears the packet's accept flag,
and the top discards a returning commit if it saw a core reset since it
accepted it. A commit is refused while the core is in reset, so a commit
either changes every node or none.

Status travels from the core domain to the ring domain by a request and
acknowledge handshake that runs continuously, so a status read returns a
value at most 16 ring cycles old.

8. Clocks, Resets and Modes
===========================

8.1 Clocks
----------

The block has two clocks.

============ ================ ====================== ===============================
Clock        Port             Period                 Contents
============ ================ ====================== ===============================
``core_clk`` south-west       8.695 ns (115 MHz)     datapaths, SRAMs, sequencers,
             corner                                  merge, exposure controller
``ring_clk`` north edge, west 50 ns (20 MHz),        ring nodes, staged and holding
                              asynchronous           registers, status copies
============ ================ ====================== ===============================

Every crossing between them goes through a two-stage synchronizer
(``sync_bit``) or is qualified by one. The crossings are listed in the
Integration Notes.

8.2 Resets
----------

Both resets are active low. Each is asserted asynchronously, released
through a two-stage reset synchronizer in its own domain at the top, and
sent to the partitions as a timed signal, so all partitions leave reset in
the same cycle. ``test_mode`` makes both synchronizers transparent.

8.3 Modes
---------

Two modes are signed off. In ``func`` both ``scan_en`` and ``test_mode`` are
held at 0. In ``shift`` both are 1 and both clocks run at 50 ns.

8.4 Timing Budgets
------------------

The port budgets below are counted from the mean clock arrival at the port
registers. The uncertainty is 0.26 ns for setup and 50 ps for hold, with
5% on-chip variation early and late.

=================================== ========= ============
Ports                               Direction Budget
=================================== ========= ============
``pix_valid``, ``pix_bin``          in        3.5 ns
``pix_ready``                       out       3.5 ns
``shot_strobe``, ``frame_strobe``   in        4.6 ns
``hist_tready``                     in        4.3 ns
``hist_t*`` (others)                out       4.3 ns
``exp_*``                           out       3.9 ns
``ring_in_*``, ``ring_out_*``       in, out   20 ns
=================================== ========= ============

Inside the block the partition boundary is registered on both sides: every
partition port has a register in the partition, and every path between a
partition and the top strip has a register in the top next to that
partition. The only exceptions are the static ``node_id`` inputs, tied in
the top, and the test ports.

9. Units
========

The partition holds the units below.

================= ====== =====================================================
Unit              Count  Function
================= ====== =====================================================
``hist_lane``     4      input register, read-modify-write pipe, forwarding,
                         SRAM port multiplexers
``hist_sram``     4      wrapper of the SRAM; port A reads, port B writes
``frame_seq``     1      phases, drain count, shot counters, frame parameters
``coates_engine`` 2      running denominator, divider, logarithm, write-back,
                         background sum
``readout``       1      read, clear behind, partition stream
``ring_node``     1      ring slice, staged, holding and committed registers,
                         status handshake
``clock_gate``    some   wrapper of ``sg13g2_slgcp_1``, test enable on
                         ``scan_en``
``sync_bit``      some   two-stage synchronizer
================= ====== =====================================================

The top holds ``stream_merge``, ``exposure_ctrl``, a ``ring_node``,
``strobe_regs``, one ``reset_sync`` per domain and the four partitions.

The SRAM's clock-to-output delay at the slow corner is about 6.4 ns, which
leaves under 2 ns of the period after the read data appears. Read data is
therefore captured in a register at the SRAM pins and used only in the next
cycle. ``A_DLY`` and ``B_DLY`` are tied to 1, the bit masks to all ones and
the BIST inputs inactive.

The number of correction engines is the parameter ``ENGINES`` of
``hist_part``, whose default is 2 and is never overridden. The first
synthesis gave 9,957 cells with one engine and 15,351 with two, so two
engines bring the partition nearer its planned 16,000 cells. The run record
of the trial netlist gives the figures.

10. Floorplan
=============

10.1 Partition
--------------

The four SRAMs (402.61 um wide, 219.77 um tall, pins on one long edge,
Metal1 to Metal4 blocked) stand in two rows of two near the south edge of
the partition, flush with its west and east edges. The lower row is
mirrored so that its pins face north, and the upper row faces south, so
both rows face a common lane channel that holds the four lanes. A gap of
about 75 um between the two SRAMs of each row carries the south ports into
the lane channel and the engine's interface northward. The correction
engine, readout, sequencer and ring node fill the logic region north of
the SRAMs, with the ring node and the readout at the north edge.

The partition's pins are placed as follows.

========= =============================================================
Edge      Pins
========= =============================================================
south     ``core_clk`` at the centre, ``core_rst_n``, ``pix_*``,
          ``shot_strobe``, ``frame_strobe``, ``scan_in[7:0]``,
          ``scan_out[7:0]``, ``scan_en``, ``test_mode``, ``node_id``,
          all within the lower gap
north     ring ports, ``ring_clk``, ``ring_rst_n``, ``scan_in[8]``,
          ``scan_out[8]``, ``rd_*``, ``bg_*``, ``fp_*``, ``cfg_apply``
========= =============================================================

Signals route on Metal1 to Metal5. The power grid uses Metal5 and
TopMetal1, and the TopMetal1 straps are the partition's supply pins.

10.2 Block
----------

The four partitions stand in a row along the south edge with channels of
29.76 um between them. The top's logic lies in a strip along the north
edge, and a south strip of 41.58 um holds the port buffers, the strobe
registers, scan stitching and the clock trunk.

10.3 Outline at RTL Freeze
--------------------------

The outline was derived at RTL freeze from the placed partition. The
partition's width is set by its SRAM row, and its height gives 52% of the
placed area, as the layout tool reports it (standard cells and SRAMs over
the core).

====================================== ================ ================
Quantity                               Derivation       Value
====================================== ================ ================
SRAM row                               2 x 402.61 + 75  880.22 um
partition core width                   1,834 sites      880.32 um
placed area, cells and SRAMs           run 004          667,701 um2
partition core area at 52%             667,701 / 0.52   1,284,040 um2
partition core height                  386 rows         1,459.08 um
partition die                          core + margins   882.24 x 1,466.64 um
block width                            see below        3,638.40 um
block height                           see below        1,636.74 um
block area                                              5.955 mm2
aspect ratio                                            2.22
====================================== ================ ================

The block's width is four partitions, three channels of 29.76 um and a
margin of 10.08 um at each side. The channel is the widest up to 30 um for
which a partition and a channel span a whole number of 36.48 um strap
steps, so the straps of all four partitions lie on one grid. The height is
the south strip (41.58 um), the partition and the top strip (128.52 um),
which holds the top's own cells at about half its area.

11. Clock Tree
==============

``core_clk`` enters at the south-west corner. The top's trunk is a balanced
binary tree in the south strip, from the corner to its centre, then to the
midpoints of the partition pairs, then to each partition's ``core_clk`` pin
at the centre of its south edge. One branch runs north through the channel
between partitions 1 and 2 to the top strip. The partition trees start at
their pins and reach the lane channel through the lower gap and the logic
region through the upper gap. ``ring_clk`` enters on the north edge and
feeds the top strip and the ring nodes at the partitions' north edges.

The insertion delay from the block pin is at most 5.1 ns. Skew is at most
0.6 ns within a partition and 0.8 ns across the block.

12. Power Grid and IR Drop
==========================

Supply enters at five TopMetal2 taps per rail on the north edge, on one
TopMetal2 bus per rail along that edge, VDD outermost. Each VSS tap is the
end of a stub from the VSS bus through a gap in the VDD bus, 44 um east of
its VDD tap, so that all ten taps lie at the edge where the chip's core
ring joins them. The pieces of the VDD bus are joined through the
TopMetal1 straps under them. Vertical TopMetal2 straps run from
the buses to the south edge. The outer rail's straps pass under the inner
rail's bus on short TopMetal1 jumpers in the top strip. The partitions have
Metal1 followpins, horizontal Metal5 straps and vertical TopMetal1 straps,
and each top TopMetal2 strap over a partition lies on a partition TopMetal1
strap of the same net.

The drop limit is 2% per rail at 1.25 times the power-virus power, counted
from the taps, and 1.5% at any clock-tree cell. Static drop is linear in
current, so the limits at the simulated virus power are 1.6% and 1.2%. The
levels share them as follows.

================================================ ============ ===========
Share                                            At 1.25 x    At virus
================================================ ============ ===========
partition, from its pins, every instance         0.75%        0.6%
top, from the taps to its own cells              1.0%         0.8%
top, from the taps to every partition supply pin 0.75%        0.6%
sum at any instance                              2.0%         1.6%
sum at any clock-tree cell                       1.5%         1.2%
================================================ ============ ===========

The partition's clock-tree cells lie throughout it, so its whole share is
held to the clock-tree figure.

13. Test
========

Full scan covers every flip-flop. Each level has eight ``core_clk`` chains
and one ``ring_clk`` chain (chain 8). At the top, chain ``i`` below 8 runs
through the top's segment and then partitions 0 to 3, so the block has nine
chains. No chain ends on a synchronizer's first stage, and a chain that
leaves a partition ends in a lockup latch. Every clock gate has ``scan_en``
on its test enable. The scan ports stand in the RTL with the outputs tied
low and are stitched after the first global placement.

14. 125 MHz Grade
=================

14.1 Design
-----------

Release 1.2 is a speed grade of release 1.1. Its function is release 1.1's,
cycle for cycle at the ports, and ``core_clk`` runs at 8.0 ns (125 MHz) at
the slow corner. Every cycle count of this specification and of the
Interface Specification holds unchanged, and only durations in time shrink
with the period. The 2,700-cycle gap of section 2.1, for example, is
21.6 us at 125 MHz against 23.5 us at 115 MHz.

The grade is signed off as ``hist_part_125`` and ``hist_top_125``. The
partition is release 1.0's layout, reused with its layout and timing
views. Its constraints per mode, workload activity, power and drop are the
grade's own, from its run at 8.0 ns. The top is synthesized again from
release 1.1's sources and laid out again on the released outline, with the
released partition placement, pins and taps.

14.2 Clocks
-----------

The clocks of the grade are listed below.

============ ======================== ========================
Clock        Release 1.2              Releases 1.0 and 1.1
============ ======================== ========================
``core_clk`` 8.0 ns (125 MHz)         8.695 ns (115 MHz)
``ring_clk`` 50 ns (20 MHz)           50 ns (20 MHz)
scan shift   50 ns on both clocks     50 ns on both clocks
============ ======================== ========================

14.3 Figures Kept from Release 1.1
----------------------------------

The grade keeps the uncertainty (0.26 ns for setup, 50 ps for hold), the
5% derates, the port budgets of section 8.4, the insertion-delay and skew
limits of section 11, the channels and the outline of section 10 with the
die-area goal locked at RTL freeze, the IR shares of section 12, and the
throughput goals of 16 hits per cycle and at most 1,088 correction cycles.

The port budgets stay in ns because they are the delays of the front ends,
the timing generator and the peak detector outside the block, and these do
not shrink with the block's clock. The 0.695 ns taken from the period
therefore comes out of the block's side of each port. Only the budgets
that are a fraction of the period, at the core test inputs and the
partition ports, shrink with it.

Neither TopMetal2 supply bus of the grade's top is cut. Each VSS tap
crosses the VDD bus on TopMetal1 jumpers with TopVia2 arrays, and each
crossing is at most 20 mOhm. The jumpers, pads and landings are strips of
at most 28 um, so that no top metal wider than 30 um needs a slit. The
levels share the drop as in section 12.

Every stage of the top's flow times at the sign-off's parasitics
(capacitance 1.12 times nominal at the slow corner and 0.88 times at the
fast, resistance unscaled, via resistances from the technology LEF).
Repair works to the SDC's uncertainty plus a flow margin of 0.05 ns.

14.4 Budgets Inside the Block
-----------------------------

Each budget outside is the external delay of the grade's constraints,
counted from the mean clock arrival at the port registers as in section
8.4. What is left inside is the period less that delay and the setup
uncertainty, counted from the same mean. Where a top port leads straight
into a partition, the partition takes its own budget behind its pin and the
top keeps the rest for the wire between the two pins. For a partition
port, the Top column is what the top keeps on its own side of the
boundary. The figures of ``func`` are listed below in ns.

========= ========================== ==== ======== ======= =========== ====== ========= =====
Level     Ports                      Dir  Clock    Outside Uncertainty Inside Partition Top
========= ========================== ==== ======== ======= =========== ====== ========= =====
top       ``pix_valid``, ``pix_bin`` in   core_clk 3.5     0.26        4.24   3.74      0.50
top       ``pix_ready``              out  core_clk 3.5     0.26        4.24   3.74      0.50
top       ``shot_strobe``,           in   core_clk 4.6     0.26        3.14   \-        3.14
          ``frame_strobe``
top       ``hist_tready``            in   core_clk 4.3     0.26        3.44   \-        3.44
top       ``hist_t*`` (others)       out  core_clk 4.3     0.26        3.44   \-        3.44
top       ``exp_*``                  out  core_clk 3.9     0.26        3.84   \-        3.84
top       ``scan_in[7:0]``           in   core_clk 4.0     0.26        3.74   \-        3.74
top       ``scan_out[7:0]``          out  core_clk 0.5     0.26        7.24   5.74      1.50
top       ``ring_in_*``              in   ring_clk 20.0    0.26        29.74  \-        29.74
top       ``ring_out_*``             out  ring_clk 20.0    0.26        29.74  \-        29.74
top       ``scan_in[8]``             in   ring_clk 25.0    0.26        24.74  \-        24.74
top       ``scan_out[8]``            out  ring_clk 12.5    0.26        37.24  37.24     0
partition ``core_clk`` ports other   both core_clk 4.0     0.26        3.74   3.74      4.0
          than the scan outputs
partition ``scan_out[7:0]``          out  core_clk 2.0     0.26        5.74   5.74      2.0
partition ``ring_clk`` ports other   both ring_clk 25.0    0.26        24.74  24.74     25.0
          than ``scan_out[8]``
partition ``scan_out[8]``            out  ring_clk 12.5    0.26        37.24  37.24     12.5
========= ========================== ==== ======== ======= =========== ====== ========= =====

Against release 1.1, the inside figure of every ``core_clk`` port of the
top is 0.695 ns smaller. The exception is ``scan_in[7:0]``, whose budget
outside is half the period, so it loses 0.35 ns, as does each side of a
partition port. Of the top's own paths from a port, the strobes are the
tightest, with 3.14 ns from the south-edge pins to the strobe registers in
the south strip. The pixel ports keep 0.50 ns in the top for the wire
across the south strip to the partition's pins.

A scan output leaves its lockup latch half a period after the edge, so the
first 4.0 ns of its core figure, or 25 ns on ``ring_clk``, pass before the
data moves. As in release 1.1, the partition and the block give
``scan_out[8]`` the same quarter period outside, so the top's share of
that path is nil on paper and only the top's own timing covers it.

``scan_en`` and ``test_mode`` are held constant in both modes, so no path
from them is timed. The resets carry no budget outside. The assertion of
each is bounded to one period of its domain from the port to every
register, which is 8.0 ns for ``core_rst_n``, and every crossing between
the two clocks is bounded to one core period, also 8.0 ns. In ``shift``
both clocks run at 50 ns, as in release 1.1, so its budgets are unchanged.

15. Low-Power Release
=====================

15.1 Design
-----------

Release 1.3 is release 1.2 with the clocks of idle registers stopped. Its
function is release 1.2's, cycle for cycle at the ports, at 8.0 ns, and
every figure of section 14 holds. Only the data outputs of section 15.4
change, and only in cycles in which their valid is low. The release is
signed off as ``hist_part_lp`` and ``hist_top_lp``. The partition is laid
out again on the released floorplan, and the top again on the released
outline, partition placement, pins and taps, with the grid of section 14.3.

A register group that is clocked while its data holds, or while what it
loads is never used, loads only in the cycles in which it takes data that
will be used. Where a whole unit idles for long stretches, one clock gate at
the unit's clock root stops the rest of it. Every gate is an
``sg13g2_slgcp_1`` with ``scan_en`` on its test enable, so scan shift clocks
every register. The ring domain and the SRAM clocks keep their clocking.

15.2 Root Gates
---------------

The units below idle for long stretches and have a gate at their clock
root. Each gate is placed at the root of the subtree that it drives, one
tree level or so below the partition pin or the top's trunk, and the tree
below it is built through it.

=================== ================ ============================================ ===============================
Unit                Gated clock      Enable register ``clock_open`` loads         Registers outside the gate
=================== ================ ============================================ ===============================
each engine         ``engine_clk``   start, ``issue_valid`` or any stage valid    ``issue_*``, ``busy``,
                                                                                  ``background_first``,
                                                                                  ``background_last``,
                                                                                  ``count``, ``used_*``
exposure controller ``exposure_clk`` any ``bg_valid``, a pending report or        report and second entries
                                     second, any stage valid, ``init_active``,
                                     ``exp_valid`` or any ``fp_valid``
merge               ``merge_clk``    any ``rd_valid``, any input slice valid,     the four input slices
                                     ``hist_tvalid`` or the port slice's skid
=================== ================ ============================================ ===============================

Three rules hold for every root gate.

1. A register that captures from another unit or level is never behind
   it. The engine's issue registers take the sequencer's start, its
   ``count`` the lanes' read data and its ``used_*`` the sequencer's frame
   parameters. The controller's report entries take the partitions'
   reports, and the merge's input slices their beats. Each has a load
   enable on the arriving valid instead.
2. The enable is a register (``clock_open``) that rises in the cycle after
   the arriving event, which is one cycle ahead of the first edge that the
   gated registers need, and falls only in the cycle after the unit's own
   state shows it empty: every stage valid low, no report pending, no beat
   held for ``hist_tready``. It never follows a phase of the sequencer.
3. ``clock_open`` is set by the reset of its domain, so the gate is open
   through each reset, and it stays open until the unit's reset-time work is
   out. For the exposure controller that is the 16 reset updates on
   ``exp_*`` while ``init_active`` is high, and the frame parameter writes
   that follow them.

The enable reaches the gate's latch from a register on the ungated clock,
so its setup is timed against the gate's own clock arrival, early by about
one tree level, with no exception.

15.3 Gated Register Groups
--------------------------

The groups below load only with their enable. Synthesis turns each enable
into a gate in front of the group. The top's report entries and stream
slice data have gates of their own in the RTL, because synthesis keeps a
multiplexer on an enable that starts at a partition's port.

============ =========================================== =====================================
Unit         Registers                                   Enable
============ =========================================== =====================================
lane         ``hit_bin_2``                               a hit read in an accumulation
lane         ``hit_bin_3``                               a hit inside the shot window
lane         ``read_data``                               an SRAM read at the edge before
lane         ``result_*``, ``older_*``, ``oldest_*``      the entry's valid
engine       ``count``                                   ``wait_valid[1]``
engine       ``used_shots``, ``used_spads``              ``issue_valid``
readout      ``flight_pixel``, ``flight_bin``            the read issue and flight valid
partition    ``held_pixel``, ``held_rate``               both engines reporting together
partition    ``bg_pixel``, ``bg_rate``                   the next ``bg_valid``
exposure     report entry of each partition              a report into the empty or freed head
exposure     second entry of each partition              a report behind a busy head
merge        ``out_data`` of every slice                 a beat leaving the slice
merge        ``skid_data`` of every slice                a beat arriving at an empty skid
============ =========================================== =====================================

15.4 Data Held at the Ports
---------------------------

The data registers at each level's ports load only with their valid and
hold between transfers, so they stop toggling into the next level. The
ports are ``bg_pixel`` and ``bg_rate`` of each partition, and
``hist_tdata``, ``hist_tuser`` and ``hist_tlast`` of the top. ``rd_*`` and
``exp_*`` already held between transfers. With its valid low a data output
keeps the value of the last transfer, or an undefined value before the
first one after reset.

15.5 Power
----------

The power-virus window of 14,400 cycles holds three accumulation phases and
two gaps. The engines' stages are busy in 14.2% of its cycles, the lanes'
stages 3 and 4 in 62.5%, the partitions' streams in 28.4% and the exposure
controller in under 0.2%. A gated register keeps its clock power only in
the cycles in which its gate is open, which gives the estimate below from
release 1.2's power at 8.0 ns.

============================================== =========== ==========
Item                                           Release 1.2 Estimate
============================================== =========== ==========
partition, engines' flip-flops                 7.40 mW     1.1 mW
partition, tree behind the engines' gates      3.1 mW      1.8 mW
partition, lanes' stages 2 to 4                3.12 mW     2.0 mW
partition, other cells and SRAMs               18.1 mW     18.0 mW
partition, total (goal 25.0 mW)                31.72 mW    22.9 mW
top, own flip-flops (goal 2.5 mW)              5.83 mW     1.1 mW
top, own cells                                 9.32 mW     3.6 mW
block (goal 104.0 mW)                          136.2 mW    95 mW
============================================== =========== ==========

16. ECO 2 (Release 1.4)
=======================

16.1 Function
-------------

In releases 1.0 to 1.3 the top accepts a commit whose start byte is
sampled one ``ring_clk`` edge behind an accepted commit. That distance
arises only behind a commit cut after byte 0, whose cut is the second
commit's start byte. The top node decides on the second commit's byte 0
one edge after the first, while ``commit_accepted`` is set and
``in_flight`` is not yet, and ``commit_allow`` in ``ring_return`` leaves
``commit_accepted`` out. Both commits return with done set, the return
stage loads its holding copy twice and ``commit_request`` toggles twice, so
neither commit applies and ``REFUSED`` stays clear. From two edges on,
every release refuses the second commit.

In release 1.4 ``commit_allow`` is also low while ``commit_accepted`` is
set, so the top refuses a commit at every distance of the Interface
Specification, section 8.4. The second commit returns with done clear and
sets ``REFUSED`` as any refused commit does, and the first commit loads its
holding copy once and applies at the next frame strobe.
``commit_accepted`` is a ``ring_clk`` register in the top node, so the new
term adds no loop and lies on a path of one ring period (50 ns).

16.2 Levels
-----------

Release 1.4 is ECO 2 on the routed tops of the two current grades, as
listed below. Releases 1.0 and 1.2 are superseded by releases 1.1 and 1.3
at their grades and get no ECO.

==================== ======== ================================ ====================
Level                core_clk Start database                   Partition
==================== ======== ================================ ====================
``hist_top_eco2``    115 MHz  release 1.1 (``hist_top_eco1``)  ``hist_part``
``hist_top_lp_eco2`` 125 MHz  release 1.3 (``hist_top_lp``)    ``hist_part_lp``
==================== ======== ================================ ====================

The RTL change is one patch of its own. It is applied after release 1.1's
patches for ``hist_top_eco2`` and after release 1.3's for
``hist_top_lp_eco2``, and it lies outside the patch list of releases 1.1 to
1.3, so their sources stay as released.

16.3 Figures Kept
-----------------

Ring latency, done bits, packet lengths, flags and every other outcome at
the ports stay as released, apart from the refusal of section 16.1. The
partitions ``hist_part`` and ``hist_part_lp`` are unchanged and are the
partitions of release 1.4. No register is added or removed, so the scan
chains, their lengths and the clock tree stay as released. Each level keeps
the clocks, budgets and grid of the release it starts from.

16.4 Layout
-----------

``commit_allow`` is produced in ``u_return`` at the east end of the top
strip and read in the top node ``u_node``, whose logic lies at the west
end, where it feeds the next state of ``u_node.commit_accepted`` and the
done bit of ``u_node.out_data``. ECO 2 is therefore one inserted gate, not
a copy of the changed cones, which would pull in the node's read
multiplexer and more than 50 start nets across about 3.5 mm. A gate of
``commit_allow`` AND NOT ``commit_accepted`` (``sg13g2_nor2b_1``) is
inserted on the net that carries the term, found by its function, and the
equivalence check proves the result against the patched RTL.

The term crosses the strip through a pair of inverters, and the gate goes
at whichever end of that chain lies nearer ``u_node.commit_accepted``, so
that no long wire is added to that register's output or to the chain. The
placer put the register beside ``u_return`` in release 1.1 and beside the
node's logic in release 1.3, so the gate sits at the term's source in
``hist_top_eco2`` and at its load in ``hist_top_lp_eco2``.

The top has no spare cells, so the gate is a new cell on the base layers,
placed in free sites at that end with every other cell locked. Only
new and resized cells are legalized, and only the changed nets are routed,
with other wiring held where the router allows. Fill is removed before the
edit and added again last.

17. Long-Range Derivative (Release 2.0)
=======================================

17.1 Design
-----------

Release 2.0 is a long-range version of the block for the same receiver.
Each pixel's histogram has 1,024 bins of 16-bit counts instead of 512, so
one histogram covers twice the range at the same bin width. The function is
that of release 1.4's low-power top (release 1.3 with ECO 1 and ECO 2),
held in the kit's ``RM_IHPSG13_2P_1024x16_c2_bm_bist``, with a floorplan of
its own for the larger SRAMs and spare cells in both levels. The levels are
``hist_part_lr``, hardened once and placed four times as ``u_part0`` to
``u_part3``, and ``hist_top_lr``. Module names, clocks, modes and port
names are those of sections 8 and 9. ``ENGINES`` stays 2.

Everything that this section does not name is as in release 1.4: the
counts and their saturation, the shot window, the running denominator
(shots times enabled SPADs, 16 and 7 bits), the rate format and rounding of
section 4.2, the exposure law, the ring and its registers' addresses, the
clock gating of section 15, the data held at the ports, the clocks, the
port budgets, the insertion delay and skew targets and the IR shares.

17.2 Widths and Frame
---------------------

Bins are 10 bits wide. The quantities that change with the bin count are
listed below.

================================= ===================== =====================
Quantity                          Release 1.4           Release 2.0
================================= ===================== =====================
bins per pixel                    512                   1,024
top ``pix_bin``                   ``[143:0]``, channel  ``[159:0]``, channel
                                  ``c`` in ``9c+8:9c``  ``c`` in ``10c+9:10c``
partition ``pix_bin``             ``[35:0]``            ``[39:0]``
partition ``rd_bin``              ``[8:0]``             ``[9:0]``
``hist_tuser``                    ``[10:0]``            ``[11:0]``, ``{j, b}``
``hist_tlast``                    bin 511 of pixel 3    bin 1,023 of pixel 3
beats per frame                   2,048                 4,096
CLEAR phase after a core reset    512 cycles            1,024 cycles
bins walked by each engine        1,024                 2,048
================================= ===================== =====================

17.3 Frame Timing
-----------------

The cycle counts below are counted from the frame strobe at the top's
port, with ``hist_tready`` held high. Rows that section 2.6 gives and this
table does not are unchanged.

============================================= ============= =============
Event                                         Release 1.4   Release 2.0
============================================= ============= =============
first bin read for correction                 9             9
last corrected write of pixel 0               at most 557   at most 1,069
last corrected write, two engines             at most 1,060 at most 2,093
last bin of pixel 3 cleared                   at most 2,650 at most 5,210
least gap to the next shot strobe             2,700         5,260
============================================= ============= =============

Each engine walks two pixels, 2,048 bins at one bin per cycle, and its
pipeline adds at most 36 cycles, so the correction ends within 2,093
cycles. The workload's figure ``correct_cycles`` is held to 2,112, which is
2,048 cycles and 64 of pipeline fill. Readout of pixel 0 starts once its
last bin is written, and the 4,096 beats follow at one per cycle, so the
last bin of pixel 3 is cleared within 5,210 cycles. The timing generator
must leave at least 5,260 cycles between a frame strobe and the next shot
strobe, which keeps the 50 cycles of margin of section 2.6. A frame whose
first shot strobe comes earlier is skipped by the rule of section 2.1.

17.4 Registers
--------------

Every configuration field that holds a bin is 10 bits wide at the address
of release 1.4. The background window's reset values move to the last 64
bins, as listed below. A target at the far range of a 512-bin histogram
then lies outside the window after a core reset, so it cannot raise the
filtered background.

======= =============== ========== ==========================================
Address Name            Reset      Function
======= =============== ========== ==========================================
0x00    ``BG_FIRST``    0x03C0     ``[9:0]`` first bin of the background window
0x01    ``BG_LAST``     0x03FF     ``[9:0]`` last bin of the background window
======= =============== ========== ==========================================

Bits 15 to 10 of both registers read as zero, whatever was written.

17.5 SRAM Read Path
-------------------

The lane keeps the five stages of section 3, so a hit is written four
cycles after it is accepted, inside the six cycles of DRAIN, and the
forwarding of section 3 is unchanged. The 1024x16 is slower to read than
the 512x16, and its read data is registered at the SRAM's output pins with
no logic ahead of the register. The budget of that path at the slow corner
is given below.

=========================================== ==============
Item                                        Time
=========================================== ==============
core_clk period                             8.695 ns
setup uncertainty                           0.26 ns
SRAM read clock to output (7.21 ns)         7.57 ns
with the 5% late derate
left for the wire to the read-data          0.865 ns
register, its setup and the skew between
the SRAM's clock pin and that register
=========================================== ==============

At 8.0 ns only 0.17 ns would be left, so release 2.0 runs at 115 MHz
alone. The flow reports this path class on its own at every stage.

17.6 Floorplan
--------------

Both levels are sized from their placed contents. The partition's width
follows the block and its height the utilization; the top's outline
follows from the partition's abstract, as in section 10.2.

The partition holds two rows of two SRAMs (402.61 x 385.37 um each) at the
south edge, flush with the west and east core edges, which leaves a gap of
244.43 um in each row. The lower row is mirrored, so that both rows face a
lane channel of 121.15 um, and each lane is placed at its SRAM's
read-data pins. The logic region lies north of the SRAMs.

====================================== ================== ================
Quantity                               Derivation         Value
====================================== ================== ================
core width                             4 partitions and   1,049.76 um,
                                       3 channels of      2,187 sites
                                       about 30 um in a
                                       die about 4,300 um
placed standard cells                  placed layout      327,781 um2
four SRAMs                             4 x 402.61 x       620,615 um2
                                       385.37
placed total                                              948,396 um2
core at 52%                            948,396 / 0.52     1,823,838 um2
core height                            1,823,838 /        1,738.80 um,
                                       1,049.76, in rows  460 rows
                                       of 3.78 um
core                                   1,049.76 x         52.0% used
                                       1,738.80
partition die                          core and margins   1,051.68 x
                                                          1,746.36 um,
                                                          1,836,612 um2
====================================== ================== ================

The block keeps the structure of sections 10.2, 11 and 12 on the new
outline: the partitions in a row along the south edge, the top strip along
the north edge, the clock trunk from the south-west corner along the south
strip, and five TopMetal2 taps per rail on the north edge with both buses
whole.

====================================== ================== ================
Quantity                               Derivation         Value
====================================== ================== ================
side margins                           to the site grid   2 x 10.08 um
channels                               widest of 12 to    3 x 29.76 um
                                       30 um
die width                              2 x 10.08 +        4,316.16 um
                                       4 x 1,051.68 +
                                       3 x 29.76
south strip                            margin row and 10  41.58 um
                                       rows of 3.78 um
top strip                              130 um in whole    128.52 um
                                       rows
die height                             41.58 + 1,746.36   1,916.46 um
                                       + 128.52
block die                              4,316.16 x         8,271,748 um2,
                                       1,916.46           2.25 to 1
top strip use                          placed top cells   about 40%
                                       over its area
====================================== ================== ================

No channel from 12 to 30 um puts a partition and a channel on a whole
number of strap steps (36.48 um), so the widest, 29.76 um, is taken, and
each partition strap gets a TopMetal2 strap of its own net and width.
The figures are those of the placed layouts of both levels at RTL freeze,
as recorded for release 2.0.

17.7 Spare Cells
----------------

Both levels carry spare cells for metal-only changes after release. A
group holds one each of ``sg13g2_inv_1``, ``sg13g2_nand2_1``,
``sg13g2_nor2_1``, ``sg13g2_mux2_1`` and ``sg13g2_dfrbpq_1``, and the
groups make up about 1% of each level's cells. They are inserted by the
layout flow after synthesis, so the RTL, the coverage and the mutants never
see them. Every data input is on a tie cell, the flip-flop's reset is tied
inactive, every output is open, and every instance name starts with
``spare_``, so that a later ECO finds them by query. They are on no scan
chain and behind no clock gate. A spare flip-flop's clock pin is on the
nearest ``core_clk`` leaf, because a register whose clock pin is tied is
an unclocked pin that sign-off rejects. The groups stand at a regular pitch
over the partition's logic region and along the top strip, never in a lane
channel.

The groups stand as listed below, by the lower-left corner of each group's
first cell (runs 039 and 040). The partition's groups are written to
reports/spares.txt of its build folder, and the top's to the same file of
the top's.

========== ====== ===================================== ============================
Level      Groups x (um)                                y (um)
========== ====== ===================================== ============================
partition  32     50.88 to 969.60, about 131 apart      1,009.26, 1,217.16,
                                                        1,425.06 and 1,636.74
top        20     115.68 to 4,211.52, about 215.5 apart 1,852.20
========== ====== ===================================== ============================

The equivalence check accepts the spare flip-flops, so every group keeps
one (run 039).

18. Node Identification, ECO 3 (Release 2.1)
============================================

18.1 Function
-------------

Release 2.1 is release 2.0 with ``NODE_ID``'s tag 0x4C in place of 0x48,
so that a host can tell the long-range block from a 512-bin one before it
writes a register (Interface Specification, section 13). ``ring_node``
holds the tag for both levels, so one RTL patch (eco/eco3) covers all five
nodes, and the new read value differs from release 2.0's in data bit 10
only, in the high byte of a read of address 0x0F at the node that takes
it. Every other read, the ring's latency, the done bits, the flags and all
else are release 2.0's. The tag of each release is:

======= =================================== =====
Release Levels                              Tag
======= =================================== =====
1.0     ``hist_part``, ``hist_top``         0x48
1.1     ``hist_top_eco1``                   0x48
1.2     ``hist_part_125``, ``hist_top_125`` 0x48
1.3     ``hist_part_lp``, ``hist_top_lp``   0x48
1.4     ``hist_top_eco2``,                  0x48
        ``hist_top_lp_eco2``
2.0     ``hist_part_lr``, ``hist_top_lr``   0x48
2.1     ``hist_part_lr_eco3``,              0x4C
        ``hist_top_lr_eco3``
======= =================================== =====

The patched copy of the sources is synthesized at both levels with release
2.0's settings, only as the equivalence reference. No layout is built from
it.

18.2 Layout
-----------

The change is metal-only at both levels: no cell is added, removed, moved,
resized or swapped, filler cells included, and the new term takes spare
gates and existing cells' pins only. Metal5, TopMetal1 and TopMetal2 and
their vias stay as released, so only Metal1 to Metal4 and Via1 to Via3
change. One scripted round (flow/eco3) runs at both levels on release
2.0's routed databases, after a plan (scripts/eco3_plan.py) made from
release 2.0's routed DEF and a netlist written from it.

Synthesis folded the tag's zero bits into each node's read multiplexer, so
bit 10 has no net of its own. With A the decode of address 0x0F, H the
high byte of a read at the node (valid, framed, byte index 2, access, not
a write) and T = A and H, the plan found the following in release 2.0's
netlists:

- Partition: out_data[2]'s D input is a nand4 of four and-or terms
  (``u_ring._0357_``). One of them takes bit 10 of a status word, the
  passing byte and the held low byte. The net ``u_ring._0096_`` (an or4) carries not-T. The term
  enters at the nand4's input A (net ``u_ring._0137_``): a spare mux2 passes
  the old net while T is 0 and not-T, which is 0, while T is 1.
- Top: D comes through a buffer from an o21ai (``u_node._2226_``) whose
  input A2 carries the data of bit 10 through a long buffered wire, on
  Metal5. The decode A is on one net (``u_node._0711_``), also on Metal5,
  so it can be neither tapped nor cut. The term enters behind that buffer's
  input (net ``u_node._0612_``, on Metal1 to Metal4), where the node's own
  logic already gates the value with H, so A alone selects: not-A is
  built from ``net2438`` (upper address nibble not zero) and
  ``u_node._0459_`` (lower nibble 0xF) by a spare inverter and nand2, and a
  spare mux2 passes the old net while A is 0 and not-A, which is 0, while
  A is 1.

The round clears ``dont_touch`` on exactly the spares and tie nets that it
takes, routes only the changed nets on Metal1 to Metal4 with every other
wire held, and writes the database and DEF before extraction (Design
Review, section 9, findings E1 and E2). A path that the change makes fail
is mended by rewiring or another spare gate, never by a new cell. The
partition's abstract equals release 2.0's, pin by pin and obstruction by
obstruction, so the top's placement of its four instances stands; the
top's GDS merges the ECO partition's.

18.3 Figures Kept
-----------------

The ECO levels keep release 2.0's limits, die-area goals included. Their
own goals are: cells added, removed, moved and resized 0; nets rerouted at
most those that the round names (4 in the partition, 8 in the top); and
setup and hold slack at every corner and mode no more than 5 ps below
release 2.0's sign-off figures.

19. Commit Return across Resets, ECO 4 (Releases 1.5 and 2.2)
==============================================================

19.1 Function
-------------

Release 1.5 is release 1.4 (``hist_top_eco4`` and ``hist_top_lp_eco4``)
and release 2.2 is release 2.1 (``hist_top_lr_eco4``) with the top's
commit return changed so that a reset of either domain near a commit's
return drops the commit whole or leaves it whole (Interface Specification,
section 8.4). Only the top changes, and the partitions are those of
releases 1.4 and 2.1. The commit's return stage (``ring_return``) holds
one commit's state in four registers, each reset by one domain to the
value listed below.

================== ============ ======= ====================================
Register           Reset by     Value   Role
================== ============ ======= ====================================
``in_flight``      ring reset   0       an accepted commit is on the ring
``reset_seen``     core reset   1       a core reset since the last
                                        acceptance
``holding_load``   core reset   0       the commit returned with done set
                                        at ``M``
``commit_request`` core reset   0       toggles once for each commit to
                                        apply
================== ============ ======= ====================================

The top refuses a commit while the request is pending, while
``in_flight``, ``holding_load`` or the acceptance of the last edge is set,
and for 16 ring cycles after the core reset, so a commit at distance 10
behind one that returns with done set is refused in the cycle of
``holding_load``.

Three terms change. The top's holding copy loads at the return edge ``M``
from the return stage's load term, instead of one edge later from
``holding_load``, so the copy is taken before a reset can reach the
staged registers. The flight ends at ``M`` on the same term, loaded or
cancelled, so a core reset after ``M`` can no longer leave it set. In the
ECO netlists the clear of ``in_flight`` takes the load term without
``reset_seen`` (the returning commit with done set) and the cancel term,
so that ``reset_seen`` reaches the clear by one path only and a core reset
at ``M`` cannot hold ``in_flight`` set through a logic hazard; the
function is the same. The
request toggles at ``M + 1`` only while ``out_start`` still holds the
commit's start byte, and ``out_start`` is a ring-domain register that the
ring reset clears. A ring reset asserted before ``M + 1`` therefore drops
the commit, and one asserted near ``M`` leaves ``out_start`` clear while it
may leave ``holding_load`` or the holding copy unresolved, so no part of the
commit is ever applied. A core reset clears the request, the holding
copies and the committed registers in any case. The paths that remain from
a register of one reset to one of the other are listed in each ECO level's
sign-off configuration beside its crossing table, each with its reason,
since the sign-off command judges no reset-domain path.

The copy now takes a top write whose byte 3 is sampled up to ``M - 2``,
one edge earlier than before. The request's edge, ``PENDING``, the flags,
the ring's latency and every other outcome are those of releases 1.4 and
2.1. The patched copies of the sources (eco/eco4) are synthesized with the
released settings, only as equivalence references.

19.2 Layout
-----------

One scripted round (flow/eco4) runs on each released routed top, after a
plan (scripts/eco4_plan.py) made from the released routed netlist. The
plan follows each load of ``holding_load`` forward to the registers and
clock gates that it reaches, takes the one that reaches only the clear of
``in_flight`` and the one that reaches only the holding clock gate's
enable, and finds the xor2 that toggles the request.

- Release 1.5, both tops: the clock gate's buffer moves to the load term,
  the clear's gate to a new inverter or nor2 of the load term's inputs
  other than ``reset_seen``, and one new mux2 beside the request register
  passes the old toggle while ``out_start`` is set and the request's own
  output while it is clear. The steps are those of ECO 2: the gates are
  placed and legalized with every other cell locked, and the nets whose
  pins change are routed again.
- Release 2.2: ``holding_load``'s nets and the request's output reach
  Metal5, so they keep their wiring and no pin moves off them. One spare
  group rebuilds the two gates (a nor2, and an inv and a nand2 for the
  clock gate's nand2b) and takes over their loads, its mux2 gates the
  toggle, and a second group's nor2 gives the rebuilt clear the load term
  without ``reset_seen``. The
  round is metal-only, as ECO 3: no cell is added, removed, moved or
  resized. The nets of the change are routed again on Metal1 to Metal5
  with every other wire held, since a Metal4 router took the kept wiring
  off a tapped net that reaches Metal5. TopMetal1 and TopMetal2 and their
  vias stay as released.

19.3 Figures Kept
-----------------

The ECO levels keep the released tops' limits. Their own goals are: at
release 1.5 at most 5 cells added (the two gates, hold buffers and
diodes), none removed and at most 14 nets rerouted; at release 2.2 no cell
added, removed, moved or resized and at most the 18 nets that the round
names; and setup and hold slack no more than 5 ps below the
released tops' sign-off figures.
