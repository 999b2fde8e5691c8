==========================================================
Run 016: Four-State Reset Check and Scan Chain Lengths
==========================================================

1. Reset Check
==============

The four-state reset check of release 1.0 held the strobes, pixels and
ring idle for 400 core cycles after reset, so a missing reset showed only
where it reached a control output without any traffic. The partition's
netlist with every flop of the frame sequencer ``u_seq`` of one cell type
(``sg13g2_sdfrbpq_1``, 411 of its 412 flops) tied out of reset passed it.

The check (scripts/reset_xcheck.sv) now asserts both resets before the
clocks run and drives each level through CLEAR, SYNC and three frames:
strobes that CLEAR and SYNC ignore, hits on every channel, stalls of the
stream and of the readout, a frame that a shot during readout skips, two
commits (the second refused), reads of every register, writes, packets to
no node, no-ops and cut packets. Control outputs are sampled before the
first edge and at every falling edge, and data outputs whenever their
valid is high. A run that streams fewer than 6,144 beats, 12 reports or
64 updates, or carries fewer than 200 ring packets, fails.

The plants and their outcome are listed below.

====================================================== ===================== =====================
Netlist or RTL                                         Release 1.0 check     Current check
====================================================== ===================== =====================
partition netlist as routed                            PASS                  PASS
partition, 411 ``u_seq`` flops of one cell unreset      PASS                  FAIL (bg_valid,
                                                                             rd_valid,
                                                                             ring_out_data)
partition, all 412 ``u_seq`` flops unreset             FAIL                  FAIL
partition, frame strobe register tied low              \-                    FAIL (0 beats)
top RTL, stream slice without reset (top fault)        FAIL                  FAIL (hist_tvalid)
ECO top RTL                                            \-                    PASS
ECO top RTL, ``CUT`` without reset                     \-                    FAIL (ring_out_data)
====================================================== ===================== =====================

::

    reset_xcheck: bg_valid is X or Z at 2134.432 ns
    reset_xcheck: rd_valid is X or Z at 2177.912 ns
    reset_xcheck: ring_out_data is X or Z at 3180.000 ns
    FATAL: scripts/reset_xcheck.sv:632: reset_xcheck: FAIL, 21672 unknown samples of 3 signals

Each of the partition's 150 groups of reset registers was then left
unreset alone. 40 of them show an unknown at an output. The other 110
cannot: the two edges of each clock that every reset covers clear them
(valid flags of pipelines, synchronizer stages, committed and holding
copies, whose clock gates open during reset), or they are loaded before
they are used (the sequencer's active copies at each frame strobe, the
status copy). The partition's sign-off plants three of the 40 as faults:
every ``u_seq`` flop, ``u_seq.skip_pending`` and ``u_seq.done_count``.

The top's check runs on RTL, where an ``if`` on an unknown takes one branch,
so it can miss what the netlist would show. The SRAM's model ignores a
write whose enable is unknown, so such an unknown shows only through the
status registers.

2. Scan Chain Lengths
=====================

The scan shift check (scripts/scan_shift.py) takes a reference netlist and
a change per chain, and fails when a chain's length differs from the
reference's plus the change. It still fails when a flop is on no chain.
The runs that decided it are listed below.

====================================================== =====================================================
Netlist and expectation                                Result
====================================================== =====================================================
released top                                           PASS
released top, chain 8 expected one flop longer         ``chain 8: FAIL, 1636 flops where 1637 are expected``
released top, one flop taken out of its chain          ``scan flops: FAIL, 13939 of 13940 on the chains``
ECO top, chain 8 expected one flop longer              PASS (chain 8: own 921, 1,637 flops)
ECO top with the flag taken out of chain 8             ``chain 8: FAIL, 1636 flops where 1637 are
                                                       expected`` and ``scan flops: FAIL, 13940 of
                                                       13941 on the chains``
====================================================== =====================================================

The top's sign-off plants a flop taken out of its chain, and the ECO's
sign-off plants the flag taken out of chain 8.
