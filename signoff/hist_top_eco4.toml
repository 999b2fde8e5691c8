# ============================================================================
# hist_top_eco4.toml: sign-off configuration of ECO 4 on release 1.4 at 115 MHz
# ============================================================================

include = "signoff/hist_top_eco2.limits.toml"
design  = "designs/hist_top_eco4.json"

[files]
synth = "build/hist_top_eco4/synth/hist_top.v"
def   = "build/hist_top_eco4/6_final.def"
gds   = "build/hist_top_eco4/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The ECO edits release 1.4's routed top in place. It removes no cell and
# adds no register, so nothing stands under except.
[frozen]
start = "build/hist_top_eco2/6_final.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# Two gates (the load term's inverter or nor2 and the request's mux2),
# with three more cells for hold repair and antenna diodes
[[goal]]
figure = "cells_added"
max    = 5

[[goal]]
figure = "cells_removed"
max    = 0

# The change moves pins of eight or nine nets: the load term, the nets that
# build it without reset_seen, holding_load, the old toggle, the request,
# out_start and the two new outputs. Three more allow for neighbours that
# the router moves, as its report's "outside" lines list.
[[goal]]
figure = "nets_rerouted"
max    = 14

# Release 1.4's sign-off slack less 5 ps, which leaves room for paths that
# the ECO does not touch and that refill and extraction move
[[goal]]
figure = "setup_slack_ns"
min    = 0.084

[[goal]]
figure = "hold_slack_ns"
min    = 0.035

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hist_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hist_top.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# Hit acceptance back to the front ends
[[timing.port]]
name      = ["pix_ready*"]
modes     = ["func"]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Scan chains end in a partition's lockup latch, so their outputs leave half
# a period late and keep a quarter period outside in shift. In function they
# carry nothing and only settle within the period.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 12.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Test and reset ports, and the drive and load of every port
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "hist_part/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement, with the top's own segment ahead of u_part0. That segment then drives u_part0's scan inputs, so the partitions' scan inputs are held at 0 as well; with scan_en at 0 they reach no register, which the partition's own comparison shows"

# ----------------------------------------------------------------------------
# Hardened partition
# ----------------------------------------------------------------------------

[[macro]]
name   = "hist_part"
report = "build/signoff/hist_part/report.json"
lef  = "build/hist_part/views/hist_part.lef"
gds  = "build/hist_part/6_final.gds"
lib  = { slow = "build/hist_part/views/hist_part_slow.lib", typical = "build/hist_part/views/hist_part_typ.lib", fast = "build/hist_part/views/hist_part_fast.lib" }

# ----------------------------------------------------------------------------
# Power feed
# ----------------------------------------------------------------------------

# Five taps per rail on the TopMetal2 buses along the north edge, where the
# chip's core ring joins the block. The grid stage writes the same points
# to build/hist_top/taps.txt. The power-virus load is the accumulation
# phase of the bench's workload run, which it brackets with two FIGURE
# lines.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
sources.VDD = [["TopMetal2", 364.0, 1624.74], ["TopMetal2", 1092.0, 1624.74], ["TopMetal2", 1819.0, 1624.74], ["TopMetal2", 2547.0, 1624.74], ["TopMetal2", 3275.0, 1624.74]]
sources.VSS = [["TopMetal2", 408.0, 1624.74], ["TopMetal2", 1136.0, 1624.74], ["TopMetal2", 1863.0, 1624.74], ["TopMetal2", 2591.0, 1624.74], ["TopMetal2", 3319.0, 1624.74]]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset port, asserted asynchronously and released by the core reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["ring_rst_n"]
to     = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
reason = "ring reset port, asserted asynchronously and released by the ring reset synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_core_reset.stage2"]
to     = ["u_node.u_core_reset_ring.stage1", "u_node.u_core_reset_ring.stage2", "u_return.u_core_reset_ring.stage1", "u_return.u_core_reset_ring.stage2"]
reason = "the synchronized core reset also resets the top node's holding copy and the commit request, released into the ring domain by their own synchronizers"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["u_core_reset.stage2"]
to     = ["u_part*.core_rst_n"]
reason = "each partition releases the core reset into its ring domain by its own reset synchronizer, which the partition's sign-off checks"

[[crossing]]
scheme = "synchroniser"
from   = ["u_commit.commit_acknowledge", "u_node.status_acknowledge", "u_node.status_request", "u_return.commit_request"]
reason = "commit request and acknowledge, and the four-phase status handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_node.status_capture"]
to     = ["u_node.status_copy"]
reason = "status words held stable in the core domain from request to acknowledge, and copied on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_node.g_config_bit[*].g_stored.holding"]
to     = ["u_node.cfg_committed"]
reason = "the holding copy stays stable while a commit is pending, and is loaded on cfg_apply, which follows the synchronized commit request"

# ----------------------------------------------------------------------------
# Reset-domain paths of the commit logic
# ----------------------------------------------------------------------------

# Each path below runs on ring_clk from a register that one reset clears to
# one that only the other reset clears, so a reset asserted within the
# capturing flop's setup and hold window can leave it unresolved for a
# cycle. The command takes a [[crossing]] only where the clock changes and
# judges no reset-domain path (an entry for one fails as matching no
# crossing), so the paths stand here with their reasons, and the bench's
# core_reset and ring_reset runs sweep both resets across the commit's
# return on the RTL and on the netlists.
#
# - u_return.out_start (ring) to u_return.commit_request (core): a ring
#   reset at edge M + 1 leaves the request toggled or not, and the top's
#   holding copy loaded at edge M either way, so the commit applies whole or
#   is dropped whole.
# - u_return.in_flight, u_node.staged and u_part3's ring outputs (ring) to
#   u_return.holding_load and the top's holding copy (core): a ring reset at
#   edge M can leave them unresolved, but it holds out_start clear, so the
#   request does not toggle and the copy is never applied.
# - u_return.reset_seen (core) to u_return.in_flight and u_return.cancelled
#   (ring): reset_seen decides the flight's end only for a commit that
#   returns with done clear, which needs the core reset at a partition a ring
#   cycle before the return, when reset_seen is already set; CANCELLED is a
#   flag. The round builds the clear so that reset_seen reaches it by one
#   path only, since two paths of opposite sense could hold in_flight set
#   through a hazard at a core reset at M (Design Review, finding N9).
# - u_return.commit_request, the acknowledge's synchronizer, ready_count and
#   u_return.holding_load (core) to u_node.commit_accepted and u_node.out_data
#   (ring): a core reset at the accepting edge C + 1 leaves the acceptance
#   or the done bit either way, and reset_seen, held set, cancels or refuses
#   the commit in every case.
# - u_node.commit_accepted (ring) to u_return.reset_seen (core): a ring
#   reset at edge C + 2 drops the commit on the ring, and the next accepted
#   commit clears reset_seen whatever it resolved to.

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules run on one core and take most of an hour at this
# size, so the whole run leaves them out, as a release run over 10,000 cells
# does. make drc-full-top runs them on the merged GDS.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# The top's faults, planted in the ECO database and the patched copy. The
# chains must keep release 1.1's lengths.

# The scan input of the top's first scan flop tied low, which cuts its chain
[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/plant.py tie-pin build/hist_top_eco4/6_final.v sg13g2_sdfrbpq_1 SCD 1\\'b0"
command = "make check-scan-eco4"
says    = "stops after"
needs   = ["build/hist_top_eco4/6_final.v", "build/hist_part/6_final.v", "build/hist_top_eco2/6_final.v"]

# The flag CUT taken out of chain 8 and left beside it
[[fault]]
name    = "cut_flag_unchained"
build   = "python3 tests/faults/plant.py unchain build/hist_top_eco4/6_final.v --instance 'u_return.cut$_DFF_PN0_'"
command = "make check-scan-eco4"
says    = "scan flops: FAIL"
needs   = ["build/hist_top_eco4/6_final.v", "build/hist_part/6_final.v", "build/hist_top_eco2/6_final.v"]

# The patch applies to the released source, from which the copy is made
[[fault]]
name    = "stream_reset_lost"
patch   = "tests/faults/stream_slice_no_reset.patch"
command = "make check-reset-eco4"
says    = "hist_tvalid is X or Z"

# The valid flop of the routed top's output slice loses its reset
[[fault]]
name    = "netlist_stream_reset_lost"
build   = "python3 tests/faults/plant.py unreset build/hist_top_eco4/6_final.v u_merge.u_port.out_valid"
command = "make check-reset-top-netlist-eco4"
says    = "reset_xcheck: hist_tvalid is X or Z at 30.000 ns"
needs   = ["build/hist_top_eco4/6_final.v", "build/hist_part/6_final.v"]

# Four times the top's wire capacitance
[[fault]]
name    = "top_wires_heavy"
build   = "python3 tests/faults/plant.py scale-spef build/hist_top_eco4/6_final.spef 4"
command = "make check-flat-timing-eco4"
says    = "flat_timing: FAIL, negative slack in func"
needs   = ["build/hist_top_eco4/6_final.v", "build/hist_part/6_final.v", "build/hist_top_eco4/6_final.spef",
           "build/hist_part/6_final_slow.spef", "build/hist_part/6_final_fast.spef"]

# Four times the partition's wire capacitance at the slow corner
[[fault]]
name    = "partition_clock_slow"
build   = "python3 tests/faults/plant.py scale-spef build/hist_part/6_final_slow.spef 4"
command = "make check-clock-eco4"
says    = "skew FAIL (0.8)"
needs   = ["build/hist_top_eco4/6_final.v", "build/hist_part/6_final.v", "build/hist_top_eco4/6_final.spef",
           "build/hist_part/6_final_slow.spef", "build/hist_part/6_final_fast.spef"]

# Ten times the ECO top's own drop on VDD
[[fault]]
name    = "top_drop_tenfold"
build   = "python3 tests/faults/plant.py scale-drop build/ir/hist_top_eco4/ir/VDD.voltage.csv 10"
command = "make check-ir-eco4"
says    = "ir_sum: FAIL"
needs   = ["build/ir/hist_top_eco4/ir/VDD.voltage.csv", "build/ir/hist_top_eco4/ir/VSS.voltage.csv",
           "build/ir/hist_part/ir/VDD.voltage.csv", "build/ir/hist_part/ir/VSS.voltage.csv",
           "build/ir/hist_top_eco4/layout/final.v", "build/ir/hist_part/layout/final.v"]

# u_part3 moved 5 um east, which widens its channel past 30 um
[[fault]]
name    = "wide_channel"
build   = '''perl -pi -e 's/^(\s*- u_part3 hist_part \+ FIXED \( )(\d+)/$1 . ($2 + 5000)/e' build/hist_top_eco4/6_final.def'''
command = "make check-floorplan-eco4"
says    = "u_part2 to u_part3 34.76 um is out of range"
needs   = ["build/hist_top_eco4/6_final.def", "build/hist_top/taps.txt", "build/hist_part/views/hist_part.lef"]

# The round's mux2 held on the old toggle, so that a ring reset before
# edge M + 1 no longer drops the commit; the gate-level ring_reset run fails
[[fault]]
name    = "toggle_ungated"
build   = "python3 tests/faults/plant.py tie-pin build/hist_top_eco4/6_final.v sg13g2_mux2_1 S 1\\'b1 --instance eco4_1"
command = "make check-commit-reset-eco4"
says    = "ring_reset: FAIL, expected BENCH PASS"
needs   = ["build/hist_top_eco4/6_final.v", "build/hist_part/6_final.v"]
