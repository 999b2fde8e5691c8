==========================================================
Bangor-HIST Lidar Histogrammer: Design Review
==========================================================

1. Findings
===========

The plan was reviewed before design work by readers who had only the
requirements and the plan. A second review of the plan added the cases of
section 2. Every finding below was fixed in the specification before the
RTL was written, and no requirement was eased. The last column names the
bench run (``+test=NAME``) or the flow run that covers the finding, and
runs/ gives the run's result.

The findings of the first review are listed below.

==== ======================================= ========= ========================================== ==========================================
No.  Failing case                            Severity  Fix                                        Test or run
==== ======================================= ========= ========================================== ==========================================
R1   A ring reset released in mid-packet     serious   Start flag on the ring. A node leaving      ``ring_reset``
     leaves the nodes two bytes out of step,           reset drops bytes until the next start
     so writes land in wrong registers.                byte. First accepted edge stated (R + 2).
R2   Hits accepted for all shots of the      serious   Per-pixel shot window: a hit counts only    ``window``
     frame while the shot counter stops at             while 1 <= S <= shots.
     the pixel's count, so rates are twice
     too high.
R3   Clock-tree IR shares of the two levels  serious   Partition held to 0.6% at every instance,   ``ir`` of both sign-off runs and
     add to 1.63% at 1.25 times virus power,           top to 0.6% at every partition pin and      ``make check-ir`` (runs/index.rst)
     above the 1.5% target.                            0.8% at its own cells.
R4   A frame's last result stays in the      moderate  The history shifts every cycle with a       ``forward``
     forwarding history and is added to the            valid bit, so empty cycles flush it.
     first hit of the next frame.
R5   Hits held by back-pressure after the    moderate  ``pix_ready`` is low only in core reset.    ``workload``
     frame strobe land in the next frame.              Hits outside ACCUM are discarded and
                                                       counted.
R6   The clearing pass after a core reset    moderate  CLEAR is a phase of its own, then SYNC.     ``core_reset``
     counts as accumulation.                           Hits and strobes in it are discarded.
R7   Commits synchronized per partition      moderate  One commit request at the top, one timed    ``commit``
     land in different frames.                         ``cfg_apply`` at the next frame strobe.
R8   A write or ring reset during a pending  moderate  Holding copy separate from the staged      ``commit`` and ``ring_reset``
     commit tears the configuration.                   registers, reset by the core reset only.
R9   Scan outputs tied low in RTL differ     moderate  None to the design. Scan ports compared     ``equiv`` and ``rtl`` of both sign-off
     from the stitched netlist.                        in functional mode, scan outputs left out.  runs, ``make eq-part`` in CI, and
                                                                                                   ``make check-scan-part check-scan-top``
R10  The two TopMetal2 buses short where     moderate  The outer rail's straps pass under the      ``grid``, ``routing``, ``lvs`` and ``ir``
     the outer rail's straps cross the inner           inner bus on TopMetal1 jumpers.             of the top's sign-off run
     bus.
==== ======================================= ========= ========================================== ==========================================

2. Cases of the Second Review
=============================

The cases of the second review are listed below with their outcome.

==== ======================================= ========= ========================================== ==========================================
No.  Failing case                            Severity  Fix                                        Test or run
==== ======================================= ========= ========================================== ==========================================
S1   A pixel's shot window never closes, so  serious   The window closes at the first shot strobe  ``window``
     hits after its last shot are counted.             after the count is reached.
S2   Four copies of one hardened partition   serious   Static input ``node_id`` tied by the top;   ``ring``
     cannot tell their ring node numbers.              node number is ``node_id + 1``.
S3   A late return to accumulation counts    serious   A shot strobe outside ACCUM sends the       ``strobes``
     shots in which the front end was idle.            partition to SYNC; the frame is skipped
                                                       and counted.
S4   After a core reset the front ends keep  serious   Sixteen reset updates on ``exp_*`` and      ``core_reset``
     old settings while the partitions                 ``fp_*`` before CLEAR ends.
     return to defaults.
S5   A commit that meets a core reset        moderate  The top alone accepts commits, refuses      ``core_reset`` and ``commit``
     configures some partitions only.                  them in core reset, and a reset during the
                                                       passage cancels at every node.
==== ======================================= ========= ========================================== ==========================================


3. Review of ECO 1
==================

ECO 1 (release 1.1) adds the sticky ring flag ``CUT`` in the top's return
stage, on the released routed top and with the partition unchanged. Its
plan was reviewed against the requirements, the ring sections of the
Interface Specification and the return stage's RTL. In ordinary traffic
the flag was found to work, because every cut reaches the return stage in
``ring_in`` order. Each finding was fixed in the plan.

The findings of the review of ECO 1 are listed below.

==== ======================================= ========= ========================================== ==========================================
No.  Failing case                            Severity  Fix                                        Test or run
==== ======================================= ========= ========================================== ==========================================
E1   A packet whose start byte comes at      serious   ``CUT`` is defined by what reaches the     Test ``cut`` of the ECO's bench (run
     R + 1 after a ring reset is lost in the           return stage. A packet that no node took   ``+test=ring_reset +cut``), with start
     nodes and reaches no stage, so a flag             sets nothing (Interface, section 8.3).     bytes at R, R + 1 and R + 2, cut and whole
     defined by the bytes that leave is
     never set, and a bench written from
     that definition fails.
E2   ``CUT`` is added by the cone copy as a  serious   The ECO maps ``CUT`` to a scan flip-flop   Scan shift check on the ECO's top, which
     plain flip-flop on no scan chain.                 and stitches it into chain 8 beside        expects chain 8 one flop longer and fails
     Equivalence runs with ``scan_en`` low             ``u_return``.                              on any flip-flop on no chain
     and the scan shift check flushes only
     the existing chains, so nothing reports
     it.
E3   ``CUT`` is a new ``ring_clk`` sink and  serious   ``CUT`` hangs on a ``u_return`` leaf with  ``frozen`` of the ECO's sign-off run, and
     the swept gates are removed cells, so             fanout to spare, or on one added leaf      its hold slack against release 1.0's
     the frozen clock tree and placement               buffer. ``CUT``, that buffer and each
     fail. A literal cone copy hangs ``CUT``           removed gate are listed as exceptions to
     on the root net, one insertion delay              the frozen items with a reason.
     early, and its path into ``out_data``
     may miss hold.
E4   Incremental routing also reroutes       serious   Only the changed nets are routed, with     Goals ``nets_rerouted`` and setup and hold
     neighbours and clock trunks near                  other wiring held where the router allows. slack of the ECO's sign-off run
     ``u_return``. Clock arrival then                  The rerouted nets are bounded from the
     shifts, the rerouted nets exceed a                patch, and any net rerouted outside it is
     bound taken from the patch, and hold              recorded with its cause.
     falls below release 1.0's with no fault
     in the patch.
E5   Timing repair after antenna repair and  serious   The ECO reads release 1.0's parasitics,    ``placement``, ``routing``, ``antenna``
     fill finds no free site for hold                  removes fill, edits and repairs inside     and ``lvs`` of the ECO's sign-off run
     buffers, and the only sign-off                    incremental global routing, legalizes only
     parasitics at hand are release 1.0's,             new and resized cells, routes, repairs
     which lack the new nets.                          antennas and fills last.
==== ======================================= ========= ========================================== ==========================================

4. Review of the 125 MHz Grade
==============================

Release 1.2 is release 1.1's function with ``core_clk`` at 8.0 ns
(Specification, section 14). The partition is release 1.0's layout, and
the top is synthesized from release 1.1's sources and laid out again.
The plan of the grade was reviewed, and every finding but S2 was fixed in
the plan or the flow. The numbers S1 to S5 of this section are not those
of section 2.

The findings of the review of the 125 MHz grade are listed below.

==== ======================================= ========= ========================================== ==========================================
No.  Failing case                            Severity  Fix                                        Test or run
==== ======================================= ========= ========================================== ==========================================
S1   The reused partition is handed off with serious   Only the layout and timing views are       ``ir`` of the ``hist_part_125`` and
     its 115 MHz views, so the chip reads              reused. The SDC of each mode, the          ``hist_top_125`` sign-off runs and ``make
     the constraints, activity and power of            activity, the power and the drop per rail  check-ir-125``, with the partition's power
     the wrong clock, and the top's drop run           come from the ``hist_part_125`` run at 8.0 read from the grade's run, and ``make
     loads the partitions with that power.             ns, and the top's drop run loads the       handoff-check-125`` on the views of
                                                       partitions with that power.                release 1.2 (run 022)
S2   The first RTL candidate, a one-hot      moderate  The one-hot is loaded from the sources'    ``equiv`` of the ``hist_top_125`` sign-off
     channel select in the exposure                    next-state values with their enable and    run, which compares the grade's netlist
     controller, shifts the read select by             reset, and an assertion checks in every    with its sources, release 1.1's RTL with
     one cycle if the one-hot is decoded               cycle that it equals the decode. The       no patch beyond ECO 1 (run 022).
     from the sources' outputs.                        candidate was not needed, because the top  The bench at 8.0 ns with the assertion
                                                       met 8.0 ns by layout alone (+0.67 ns setup armed and the comparison with a patched
                                                       slack in the flow's timing at the          copy were not run, because no patch was
                                                       sign-off's RC, run 021), and the           made.
                                                       RTL is unchanged.
S3   A VDD bus left whole moves the penalty  moderate  Each crossing, a TopMetal1 jumper with     ``ir`` of the ``hist_top_125`` sign-off
     of the tap crossings from VDD to VSS,             TopVia2 arrays, is sized to at most 20     run and ``make check-ir-125`` on both
     whose stubs must then cross the VDD               mOhm. The project's drop script reports    rails, and the crossing-resistance check
     bus.                                              the drop at the partition pins for both    of the grid stage (run 022)
                                                       rails.
S4   The scan shift check expects fixed      low       The expected lengths come from the grade's ``make check-scan-125`` on the grade's top
     chain lengths, so it fails a correct              netlist: every scan flop on exactly one    (run 022), shown once to fail on a
     netlist of the new top, whose chains              chain, chain 8 exactly the ``ring_clk``    flop left off its chain by a fault of the
     are stitched again.                               flops with ``CUT``, and chains 0 to 7 as   ``hist_top_125`` sign-off
                                                       balanced as in release 1.1.
S5   The plan's goal for the correction      low       The goal is the one at RTL freeze, 1,088   ``goals`` of the ``hist_top_125`` sign-off
     cycles is the figure of one engine,               cycles. The grade's locked limits keep     run, from the bench's workload run at 8.0
     which two engines meet with room to               ``bench_correct_cycles`` at most 1,088.    ns (run 022)
     spare, so a lost engine would pass.
==== ======================================= ========= ========================================== ==========================================

5. Review of the Power Recovery
===============================

Release 1.3 is release 1.2's function with the clocks of idle registers
stopped (Specification, section 15). The partition is laid out again on the
released floorplan, and the top is synthesized from the low-power sources
and laid out again. The plan of the release was reviewed, and every finding
was fixed in the plan. The numbers P1 to P5 of this section are not those
of the earlier sections.

The findings of the review of the power recovery are listed below.

==== ======================================= ========= ========================================== ==========================================
No.  Failing case                            Severity  Fix                                        Test or run
==== ======================================= ========= ========================================== ==========================================
P1   A root gate opened from the data it     serious   Registers that capture from another unit   The locked bench's twelve runs on the
     gates drops the first report of a                 or level stay on the ungated clock with    low-power sources (``bench`` of the
     frame and the first beat of a                     load enables on the arriving valid. The    ``hist_part_lp`` and ``hist_top_lp``
     readout, and a core reset's 16                    root gate opens from that valid, and       sign-off runs), and ``make lockstep``,
     updates fall outside the controller's             ``clock_open`` is set by the reset and     which compares every output port of both
     open window.                                      held until ``init_active`` and its frame   levels with release 1.2's sources in
                                                       parameter writes are out.                  every cycle it defines, with ``make
                                                                                                  lockstep-fault`` seen to fail
P2   The power estimate took the             serious   The estimate is made phase by phase over   ``goals`` of the ``hist_part_lp`` and
     accumulation phase, which is not                  sign-off's window (run 023), and the       ``hist_top_lp`` sign-off runs, and the
     sign-off's window.                                lanes' stages behind the port register     project's own power run over a window
                                                       are gated too.                             that holds only a correction phase
P3   A forced-true enable is not             moderate  The data registers at each level's ports   ``mutants`` of the ``hist_part_lp`` and
     equivalent at the partition's ports,              (``bg_*``, ``hist_t*``) load only with     ``hist_top_lp`` sign-off runs, with every
     because the idle pipeline recomputes              their valid and hold between transfers.    survivor listed with its reason
     ``bg_rate`` while ``bg_valid`` is low.
P4   A readout gate closed on the            low       A root gate's enable falls only when the   The locked bench's workload and stall
     sequencer's phase strands the last                unit's own state shows it empty, never on  cases on the low-power sources, and ``make
     beats of a frame.                                 a phase of the sequencer. The readout has  lockstep``
                                                       no root gate.
P5   CI keeps placing the partition that     low       CI's flow through global placement, its    ``bash .ci/run`` in a clean clone
     does not change.                                  equivalence proof, its floorplan and scan
                                                       check and its mutant runs move to the
                                                       low-power partition.
==== ======================================= ========= ========================================== ==========================================

Every test of this table ran in run 024 in the working tree and again in
run 025 from a clean clone of commit 0137be8, where ``bash .ci/run`` also
passed 19 of 19 steps (P5).

6. Review of the Bench Revision
===============================

After release 1.3 the bench is the project's own again. The weaknesses
that release 1.3 listed were traced in the bench's model and in the RTL
before any run was changed. The specification now gives each ring flag and each
effect of the core reset at an exact capture edge, with one edge of the
capturing clock where a crossing meets it (section 8.7). The numbers B1 to
B6 of this section are not those of the earlier sections.

The findings of the bench revision are listed below.

==== ======================================= ========= ========================================== ==========================================
No.  Failing case                            Severity  Fix                                        Test or run
==== ======================================= ========= ========================================== ==========================================
B1   The flag model's tolerances hid any     serious   The model predicts each flag at the        The commit run's reads around a commit's
     fault of up to four ring edges in                 specification's capture edge, with the     return, across ``PENDING``'s clear and
     ``PENDING`` and ``CANCELLED``.                    window only where edges meet.              across a core reset, with ``make
                                                                                                  bench-fault-pending_late`` seen to fail
B2   A second commit on the ring was never   serious   The commit run sends one at distances 1    The commit run, with ``make
     sent (T110).                                      to 10 and checks refusal, flags and the    bench-fault-second_commit_taken``. At
                                                       first commit's values.                     distance 1 releases 1.0 to 1.3 fail
                                                                                                  (tb/pending); release 1.4 passes
                                                                                                  (section 7)
B3   The edge at which a partition node      moderate  The specification gives it, and the core   The core_reset run, with ``make
     sees the core reset was open (P5, P94).           reset run sweeps every node at every       bench-fault-node_reset_late`` and
                                                       edge of the assertion and the release.     ``node_release_early`` seen to fail
B4   Release 1.3's held port data was        moderate  ``+held`` checks the stream at both        ``bench`` of the low-power levels, ``make
     unchecked.                                        low-power levels, and ``make held`` the    held`` and ``make held-fault`` (two
                                                       partitions' ports too.                     faults)
B5   The top's four-state reset check ran    moderate  It runs on the routed top with four        ``check-reset-top-netlist`` and ``-lp``
     on RTL only.                                      routed partitions at releases 1.0 and 1.3. with a fault in each top's sign-off
B6   The kit's whole DRC deck and the strict low       Both ran on release 1.3's partition and    ``drc-full-*-lp``, ``antenna-strict-*-lp``
     antenna deck were not run on release              merged top GDS.
     1.3.
==== ======================================= ========= ========================================== ==========================================

Every test of this table but B6's ran in run 026 in the working tree and
again in run 027 from a clean clone (runs/benchrev.rst). B6's decks ran
once, on the GDS of run 025's clean clone, which run 027's equals. B2's
distance 1 stays open at releases 1.0 to 1.3, whose RTL accepts that
commit. ECO 2 fixes it in release 1.4 (section 7).

7. Review of ECO 2
==================

ECO 2 (release 1.4) adds ``commit_accepted`` to ``commit_allow`` in the
top's return stage, on the routed tops of releases 1.1 and 1.3 and with the
partitions unchanged. It closes the distance-1 case that section 6 left
open (B2). Its plan was reviewed against the requirements, the whole plan
and the released project. The fix was found to hold: a start byte sampled
one edge behind an accepted commit sees ``commit_allow`` low, done stays
clear, ``REFUSED`` is captured at ``C + 3``, and the first commit loads once
and applies at the next strobe. Distances 2 to 10, single and cut commits,
both resets and scan are unchanged. Each finding was fixed in the plan.

The findings of the review of ECO 2 are listed below.

==== ======================================= ========= ========================================== ==========================================
No.  Failing case                            Severity  Fix                                        Test or run
==== ======================================= ========= ========================================== ==========================================
F1   Copying the changed cones places the    serious   One inserted gate (``commit_allow`` AND    ``frozen``, ``equiv``, ``electrical`` and
     ECO at the wrong end of the top. The              NOT ``commit_accepted``) on the net that   ``goals`` of ``hist_top_eco2`` and
     cones hold the node's read multiplexer,           carries the term to those loads, found by  ``hist_top_lp_eco2``
     its byte hold and the ring input port,            its function and proved by the
     more than 50 start nets at the west               equivalence check against the patched
     end. Placed beside ``u_return``, the              RTL. It goes at the end of the term's
     copy adds about 3.5 mm (about 0.6 pF)             buffer chain nearer
     to each against a 0.3 pF limit, and the           ``u_node.commit_accepted``, which the
     held start nets take no buffer, so                placer put at the east end in release
     ``electrical`` fails.                             1.1 and at the west end in 1.3. Cells
                                                       added and removed and nets rerouted are
                                                       bounded from that insertion.
F2   Slack floors equal to the released      moderate  Each floor is the released sign-off figure ``goals`` of both ECO levels
     figures leave no room for paths that              in runs/signoff.csv less 5 ps, with the
     the ECO does not touch. ECO 1 moved               reason in the configuration. The floors
     such a path by 0.4 ps (+0.08814 to                are +0.083 ns setup and +0.035 ns hold at
     +0.08857 ns), and a floor taken from              ``hist_top_eco2``, and +0.666 ns and
     the rounded +0.089 ns fails an                    +0.061 ns at ``hist_top_lp_eco2``.
     unchanged level.
F3   CI judges coverage and mutants at       moderate  Coverage and mutants move to               ``bash .ci/run`` in a clean clone, with
     ``hist_top_lp``, whose bench stays open           ``hist_top_lp_eco2`` and stay at           coverage and mutants at
     on the distance-1 row, and accepts                ``hist_part_lp``, and ``--early`` runs on  ``hist_top_lp_eco2`` and ``hist_part_lp``
     OPEN. The ECO levels get only the lock,           both ECO levels.                           and ``--early`` on both ECO levels
     design and bench checks and no early
     run, so a surviving mutant in a 1.4 top
     passes CI.
F4   A rebuilt GDS cannot equal the released low       A committed manifest, written from a       ``make compare-released`` and
     one byte for byte. The GDS of runs 025            clean build of the released commit, holds  ``compare-released-fault`` (one DEF
     and 027 differ in their creation dates            the sha256 of the sources, netlists and    component and one GDS shape moved), both
     while ``strmcmp`` finds them equal.               DEFs, and of each GDS with its time        in ``make signoff``
                                                       records cleared.
F5   A mutant number is no stable criterion  moderate  Two bench faults on the ECO 2 copy.        ``make bench-faults``, in which
     for the ECO. T110 is a number in                  Without the new term the commit run must   ``eco2_term_dropped`` fails the commit run
     ``hist_top_lp``'s draw, ECO 2 edits its           fail at distance 1, and without            at distance 1 and
     expression and each level numbers its             ``in_flight`` at distance 2. The whole     ``eco2_in_flight_dropped`` at distance 2,
     own draw, so "T110 caught" may name               mutant check runs at the 1.4 levels with   and ``mutants`` of the four 1.4 levels
     another mutant or none. The bench                 every survivor listed.
     faults patch release 1.0's sources,
     which lack the new term.
==== ======================================= ========= ========================================== ==========================================

Every test of this table ran in run 032, the clean clone's whole sign-off
of release 1.4 (Runs 031 to 036: Release 1.4 from a Clean Clone), and CI
ran in a clean clone (runs 034 to 036). Run 030, the first whole run, had
failed on ``size``, ``equiv`` and ``gatesim`` of both ECO tops, among
other causes (Runs 029 and 030: ECO 2 on the Routed Tops, section 6).

8. Review of the Long-Range Derivative
======================================

Release 2.0 holds 1,024 bins a pixel in the kit's 1024x16, on a floorplan
of its own and with spare cells in both levels. Its plan was reviewed
against the requirements, the whole plan and the released project. The
read path (0.865 ns left at 8.695 ns, 0.17 ns at 8.0 ns), the floorplan's
areas and aspect, the port and field widths, the correction time (about
2,085 cycles against 2,112), the power and IR estimate, the clock
insertion and the paths across the wider die were found to hold. Each
finding was fixed in the plan.

The findings of the review of the derivative are listed below.

==== ======================================= ========= ========================================== ==========================================
No.  Failing case                            Severity  Fix                                        Test or run
==== ======================================= ========= ========================================== ==========================================
D1   A spare flip-flop with every input on   serious   A spare flip-flop takes its clock from the ``constrained``, ``equiv``, ``rtl`` and
     a tie cell has a constant clock pin.              nearest ``core_clk`` leaf, with D and      ``structure`` of ``hist_part_lr`` and
     The setup check lists every register              reset tied. If the equivalence or RTL      ``hist_top_lr``, and the spare-cell count
     clock pin that no clock reaches,                  check cannot accept an unconnected         of the CI floorplan check
     ``constrained`` has no listing for                flip-flop, the groups are gates only.
     them, and a clock on the tie net is a
     constraint that ``sdc`` rejects.
D2   The released frame gap no longer        moderate  The least gap is derived again, 5,260      The workload's ``FIGURE`` lines, a frame
     covers readout. Pixel 0's last                    cycles (Specification, section 17.3;       whose first shot comes exactly at the
     corrected write comes near cycle 1,060            Interface Specification, section 12.3),    least gap and counts every hit, and the
     and 4,096 beats end near 5,210, so a              and the workload's gaps follow it with     power run's window
     first shot at +2,700 falls inside                 release 1.4's share of accumulation in
     readout and the frame is skipped. The             the window.
     power window's accumulation drops from
     about 9,000 to 6,000 cycles.
D3   The background window's reset value     moderate  Reset values 0x03C0 and 0x03FF             The reset run reads both back, and the
     sits mid-range. 0x01C0 to 0x01FF are              (Specification, section 17.4).             exposure run with no host writes keeps
     bins 448 to 511 of 1,024, so a target                                                        the attenuation code for a target in
     at the released product's far range                                                          bins 448 to 511
     raises the filtered background and
     steps the attenuation up frame by
     frame after a core reset.
==== ======================================= ========= ========================================== ==========================================

The tests of this table are listed with the runs that ran them in the
records of release 2.0. A test that has not run yet is named there as
open.

9. Review of ECO 3
==================

ECO 3 (release 2.1) sets ``NODE_ID``'s tag to 0x4C, a change of data bit
10 of the read value only, by a metal-only round on release 2.0's routed
partition and top with the spare cells that release 2.0 placed. Its plan
was reviewed against the requirements, the whole plan and the released
project, where release 2.0's databases were not on hand in release 1.0's
routed top, which has the same ``ring_node`` and router. One spare group
(inverter, nand2, nor2 and mux2) was found to suffice for the term if it
is gated by the read select. Each finding was fixed in the plan.

The findings of the review of ECO 3 are listed below.

==== ======================================= ========= ========================================== ==========================================
No.  Failing case                            Severity  Fix                                        Test or run
==== ======================================= ========= ========================================== ==========================================
E1   Bit 10 of the read value is no net of   serious   Cut and tap points are chosen by query     ``frozen`` of both ECO levels with Metal5
     its own: the read and byte multiplexers           on nets whose wiring has no shape above    and above held by ``layers``, the
     merge into out_data[2]'s D input, so              Metal4 (scripts/eco3_plan.py); a tapped    ``nets_rerouted`` goal, ``make
     the term must cut or tap an existing              net keeps its wiring and only the new      check-gds-layers-eco3`` and its
     net. Such nets run on Metal1 to                   branch is routed, with every other wire    moved-cell fault, and the round's report
     Metal5, so rerouting one removes                  held (flow/eco3/route.tcl); the round      of each level, which checks that every
     Metal5 shapes and Via4, and                       stops before any edit if no point serves;  tapped net keeps all its shapes
     ``layers`` and the layer comparison               the DEF is written before extraction;
     fail. A database saved after                      the nets rerouted are bounded by name
     extraction loses the router's patches,            from the round's report.
     so thousands of nets count as
     rerouted.
E2   The round's first edit is refused,      serious   The round clears ``dont_touch`` on exactly The round's report of each level
     because release 2.0 set                           the gates and tie nets that it takes       (flow/eco3/edit.tcl), the spare report of
     ``dont_touch`` on every spare gate, tie           (found by query) and sets it again on the  each ECO database (flow/eco3/final.tcl)
     cell and ``spare_*`` net, and the                 tie nets that still tie a spare; the ECO   and the integration notes, section 11.3
     layout tool refuses to connect or                 database has it on every spare left. The
     disconnect them.                                  integration notes' procedure gains the
                                                       step.
E3   A tag read in the first ring cycle      serious   After a ring reset the first tag read has  The node_id checks of the release 2.1
     after a ring reset cannot return the              its start byte at R + 2, and a read at R + bench's ring run (``bench`` and
     tag: a packet whose start byte is                 1 expects the packet unchanged with done   ``gatesim`` of both ECO levels), ``make
     sampled before R + 2 is taken by no               clear (Interface Specification, section    check-node-id-lr-eco3`` on the ECO
     node, so a bench that expects it at R             13.2). After a core reset the tag reads    netlists and ``node-id-released-lr-eco3``
     or R + 1 fails on correct RTL and on              normally.                                  on release 2.0's
     both ECO netlists.
==== ======================================= ========= ========================================== ==========================================

The tests of this table are listed with the runs that ran them in the
records of release 2.1.

10. Review of ECO 4
===================

ECO 4 (releases 1.5 and 2.2) changes the top's commit return so that a
reset of either domain near a commit's return drops the commit whole or
leaves it whole. Its plan (Specification, section 19, and Interface
Specification, section 8) was reviewed against the requirements alone,
after the faults of releases 1.4 and 2.1 that it mends (N1 to N3) were
shown on those releases. Findings N4 to N6 came from the first trials of
the change, N7 to N12 from the review.

The findings of the review of ECO 4 are listed below.

==== ======================================= ========= ========================================== ==========================================
No.  Failing case                            Severity  Fix                                        Test or run
==== ======================================= ========= ========================================== ==========================================
N1   Releases 1.4 and 2.1: a core reset      serious   The flight ends at M on the load or cancel The ECO 4 bench's core_reset run, swept
     asserted between M and M + 1 clears               term, not on ``holding_load``.             across M and M + 1, on the RTL
     ``holding_load`` before it ends the                                                          (``bench``), the ECO netlists
     flight, so every later commit is                                                             (``gatesim``, ``check-commit-reset-*``)
     refused and cancelled until one                                                              and the released netlists, where it
     returns.                                                                                     fails (``reset-released-*``)
N2   Releases 1.4 and 2.1: a ring reset      serious   The top's holding copy loads at M from the The ECO 4 bench's ring_reset run, swept
     asserted between M and M + 1 clears               load term; the request toggles at M + 1    as above, with the exposure updates'
     the staged registers before the top's             only while ``out_start``, which the ring   ``SHOTS`` value checked
     copy loads at M + 1, so the commit                reset clears, holds the commit's start
     applies the top's reset values.                   byte, so such a reset drops the commit.
N3   Releases 1.4 and 2.1: either reset      serious   A ring reset near M holds ``out_start``    The crossing tables of the three ECO
     within a flop's window of M or M + 1              clear, so no request follows whatever      configurations, with a reason for each
     can leave ``holding_load`` or the                 ``holding_load`` and the copy resolve to;  path; no two-state run shows a window
     request toggled without the top's                 a ring reset near M + 1 finds the copy
     copy, so the partitions apply new                 loaded at M; a core reset clears the
     values and the top old ones.                      request and every copy.
N4   Ending the flight on any returning      serious   The flight ends on the load term or on a   The commit run's rounds with a refused
     commit lets a refused commit ahead of             cancel, which needs ``reset_seen`` while a commit ahead of the first accepted one
     the accepted one end it, and the                  flight is on; ``reset_seen`` clears at the after a core reset (88 errors on the
     accepted one then returns cancelled.              acceptance.                                first trial)
N5   Clearing ``holding_load`` with the      serious   The toggle is gated by ``out_start``       ``eco4_plan`` stops on a net that must
     ring reset moves its reset pin off a              instead, and no reset pin changes.         lose a pin and reaches TopMetal
     net that reaches Metal5 in release
     2.1's top, which a metal-only round
     on Metal1 to Metal4 cannot reroute.
N6   The request's output, a tapped net,     serious   Every net of release 2.2's change is       The round's report (every net routed
     reaches Metal5, and a router limited              routed again on Metal1 to Metal5, with     clean, layers listed), ``frozen`` with
     to Metal4 took 30 to 37 of its 56                 TopMetal1 and TopMetal2 held; gates whose  TopMetal1, TopMetal2 and their vias
     shapes off in each of four groups.                inputs must change are rebuilt from        held, ``nets_rerouted`` of 18
                                                       spares.
N7   A commit at distance 10 behind a        none      ``commit_allow`` holds ``holding_load``    The commit run's second commit at
     loaded commit finds neither                       low since ECO 2 (Specification, section    distance 10 on all three ECO levels
     ``in_flight`` nor ``PENDING`` set.                16); section 19.1 now lists the terms.
N8   A refused commit that returns while     none      A done-clear return cancels the flight     As N4
     another is in flight would end it as              only with ``reset_seen`` set, which the
     cancelled.                                        acceptance clears; section 8.4 says so.
N9   A core reset asserted within            serious   The ECO netlists' clear takes the load     Equivalence of the three ECO netlists
     ``in_flight``'s window at M: the clear            term without ``reset_seen`` (the returning (``equiv``, ``rtl``); the round's report;
     takes ``reset_seen`` through two                  commit with done set) and the cancel term, no two-state run shows a hazard
     paths of opposite sense, so a hazard              so ``reset_seen`` reaches it by one path:
     can keep ``in_flight`` set and refuse             a new inverter or nor2 at release 1.5, a
     the first commit after the reset once.            second group's nor2 at release 2.2.
N10  The plan does not list the paths        minor     Each ECO configuration lists them with a   The bench's core_reset and ring_reset
     from one reset's registers to the                 reason beside its crossing table; the      runs; a ``[[crossing]]`` entry for a path
     other's.                                          command judges no reset-domain path.       on one clock failed ``crossings`` as
                                                                                                  matching no crossing (run 066)
N11  The register table says that each       minor     The table gives reset values: the core     Review of the text
     register is cleared, but the core                 reset sets ``reset_seen``.
     reset sets ``reset_seen``.
N12  ``NODE_ID`` cannot tell release 2.2     minor     No new feature: the tags stay those of     Review of the text
     from 2.1, or 1.5 from 1.4, whose                  releases 2.1 and 1.4, and the Interface
     ports differ at M - 1.                            Specification, section 13, says so.
==== ======================================= ========= ========================================== ==========================================

The tests of this table are listed with the runs that ran them in the
records of releases 1.5 and 2.2.
