==========================================================
Runs 010, 012 and 015: Surviving Mutants
==========================================================

The sign-off command's mutant check of the top passed with 26 of 30 drawn
mutants and 17 of 20 control mutants caught. Each survivor was studied from
the specification, at the ports, and the bench was extended where a port
could show it. After that the check caught 26 of 30 and 18 of 20 (run 010).

Mutants 19 and 26 were then traced in the RTL of the ring node. Mutant 26
shows only after a packet whose bytes are not consecutive, and only while
``ring_out_valid`` is low, which the Interface Specification did not cover.
Its sections 8.2 and 8.6 now give the outcome of a cut packet and the value
of ``ring_out_data`` in idle cycles. The ``ring`` run tests both with 300
packets cut at random bytes by gaps of random length or by the next start
byte, and writes and reads every address one bit away from FLAG_CLEAR or
from 0x0B. The check of run 012 caught mutant 26 with the ``ring`` run, as
its log and mutant list show:

::

    PASS  mutants      2 of 2 items passed, 281 s
    note: survivor 19 (all): rtl/ring_node.sv:150: u_node.in_data[3] stuck at 0 in 'in_data == CLEAR_ADDRESS'
    26,all,caught,test=ring,"rtl/ring_node.sv:129: u_node.byte_taken stuck at 1 in 'byte_taken && (byte_index == 2'd2)'"

The figures of the three checks are compared below.

========================= ================= ====================
Check                     Drawn mutants     Control mutants
========================= ================= ====================
run 010                   26 of 30          17 of 20
run 010, extended bench   26 of 30          18 of 20
run 012                   27 of 30          18 of 20
========================= ================= ====================

The survivors and their outcome are listed below.

==== ==================================================== =====================================================
No.  Mutant                                               Outcome
==== ==================================================== =====================================================
90   the partition's core-reset synchronizer into the     Caught in run 010. The core_reset run sweeps a core
     ring domain keeps its second stage out of reset      reset across a status read's passage and checks that
                                                          each node switches to the core-in-reset answer at
                                                          evenly spaced edges; partition 0 switched one edge
                                                          late.
26   the top node captures data byte 2 on bytes that are  Caught in run 012. A read of a top register cut after
     not taken                                            its address byte leaves the top node waiting for byte
                                                          2, and the mutant then put the register's high byte
                                                          on ``ring_out_data`` in the idle cycles that followed,
                                                          where the value from ``ring_in_data`` is required.
19   bit 3 of the top node's FLAG_CLEAR address compare   No effect at the ports. The top node then leaves a
     stuck at 0                                           read or write of its address 0x0B to the return
                                                          stage, as it does for RING_FLAGS and FLAG_CLEAR. The
                                                          return stage answers it as the top node would: done
                                                          set, 0x0000 for a read, and no flag cleared, because
                                                          its own FLAG_CLEAR compare takes the whole address
                                                          and 0x0B is no register of the top. The ring run
                                                          writes and reads every address one bit away from
                                                          0x03 or 0x0B at all five nodes with all three flags
                                                          set, and cuts reads and writes of 0x0B at random
                                                          bytes, and nothing changed. Only bytes that a ring
                                                          reset cuts off between the top node and the return
                                                          stage differ, and section 8.2 leaves their value
                                                          open.
30   bit 0 of the in-flight pixel inverted in partition   No effect. An even pixel's clears move into the next
     3's clear-behind compare                             pixel's readout, which clears the same bins before
                                                          accumulation resumes.
2    the active shot counts are never reset               No effect. They are loaded at every frame strobe,
                                                          including the one that opens accumulation, before any
                                                          use.
95   the exposure controller's frame-parameter valid to   No effect. It only rewrites partition 3's last update
     partition 3 stuck at 1                               with the same values.
103  the readout end qualified by the READOUT phase       No effect. Readout of pixel 3 can only end after
     stuck at 1                                           CORRECT has ended.
==== ==================================================== =====================================================

The surviving mutants are listed in section 4 of the README as a weakness
of the bench that no test at the ports can remove.

Partition Survivors
===================

The partition's mutant check runs the top's bench with the mutated
partition in all four places, so every mutant acts in all four partitions
at once. In run 015 the check first left seven survivors, as in the
whole run of 012. Two of them change a correction result or a status count
at the ports, and the bench now tests both. The check was run again after
the change, and so was the top's. The log and the mutant list of the
partition's second run show both mutants caught.

::

    PASS  mutants      2 of 2 items passed, 169 s
    103,control,caught,test=correct,"rtl/coates_engine.sv:418: g_engine[0].u_engine.start inverted as the condition of 'if (start) begin', in the logic of g_engine[0].u_engine.background_last"
    109,control,caught,test=core_reset,rtl/hist_part.sv:71: frame_strobe_q is never reset

The first error of each mutant's run is given below.

::

    ERROR 140423.0 ns core cycle 16148: exposure update: channel 0 shots 1000 code 0, expected channel 0 shots 1000 code 1 (frame 3)
    ERROR 97507.3 ns core cycle 11212: status read node 1 address 0a returned 1, outside what the model allows

The figures of the checks are compared below.

============================== ================= ====================
Check                          Drawn mutants     Control mutants
============================== ================= ====================
partition, before              27 of 30          16 of 20
partition, after               27 of 30          18 of 20
top, after                     27 of 30          18 of 20
============================== ================= ====================

Every bench run passed at both levels. The longest run (``exposure``)
simulates 877 us in under 1 s, and the ``correct`` run grew from 106 us to
186 us of simulated time. The top's survivors are the five listed above.

The partition's survivors and their outcome are listed below.

==== ==================================================== =====================================================
No.  Mutant                                               Outcome
==== ==================================================== =====================================================
103  engine 0 copies ``BG_LAST`` in every cycle but the   Caught by the ``correct`` run. A commit narrows
     start, so a commit applied during the walk changes   ``BG_LAST`` from 0x1FF to 0x1C7 and applies at a
     the window of the frame being corrected              frame strobe 400 cycles after the closing one, while
                                                          the engines walk near bin 390. The frame must keep
                                                          the window committed at its closing strobe
                                                          (Specification, section 4.3). Its sum saturates and
                                                          raises the codes of all channels to 1. With the
                                                          mutant, pixels 0 and 1 summed about 9,400 and kept
                                                          code 0.
109  the partition's frame strobe register has no reset   Caught by the ``core_reset`` run. With
                                                          ``test_mode`` high the core reset reaches the flops
                                                          directly (Specification, section 8.2). A reset pulse
                                                          of 5 ns between two rising edges of ``core_clk``,
                                                          while a frame strobe is in that register, left the
                                                          strobe there, and each partition counted it in
                                                          ``STROBES_IGNORED`` in CLEAR. The reset must empty
                                                          the pipes and clear the counters (Interface
                                                          Specification, section 10). With ``test_mode`` low
                                                          the top's synchronizer holds the reset for two
                                                          edges, which clear the register.
22   engine 0's last-write flag inverted, so its busy     No effect. The sequencer uses only the OR of both
     flag falls in the cycle after the start              engines' busy flags. The engines start on the same
                                                          strobe and walk 1,024 bins each, so engine 1's flag
                                                          is high in every cycle in which engine 0's should be.
100  pixel 0's read enable of the readout stuck on        No effect. SRAM 0 is also read at every readout read
                                                          of pixels 1 to 3, and pixel 0's corrected flag is
                                                          cleared again at their last bins. By then engine 0
                                                          has finished pixel 0, nothing writes SRAM 0 and no
                                                          hit is in the lanes, so no output uses these reads.
                                                          The flag is already clear.
5    the partition node's core-reset synchronizer into    Only visible in a case that the specification leaves
     the ring domain keeps its second stage out of reset, open. Rerun with tracing, the sweep of the
     so the node sees the reset one ring edge late        ``core_reset`` run saw all four partition nodes
                                                          switch together, at edges 2, 4, 6 and 8 instead of
                                                          3, 5, 7 and 9, still evenly spaced. A status read
                                                          whose header passes a partition node in the ring
                                                          cycle in which the reset falls returns that node's
                                                          last status copy, at most 16 ring cycles old,
                                                          instead of the core-in-reset answer.
                                                          The Interface Specification gives only the ring's
                                                          total latency, not the edge at which each node
                                                          samples the core's state, so both answers meet its
                                                          sections 8.2 and 8.5.
95   the same synchronizer's first stage stuck at 1, so   Only visible in a case that the specification leaves
     the node leaves core reset one ring edge early       open. A status read in that ring cycle returns the
                                                          cleared status copy with the core-in-reset bit clear
                                                          instead of set, in all four partitions together. The
                                                          value is 0 both ways, and either answer is a copy at
                                                          most 16 ring cycles old (Interface Specification,
                                                          section 8.5). Commits are refused until the core has
                                                          been out of reset for 16 ring cycles (section 8.4),
                                                          long after every node has left reset.
16   bit 9 of ``FRAMES_DONE`` stuck at 0 at the input of  Not reached. It shows only from the 512th corrected
     its incrementer                                      frame on. In the workload run readout ends 2,590
                                                          cycles after the closing strobe, so 512 frames take
                                                          at least 1.33 million cycles (11.5 ms). The bench simulates 0.7 to 1.6 ms
                                                          per second of RTL and 0.10 to 0.18 ms per second of
                                                          the partition's netlists, so one run would take 7 to
                                                          16 s on RTL and over a minute on a netlist, against
                                                          the design description's budget of 10 s per run.
==== ==================================================== =====================================================

To let the commit of mutant 103 apply while reports are due, the bench's
model now refuses such a commit only if it changes the thresholds or the
tables, which the exposure updates of those reports use.

The changed bench also passed every run on both netlists of each level,
from three random starts and from all ones (``gatesim``, 24 of 24 each).
The ECO's patched bench includes the changes, and its own mutant check is
in the run record "ECO 1 on the Routed Top".

Release 1.3 Survivors
=====================

The mutant checks of ``hist_part_lp`` and ``hist_top_lp`` (run 024) passed
with 7 and 4 survivors among the drawn and control mutants. The locked bench
stays unchanged in release 1.3, so no survivor could be answered by a new
test of it. Those that release 1.2's checks also left are given the number
of this run and the outcome found before. No mutant of a root gate's enable
or of a held port register survived.

==== ==================================================== =====================================================
No.  Mutant                                               Outcome
==== ==================================================== =====================================================
P5   the partition node's core-reset synchronizer keeps   As mutant 5 of run 015. Only visible in a case that
     its second stage out of reset                        the specification leaves open.
P16  bit 9 of ``FRAMES_DONE`` stuck at 0                  As mutant 16 of run 015. Not reached within the
                                                          bench's budget of 10 s a run.
P21  engine 0's last-write flag inverted                  As mutant 22 of run 015. The sequencer uses only the
                                                          OR of both engines' busy flags, and engine 1's is
                                                          high in every cycle in which engine 0's should be.
                                                          ``busy`` does not enter the root gate's enable.
P23  engine 0's SRAM wait valids never reset              No effect. The root gate is held open through reset
                                                          (Specification, section 15.2, rule 3), so the stage
                                                          clears from ``issue_valid``, which is reset, at the
                                                          first two edges of the reset, long before it ends.
P94  the partition node's core-reset synchronizer's       As mutant 95 of run 015. Only visible in a case that
     first stage stuck at 1                               the specification leaves open.
P99  pixel 0's read enable of the readout stuck on        As mutant 100 of run 015. No output uses the extra
                                                          reads.
P108 engine 0's last divider stage valid never reset      No effect, as mutant P23. The stage clears from the
                                                          stages before it while reset holds the gate open.
T20  bit 3 of the top node's FLAG_CLEAR address compare   As mutant 19 of run 012. No effect at the ports.
     stuck at 0
T32  bit 0 of the in-flight pixel inverted in partition   As mutant 30 of run 012. An even pixel's clears move
     3's clear-behind compare                             into the next pixel's readout, which clears the same
                                                          bins before accumulation resumes.
T103 the readout end qualified by the READOUT phase       As mutant 103 of run 012. Readout of pixel 3 can only
     stuck at 1                                           end after CORRECT has ended.
T110 the top accepts a commit while an accepted one is    A weakness of the bench. The Interface Specification,
     still on the ring                                    section 8.4, refuses such a commit, but no run sends a
                                                          second commit packet within the ring's latency of the
                                                          first. It was not among the survivors of earlier
                                                          releases.
                                                          A test for it needs a new bench run, which the locked
                                                          bench of this release does not allow.
==== ==================================================== =====================================================

Mutants P23 and P108 are new with release 1.3. In release 1.2 the same
registers are on the free-running clock, and their reset mutants were not
among its survivors.

Bench Revision Survivors
========================

The revised bench (runs/benchrev.rst) fails its commit run at every level,
on a second commit directly behind a commit cut after byte 0, so the
sign-off's mutant check cannot be judged and stays open in tb/pending.
``make mutants-probe`` ran the check on each level's configuration with
only that case left out (``+skip_distance_one``), in run 026 and again in
run 027. The figures are compared in runs/benchrev.rst, section 5. Three
survivors of release 1.3 are now caught:

==== ==================================================== =====================================================
No.  Mutant                                               Outcome
==== ==================================================== =====================================================
T110 the top accepts a commit while an accepted one is    Caught by the commit run. A second commit two edges
     still on the ring                                    behind the first returns with done set, and neither
                                                          ``REFUSED`` nor the first commit's values follow.
P5   the partition node's core-reset synchronizer keeps   Caught by the core_reset run. The Interface
     its second stage out of reset                        Specification, section 8.7, gives the edge at which
                                                          each node answers core-in-reset, and the node
                                                          answered normally one edge after the fall.
P94  the partition node's core-reset synchronizer's       Caught by the core_reset run, whose release sweep
     first stage stuck at 1                               reads every node at every edge around the release.
==== ==================================================== =====================================================

The partition's mutants 5 and 95 of releases 1.0 to 1.2 are the same two
and are caught at ``hist_part`` and ``hist_part_125`` as well. The
survivors that stay are listed below with the level at which each was
drawn. None of them shows at a port in a case that the specification
defines, so no run was added for them.

================ ==================================================== =====================================================
Level, number    Mutant                                               Outcome
================ ==================================================== =====================================================
part 16, P16     bit 9 of ``FRAMES_DONE`` stuck at 0                  A long counter: only the 512th corrected frame shows
                                                                      it, about 1.33 million cycles, far beyond the
                                                                      bench's budget.
part 22, P21     engine 0's last-write flag inverted                  No effect, as mutant 22 of run 015.
P23, P108        engine 0's SRAM wait valids, and its last divider    No effect. The root gate is held open through reset,
                 stage valid, never reset                             and the stages clear from the reset ones before it.
part 100, P99    pixel 0's read enable of the readout stuck on        No effect. No output uses the extra reads.
top 2            the active shot counts are never reset               No effect. They are loaded before any use.
top 19, T20      bit 3 of the top node's FLAG_CLEAR address compare   No effect at the ports. The return stage answers
                 stuck at 0                                           address 0x0B as the top node would.
top 30, T32      bit 0 of the in-flight pixel inverted in partition   No effect. The next pixel's readout clears the same
                 3's clear-behind compare                             bins before accumulation resumes.
top 95           partition 3's frame-parameter valid stuck at 1       No effect. It rewrites the last update with the same
                                                                      values.
top 103, T103    the readout end qualified by the READOUT phase       No effect. Readout of pixel 3 ends after CORRECT.
                 stuck at 1
================ ==================================================== =====================================================

Release 1.4 Survivors
=====================

With the commit run passing at the four levels of release 1.4, the
sign-off's own mutant check runs there again, each level with its own
draw. The partitions' benches take the 1.4 tops' sources as their
environment. The figures of run 032, the clean clone's whole sign-off
(runs/release14.rst), are listed below. The ECO tops gave the same
figures in run 029.

==================== ================= ====================
Level                Drawn mutants     Control mutants
==================== ================= ====================
``hist_part``        28 of 30          19 of 20
``hist_top_eco2``    27 of 30          18 of 20
``hist_part_lp``     27 of 30          18 of 20
``hist_top_lp_eco2`` 28 of 30          19 of 20
==================== ================= ====================

Every survivor is one listed above, at the number that the level's own
draw gives it, and none shows at a port in a case that the specification
defines. The testbench stays locked until release 1.4 is closed, so no
survivor has a new run yet, and each is listed with its reason.

==================== ================================================ ======================================
Level, number        Mutant                                           Outcome
==================== ================================================ ======================================
hist_part 16,        bit 9 of ``FRAMES_DONE`` stuck at 0              A long counter, as P16.
hist_part_lp 16
hist_part 22,        engine 0's last-write flag inverted              No effect, as mutant 22 of run 015.
hist_part_lp 21
hist_part_lp 23,     engine 0's SRAM wait valids, and its last        No effect, as P23 and P108. The root
hist_part_lp 108     divider stage valid, never reset                 gate is held open through reset.
(control)
hist_part 100,       pixel 0's read enable of the readout stuck on    No effect, as part 100.
hist_part_lp 99
(control)
hist_top_eco2 2      the active shot counts are never reset           No effect, as top 2. The same mutant
                                                                      is proved equivalent at
                                                                      ``hist_top_lp_eco2``.
hist_top_eco2 19,    bit 3 of the top node's FLAG_CLEAR address       No effect at the ports, as top 19.
hist_top_lp_eco2 20  compare stuck at 0
hist_top_eco2 30,    bit 0 of the in-flight pixel inverted in         No effect, as top 30.
hist_top_lp_eco2 32  partition 3's clear-behind compare
hist_top_eco2 95     partition 3's frame-parameter valid stuck at 1   No effect, as top 95.
(control)
hist_top_eco2 103,   the readout end qualified by the READOUT phase   No effect, as top 103.
hist_top_lp_eco2 103 stuck at 1
(control)
==================== ================================================ ======================================

No draw picked a mutant in ECO 2's new term. The two bench faults of
``make bench-faults`` stand for it (runs/eco2.rst, section 5).

Release 2.0 Survivors
=====================

The sign-off's mutant check ran on ``hist_part_lr`` in run 042, the
partition's recording run (SIGNOFF PASS), with the release 2.0 bench. It
caught 27 of 30 drawn mutants and 17 of 20 control mutants. Eight further
draws changed only the SRAMs' idle pins, unused reads or scan mode and were
set aside and redrawn by the command's rule. The survivors are listed below.

==================== ================================================ ======================================
Level, number        Mutant                                           Outcome
==================== ================================================ ======================================
hist_part_lr 16      bit 9 of ``FRAMES_DONE`` stuck at 0              A long counter, as P16. No run has
                                                                      512 frames.
hist_part_lr 21      engine 0's last-write flag inverted              No effect, as ``hist_part_lp`` 21.
hist_part_lr 24      engine 0's SRAM wait valid never reset           No effect, as ``hist_part_lp`` 23. The
                                                                      root gate is held open through reset.
hist_part_lr 98      pixel 0's read enable of the readout stuck on    No effect, as ``hist_part_lp`` 99.
(control)
hist_part_lr 106     engine 0's last divider stage valid never reset  No effect, as ``hist_part_lp`` 108.
(control)
hist_part_lr 108     the load of ``bg_pixel`` and ``bg_rate`` from    Both engines finish their pixels in
(control)            engine 1 alone inverted                          the same cycle, so that branch is never
                                                                      taken, and the mutant reloads the two
                                                                      registers only while ``bg_valid`` is
                                                                      low. Only the held-data check sees
                                                                      that, and the sign-off bench cannot
                                                                      hold it (Release Notes, section 7).
==================== ================================================ ======================================

The top's mutant check ran in run 047, the top's whole run on its new
layout (Runs 046 to 054: Release 2.0 to Sign-off, section 4), and caught
29 of 30 drawn mutants and 19 of 20 control mutants, with the survivors of
run 043 at the same numbers:

==================== ================================================ ======================================
Level, number        Mutant                                           Outcome
==================== ================================================ ======================================
hist_top_lr 21       bit 3 of the top node's ``FLAG_CLEAR`` address   No effect at the ports, as T20 of
                     compare stuck at 0                               release 1.3.
hist_top_lr 103      the readout end qualified by the READOUT phase   No effect, as T103 of release 1.3.
(control)            stuck at 1                                       Readout of pixel 3 can only end in
                                                                      that phase.
==================== ================================================ ======================================

Release 2.1 Survivors
=====================

The sign-off's mutant check ran on ``hist_part_lr_eco3`` in run 057 and on
``hist_top_lr_eco3`` in run 058, with the release 2.1 bench on the patched
copy, whose function differs from release 2.0's in ``NODE_ID``'s tag only.
The draws were release 2.0's: the partition caught 27 of 30 drawn and 17
of 20 control mutants, the top 29 of 30 and 19 of 20, and the survivors
are release 2.0's at the same numbers, with the same outcomes:

==================== ================================================ ======================================
Level, number        Mutant                                           Outcome
==================== ================================================ ======================================
hist_part_lr_eco3 16 bit 9 of ``FRAMES_DONE`` stuck at 0              As ``hist_part_lr`` 16: no run has 512
                                                                      frames.
hist_part_lr_eco3 21 engine 0's last-write flag inverted              No effect, as ``hist_part_lr`` 21.
hist_part_lr_eco3 24 engine 0's SRAM wait valid never reset           No effect, as ``hist_part_lr`` 24.
hist_part_lr_eco3 98 pixel 0's read enable of the readout stuck on    No effect, as ``hist_part_lr`` 98.
(control)
hist_part_lr_eco3    engine 0's last divider stage valid never reset  No effect, as ``hist_part_lr`` 106.
106 (control)
hist_part_lr_eco3    the load of ``bg_pixel`` and ``bg_rate`` from    As ``hist_part_lr`` 108: only the
108 (control)        engine 1 alone inverted                          held-data check sees it.
hist_top_lr_eco3 21  bit 3 of the top node's ``FLAG_CLEAR`` address   No effect at the ports, as
                     compare stuck at 0                               ``hist_top_lr`` 21.
hist_top_lr_eco3 103 the readout end qualified by the READOUT phase   No effect, as ``hist_top_lr`` 103.
(control)            stuck at 1
==================== ================================================ ======================================

No draw picked bit 10 of the read value; partition mutant 28 (bit 3 of
the read value stuck at 1, in the same statement) was caught by the
workload run. The two faults that put a round's
cut pin back on its old net stand for it: each fails the node_id run of
the ECO netlists, at node 0 and at nodes 1 to 4 (runs/release21.rst,
section 5).

Release 2.2 Survivors
=====================

The sign-off's mutant check ran on ``hist_top_lr_eco4`` in run 068, with
the ECO 4 bench on the patched copy. The draws were release 2.1's: the top
caught 29 of 30 drawn and 19 of 20 control mutants, and the survivors are
release 2.1's at the same numbers, with the same outcomes:

==================== ================================================ ======================================
Level, number        Mutant                                           Outcome
==================== ================================================ ======================================
hist_top_lr_eco4 21  bit 3 of the top node's ``FLAG_CLEAR`` address   No effect at the ports, as
                     compare stuck at 0                               ``hist_top_lr`` 21.
hist_top_lr_eco4 103 the readout end qualified by the READOUT phase   No effect, as ``hist_top_lr`` 103.
(control)            stuck at 1
==================== ================================================ ======================================

Four draws fell in the return stage and were caught: 7 (done inverted in
the load term), 96 (the address byte's enable inverted), 101 (the cancel
term's header and commit stuck at 1) and 109 (``holding_load`` stuck at
1). No draw picked ``out_start`` in the request's toggle; the fault
``toggle_ungated``, the round's mux2 held on the old toggle, stands for
it and fails the gate-level ring_reset run (Runs 064 to 073: Releases 1.5
and 2.2, ECO 4, section 4).

Release 1.5 Survivors
=====================

The sign-off's mutant check ran on ``hist_top_eco4`` and
``hist_top_lp_eco4`` in run 068, with the ECO 4 bench on the patched
copies. The draws were release 1.4's: ``hist_top_eco4`` caught 27 of 30
drawn and 18 of 20 control mutants, ``hist_top_lp_eco4`` 28 of 30 and 19 of
20, and the survivors are release 1.4's at the same numbers (2, 19, 30, 95
and 103; 20, 32 and 103), with the same outcomes as listed for
``hist_top_eco2`` and ``hist_top_lp_eco2`` above.
