==========================================================
Runs 031 to 036: Release 1.4 from a Clean Clone
==========================================================

Release 1.4 is ECO 2 on the routed tops of releases 1.1 and 1.3
(``hist_top_eco2`` and ``hist_top_lp_eco2``) with the partitions of those
releases (``hist_part`` and ``hist_part_lp``). Run 030 failed on four
causes (runs/eco2.rst). Three were fixed before run 030's record landed,
and the fourth, ``held-fault``, is traced and fixed here. The runs are
listed below.

====== ============================================= ========== ============ ==========
Run    What                                          Commit     Threads      Time
====== ============================================= ========== ============ ==========
031    clean build of releases 1.0 to 1.3 (layouts   ee5812b    10           6 min
       and netlists only), from which the manifest
       of the released levels was written
032    clean-clone ``make signoff                    e14ee32    10           102 min
       SIGNOFF_FLAGS=--record``
033    ``signoff run --release`` of the four 1.4     ca26970    7 each, two  section 4
       levels, both hand-off read-backs, the whole              at a time
       DRC deck and the strict antenna deck on both
       ECO tops, in run 032's clone
034    ``bash .ci/run`` in a clean clone, 25 steps   5a08efb    4            12 min
035    ``bash .ci/run`` in a clean clone, 34 steps   3a5e6e3    4            13.5 min
       (early runs at every level)
036    ``bash .ci/run`` in a clean clone, 34 steps   18057ee    4            13.5 min
       (the records commit, machine otherwise idle)
====== ============================================= ========== ============ ==========

Commits between e14ee32 and ca26970 change documents and CI only, and
ca26970 adds the recorded figures. Runs 034 and 035 ran beside run 032, so
their times are on a loaded machine. Run 031 took 6 minutes, far less
than a layout from scratch, which suggests that the tools reused results
of identical inputs. That was not examined further, and the comparison
judges its output, not its time.

1. Whole Run
============

Run 032 is ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` in a clean
clone of e14ee32 placed beside the project, so that ``signoff lock``
compared the locked limits. It ended with make's exit status 0 after 102
minutes. The verdicts of the nine levels are listed below.

==================== ============== ====== ========================================== ==============================
Level                Verdict        Passed Open                                       Not applicable
==================== ============== ====== ========================================== ==============================
``hist_part``        SIGNOFF PASS   30     \-                                         frozen, rebuilt, levels, record
``hist_top``         SIGNOFF OPEN   27     bench, coverage, mutants, gatesim          frozen, rebuilt, record
``hist_top_eco1``    SIGNOFF OPEN   28     bench, coverage, mutants, gatesim          rebuilt, record
``hist_part_125``    SIGNOFF OPEN   26     bench, coverage, mutants, gatesim          frozen, rebuilt, levels, record
``hist_top_125``     SIGNOFF OPEN   26     bench, coverage, mutants, gatesim, levels  frozen, rebuilt, record
``hist_part_lp``     SIGNOFF PASS   30     \-                                         frozen, rebuilt, levels, record
``hist_top_lp``      SIGNOFF OPEN   27     bench, coverage, mutants, gatesim          frozen, rebuilt, record
``hist_top_eco2``    SIGNOFF PASS   32     \-                                         rebuilt, record
``hist_top_lp_eco2`` SIGNOFF PASS   32     \-                                         rebuilt, record
==================== ============== ====== ========================================== ==============================

The open items of the five released levels are the distance-1 rows of
tb/pending alone (``hist_top_125``'s ``levels`` reads the open partition
run of ``hist_part_125``). ``record`` is not applicable in a ``--record``
run, which writes the figures, and it is judged in the release runs of
section 4. At both ECO tops ``frozen`` passed with 0 changes to ports,
pins, pin order, outline, placement and clock tree, and the goals read as
follows.

==================== ============ =========== ========= =============== ===============
Level                Cells added  Removed     Nets      Setup (ns)      Hold (ns)
==================== ============ =========== ========= =============== ===============
``hist_top_eco2``    1 (max 5)    0 (max 0)   3 (max    +0.089371 (min  +0.040315 (min
                                              10)       +0.083)         +0.035)
``hist_top_lp_eco2`` 1 (max 5)    0 (max 0)   3 (max    +0.67139 (min   +0.066177 (min
                                              10)       +0.666)         +0.061)
==================== ============ =========== ========= =============== ===============

The partitions' configurations freeze nothing, because ECO 2 does not
touch them. Their layouts are the released ones, and section 3 shows them
equal to the manifest. ``size``, ``equiv`` and ``gatesim``, which failed
in run 030, now pass at both ECO tops (7,125 and 6,894 cells; 2,397 and
2,399 registers proved equal; every bench run from four start states on
the synthesized and the routed netlist), and ``levels`` of
``hist_top_eco2`` reads ``hist_part``'s run.

Every own check of the run passed: the floorplan, scan-shift, four-state
reset, flat timing, clock and summed IR checks of every level, the held
runs, ``make lockstep`` (12 of 12 runs, with its fault failing), ``make
bench-faults``, the hand-off views and the correlation. The run's
recorded figures of the two ECO tops went into runs/signoff.csv at
ca26970, and every other level's rows came out unchanged.

2. Held-Data Fault
==================

``held-fault-stream_clear`` passed in run 027 and did not see its fault in
run 030. Run 030's folder was lost with its machine, so the fault runs
were repeated alone in the working tree at 4f93c23, where both faults went
unseen:

.. code-block:: text

   $(SIM) -f build/held/fault_report_load/files.f --top hist_tb  > build/held/fault_report_load/workload.log
   BENCH PASS
   held-fault-report_load: no 'held data: partition' error, so the fault went unseen

The command line held no plusargs, so the bench ran its default test
without ``+held``, and the held-data check was off. The patched copy was
compiled as it should be. The workload's plusargs come from the design
file through the macro ``ls_words``, which ``flow/lockstep.mk`` defined. ECO 2 moved
that include below ``flow/held.mk``, whose fault rules are made by
``eval`` as the file is read, so ``ls_words`` was still undefined and
expanded to nothing. The same fault runs in run 031's clone of ee5812b,
where ``flow/lp.mk`` includes the macros ahead of ``flow/held.mk``, had
their plusargs and saw both faults, with the same error lines as below.

The macros now stand in the Makefile ahead of every include (d82c548),
and a fault run whose command lacks ``+test=workload`` and ``+held`` fails
before the simulator starts. That guard was seen to fail on a workload
without ``+held``. In run 032 both faults were seen:

.. code-block:: text

   BENCH FAIL: 110088 errors in workload
   ERROR 33096.0 ns core cycle 4137: held data: partition 0 bg_rate 0000 with bg_valid low, last report 02ea
   BENCH FAIL: 25164 errors in workload
   ERROR 49512.0 ns core cycle 6189: held data: hist_tdata 0000000000000000 with hist_tvalid low, last beat 000c000c0008000e

While idle before the stream fault, ``hist_tdata`` held the last beat
(``000c000c0008000e``), and the patched copy cleared it to zero, as the
error line gives.

3. Released Levels against the Manifest
========================================

Releases 1.0 to 1.3 must rebuild equal, and their earlier build folders
were lost with their machines. Run 031 built the released commit ee5812b
in a clean clone (``final-part``, ``final-top``, the top's sign-off
parasitics, ``final-eco1``, ``eco1-synth``, ``final-125``,
``timing-part-125``, ``final-part-lp`` and ``final-top-lp``, all at 10
threads), and ``make released-manifest`` wrote flow/released_manifest.txt
from its folder. The manifest holds the sha256 of 72 files (patched
sources, synthesized netlists and routed DEFs) and of 6 GDS with their
BGNLIB and BGNSTR time records cleared.

``make compare-released`` reads only the manifest and the build, and
``make signoff`` runs it after release 1.4. In run 032:

.. code-block:: text

   compare-released: 78 manifest entries, 78 built files, PASS

``make compare-released-fault`` copies the build's listed files with one
of them changed and passes only when the comparison fails on that file
alone. In run 032 it passed on both copies:

.. code-block:: text

   compare-released-fault: moved def seen: DIFFERS  file ee18fac4... hist_part/6_final.def, manifest 041ef9d3...
   compare-released-fault: moved gds seen: DIFFERS  gds  ed06535c... hist_part/6_final.gds, manifest 5f8724d7...

The DEF copy moves one filler cell by one site (0.48 um), and the GDS copy
shifts the first boundary by 10 database units.

4. Release Runs
===============

Run 033 pulled ca26970, with the recorded figures, into run 032's clone
and ran ``signoff run signoff/LEVEL.toml --release -j 7 --out
build/release/LEVEL`` on the four levels, two at a time. All four passed
with ``record`` within 2% of runs/signoff.csv:

==================== ============== ====== ============================ ========
Level                Verdict        Passed Not applicable               Time
==================== ============== ====== ============================ ========
``hist_part``        SIGNOFF PASS   31     frozen, rebuilt, levels      8.7 min
``hist_part_lp``     SIGNOFF PASS   31     frozen, rebuilt, levels      8.7 min
``hist_top_eco2``    SIGNOFF PASS   33     rebuilt                      8.8 min
``hist_top_lp_eco2`` SIGNOFF PASS   33     rebuilt                      8.8 min
==================== ============== ====== ============================ ========

``make handoff-check-eco2`` and ``make handoff-check-lp-eco2`` passed on
the views that run 032 wrote (views, GDS, SDC, activity and power), for
example at ``hist_top_eco2``:

.. code-block:: text

   handoff_check: sdc PASS, hist_top_sdc_func: setup 0.0899 ns, hold 0.0403 ns, 327 port slacks, clocks core_clk 8.695 ns, ring_clk 50 ns
   handoff_check: power PASS, hist_part_layout 24.56 mW (100.0% of pins from the SAIF); hist_top_flat_layout 104.54 mW ...

The whole DRC deck without density and the strict antenna deck ran on
the GDS of both ECO tops from run 032, as listed below.

================================ ======== ============================== =========
Run                              Markers  Where                          Time
================================ ======== ============================== =========
``drc-full-eco2``                4        M2.c1 inside the kit's SRAM    51 min
                                          (``RM_IHPSG13_2P_ROWDEC7``)
``drc-full-lp-eco2``             4        the same                       50 min
``antenna-strict-eco2``          0                                       8 min
``antenna-strict-lp-eco2``       0                                       7 min
================================ ======== ============================== =========

No marker lies in the block's own layout at either top, as in run 029:

.. code-block:: text

   report 6_final_hist_top_full.lyrdb                             0 markers
   kit    M2.c1 in RM_IHPSG13_2P_ROWDEC7                          4  inside the kit's macro layout, not counted
   drc_summary: PASS full deck, 1 reports, 0 markers

5. Mutants of the Partitions
============================

The partitions' benches take the 1.4 tops' sources as their environment.
Their mutant checks in run 032 are listed below, with the survivors in
runs/mutants.rst (Release 1.4 Survivors).

==================== ================= ================== ===================
Level                Drawn mutants     Control mutants    Survivors
==================== ================= ================== ===================
``hist_part``        28 of 30          19 of 20           16, 22, 100
``hist_part_lp``     27 of 30          18 of 20           16, 21, 23, 99, 108
==================== ================= ================== ===================

The probe runs (``make mutants-probe``) on the five released levels, with
their commit run's distance-1 case left out, gave the figures of run 027
again: 28 and 19 caught at ``hist_part_125`` and ``hist_top_lp``, 27 and
18 at ``hist_top``, ``hist_top_eco1`` and ``hist_top_125``, with the same
survivors. Each probe reports ``coverage`` and ``mutants`` as failed on
one item alone, "nothing fails under the pending row", because the probe
keeps the level's tb/pending rows while its own configuration passes.
The probes sign nothing off.

6. CI
=====

The superseded tops of releases 1.0 to 1.3 now keep only ``lock`` and
``design`` in CI, and their benches, coverage and proofs run in ``make
signoff``. ``hist_part_lp`` and ``hist_top_lp_eco2`` keep
``lock,design,bench,coverage,mutants``, ``hist_part`` and
``hist_top_eco2`` keep ``lock,design,bench``, and every level has an
early run. Run 034 passed 25 of 25 steps in 12 minutes, and run 035, with
the early runs of releases 1.0 to 1.2 added, passed 34 of 34 in 13.5
minutes, both at 4 threads with run 032 beside them. Run 036, on the
records commit with nothing else running, also took 13.5 minutes. The clean-clone CI
of 21f315d had taken 24 minutes at 4 threads. The longest steps of run 035 are the two levels
with mutants (``hist_top_lp_eco2`` 330 s, ``hist_part_lp`` 245 s).

7. What Failed on the Way
=========================

- The first run of run 031 stopped at ``final-part-lp``, which at ee5812b
  reads ``hist_part_125``'s parasitics, made by ``timing-part-125`` in
  release 1.2's sign-off. The run went on with that target first.
- The held-fault guard's first pattern required a space before ``+held``
  that the test name's pattern had taken, and it failed on a good command.
