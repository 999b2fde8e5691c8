==========================================================
Run 017: ECO 1 on the Routed Top
==========================================================

ECO 1 adds the sticky flag ``CUT`` (``RING_FLAGS[3]``) to the top's ring
return stage ``u_return`` (Interface Specification, section 8.6), on
release 1.0's routed top database. The partition is not touched. The
released RTL, bench and scripts are unchanged, so ``make`` still builds
release 1.0, and the change stands in two patches:

=========================== ===================================================
Patch                       Change
=========================== ===================================================
eco/ring_return_cut.patch   ``cut`` register, its set and clear terms, and bit
                            3 of the ``RING_FLAGS`` read data
eco/hist_tb_cut.patch       the bench's flag model predicts ``CUT``, and the
                            run ``cut`` tests it (section 4)
=========================== ===================================================

``make eco1-src`` applies them to a copy in build/hist_top_eco1/src without
fuzz, and ``make eco1-synth`` maps the copy with the released synthesis
script and settings (7,950 cells). The figures below come from the clean
clone's ``make signoff`` of run 018 unless a row names another run.

1. Round
========

The round runs one script a step on the database of the step before
(flow/eco1, ``make final-eco1``, 10 threads). Each editing step opens and
closes an incremental global route around its edit, which takes the wires
off every net whose pins change. The steps are listed below.

============= ====================== =============================================================
Checkpoint    Script                 Result
============= ====================== =============================================================
eco_1_open    flow/eco1/open.tcl     release 1.0's routed top with the sign-off's parasitics at
                                     both corners, timed in every mode, and the fill removed
eco_2_cones   flow/eco1/cones.tcl    the cones of ``u_return.cut`` and ``u_return.out_data[3]``
                                     from the patched netlist (scripts/eco_cone.py): 23 gates
                                     with 17 inputs, each taken at the released register or
                                     partition pin of the same name; ``CUT`` as a scan flip-flop
                                     (``sg13g2_sdfrbpq_1``) with the reset and scan enable of
                                     ``u_return.refused`` and the clock of
                                     ``clknet_leaf_77_ring_clk`` (7 sinks, now 8, the leaf
                                     limit); a diode beside each of the 6 new gate inputs that
                                     ``u_part3`` drives
eco_3_scan    flow/eco1/scan.tcl     ``CUT`` stitched into chain 8 between ``u_return.refused``
                                     and ``u_return.in_flight``
eco_4_sweep   flow/eco1/sweep.tcl    1 gate left without loads removed (``u_return._150_``, the
                                     AND that fed only the old next state of ``out_data[3]``)
eco_5_place   flow/eco1/place.tcl    the 30 new cells legalized with every start cell locked, at
                                     most 13 um from their start
eco_6_repair  flow/eco1/repair.tcl   setup and hold of the new cells only, with every start cell
                                     and net held: nothing to repair (section 2)
eco_7_route   flow/eco1/route.tcl    45 nets routed with the 11,175 others held, no marker
eco_8_antenna flow/eco1/antenna.tcl  no antenna violation, so no repair round
5_route       flow/eco1/fill.tcl     rows filled again: 0 router markers, 0 antenna nets, 0
                                     wiring faults
6_final       flow/top/final.tcl     the top's own final stage: database, DEF, netlist,
                                     extraction and timing
============= ====================== =============================================================

The whole round takes under a minute. The sign-off command's frozen check
gives the figures below against release 1.0's routed DEF.

============================== ========= ============================================
Figure                         Value     Goal
============================== ========= ============================================
cells added                    24        32 at most (the 23 gates and the flag; the
                                         six diodes are not among them)
cells removed                  1         4 at most
cells resized                  0         \-
cells moved                    0         \-
nets rerouted                  49        54 at most (45 nets of the edit)
============================== ========= ============================================

The router gave new wiring to three nets outside the edit (``_0643_``,
``u_return._015_`` and ``u_return._062_``). All three are signal nets of
the return stage that run among the new cells, which the router moved
aside although they were held. No clock net was rerouted. The ring clock's
insertion at the top's 921 registers is unchanged at 1.464 to 1.576 ns
(slow) and 0.692 to 0.740 ns (fast).

2. Timing
=========

The flow's timer was run on the sign-off's parasitics of release 1.0 in
the first step, to measure again the 0.5 ns by which the flow's own
extraction reads the top better than sign-off (runs/paths.rst). Its
figures, the flow's own figures and the sign-off's are compared below, in
ns at the slow corner for setup and the fast one for hold.

========================================== ============== ============
Timing                                     Setup          Hold
========================================== ============== ============
release 1.0, sign-off (run 012)            +0.088         +0.040
release 1.0, flow's timer, sign-off's RC   +0.089         +0.040
release 1.0, flow's timer and extraction   +0.594         +0.051
ECO, flow's timer and extraction           +0.595         +0.052
ECO, sign-off                              +0.088         +0.040
========================================== ============== ============

On the same parasitics the flow's timer and the sign-off agree within
1 ps, so the 0.5 ns gap lies in the extraction (nominal in the flow,
against the sign-off's maximum and minimum RC at 1.12 and 0.88 times the
nominal capacitance), not in the timer. The paths through the new cells
have +47.2 ns of setup and +0.28 ns of hold on the 50 ns ring clock, so
repair added nothing, and the block's worst paths are release 1.0's.

The first version of the open step read the constraints before the
sign-off's parasitics and showed a hold slack of -0.009 ns in the
functional mode. The constraints take the port budgets from the mean clock
arrival when they are read, so each mode is now read again after the
parasitics, which gives the figures above.

3. Sign-off
===========

``signoff/hist_top_eco1.toml`` includes the locked limits, which equal the
top's. ``[frozen]`` starts from release 1.0's routed DEF and keeps ports,
pins, pin order, outline, placement and clock tree. ``CUT`` (a new clock
sink) and the removed gate stand under ``except``. ``files.synth`` is the
patched copy's netlist, and the design description names the patched copy.
The goals bound the figures of section 1 and ask for release 1.0's slack.
The top's faults are planted in the ECO database and the patched copy,
with one more: the flag taken out of chain 8.

Run 018 is the whole ``make signoff`` of commit f73ed3e in a clean clone
beside the project, at 10 threads, with ``--record``. It rebuilt release
1.0 and the ECO in 25 minutes, and its verdict lines are the following.

::

    SIGNOFF PASS hist_part: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS hist_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS hist_top_eco1: 32 passed; not applicable: rebuilt, record

The ECO's checks and figures are listed below against release 1.0's top in
the same run.

=============================== ======================== ========================
Check or figure                 Release 1.0 top          ECO top
=============================== ======================== ========================
setup / hold slack              +0.088 / +0.040 ns       +0.089 / +0.040 ns
frozen                          not applicable           7 of 7, 2 names excepted
goals                           3 of 3                   8 of 8
faults                          7 of 7                   7 of 7
equivalence with synthesis      pass                     pass (patched netlist)
RTL comparison                  pass                     pass (patched copy)
LVS                             39,485 instances, 11,199 39,499 instances, 11,222
                                nets, clean              nets, clean
DRC, antennas, routing          clean                    clean
power at the workload           125.3 mW                 125.4 mW (40,217 pins)
drop of the top's own cells     0.529% VDD, 0.275% VSS   0.529% VDD, 0.275% VSS
coverage, lines / branches      99.8% / 99.1%            99.8% / 99.1%
mutants, drawn / control        27 of 30, 18 of 20       27 of 30, 18 of 20
=============================== ======================== ========================

The project's own checks on the ECO top passed in the same run, with the
figures of release 1.0 where the ECO does not reach: floorplan (23 items,
the taps compared with the top's sign-off configuration and taps file,
which the ECO keeps), scan shift (chain 8 of 1,637 flops, one more than the
reference, and 13,941 scan flops all on the chains), four-state reset on
the patched copy, flat timing (+0.595 ns setup and +0.033 ns hold, both
modes), clock insertion and skew (2.475 ns and 0.254 ns at the slow
corner) and summed drop (0.572% VDD at any instance, 0.559% at clock-tree
cells).

4. Bench
========

The patched bench fails on release 1.0's RTL and passes on the patched
copy. The failing lines of its ``cut`` run on release 1.0 begin:

::

    ERROR 7007.3 ns core cycle 805: RING_FLAGS bit 3 read 0
    ERROR 7033.3 ns core cycle 808: CUT read 0 after an accepted commit cut after byte 0
    ERROR 8157.3 ns core cycle 938: RING_FLAGS bit 3 read 0
    ERROR 8183.3 ns core cycle 941: CUT read 0 after a read cut after byte 0 by a gap

============================ =========================== ==============================
Run of the patched bench     Release 1.0 RTL             Patched RTL
============================ =========================== ==============================
``cut``                      FAIL, 94 errors             PASS
``ring``                     FAIL, 3 errors              PASS
``ring_reset`` with ``cut``  FAIL, 94 errors             PASS
============================ =========================== ==============================

The sign-off allows twelve bench runs, so the ``cut`` test runs after the
ring-reset test in one run (``+test=ring_reset +cut``). The ECO's mutant
check drew no mutant in the changed lines, so ten mutants of them were
made by hand and run with ``cut``. Eight fail it. Two pass every run and
change nothing at the ports:

- A cut by a gap no longer sets the flag. The stage's byte index then stays
  open, so the next start byte sets it, before any read or clear.
- A clear wins over a set in the same cycle. A clear comes with byte 3 of
  a whole packet and a set only with a gap or a start byte, so the two never
  meet.
