==========================================================
Bangor-HIST Lidar Histogrammer: Integration Notes
==========================================================

1. Block
========

``hist_top`` is a hard block of 3,638.40 um by 1,636.74 um (5.955 mm2). It is fed from the chip's core ring
at five TopMetal2 taps per rail on its north edge and uses no metal above
TopMetal2. The four partitions inside it are instances of one hardened
``hist_part``.

2. Clocks and Resets
====================

``core_clk`` must enter at the south-west corner pin and ``ring_clk`` at the
north edge. The two clocks are asynchronous. Both resets may be asserted
at any time and in any order. Each is released inside the block through its
own synchronizer, so the chip needs no reset sequencing. In scan,
``test_mode`` makes both synchronizers transparent, so the resets then
follow their ports.

3. Clock-Domain Crossings
=========================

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

4. Hand-off Views
=================

The Makefile builds the views below for each level under build/LEVEL/.

=============== ====================================================
View            File
=============== ====================================================
layout          ``6_final.gds``
abstract        ``views/LEVEL.lef``
timing          ``views/LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
netlist         ``6_final.v``
parasitics      ``6_final_slow.spef``, ``_fast.spef``
constraints     constraints/LEVEL.sdc
=============== ====================================================
