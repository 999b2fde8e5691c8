==========================================================
Runs 010 and 012: Surviving Mutants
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
