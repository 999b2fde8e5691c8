==========================================================
Bangor-HIST Lidar Histogrammer: Interface Specification
==========================================================

1. Conventions
==============

Every port is synchronous to the clock named in its table. A transfer on a
valid/ready link happens at a rising clock edge at which both are high. A
cycle is named by the rising edge that samples it: "in cycle ``t``" means
that the value is sampled at edge ``t``. Counters are unsigned and saturate
at their all-ones value unless a table says otherwise. Reserved bits read
as 0 and are ignored on write.

Release 1.4 comes in both clock grades. At 115 MHz it is release 1.1 and
at 125 MHz release 1.3, each with the commit refusal of section 8.4. What
this document gives for release 1.1 or 1.3 holds for the matching grade of
release 1.4.

2. Top Ports
============

The ports of ``hist_top`` are listed below by interface.

==================== ===== ===== ========== ==========================================
Port                 Dir   Width Clock      Function
==================== ===== ===== ========== ==========================================
``core_clk``         in    1     \-         core clock, 115 MHz (8.695 ns) in releases
                                            1.0 and 1.1, 125 MHz (8.0 ns) in releases
                                            1.2 and 1.3, either in release 1.4
``core_rst_n``       in    1     async      core reset, active low
``ring_clk``         in    1     \-         ring clock, 20 MHz
``ring_rst_n``       in    1     async      ring reset, active low
``pix_valid``        in    16    core_clk   hit offered, one bit per channel
``pix_bin``          in    144   core_clk   hit bin, channel ``c`` in bits ``9c+8:9c``
``pix_ready``        out   16    core_clk   hit accepted, one bit per channel
``shot_strobe``      in    1     core_clk   one cycle per laser shot
``frame_strobe``     in    1     core_clk   one cycle per frame boundary
``hist_tvalid``      out   1     core_clk   stream beat valid
``hist_tready``      in    1     core_clk   stream beat accepted
``hist_tdata``       out   64    core_clk   bits ``16k+15:16k`` from partition ``k``
``hist_tuser``       out   11    core_clk   ``{pixel[1:0], bin[8:0]}``
``hist_tlast``       out   1     core_clk   bin 511 of pixel 3
``exp_valid``        out   1     core_clk   exposure update valid, one cycle
``exp_pixel``        out   4     core_clk   channel of the update
``exp_shots``        out   16    core_clk   next shot count
``exp_atten``        out   4     core_clk   next attenuation code
``ring_in_valid``    in    1     ring_clk   ring byte valid
``ring_in_start``    in    1     ring_clk   first byte of a packet
``ring_in_data``     in    8     ring_clk   ring byte
``ring_out_valid``   out   1     ring_clk   ring byte valid
``ring_out_start``   out   1     ring_clk   first byte of a packet
``ring_out_data``    out   8     ring_clk   ring byte
``scan_en``          in    1     \-         scan shift enable, 0 in function
``test_mode``        in    1     \-         test mode, 0 in function
``scan_in``          in    9     \-         scan chain inputs
``scan_out``         out   9     \-         scan chain outputs, 0 before stitching
==================== ===== ===== ========== ==========================================

3. Partition Ports
==================

``hist_part`` has the ports below. ``core_rst_n`` and ``ring_rst_n`` are the
top's synchronized resets. ``node_id`` is tied by the top to the partition's
index (0 to 3) and is static.

==================== ===== ===== ========== ==========================================
Port                 Dir   Width Clock      Function
==================== ===== ===== ========== ==========================================
``core_clk``         in    1     \-         core clock
``core_rst_n``       in    1     core_clk   core reset, synchronized, active low
``ring_clk``         in    1     \-         ring clock
``ring_rst_n``       in    1     ring_clk   ring reset, synchronized, active low
``node_id``          in    2     static     partition index
``pix_valid``        in    4     core_clk   hit offered, pixel ``j`` in bit ``j``
``pix_bin``          in    36    core_clk   pixel ``j`` in bits ``9j+8:9j``
``pix_ready``        out   4     core_clk   hit accepted
``shot_strobe``      in    1     core_clk   registered copy from the top
``frame_strobe``     in    1     core_clk   registered copy from the top
``cfg_apply``        in    1     core_clk   copy holding to committed configuration
``rd_valid``         out   1     core_clk   readout bin valid
``rd_ready``         in    1     core_clk   readout bin accepted
``rd_data``          out   16    core_clk   corrected rate
``rd_pixel``         out   2     core_clk   pixel of the bin
``rd_bin``           out   9     core_clk   bin number
``bg_valid``         out   1     core_clk   background report, one cycle
``bg_pixel``         out   2     core_clk   pixel of the report
``bg_rate``          out   16    core_clk   background sum
``fp_valid``         in    1     core_clk   frame parameter update, one cycle
``fp_pixel``         in    2     core_clk   pixel of the update
``fp_shots``         in    16    core_clk   shot count
``fp_spads``         in    7     core_clk   enabled SPAD count
``ring_in_valid``    in    1     ring_clk   ring byte valid
``ring_in_start``    in    1     ring_clk   first byte of a packet
``ring_in_data``     in    8     ring_clk   ring byte
``ring_out_valid``   out   1     ring_clk   ring byte valid
``ring_out_start``   out   1     ring_clk   first byte of a packet
``ring_out_data``    out   8     ring_clk   ring byte
``scan_en``          in    1     \-         scan shift enable
``test_mode``        in    1     \-         test mode
``scan_in``          in    9     \-         scan chain inputs, 8 on ``core_clk``
``scan_out``         out   9     \-         scan chain outputs
==================== ===== ===== ========== ==========================================

``rd_data``, ``rd_pixel`` and ``rd_bin`` are defined while ``rd_valid`` is
high, and ``bg_pixel`` and ``bg_rate`` in the cycle of ``bg_valid``. In
release 1.3 ``bg_pixel`` and ``bg_rate`` keep the last report's values while
``bg_valid`` is low, and are undefined before the first report after a core
reset. In earlier releases they are undefined while ``bg_valid`` is low.

4. Pixel Ports
==============

A hit on channel ``c`` is transferred when ``pix_valid[c]`` and
``pix_ready[c]`` are both high. ``pix_ready`` is high in every cycle except
while the core is in reset, so the block takes one hit per channel per
cycle. What becomes of an accepted hit depends on the phase and the shot
window (Specification, section 2): it is either counted into its bin or
discarded and counted in ``HITS_DISCARDED``.

``pix_ready`` falls asynchronously when ``core_rst_n`` falls. It rises in
the cycle after the partitions leave reset, and a hit in that first cycle
is accepted (and discarded, since the partition is in CLEAR).

Hits to the same bin of one channel may arrive in any cycles, back to back
included. Each accepted hit in the shot window adds exactly one to its bin,
up to 65,535.

5. Strobes
==========

``shot_strobe`` and ``frame_strobe`` are single-cycle pulses. The
Specification, sections 2.2 to 2.4, gives their effect in each phase. Both
are registered once in the top and reach all four partitions in the same
cycle.

6. Histogram Stream
===================

The stream follows AXI4-Stream. A beat is transferred when ``hist_tvalid``
and ``hist_tready`` are both high. Once ``hist_tvalid`` is high, it stays
high and the beat's content stays unchanged until the transfer.

The beats of a frame come in the order pixel 0 to 3, bins 0 to 511 within
a pixel. Lane ``k`` of ``hist_tdata`` holds the rate of partition ``k``, so
channel ``4k + j`` for the pixel ``j`` in ``hist_tuser[10:9]``. The rate is
the corrected value of the Specification, section 4.2. ``hist_tlast`` is
high on the beat of pixel 3, bin 511.

While ``hist_tvalid`` is low, ``hist_tdata``, ``hist_tuser`` and
``hist_tlast`` keep the last beat's values in release 1.3, and are undefined
before the first beat after a core reset. In earlier releases they are
undefined while ``hist_tvalid`` is low.

A low ``hist_tready`` may be held for any number of cycles. The stream then
waits and no data is lost or reordered. Correction goes on while the stream
waits. The partitions end readout (Specification, section 2.1) while up to
nine beats of the frame, its last included, still wait between the SRAMs
and the port. The next frame's first shot strobe skips that frame if it
comes while more than nine beats of the frame remain to be transferred. It
does not if it comes after the last beat's transfer, and in between it may
do either.

7. Exposure Updates
===================

``exp_valid`` is high for one cycle for each update, with ``exp_pixel``,
``exp_shots`` and ``exp_atten`` valid in that cycle. The port has no
ready. Updates come after the background reports of a frame, at most one per
cycle, and in increasing channel order among reports that arrive in the
same cycle. After a core reset the 16 reset updates (channels 0 to 15,
attenuation code 0) leave within 64 cycles of ``pix_ready`` rising.

An update in cycle ``t`` applies at the front end from the first frame
strobe in a cycle after ``t``. The partition's copy of the same update
applies at the same strobe.

The update for a report of pixel ``j`` leaves ``exp_*`` at most 12 cycles
after the last corrected write of pixel ``j`` in the partitions. The
bench's figure ``correct_cycles`` is therefore taken at the ports, from the
frame strobe's cycle to the cycle of the frame's last exposure update. It
bounds the internal figure from above.

8. Register Ring
================

8.1 Packets
-----------

A packet is four bytes on consecutive ``ring_clk`` cycles, the first one
flagged by ``ring_in_start``. A byte with ``ring_in_valid`` low is no byte.
A valid byte outside a packet is dropped (section 8.2). Packets may come
back to back. A packet whose bytes are not consecutive is cut short, with
the outcome given in section 8.6.

==== ============================================================
Byte Content
==== ============================================================
0    ``[7:6]`` command, ``[5]`` done, ``[4]`` core-in-reset, which a
     node sets (section 8.5) and never clears, ``[3]`` reserved, passed
     unchanged, ``[2:0]`` node
1    register address
2    data ``[15:8]``
3    data ``[7:0]``
==== ============================================================

The commands are listed below. Node 0 is the top, and nodes 1 to 4 are
partitions 0 to 3. Nodes 5 to 7 name no node, so a read, write or no-op
to them returns unchanged.

======= =========== =========================================================
Code    Command     Effect
======= =========== =========================================================
``00``  read        The addressed node replaces bytes 2 and 3 with the
                    register's value and sets done.
``01``  write       The addressed node writes bytes 2 and 3 into the
                    register and sets done.
``10``  commit      A broadcast, whatever its node field and done bit.
                    The top sets done if it accepts the commit, and each
                    node then copies its staged registers. See section
                    8.4.
``11``  no-op       Passes unchanged.
======= =========== =========================================================

A read or write of an address that the node does not have sets done, and a
read returns 0. A write to a read-only register is ignored and sets done. A
read or write that arrives with done already set is passed on unchanged.
A node never changes the packet's start flag, and only the cut of section
8.6 changes its length.

8.2 Latency
-----------

The ring is one fixed pipeline. A byte sampled at ``ring_in`` at edge ``e``
appears at ``ring_out`` after edge ``e + 10``, with the changes that the
nodes make. There is no back-pressure: every packet that enters leaves.

A cycle that carries no byte of a packet passes the ring in the same way.
Where ``ring_out_valid`` is low after edge ``e + 10``, ``ring_out_data``
holds the value that ``ring_in_data`` had at edge ``e``, unchanged. This
holds for cycles with ``ring_in_valid`` low and for dropped bytes alike.
The exception is a ring reset, after which bytes that were on the ring
when it was asserted leave with ``ring_out_valid`` low and may carry the
changes of a node.

8.3 Ring Reset
--------------

While ``ring_rst_n`` is low, every node drops its bytes and
``ring_out_valid`` is low. Staged registers and ring-domain status flags
return to their reset values. Holding copies, committed configuration and
commit requests are kept, and core traffic goes on.

Let ``R`` be the first rising edge of ``ring_clk`` at which ``ring_rst_n``
is sampled high. A start byte sampled at ``ring_in`` at edge ``R + 2`` or
later begins a packet that every node accepts. Bytes sampled earlier are
dropped, and a node leaving reset drops every byte until the next start
byte. Dropped bytes leave with ``ring_out_valid`` low.

A packet whose start byte is sampled before ``R + 2`` is taken by no node.
It has no effect and sets no flag, whether it is whole or cut. In
particular it does not set ``CUT`` (section 8.6).

8.4 Commit
----------

A commit packet passes the top first. The top accepts it, and sets done in
byte 0, only if no commit is pending, no accepted commit is still on the
ring, and the core has been out of reset for at least 16 ring cycles.
Otherwise it leaves done clear and sets the sticky flag ``REFUSED``.

The top decides on byte 0. For a commit whose start byte is sampled at
edge ``C``, an accepted commit sampled at edge ``C'`` is still on the ring
for ``C - C'`` from 1 to 9, and also at 10 if it returns with done set,
since its request is then still to be raised. From ``C' + 11`` on,
``PENDING`` refuses the commit until the apply. A second commit is
refused at every one of these distances, whether the first commit is whole
or cut short (section 8.6). It returns with done clear, sets ``REFUSED``,
and copies nothing at the partitions, so the first commit applies with its
own values at the next frame strobe. Section 8.7 gives the edges at which
the core reset's release allows commits again.

Each partition node copies its staged registers into its holding copy when
a commit passes with done set. A partition node whose holding copy is in
reset clears done instead. The packet returns at edge ``M = C + 10``
(section 8.7). If done is still set and no core reset was seen since the
top accepted the commit, the top copies its own staged registers into its
holding copy at edge ``M`` and raises the commit request at edge
``M + 1``. The copy takes every write to a top register whose byte 3 is
sampled at ``ring_in`` up to edge ``M - 2``, and none sampled later.
If done was cleared or a core reset was seen, the top sets the sticky flag
``CANCELLED`` instead. A refused commit whose start byte came ahead of the
accepted one's returns during the flight with done clear, and while no
core reset was seen since the acceptance it passes and ends nothing. The
returning packet shows the top's decision at edge ``M`` in its done bit.

The core applies a raised request at the next frame strobe that it sends
to the partitions. All nodes copy holding into committed registers in the
cycle of that strobe at the partitions. The request raised at edge
``M + 1`` is applied by a frame strobe sampled at ``frame_strobe`` from the
third ``core_clk`` edge after ``M + 1`` on, and not by an earlier one. Where
a ``core_clk`` edge meets ``M + 1``, the first applying strobe is one edge
later. ``PENDING`` stays set from the request until the acknowledge
reaches the ring domain.

A write to a staged register while a commit is pending changes only the
staged copy, and the pending commit applies the values it copied.

A reset of either domain asserted before edge ``M + 1`` drops the commit
whole: no request is raised, and no node applies it. A ring reset asserted
after edge ``M + 1`` leaves the holding copies and the request alone, so
the commit still applies. A core reset returns them to their reset values
at any time (section 10). A reset asserted within a flop's setup and hold
window of edge ``M + 1`` either drops the commit or leaves it pending, and
never applies a part of it. In every case the next commit is accepted or
refused by the rules above.

Releases 1.0 to 1.3 differ at ``C - C' = 1``, which arises only behind a
commit cut after byte 0, since the second commit's start byte then makes
the cut. The top of those releases accepts the second commit and sets no
``REFUSED``. Both commits return with done set, the top loads its holding
copy twice, and neither commit applies. Release 1.4 refuses the second
commit as at every other distance, with done clear and ``REFUSED`` set, and
the first commit applies at the next frame strobe as usual.

Releases 1.0 to 1.4, 2.0 and 2.1 copy the top's staged registers at edge
``M + 1``, taking writes sampled up to edge ``M - 1``. In those releases a
core reset asserted between edges ``M`` and ``M + 1`` leaves
every later commit refused and cancelled until one returns, a ring reset
asserted there makes the commit apply the top's reset values, and a reset
within a flop's window of either edge can apply the partitions' new values
with the top's old ones. Releases 1.5 and 2.2 behave as stated above.

8.5 Status Reads
----------------

Status registers are counters and flags of the core domain. A read returns
a copy at most 16 ring cycles old. While the core is in reset, a read of a
core status register returns 0 with the core-in-reset bit of byte 0 set.
Each node decides the bit from its own view of the core reset, at the edge
given in section 8.7.

A write to a status register writes nothing and sets done. While the core
is in reset, it also sets the core-in-reset bit of byte 0, as a read of the
same address would. Bytes 2 and 3 of a write pass unchanged.

8.6 Cut Packets
---------------

A packet is cut when a cycle with ``ring_in_valid`` low, or a new start
byte, comes before its fourth byte. The top node takes the bytes before the
cut as a short packet, which passes every node and leaves at ``ring_out``
as those bytes alone. The bytes after the cut are dropped up to the next
start byte, whatever the length of the gap. A start byte at the cut begins
a packet of its own. The host can tell a cut packet by its length at
``ring_out``, and from release 1.1 by the flag ``CUT``.

Each node acts on a short packet as far as its bytes reach. The outcome
for each command is listed below.

======= ===================================================================
Command Outcome of a cut packet
======= ===================================================================
read    Byte 0 returns with done set. If byte 2 was taken, it carries bits
        ``[15:8]`` of the register's value.
write   Byte 0 returns with done set, but no register is written and no
        flag is cleared, because a write takes effect with byte 3. A cut
        write to ``FLAG_CLEAR`` sets ``CUT`` as any cut packet does.
commit  Full effect, because the top and the partition nodes act on byte
        0. The commit is accepted or refused, copied, applied and flagged
        as a whole one would be.
no-op   Passes unchanged.
======= ===================================================================

Note that the done bit of a cut write does not show that anything was
written. As with whole packets, a cut read, write or no-op to nodes 5 to 7
or with done already set passes unchanged.

A packet cut after byte 0 has no address byte. Each node then decodes the
value that ``ring_in_data`` held in the cycle after byte 0 as the address.
This shows only in the core-in-reset bit: while the core is in reset, a
read or write returns with that bit set if the value is a status address
of the addressed node.

From release 1.1, the top's return stage records cuts in the sticky flag
``CUT`` (``RING_FLAGS[3]``). It is set when a packet whose start byte
reaches the return stage is followed there, before its byte 3, by a cycle
with ``ring_in_valid`` low or by a new start byte. Every packet that a node
took and that was cut sets it, whatever its command, node or done bit. A
``RING_FLAGS`` read sent after a cut packet sees the flag, and so does a
read whose start byte makes the cut.

``CUT`` is cleared by a ``FLAG_CLEAR`` write with bit 3 set, which takes
effect with its byte 3, and by the ring reset. The core reset leaves it.
``CUT`` changes no packet. Latency, done bits and lengths are as in
release 1.0. Release 1.0 lacks the flag, and its ``RING_FLAGS[3]`` reads 0.

8.7 Flag and Reset Edges
------------------------

Edges of ``ring_clk`` are counted as they sample ``ring_in``. A
``RING_FLAGS`` read whose start byte is sampled at edge ``e`` carries in
its byte 3 the flags as they stand just before edge ``e + 13``, the read's
capture edge, and that byte leaves ``ring_out`` after the same edge. A
change whose first capture edge is ``Q`` is therefore seen by every read
with ``e >= Q - 13`` and by none before.

Changes caused in the ring domain have exact edges, which are listed
below. ``C`` is the edge that samples a commit's start byte, ``M = C + 10``
the edge after which its byte 0 leaves ``ring_out``, ``X`` the edge that
samples the cycle that cuts a packet (valid low or a new start byte), and
``W`` the edge that samples a ``FLAG_CLEAR`` write's start byte.

=================================== ============================ ==================
Change                              Cause                        First capture edge
=================================== ============================ ==================
``REFUSED`` set                     commit refused by the top    ``C + 3``
``CANCELLED`` set                   commit returns cancelled     ``M + 1``
``PENDING`` set                     commit returns with done     ``M + 2``
``CUT`` set                         cut packet                   ``X + 11``
``REFUSED``, ``CANCELLED``, ``CUT`` ``FLAG_CLEAR`` write         ``W + 14``
cleared
=================================== ============================ ==================

A read sent up to ten edges ahead of a refused commit thus already sees
``REFUSED``. Every read that follows a commit on the ring sees the
``PENDING`` or ``CANCELLED`` that the commit sets, and no read ahead of it
does.

Changes that cross from the core domain pass a two-stage synchronizer, or
two in series, and are exact except where the changing signal meets the
capturing edge within a flop's setup and hold window. The capture then
moves one edge of the capturing clock later, which is the window given
below. The windows follow from the depth of two stages and from the
clocks: ``ring_clk`` has a period of 50 ns and ``core_clk`` one of
8.695 ns (8.0 ns in the 125 MHz grade).

- ``PENDING`` cleared by the apply. The acknowledge toggles at the
  ``core_clk`` edge ``A`` that samples the applying frame strobe at
  ``frame_strobe``. With ``r`` the first ``ring_clk`` edge after ``A``,
  ``PENDING`` reads clear from capture edge ``r + 2``. Where a ``ring_clk``
  edge meets ``A``, that edge may take the change or miss it, so the clear
  comes from capture edge ``r + 2`` or ``r + 3``, ``r`` being that edge.
  A commit sampled at ``C >= r + 1`` is accepted, at ``C >= r + 2`` where a
  ``ring_clk`` edge meets ``A``.
- ``PENDING`` cleared by the core reset. The reset is asserted through both
  synchronizers at once, so every capture edge after the fall of
  ``core_rst_n`` sees ``PENDING`` clear. An edge at the fall itself may see
  either value.
- Core-in-reset answers. Node ``n`` (0 for the top, ``k + 1`` for
  partition ``k``) decodes byte 0 of a packet whose start byte is sampled at
  ``e`` at edge ``e + 2n``, and sets the core-in-reset bit if its view of
  the core reset is asserted just before edge ``e + 2n + 1``. That view is
  asserted at the fall of ``core_rst_n``. After the rise, the core's
  synchronizer releases at the second ``core_clk`` edge, and each node's
  ring synchronizer takes that release at the first ``ring_clk`` edge ``r``
  after it. The node answers core-in-reset while ``e + 2n + 1 <= r + 2``,
  and normally from ``e + 2n + 1 >= r + 3``. Where that ``core_clk`` edge
  meets ``r``, the normal answers start one edge later. The same holds
  for a rise of ``core_rst_n`` at a ``core_clk`` edge, one ``core_clk``
  cycle later.
- Commits after the core reset. The top counts 16 ring cycles from the same
  release, and accepts a commit sampled at ``C >= r + 17``, refusing it at
  ``C <= r + 16``, with the same window of one edge. A core reset that
  is asserted at edge ``C + 1`` refuses the commit (``REFUSED``), and one
  that falls after edge ``C + 1`` and before edge ``M`` cancels it
  (``CANCELLED``). Section 8.4 gives the outcome of a later fall. A fall
  within a flop's setup and hold window of edge ``C + 1`` never lets the
  commit apply, and may set either flag, both or neither.
- In test mode both synchronizers are bypassed. The views are released at
  the first ``ring_clk`` edge ``r`` after the rise, answers are normal from
  ``e + 2n + 1 >= r + 1``, and commits are accepted from ``C >= r + 15``.

A ring reset clears ``REFUSED``, ``CANCELLED`` and ``CUT`` while
``ring_rst_n`` is low, leaves ``PENDING`` as it is, and drops every read on
the ring, so no read captures across it.

9. Registers
============

9.1 Top Node (node 0)
---------------------

The top's registers are listed below. "Staged" registers are written over
the ring and take effect at the commit's apply.

======= =============== ======== ========== ===============================================
Address Name            Access   Reset      Function
======= =============== ======== ========== ===============================================
0x00    ``BG_HIGH``     staged   0x2000     upper threshold of the filtered background
0x01    ``BG_LOW``      staged   0x0800     lower threshold of the filtered background
0x02    ``RING_FLAGS``  read     0x0000     ``[0]`` PENDING, ``[1]`` REFUSED,
                                            ``[2]`` CANCELLED, ``[3]`` CUT from
                                            release 1.1 (ring domain)
0x03    ``FLAG_CLEAR``  write    \-         writing a 1 to bit 1, 2 or 3 clears the
                                            matching sticky flag, reads 0
0x08    ``FRAMES_OUT``  status   0x0000     frames streamed (``hist_tlast`` beats), wraps
0x09    ``EXP_COUNT``   status   0x0000     exposure updates sent, wraps
0x0F    ``NODE_ID``     read     0x4800     ``0x48`` and node number 0
0x20+c  ``SPADS[c]``    staged   64 - 4c    ``[6:0]`` enabled SPADs at code ``c``
0x30+c  ``SHOTS[c]``    staged   1000       shot count at code ``c``
======= =============== ======== ========== ===============================================

9.2 Partition Node (node ``k + 1``)
-----------------------------------

Each partition has the registers below.

======= =================== ======== ========== ==========================================
Address Name                Access   Reset      Function
======= =================== ======== ========== ==========================================
0x00    ``BG_FIRST``        staged   0x01C0     ``[8:0]`` first bin of the background window
0x01    ``BG_LAST``         staged   0x01FF     ``[8:0]`` last bin of the background window
0x08    ``HITS_DISCARDED``  status   0x0000     accepted hits not counted, four pixels
0x09    ``HITS_SATURATED``  status   0x0000     counted hits that found a full bin
0x0A    ``STROBES_IGNORED`` status   0x0000     shot and frame strobes ignored
0x0B    ``FRAMES_DONE``     status   0x0000     frames corrected, wraps
0x0C    ``FRAMES_SKIPPED``  status   0x0000     frames skipped by the rule of section 2.1
0x0D    ``PHASE``           status   0x0000     ``[2:0]`` phase code
0x0F    ``NODE_ID``         read     0x48nn     ``0x48`` and node number ``k + 1``
======= =================== ======== ========== ==========================================

The phase codes are: 0 CLEAR, 1 SYNC, 2 ACCUM, 3 DRAIN, 4 CORRECT,
5 READOUT (after CORRECT ends, until readout ends). Status counters are
cleared by the core reset and saturate at 0xFFFF unless marked "wraps".
A read of a staged register returns the staged value.

10. Resets
==========

The effect of each reset asserted alone is given below.

=============== ==========================================================
Reset           Effect
=============== ==========================================================
``core_rst_n``  Core logic and pipes are emptied. ``pix_ready``,
                ``hist_tvalid``, ``exp_valid`` and the partition outputs
                ``rd_valid`` and ``bg_valid`` are low. SRAM contents are
                lost, and the CLEAR phase follows the release. The
                committed configuration, the holding copies, the commit
                request and ``PENDING`` return to their reset values.
                Status counters are cleared. The ring keeps running, and a
                status read returns the core-in-reset answer. The sticky
                flags ``REFUSED``, ``CANCELLED`` and ``CUT`` are kept.
``ring_rst_n``  Ring nodes drop any packet in progress and
                ``ring_out_valid`` is low. Staged registers and the flags
                ``REFUSED``, ``CANCELLED`` and ``CUT`` return to their
                reset values. A packet that the reset cuts does not set
                ``CUT``.
                Holding copies, the committed configuration, the
                commit request and ``PENDING`` are kept, and core traffic
                goes on.
=============== ==========================================================

After ``core_rst_n`` rises, the core leaves reset within 4 core cycles,
``pix_ready`` rises, the 512-cycle CLEAR phase runs, and the partition
waits in SYNC for a frame strobe. With ``P`` the first cycle in which
``pix_ready`` is high, a frame strobe sampled at the port from cycle
``P + 509`` on starts ACCUM. One sampled from ``P - 1`` to ``P + 508`` is
ignored and counted in ``STROBES_IGNORED``, and an earlier one has no
effect.

11. Requests on One Resource
============================

The outcome of every case in which two requests meet on one address or
resource is given below.

======================================== ====================================================
Case                                     Outcome
======================================== ====================================================
Hits to one bin in consecutive cycles    Each adds one. The pipe forwards results at
or at distances 1 to 4                   distances 1 to 3, and distance 4 reads the SRAM.
Engine and readout on one SRAM           Never together: readout of a pixel starts after its
                                         last corrected write.
Lane and engine or readout on one SRAM   Never together: lanes write only in ACCUM and DRAIN.
Ring write during a pending commit       Changes the staged copy only; the commit applies
                                         the values it copied.
Commit during a pending commit           Refused, ``REFUSED`` set.
Commit while an accepted commit is on    Refused at every distance, also behind a commit cut
the ring (section 8.4)                   after byte 0: done clear in its returning byte 0,
                                         ``REFUSED`` set. The first commit applies with its
                                         own values at the next frame strobe. Releases 1.0
                                         to 1.3 accept a commit at distance 1 behind a
                                         commit cut after byte 0, and neither commit then
                                         applies.
Ring reset during a pending commit       The commit still applies.
Top write at a commit's return           Taken by the copy if its byte 3 is sampled up to
                                         edge ``M - 2``, not at ``M - 1`` or later (releases
                                         1.5 and 2.2; section 8.4).
Either reset before the request at       The commit is dropped whole (releases 1.5 and 2.2;
``M + 1``                                section 8.4).
Core reset during a commit's passage     Cancelled at every node, ``CANCELLED`` set.
Strobes outside ACCUM                    Ignored and counted, except a frame strobe in SYNC.
Shot and frame strobe in one cycle       Shot counted in the closing frame (ACCUM), or
                                         ignored (SYNC).
Stream stalled at frame end              The stream waits. Correction of later pixels goes
                                         on, and a frame whose first shot comes before the
                                         readout ends is skipped.
Frame strobe while readout stalls        Ignored and counted; the frame parameters still
                                         switch (Specification, section 2.5).
Exposure update and frame strobe at the  The update applies from the next frame strobe.
same port cycle
Two reports in one cycle                 Updates leave in increasing channel order, one
                                         per cycle.
Write to a status address in core reset  Done and the core-in-reset bit are set in byte 0.
                                         Nothing is written.
Packet that no node took after a ring    Dropped, whether whole or cut. It sets no flag,
reset (start byte before R + 2)          ``CUT`` included.
Ring reset in mid-packet                 The packet is dropped and does not set ``CUT``,
                                         which the reset clears.
Cut ``FLAG_CLEAR`` write                 Clears no flag, and from release 1.1 sets ``CUT``.
Cut packet followed directly by a whole  The write's start byte makes the cut, and its byte 3
``FLAG_CLEAR`` write of bit 3            clears ``CUT`` afterwards, so ``CUT`` reads 0.
Whole ``FLAG_CLEAR`` write of bit 3      ``CUT`` is cleared, then set, and reads 1.
followed directly by a cut packet
Set and clear of ``CUT`` in one cycle    ``CUT`` stays set, as ``REFUSED`` and ``CANCELLED``
                                         do. The case does not arise at the return stage,
                                         because a clear comes with byte 3 of a whole packet
                                         and a cut is seen only in a cycle with valid low or
                                         a start byte.
======================================== ====================================================

12. Long-Range Derivative (Release 2.0)
=======================================

Release 2.0 (levels ``hist_top_lr`` and ``hist_part_lr``) holds 1,024 bins
a pixel and runs at 115 MHz (8.695 ns) only. Its ports, registers and
behaviour are those of release 1.4's low-power top, with the differences
listed in this section (Specification, section 17).

12.1 Ports
----------

The ports whose width or meaning changes are listed below. Every other port
of sections 2 and 3 is unchanged.

==================== ===== ===== ========== ==========================================
Port                 Dir   Width Clock      Function
==================== ===== ===== ========== ==========================================
``pix_bin``          in    160   core_clk   top: hit bin, channel ``c`` in bits
                                            ``10c+9:10c``
``pix_bin``          in    40    core_clk   partition: pixel ``j`` in bits
                                            ``10j+9:10j``
``rd_bin``           out   10    core_clk   partition: bin number
``hist_tuser``       out   12    core_clk   ``{pixel[1:0], bin[9:0]}``
``hist_tlast``       out   1     core_clk   bin 1,023 of pixel 3
==================== ===== ===== ========== ==========================================

12.2 Histogram Stream
---------------------

The beats of a frame come in the order pixel 0 to 3, bins 0 to 1,023
within a pixel, so a frame is 4,096 beats. Lane ``k`` of ``hist_tdata``
holds channel ``4k + j`` for the pixel ``j`` in ``hist_tuser[11:10]``.
``hist_tlast`` is high on the beat of pixel 3, bin 1,023. Every other rule
of section 6 holds.

12.3 Frame Gap
--------------

With ``hist_tready`` held high, the last bin of pixel 3 is cleared within
5,210 core cycles of the frame strobe at the port. The timing generator
must leave at least 5,260 cycles between a frame strobe and the next shot
strobe. A frame whose first shot strobe comes earlier is skipped and
counted in ``FRAMES_SKIPPED`` (Specification, section 2.1). A first shot
strobe exactly 5,260 cycles after the frame strobe starts a frame that
counts every hit in its shot window.

12.4 Registers
--------------

The partition node's background window fields are 10 bits wide, at the
addresses of section 9.2, with the reset values below. Bits 15 to 10 read
as zero. Every other register of section 9 is unchanged.

======= =================== ======== ========== ==========================================
Address Name                Access   Reset      Function
======= =================== ======== ========== ==========================================
0x00    ``BG_FIRST``        staged   0x03C0     ``[9:0]`` first bin of the background window
0x01    ``BG_LAST``         staged   0x03FF     ``[9:0]`` last bin of the background window
======= =================== ======== ========== ==========================================

12.5 Reset
----------

After ``core_rst_n`` rises, the core leaves reset within 4 core cycles,
``pix_ready`` rises, the 1,024-cycle CLEAR phase runs, and the partition
waits in SYNC for a frame strobe. With ``P`` as in section 10, a frame
strobe sampled at the port from cycle ``P + 1,021`` on starts ACCUM, and
one sampled from ``P - 1`` to ``P + 1,020`` is ignored and counted. The
sixteen exposure updates that follow a core reset leave ``exp_*`` before
CLEAR ends, as in release 1.4.

13. Node Identification (Release 2.1)
=====================================

Release 2.1 (levels ``hist_top_lr_eco3`` and ``hist_part_lr_eco3``) is
release 2.0 with a new tag in ``NODE_ID``, so that a host can tell the
long-range block from a 512-bin one before it writes a register. Its
ports, its other registers and every behaviour of the ring, the latency
and the done bits included, are those of release 2.0 (section 12).

13.1 Tag
--------

``NODE_ID`` (address 0x0F, read only) reads ``{tag, node number}``: the
tag in bits 15 to 8, zero in bits 7 to 3 and the node number in bits 2
to 0. In release 2.1 the tag is 0x4C at every node, so the five nodes read
0x4C00 (the top node, node 0) and 0x4C01 to 0x4C04 (the partitions' nodes
1 to 4). A write to ``NODE_ID`` is taken, sets done and changes nothing, as
in every release.

============ ============================= ========= ===============================
Release      Levels                        Tag       ``NODE_ID`` at nodes 0 to 4
============ ============================= ========= ===============================
1.0          ``hist_top``                  0x48      0x4800 to 0x4804
1.1          ``hist_top_eco1``             0x48      0x4800 to 0x4804
1.2          ``hist_top_125``              0x48      0x4800 to 0x4804
1.3          ``hist_top_lp``               0x48      0x4800 to 0x4804
1.4          ``hist_top_eco2``,            0x48      0x4800 to 0x4804
             ``hist_top_lp_eco2``
2.0          ``hist_top_lr``               0x48      0x4800 to 0x4804
2.1          ``hist_top_lr_eco3``          0x4C      0x4C00 to 0x4C04
1.5          ``hist_top_eco4``,            0x48      0x4800 to 0x4804
             ``hist_top_lp_eco4``
2.2          ``hist_top_lr_eco4``          0x4C      0x4C00 to 0x4C04
============ ============================= ========= ===============================

The tag differs from 0x48 in bit 10 of the read value only. A host reads
node 0's ``NODE_ID`` before any write: 0x4C00 means release 2.1 or 2.2,
with the long-range frame, window fields and frame gap of section 12, and
0x4800 means a release from 1.0 to 2.0 or 1.5, which the host tells apart
by the other means of the integration notes. The tag does not tell
releases 1.5 and 2.2 from 1.4 and 2.1, whose commits differ only as
section 8.4 gives.

13.2 When the Tag Reads
-----------------------

A read of ``NODE_ID`` returns the tag at any time that a packet is taken:

- After a core reset alone, from the first packet on: ``NODE_ID`` is no
  status register, so the core's reset does not affect it (section 8.5).
- In mid-traffic, between other reads, writes and commits, and while the
  core runs a frame.
- After a ring reset, the first packet that a node takes is the first
  whose start byte is sampled at edge ``R + 2`` or later (section 8.3). A
  read of ``NODE_ID`` with its start byte at ``R + 2`` returns the tag. A
  read with its start byte at ``R + 1`` is taken by no node: it leaves the
  ring unchanged, with done clear, and returns no tag.

A read addressed to no node, and every byte of a packet that passes a node
without being taken there, leaves that node unchanged: the new tag bit is
driven only into a read's data at the node that takes it.
