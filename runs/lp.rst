==========================================================
Run 024: Release 1.3, Gating, Layouts and Sign-off
==========================================================

1. What Was Gated
=================

Release 1.3 follows the plan of run 023. Each correction engine, the
exposure controller and the merge have one clock gate at their clock root,
with a registered enable ``clock_open`` set by reset. The registers that
capture from another unit or level stay on ``core_clk`` with load enables.
The lanes' stages behind the port register, ``read_data``, the readout's
flight registers and the partition's report registers load only with their
valid (Specification, section 15). Synthesis of the partition infers 163
clock gates for 842 bits (53 in release 1.2). The patches are in lp/, applied
after eco/ to a copy in build/hist_top_lp/src.

2. What Failed on the Way
=========================

The table below gives each failure, its cause and the fix, in the order in
which they were met.

=================================== ======================================== ========================================
Failure                             Cause                                    Fix
=================================== ======================================== ========================================
Top synthesis: SEQ-011 "720 with a  Enables that start at a partition port   Own ``clock_gate`` cells on the report
late or untimed enable", no gate on (``bg_valid``, ``rd_valid``) keep their  entries and the input slices' data
the report entries and input slices multiplexers. Four other settings did    (tools/README.rst, section 4.1)
                                    not change it.
Top trial after the tree: -1.017 ns The tree stage lists only the nets one   The port slice behind the merge's root
setup, a 31-level branch with 4.6   gate below the trunk, so the port        keeps load enables, and the frame
ns of latency on the merge's gated  slice's own gates behind the root gate   counter stays on ``core_clk``. The
clock                               got no tree of their own                 trial then read +0.852 ns after the
                                                                             tree and +0.849 ns at global route
Partition floorplan check: pins     The pin placer orders pins by the        A stage ``2_1_pins`` copies every pin
moved                               netlist, which changed                   from the released DEF
Partition global route: GRT-0116,   Engine 0 spread over the lane channel    The lane cells are fenced into the
319 nets across 266 tracks at the   and lanes 2 and 3 moved north of their   channel for global placement only
upper gap                           SRAMs                                    (241 nets across the gap)
Root gates 100 and 200 um back      The tree stage legalizes after its       The gates are FIRM after their own
toward the trunk                    buffers                                  stage. Slow insertion 1.551 to 1.451 ns
Lock-step fault passed              ``write_valid`` alone never holds the    The fault drops ``interpolate_valid``
                                    gate open beyond ``interpolate_valid``   too, and fails at ``u_part0.bg_valid``
Top fault ``wide_channel`` errored  Its clean copy lacked the partition's    The fault names that DEF
                                    placed DEF, which the check also reads
``record`` failed on both levels    No row in runs/signoff.csv               Both runs again with ``--record``
Correction window: top at 4.03 mW   Sign-off takes a block's power only      The copy gives ``macro_mw`` from the
                                    from a whole run that passed             partition's window run
=================================== ======================================== ========================================

3. Layout
=========

The partition is laid out on the released floorplan under the grade's
settings (flow/lp_part.mk, flow/lp/): sign-off RC at every stage, a setup
margin of 0.05 ns on every repair, and the released die, pins, SRAM
placement, blockages and grid, which ``floorplan_match.py`` compares with the
released DEF. The root gates are placed at the median of their 636 sinks,
(569.0, 916.7) and (656.4, 1132.1) um, and the tree runs through them with
122 and 128 clock cells below each. The top is laid out with the grade's
flow and grid on the released outline, partition placement, pins and taps.
The figures of both routed layouts are listed below.

==================================== ================= =================
Figure                               hist_part_lp      hist_top_lp
==================================== ================= =================
flow timing, func slow setup / hold  +0.6325 / +0.3354 +0.6714 / +0.2798
flow timing, func fast setup / hold  +1.3578 / +0.0811 +2.4143 / +0.0662
sign-off setup / hold                +0.6325 / +0.0811 +0.6714 / +0.0662
router violations, antenna           0, 0              0, 0
clock latency, skew (sign-off)       1.391, 0.134 ns   2.494, 0.302 ns
root gate enable setup               +6.114, +5.916 ns \-
==================================== ================= =================

The flow equals sign-off to 0.1 ps at both corners on both levels. The
partition's registers sit 0.155 ns later at the slow corner than in release
1.0's partition (1.317 to 1.451 ns against 1.128 to 1.296 ns), because the
gated branch takes the gate and four levels below it and the builder delays
the rest to match. Skew fell from 0.168 to 0.134 ns. Both stay inside the
limits of 5.1 ns insertion and 0.6 ns skew. The clock tree has 829 cells
against 512 in release 1.0.

4. Power Before and After
=========================

The power by unit at the power-virus load is listed below, from release
1.2's sign-off runs (run 022) and release 1.3's (this run), against the
estimate of run 023.

======================= =========== =========== ===========
Unit                    Release 1.2 Release 1.3 Estimate
======================= =========== =========== ===========
engines, both           8.298 mW    1.654 mW    2.0 mW
partition's tree        4.798 mW    2.773 mW    3.5 mW
lanes and SRAMs         16.902 mW   16.200 mW   15.8 mW
readout, sequencer,     1.016 mW    0.894 mW    0.9 mW
ring, report
partition's other cells 0.709 mW    0.584 mW    0.7 mW
partition, total        31.723 mW   22.105 mW   22.9 mW
exposure controller     3.540 mW    0.080 mW    0.1 mW
merge                   1.829 mW    0.783 mW    0.6 mW
top's tree and logic    3.408 mW    1.870 mW    2.4 mW
ring node and others    0.541 mW    0.544 mW    0.5 mW
top's own, total        9.318 mW    3.277 mW    3.6 mW
top's flip-flops        5.830 mW    1.284 mW    1.1 mW
block                   136.212 mW  91.696 mW   95 mW
======================= =========== =========== ===========

The partition comes in 0.8 mW under the estimate, mostly because the whole
engine subtree sits below each root gate, which run 023 gave as the lower
end of its range. The lanes' inferred gates cost 0.31 mW of their own. In
the top the merge keeps more than estimated, because its port slice stays
behind the root gate with load enables only (section 2).

5. Correction Window
====================

Over the second gap's CORRECT phase alone (74,460 to 82,788 ns, 1,041 cycles
of the same workload run), the engines run in every cycle and the SRAMs see
fewer accesses. Both levels draw more there than over the virus window.

=========== ================= =================== =============== ===============
Level       Window            Power               Drop, own cells Drop summed
=========== ================= =================== =============== ===============
partition   virus, 14,400 cyc 22.105 mW           0.081%          \-
partition   correction        27.024 mW           0.081%          \-
block       virus             91.696 mW           0.200%          0.259% VDD
block       correction        112.121 mW          0.238%          0.298% VDD
=========== ================= =================== =============== ===============

The drop and the summed check are therefore run on the correction window as
well (``make power-correct-lp check-ir-correct-lp``), and pass with the same
margins as release 1.2 had over its virus window. The block's 112.1 mW over
this window is above the goal of 104.0 mW, which the specification sets for
the virus window that sign-off takes. A chip that budgets its supply for the
block should use 112.1 mW for the length of a correction phase.

6. Worst Paths by Class
=======================

The worst paths of each class are listed below with the next step, from the
sign-off runs' reports (runs/paths_lp_tables.rst).

================= ========= ============================================== =====================================
Class             Slack     Path                                           Next step
================= ========= ============================================== =====================================
partition setup   +0.632 ns SRAM read data into the lane's ``read_data``   None needed. It is the SRAM's own
                                                                           clock-to-output, as in release 1.2.
partition hold    +0.081 ns ``pix_bin`` into the lane's port register      Kept by the port budget. A delay cell
                                                                           at the port would add margin.
top setup         +0.671 ns merge port slice to ``hist_tdata``             None needed
top hold          +0.066 ns ``ring_in_data`` into the top node             Thin but above release 1.2's
                                                                           +0.046 ns. A hold margin of 0.1 ns in
                                                                           the top would add margin.
flat hold         +0.044 ns ``pix_bin`` into a partition's port register   As for partition hold
root gate enable  +5.9 ns   ``clock_open`` to each engine's gate           None needed
================= ========= ============================================== =====================================

7. Unchecked
============

The whole DRC deck with the kit's extra rules and the strict antenna deck
were not run on release 1.3's GDS. The lock-step run does not check the
held data outputs, because release 1.2 leaves them undefined while their
valid is low. The estimate's groups table (run 023) was committed after the
RTL patches, although the patches follow its groups.
