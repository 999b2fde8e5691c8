==========================================================
Run 010: Surviving Mutants
==========================================================

The sign-off command's mutant check of the top passed with 26 of 30 drawn
mutants and 17 of 20 control mutants caught. Each survivor was studied from
the specification, at the ports, and the bench was extended where a port
could show it. After that the check caught 26 of 30 and 18 of 20.

The survivors and their outcome are listed below.

==== ==================================================== =====================================================
No.  Mutant                                               Outcome
==== ==================================================== =====================================================
90   the partition's core-reset synchronizer into the     Caught. The core_reset run sweeps a core reset across
     ring domain keeps its second stage out of reset      a status read's passage and checks that each node
                                                          switches to the core-in-reset answer at evenly spaced
                                                          edges; partition 0 switched one edge late.
19   bit 3 of the top node's FLAG_CLEAR address compare   No effect found. Reads and writes of top address 0x0B
     stuck at 0                                           with every flag pattern, done set or clear, nodes 0 to
                                                          7 and every command returned the same 712 packets.
26   the top node captures data byte 2 on bytes that are  No effect under legal traffic. Byte 3 of every write
     not taken                                            follows byte 2 directly, and a gap inside a packet is
                                                          outside the interface specification.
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
