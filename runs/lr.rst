==========================================================
Runs 038 to 045: Release 2.0 to RTL Freeze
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
