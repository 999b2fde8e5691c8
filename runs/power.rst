======================================================
Run 023: Power Analysis and Gating Plan of Release 1.3
======================================================

1. Window and Load
==================

Sign-off takes the power-virus load over the workload run's window from
``workload_start_ns`` (4,788 ns) to ``workload_end_ns`` (119,988 ns), 14,400
cycles of 8.0 ns. The window holds three accumulation phases of about 3,000
cycles and two gaps of about 2,700 cycles in which each partition drains,
corrects and reads out while the pixels' hits are discarded. Measured over
that window, the engines' stage valids are high in 14.2% of the cycles, the
lanes' stage 3 and 4 valids in 62.5%, the partitions' ``rd_valid`` in 28.4%
and the exposure controller's stage valids in 0.1 to 0.2%.

The tables of scripts/power_table.py (runs/power_tables.rst) split release
1.2's sign-off power runs (run 022: ``hist_part_125``, 31.72 mW, and
``hist_top_125``, 136.2 mW with 9.32 mW in the top's own cells) by class, unit,
clock gate and register group. Their classes equal the runs' own sequential,
clock, combinational and macro figures to the microwatt.

2. Where the Power Goes
=======================

The partition's flip-flops draw 12.24 mW, its tree 4.80 mW and its four SRAMs
13.05 mW. Of the flip-flops, 10.10 mW are in registers that are clocked while
their data holds or while what they load is never used. The table below gives
the groups that carry that power.

============================================ ===== ====== ===== ===============
Group (partition)                            Bits  FF mW  Duty  Verdict
============================================ ===== ====== ===== ===============
engines' divider stages (``g_divide[*]``)     786  4.241  0.142 unused loads
engines' other pipeline registers             688  3.154  0.142 unused loads
lanes' counts and bins, stages 2 to 4         400  2.706  0.625 holds, unused
lanes' ``read_data``                           64  0.414  0.783 holds
lanes' port register ``hit_bin_1``             36  0.331  1.000 used
background report ``bg_*``, ``held_*``         19  0.095  0.001 holds
============================================ ===== ====== ===== ===============

Of the 516 tree cells, 359 drive the 2,061 flip-flops on the ungated clock at
4.72 mW, about 2.3 uW of tree for each flip-flop. The tree behind the 63 clock
gates of release 1.2 draws 0.05 mW.

In the top, 5.80 of the 5.83 mW in flip-flops are in registers that hold,
listed below. The tree draws 2.87 mW on core_clk, all of it ungated but 0.06
mW behind the merge's frame counter gates, whose enable is ``hist_tready`` and
so never closes under the workload.

============================================ ===== ====== ===== ===============
Group (top)                                  Bits  FF mW  Duty  Verdict
============================================ ===== ====== ===== ===============
exposure state ``filtered``, ``code``         320  1.579  0.001 holds
exposure report and second entries            144  0.629  0.001 holds
exposure stages and ``fp_*``, ``exp_*``       240  1.325  0.002 holds
merge port slice ``u_port``                   154  0.820  0.284 holds
merge input slices' data                      150  0.819  0.284 holds
merge frame counter ``frames_out``             16  0.085  0.000 holds
ring node                                    1315  0.430    \-  clocked by use
============================================ ===== ====== ===== ===============

3. Gating Plan
==============

Every group above that holds or loads unused data gets a load enable that is
true in the cycles in which it takes data that will be used, and each unit
that idles for long stretches gets one clock gate at its root. The readout
(0.42 mW, with 14 gates already) and the sequencer (0.37 mW) get only load
enables on their flight registers. The ring domain and the SRAM clocks keep
their clocking.

The estimate below is made phase by phase over the window: a gated register
keeps its power only in the cycles in which its gate is open, and the tree
behind a root gate is taken to stop with it.

====================================== ================================ ========= ==========
Group                                  Enable                           Before mW Saved mW
====================================== ================================ ========= ==========
engines' pipeline, root gate           start, issue or any stage valid      7.395        6.3
tree behind the engines' root gates    as above                         about 3.1 1.3 to 2.7
lanes' stages 2 to 4 and ``read_data`` stage valid, read one cycle back     3.120        1.1
background report registers            a report                             0.095        0.1
exposure controller, root gate         a report arriving or in flight       2.904        2.9
exposure report and second entries     that entry's load                    0.629        0.6
merge port slice and counter, root     a beat arriving or in flight         0.905        0.6
merge input slices' data               that slice's load                    0.819        0.6
top tree behind the root gates         as above                           \-             1.0
====================================== ================================ ========= ==========

The estimate leaves 31.72 - 6.3 - 1.3 - 1.1 - 0.1 = 22.9 mW a partition, or
21.6 mW if the whole engine subtree sits below its gate, against the goal of
25.0 mW. The top's own cells come to about 9.32 - 5.7 = 3.6 mW, of which about
1.1 mW is in flip-flops (goal 2.5 mW), and the block to about 4 x 22.9 + 3.6 =
95 mW (goal 104.0 mW).

4. Correction Window
====================

Stopping the idle engines makes the correction phase the heavier part of the
window for the engines, while the lanes then only discard hits and the SRAMs
see two reads and writes a cycle instead of four. The project's own power run
measures a window of the same workload run that holds only a correction phase
at both levels (section 7 of the release record).
