==========================================================
Runs 026 and 027: Bench Revision after Release 1.3
==========================================================

The bench was locked for the speed and power releases and left five
weaknesses, which this revision closes without changing any released RTL,
layout script or limit. Run 026 is the revision's own runs in the working
tree, and run 027 is the whole ``make signoff`` of commit 03eb706 in a
clean clone placed beside the project. The new checks found one fault of
the RTL in every release, a second commit accepted directly behind a
commit cut after byte 0, which stays listed in tb/pending (section 3).

1. Weaknesses and Fixes
=======================

The weaknesses that release 1.3 left in the bench, and what answers each,
are listed below.

==== ========================================== ==============================================
No.  Weakness                                   Fix
==== ========================================== ==============================================
1    The flag model accepted ``PENDING`` and    The model predicts every flag at the capture
     ``CANCELLED`` up to four ring edges either edge of the Interface Specification, section
     side of a commit's return, and             8.7, and allows either value only at the one
     ``PENDING``'s clear up to six, so reads    edge where a crossing meets the capturing
     near those edges were mispredicted and no  clock. The commit run reads ``RING_FLAGS`` at
     run sent one. Core-in-reset answers had a  4 to 7 and 1 to 24 ring edges before and after
     window of six edges.                       a commit's start byte (2 before to 14 after its
                                                return), across ``PENDING``'s clear after the
                                                apply and across a core reset with status
                                                reads of every node. The core reset run reads
                                                every node at every edge around the release.
2    No run sent a second commit while an       The commit run sends a second commit at
     accepted one was on the ring, so mutant    distances 1 to 5, 7, 8 and 10 ring edges behind
     T110 survived.                             an accepted one, checks the refusal, the flags
                                                and the first commit's values in the next frame.
3    Release 1.3's data held at the ports while ``+held`` on the low-power levels' runs checks
     their valid is low was checked by no test. ``hist_t*`` in every cycle, and ``make held``
                                                the partitions' ``bg_*`` as well.
4    The top's four-state reset check ran on    ``check-reset-top-netlist`` (release 1.0) and
     RTL only.                                  ``-lp`` (release 1.3) run it on the routed top
                                                with four routed partitions.
5    The whole DRC deck and the strict antenna  Both decks ran on the clean clone's partition
     deck were not run on release 1.3's GDS.    and merged top GDS.
==== ========================================== ==============================================

2. Edges of the Specification
=============================

A ``RING_FLAGS`` read whose start byte is sampled at edge ``e`` captures the
flags just before edge ``e + 13``, when its byte 3 reaches the return
stage. The ring positions give the first capture edge of each change: the
top decides on a commit at ``C + 1`` and the return stage registers its
refusal at ``C + 2``, the commit's byte 0 passes the return stage at
``C + 10``, and the request toggles one edge later. The model of release
1.3 compared each event with ``e + 1`` and ``C + 10`` and covered the
difference with its tolerances. The table of the Interface Specification,
section 8.7, now holds ``C + 3`` for ``REFUSED``, ``M + 1`` for
``CANCELLED`` and ``M + 2`` for ``PENDING`` (``M = C + 10``), ``X + 11``
for ``CUT`` and ``W + 14`` for a clear.

The crossings from the core are exact in a simulation without delays
except where the changing signal and the capturing edge fall at the same
instant. The specification states the window as one edge of the capturing
clock, which is what a synchronizer's first stage adds when the change
meets its setup and hold window. The windows are these:

- ``PENDING``'s clear: from capture edge ``r + 2``, ``r`` being the first
  ring edge after the apply's ``core_clk`` edge, or ``r + 3`` where they
  meet.
- Core reset, assertion: every capture edge after the fall of
  ``core_rst_n`` sees ``PENDING`` clear and the nodes in reset, since both
  synchronizers are asserted at once.
- Core reset, release: the core synchronizer releases at the second
  ``core_clk`` edge after the rise, each node's ring synchronizer at the
  next ring edge ``r``, and node ``n`` answers normally from
  ``e + 2n + 1 >= r + 3``. The top accepts commits from ``C >= r + 17``.

3. Distance 1: a Fault in Every Release
=======================================

A commit cut after byte 0 has its full effect (Interface Specification,
section 8.6), and a start byte at the cut begins a packet of its own. When
that packet is a second commit, the top decides on it one edge after the
first, while ``commit_accepted`` is set but ``in_flight`` is not yet, and
``commit_allow`` in rtl/ring_return.sv does not include the first. The
second commit is therefore accepted. Both return with done set, the return
stage loads its holding copy twice, and ``commit_request`` toggles twice, so
``PENDING`` falls again one edge later and neither commit applies. The run
shows it at the first check:

::

    ERROR 503307.3 ns core cycle 57878: ring packet 80000000: byte 0 a0, expected 80
    ERROR 503657.3 ns core cycle 57918: RING_FLAGS bit 0 read 0
    ERROR 503657.3 ns core cycle 57918: RING_FLAGS bit 1 read 0
    ERROR 503683.3 ns core cycle 57921: a second commit 1 edges after the first left REFUSED clear
    ERROR 510455.2 ns core cycle 58700: exposure update: channel 0 shots 1000 code 0, expected channel 0 shots 783 code 1 (frame 11)

The same 20 errors appear with release 1.0's, 1.1's and 1.3's sources, and
with release 1.2's at 8.0 ns. At distances 2 to 10 every release refuses
the second commit. The RTL stays as released, and the commit run stays in
as a listed miss. It fails the ``bench`` check of all seven levels, and
``gatesim``, ``coverage`` and ``mutants``, which need every run to pass,
cannot be judged there. tb/pending holds the four rows, so each level's
verdict is SIGNOFF OPEN. The fix, ``commit_accepted`` in ``commit_allow``,
is a later change of the RTL.

``make mutants-probe`` measures coverage and mutants on each level's
configuration with only ``+skip_distance_one`` added to the commit run.
Those probe runs sign nothing off. They fail on the pending rows under
which nothing fails there, and their figures are those of section 5.

4. New Checks and their Faults
==============================

Each new check was seen to fail on a bad input. The faults and the first
line that each gave are listed below (run 026, and again in run 027's
``make bench-faults`` and ``make held-fault``).

=========================== ============================ ==========================================================
Fault                       Run                          First error
=========================== ============================ ==========================================================
top takes a second commit   commit                       a second commit 2 edges after the first left REFUSED clear
(``in_flight`` left out of
``commit_allow``, T110)
``PENDING`` cleared one     commit                       RING_FLAGS bit 0 read 1
ring edge late (third
synchronizer stage)
partition nodes enter core  core_reset                   status read node 1 address 08 in core reset did not set the
reset one edge late                                      core-in-reset bit
(P5 of release 1.3)
partition nodes leave core  core_reset                   status read node 1 address 09 in core reset did not set the
reset one edge early
(P94 of release 1.3)
report registers load in    workload ``+held``           held data: partition 0 bg_rate 0000 with bg_valid low,
every cycle                 (``make held``)              last report 02ea
stream register cleared     workload ``+held``           held data: hist_tdata 0000000000000000 with hist_tvalid
while idle                                               low, last beat 000c000c0008000e
one reset removed from the  ``check-reset-top-netlist``  reset_xcheck: hist_tvalid is X or Z at 30.000 ns
top netlist (stream valid)  and ``-lp``
=========================== ============================ ==========================================================

The ``held`` check of the partitions' ports stays out of the sign-off
bench, which must not reach inside the design, and runs in ``make held``
with ``HELD_PARTITION_PORTS`` defined. ``make held`` judges held data only
and prints each run's bench verdict. Its workload run compared 8,388 idle
stream cycles after 6,144 beats and 58,104 idle report cycles after 48
reports. The first two attempts at a stream fault (loading the port
register whenever it is free, and in every cycle) changed nothing while
``hist_tvalid`` was low, because the merge's slices and the readout hold
their data too, so the stream fault clears the register instead. The fault
on the top netlist shows only in the sample before the first clock edge,
since one edge loads the flop with a known value.

The twelve runs take 6.0 s at the top and 6.1 s at the partition in
sign-off's simulator, inside the budget of 40 s.

5. Mutants before and after
===========================

The figures before are those of the last whole sign-off of each level
(runs 018, 022 and 025). The figures after are the probe runs of run 027,
which equal run 026's in the working tree. Caught are drawn mutants of 30
and control mutants of 20.

================= =========== =========== ======================================================
Level             Before      After       Survivors after
================= =========== =========== ======================================================
``hist_part``     27, 18      28, 19      16, 22 (drawn), 100 (control)
``hist_top``      27, 18      27, 18      2, 19, 30 (drawn), 95, 103 (control)
``hist_top_eco1`` 27, 18      27, 18      as ``hist_top``
``hist_part_125`` 27, 18      28, 19      as ``hist_part``
``hist_top_125``  27, 18      27, 18      as ``hist_top``
``hist_part_lp``  26, 17      27, 18      P16, P21, P23 (drawn), P99, P108 (control)
``hist_top_lp``   28, 18      28, 19      T20, T32 (drawn), T103 (control)
================= =========== =========== ======================================================

T110 is caught by the commit run at distance 2. The partition's mutants 5
and 95 (P5 and P94 in release 1.3), which moved the edge at which partition
nodes see the core reset, are caught by the core reset run now that the
specification gives that edge. Every survivor left is listed with its
reason in runs/mutants.rst. P16 is bit 9 of ``FRAMES_DONE``, which only the
512th frame reaches.

6. Four-State Reset on Netlists
===============================

The top's four-state reset check ran on the routed top with four copies of
the routed partition, in the simulator without timing, at releases 1.0 and
1.3. The netlists have exactly the RTL's ports, and the bench holds
``scan_en``, ``test_mode`` and ``scan_in`` at 0 as on the RTL. No output
was unknown on the netlist alone, so there is no finding.

================================ ========================================================= =========
Target                           Result                                                    Time
================================ ========================================================= =========
``check-reset-top``              PASS, 3 frames, 6,144 beats, 64 updates, 293 packets      0.8 s
``check-reset-top-netlist``      PASS, 3 frames, 6,144 beats, 64 updates, 293 packets      1.7 s
``check-reset-top-netlist-lp``   PASS, 3 frames, 6,144 beats, 64 updates, 293 packets      1.8 s
================================ ========================================================= =========

7. Decks on Release 1.3
=======================

The kit's whole DRC deck, without the density rules, and the strict antenna
deck ran on the partition GDS and the merged top GDS of run 025's clean
clone (commit 0137be8). The layouts of run 027's clean clone equal them:
the DEF files of both levels are byte for byte the same, and KLayout's
``strmcmp`` finds the two GDS pairs equal (exit 0, against exit 1 for two
different layouts). The GDS files differ only in their creation dates.

================================ ======== ============================== =========
Run                              Markers  Where                          Time
================================ ======== ============================== =========
``drc-full-part-lp``             4        M2.c1 inside the kit's SRAM    26 min
                                          (``RM_IHPSG13_2P_ROWDEC7``)
``drc-full-top-lp``              4        the same                       47 min
``antenna-strict-part-lp``       0                                       3 min
``antenna-strict-top-lp``        0                                       6 min
================================ ======== ============================== =========

No marker lies in the block's own layout. A second antenna run at half the
ratio limits brackets the worst ratio at 199.6 against the limit of 200
(release 1.0: 197.4), on pin A2 of ``g_pixel[3].u_lane._287_`` in the
partition, a net that the router took about 180 um aside on Metal3 to
Metal5. The top's own worst is 195.0 at ``u_exposure._4644_``. The strict
deck's self-test still fails on a 1 mm antenna (ratio 662.3).

8. Whole Sign-Off
=================

``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` ran in a clean clone of
commit 03eb706 placed beside the project, so that the lock was compared
(LOCK PASS). It rebuilt releases 1.0 to 1.3 from synthesis to GDS and ran
the bench faults, every level's sign-off, every own check, the lock-step
run and its fault, the correlation, the correction window, the hand-off
views of all four releases and the probe runs, in 79 minutes. The
verdicts are listed below. Every check not named as open passed.

================= ======= ====== ====================================================
Level             Verdict Passed Open (tb/pending)
================= ======= ====== ====================================================
``hist_part``     OPEN    26     bench, coverage, mutants, gatesim
``hist_top``      OPEN    26     bench, coverage, mutants, gatesim, levels
``hist_top_eco1`` OPEN    27     bench, coverage, mutants, gatesim, levels
``hist_part_125`` OPEN    26     bench, coverage, mutants, gatesim
``hist_top_125``  OPEN    26     bench, coverage, mutants, gatesim, levels
``hist_part_lp``  OPEN    26     bench, coverage, mutants, gatesim
``hist_top_lp``   OPEN    26     bench, coverage, mutants, gatesim, levels
================= ======= ====== ====================================================

The end of ``hist_top_lp``'s report reads:

::

    OPEN  bench        15 of 16 items passed
            fail run/test=commit,held,period_ns=8.0: BENCH FAIL: 20 errors in commit [open: every release: ...]
    SIGNOFF OPEN hist_top_lp (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels;
        not applicable: frozen, rebuilt, record

``levels`` is open at each top because its partition's run is open. In
every level the bench's only failing run is the commit run, with the 20
errors of section 3. The layouts and every other figure equal run 025's:
the run wrote the same figures to runs/signoff.csv, which is unchanged, and
release 1.3 has setup +0.633 and +0.671 ns, hold +0.081 and +0.066 ns,
22.10 mW a partition, 91.70 mW for the block and 1.28 mW in the top's
flip-flops. Coverage equals run 025's at every level in the probe runs
(99.7% of lines and 98.9% of branches at ``hist_part``, 97.1% and 94.8% at
``hist_top_lp``).

The project's own runs gave these results:

- ``make bench-faults``: 4 of 4 faults seen to fail the bench;
- every own check of the four releases, with both new netlist reset
  checks, passed, as did the correlation and the correction window;
- ``make held``: 12 runs, no held-data error (12.7 s), and ``make
  held-fault``: both faults seen;
- ``make lockstep``: every port equal in 12 of 12 runs, but the target
  fails 1 of 12, since the commit run's bench verdict fails in both
  releases; ``make lockstep-fault`` still fails at ``u_part0.bg_valid``,
  37,196 ns;
- ``make mutants-probe``: the figures of section 5.

In the same clone the release runs gave SIGNOFF FAIL on ``hist_part_lp``
(27 checks passed) and ``hist_top_lp`` (27), failing ``bench``,
``coverage``, ``mutants`` and ``gatesim`` (and ``levels`` at the top),
because a release run allows nothing open. ``record`` passed in both with
21 of 21 figures. ``make handoff-check-lp`` passed. ``bash .ci/run`` passed
19 of 19 steps in a clean clone of 03eb706 in 7 minutes.

9. What Failed on the Way
=========================

- The revised bench first broke ``make lp-src``, because the ECO's bench
  patch applies with no fuzz. The patch was made again from the revised
  bench, and it changes only the two capture edges of ``CUT``.
- A first run of the whole sign-off stopped at ``coverage``, which also
  needs every run to pass. tb/pending gained its row and the clean clone
  was started again.
- The model first allowed either value for one edge at every crossing,
  as wide as the window that the specification states. A third
  synchronizer stage would stay inside such a window, so the model now
  allows it only where the edges meet, and the fault shows it.
- The stream half of the held-data check failed on no fault of the load
  enables (section 4).
