==========================================================
Run 001: First Synthesis and the Number of Engines
==========================================================

The partition was synthesized at the slow corner with one and with two
correction engines, with the register-keeping policy and the 5% layout
margin of the synthesis script. The top was synthesized with the
partitions as black boxes.

The counts are given below.

============ ======== ======== ========== =============
Level        Engines  Cells    Registers  Area (um2)
============ ======== ======== ========== =============
hist_part    1        9,867    2,134      531,134
hist_part    2        15,398   2,886      612,221
hist_top     \-       7,584    2,320      159,114
============ ======== ======== ========== =============

Two engines bring the partition nearer its planned 16,000 cells, so
``ENGINES`` defaults to 2. The block then holds four partitions and the
top, about 69,000 synthesized cells and 77,700 placed cells once scan,
repair buffers and lockup latches are in. With two engines the last
corrected write of a frame comes about 1,050 cycles after the frame strobe,
well inside the 2,112 cycles that the specification allows.

The worst synthesized path of the partition is a radix-4 stage of the
divider (37 cells, three trial differences and a select). Synthesis
estimates +0.04 ns with layout repair and -0.61 ns without, and placement
later measured +1.08 ns, so the stage was left as it is.
