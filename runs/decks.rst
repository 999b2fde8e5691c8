============================================================
Run 012: Extra DRC Rules and Strict Antenna Deck on the Top
============================================================

The whole sign-off runs leave the kit's extra DRC rules out, and their
antenna check sees each partition only through its abstract. Both were run
once on the merged top GDS built in the project's checkout from commit
34fcdd8. KLayout's strmcmp found that GDS and the partition's equal to the
ones of the clean checkout that run 012 signed off, although their bytes
differ.

1. Whole DRC Deck
=================

``make drc-full-top`` runs the kit's deck with its extra rules and without
its density rules, on four cores. The density rules need fill, which the
block does not carry (section 3). Markers inside the kit's SRAM layout are
listed apart, because the SRAMs alone give the same ones.

The result is listed below.

=================================== ========== ===================================
Run                                 Markers    Rules
=================================== ========== ===================================
main and extra rules, merged top    0          none
main and extra rules, partition     0          none
inside the kit's SRAM, partition    4          M2.c1 in RM_IHPSG13_2P_ROWDEC7
inside the kit's SRAM, merged top   4          M2.c1 in RM_IHPSG13_2P_ROWDEC7
two SRAMs alone (drc-full-sram)     4          M2.c1 in RM_IHPSG13_2P_ROWDEC7
=================================== ========== ===================================

The top's run took 42 minutes, and ``make drc-full-part`` on the
partition's final GDS, the same layout as run 012's, 23 minutes. The four M2.c1 markers (Metal2 endcap
enclosure of Via1) lie in the row decoder of the kit's 512x16 two-port
SRAM, at the same local places (9.51 to 10.18 um, 5.14 to 5.33 um) in each
orientation that the partition uses. ``make drc-full-sram`` places two
SRAMs alone, facing each other as in the partition's rows, on a die larger
than 1 mm2, and the deck reports the same four. The same SRAM run alone on
a die of 0.09 mm2 reports none, so the deck's tiling on large dies may take
part. The markers are the kit's and are not fixed here.

2. Strict Antenna Deck
======================

``make antenna-strict-top`` runs a copy of the kit's antenna deck, made at
run time, that counts a diode only where it joins the gate on the layer
being summed and judges every other gate by the limit without a diode
(Ant.b, 200). With ``ANTENNA_SCALE`` below 1 the ratio limits are lowered
in a copy of the kit's rule values, so that the markers give the worst
ratios. ``make antenna-strict-selftest`` draws an inverter with 1 mm of
Metal1 on its input, and the deck reports it with a ratio of 662.

The runs are listed below (about 9 minutes each, one core).

=============== ============ ======== =========================================
Limit scale     Ant.b limit  Markers  Worst ratio
=============== ============ ======== =========================================
1               200          0        none over the limit
0.5             100          1,196    197.4 (cumulative metal, Metal4 upward)
=============== ============ ======== =========================================

The worst gate lies inside a partition, away from its edges (at 572.78,
327.85 um in the partition), and reaches 197.4 times its gate area. The
worst gate of the top is a repeater in its north strip (``rebuffer212``, a
``sg13g2_buf_1`` at 985.44, 1564.92 um) at 195.0, the worst in its south
strip reaches 187.8, and the worst at a partition's edge is an input gate
at its south edge, at 180.8. No cumulative via ratio reached the lowered
limit of 10 (Ant.d, 20), and no poly or contact ratio reached its lowered
limit. Every ratio lies under the limit of 200, so nothing was repaired.
The top's flow places a diode beside each partition input and beside each
gate that a partition drives, and the strict deck counts those diodes only
on the layer where they join.

Runs at a scale of 0.25 and 0.1 were also made on an earlier layout, but
they read the kit's default rule values, which the deck lets override
those given to it, so they judged the full limits and are not counted.
The scaling now replaces the default values.

3. Density
==========

A first run of the whole deck with the density rules (48 minutes) gave 156
markers of density rules alone: the minimum densities of Metal1 to Metal5
(M1.j to M5.j), TopMetal1 and TopMetal2 (TM1.c, TM2.c), the windowed fill
densities of Metal1 to Metal5 (M1Fil.h to M5Fil.h) and the active fill
density (AFil.g). The block carries no fill, so the chip's fill must meet
these rules over the block, as the integration notes say.

4. Release 1.3
==============

Both decks ran on release 1.3's partition GDS and merged top GDS from the
build of run 025's clean clone (``LP_DECK_BUILD``), through
``drc-full-part-lp``, ``drc-full-top-lp``, ``antenna-strict-part-lp`` and
``antenna-strict-top-lp``. The whole deck, less the density rules, found
the 4 M2.c1 markers of the kit's SRAM row decoder at each level and none in
the block's own layout (26 and 47 minutes). The strict antenna deck found
no gate over the limit (3 and 6 minutes). At half the limits the worst
ratio is 199.6, on pin A2 of ``g_pixel[3].u_lane._287_`` in the partition,
against 197.4 in release 1.0, and 195.0 among the top's own cells. The
record of the bench revision (runs/benchrev.rst, section 7) compares the
layouts with those of run 027.
