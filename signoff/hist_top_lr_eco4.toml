# ============================================================================
# hist_top_lr_eco4.toml: sign-off configuration of ECO 4 on the long-range
# top (release 2.2)
# ============================================================================

include = "signoff/hist_top_lr_eco3.limits.toml"
design  = "designs/hist_top_lr_eco4.json"

# Release 2.1's routed top with the commit's return repaired in metal only,
# on release 2.1's partition. The limits are release 2.1's top's. The
# synthesized netlist of the patched copy is the equivalence reference; no
# layout is built from it.
[files]
synth = "build/hist_top_lr_eco4/synth/hist_top.v"
def   = "build/hist_top_lr_eco4/6_final.def"
gds   = "build/hist_top_lr_eco4/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The round edits release 2.1's routed top in place: it takes five gates of
# two spare groups and adds, removes and moves no cell, filler cells
# included. The nets of the change are routed again on Metal1 to Metal5,
# and TopMetal1, TopMetal2 and their vias stay as released.
[frozen]
start  = "build/hist_top_lr_eco3/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopMetal2", "TopVia1", "TopVia2"]
reason = "ECO 4 is metal-only on release 2.1's routed top, its changed wiring on Metal1 to Metal5"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The round's report (build/hist_top_lr_eco4/reports/round.rpt): the new
# nets eco4_0 to eco4_4, the nets that lose pins (u_node._0429_,
# u_return._008_, u_return._083_), the nets that gain them (u_return._076_,
# _0136_, net2016, u_return._004_, u_return._006_, u_return._072_,
# net4548) and the three tie nets of the two groups
[[goal]]
figure = "nets_rerouted"
max    = 18

# Release 2.1's sign-off slack (runs/signoff.csv) less 5 ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.814

[[goal]]
figure = "hold_slack_ns"
min    = 0.084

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

# The ECO partition's layout and views, whose own run's power loads each
# copy. Its LEF equals release 2.0's (make check-lef-eco3).
[[macro]]
name   = "hist_part"
report = "build/signoff/hist_part_lr_eco3/report.json"
lef    = "build/hist_part_lr_eco3/views/hist_part.lef"
gds    = "build/hist_part_lr_eco3/6_final.gds"
lib    = { slow = "build/hist_part_lr_eco3/views/hist_part_slow.lib", typical = "build/hist_part_lr_eco3/views/hist_part_typ.lib", fast = "build/hist_part_lr_eco3/views/hist_part_fast.lib" }

# ----------------------------------------------------------------------------
# Power feed
# ----------------------------------------------------------------------------

# Five taps per rail on the TopMetal2 buses along the north edge, where the
# chip's core ring joins the block. The grid stage writes the same points
# to build/hist_top_lr/taps.txt, which releases 2.1 and 2.2 keep. The power-virus load is the accumulation
# phase of the bench's workload run, which it brackets with two FIGURE
# lines.
[power]
workload = "test=workload,held,period_ns=8.695"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
sources.VDD = [["TopMetal2", 432.000, 1904.460], ["TopMetal2", 1295.000, 1904.460], ["TopMetal2", 2158.000, 1904.460], ["TopMetal2", 3021.000, 1904.460], ["TopMetal2", 3885.000, 1904.460]]
sources.VSS = [["TopMetal2", 476.000, 1904.460], ["TopMetal2", 1339.000, 1904.460], ["TopMetal2", 2202.000, 1904.460], ["TopMetal2", 3065.000, 1904.460], ["TopMetal2", 3929.000, 1904.460]]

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

# The top's faults, planted in the ECO database, its parasitics and drop
# run, and in the patched copy of the sources. The scan check reads the
# netlists written from the routed DEFs.

# The scan input of the top's first scan flop tied low, which cuts its chain
[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/plant.py tie-pin build/hist_top_lr_eco4/6_final_def.v sg13g2_sdfrbpq_1 SCD 1\\'b0"
command = "make check-scan-lr-eco4"
says    = "stops after"
needs   = ["build/hist_top_lr_eco4/6_final_def.v", "build/hist_part_lr_eco3/6_final_def.v",
           "build/hist_top_lr_eco3/6_final_def.v", "build/hist_part_lr_eco3/start_def.v"]

# The flag CUT taken out of chain 8 and left beside it
[[fault]]
name    = "cut_flag_unchained"
build   = "python3 tests/faults/plant.py unchain build/hist_top_lr_eco4/6_final_def.v --instance 'u_return.cut$_DFF_PN0_'"
command = "make check-scan-lr-eco4"
says    = "chain 8: FAIL, u_return.cut not on it"
needs   = ["build/hist_top_lr_eco4/6_final_def.v", "build/hist_part_lr_eco3/6_final_def.v",
           "build/hist_top_lr_eco3/6_final_def.v", "build/hist_part_lr_eco3/start_def.v"]

# A second buffer on the net of scan_out[8]
[[fault]]
name    = "scan_out_second_driver"
build   = "python3 tests/faults/plant.py second-driver build/hist_top_lr_eco4/6_final_def.v 'scan_out[8]'"
command = "make check-scan-lr-eco4"
says    = "drivers: FAIL, scan_out[8] has 2 drivers"
needs   = ["build/hist_top_lr_eco4/6_final_def.v", "build/hist_part_lr_eco3/6_final_def.v",
           "build/hist_top_lr_eco3/6_final_def.v", "build/hist_part_lr_eco3/start_def.v"]

# The patch applies to the released source, from which the copy is made
[[fault]]
name    = "stream_reset_lost"
patch   = "tests/faults/stream_slice_no_reset.patch"
command = "make check-reset-lr-eco4"
says    = "hist_tvalid is X or Z"

# The valid flop of the routed top's output slice loses its reset
[[fault]]
name    = "netlist_stream_reset_lost"
build   = "python3 tests/faults/plant.py unreset build/hist_top_lr_eco4/6_final.v u_merge.u_port.out_valid"
command = "make check-reset-top-netlist-lr-eco4"
says    = "reset_xcheck: hist_tvalid is X or Z at 30.000 ns"
needs   = ["build/hist_top_lr_eco4/6_final.v", "build/hist_part_lr_eco3/6_final.v"]

# The round's mux2 held on the old toggle, so that a ring reset before
# edge M + 1 no longer drops the commit; the gate-level ring_reset run fails
[[fault]]
name    = "toggle_ungated"
build   = "python3 tests/faults/plant.py tie-pin build/hist_top_lr_eco4/6_final.v sg13g2_mux2_1 S 1\\'b1 --instance spare_16_mux2"
command = "make check-commit-reset-lr-eco4"
says    = "ring_reset: FAIL, expected BENCH PASS"
needs   = ["build/hist_top_lr_eco4/6_final.v", "build/hist_part_lr_eco3/6_final.v"]

# Four times the top's wire capacitance at the slow corner
[[fault]]
name    = "top_wires_heavy"
build   = "python3 tests/faults/plant.py scale-spef build/hist_top_lr_eco4/6_final_slow.spef 4"
command = "make check-flat-timing-lr-eco4"
says    = "flat_timing: FAIL, negative slack in func"
needs   = ["build/hist_top_lr_eco4/6_final.v", "build/hist_part_lr_eco3/6_final.v",
           "build/hist_top_lr_eco4/6_final_slow.spef", "build/hist_top_lr_eco4/6_final_fast.spef",
           "build/hist_part_lr_eco3/6_final_slow.spef", "build/hist_part_lr_eco3/6_final_fast.spef"]

# Four times the partition's wire capacitance at the slow corner
[[fault]]
name    = "partition_clock_slow"
build   = "python3 tests/faults/plant.py scale-spef build/hist_part_lr_eco3/6_final_slow.spef 4"
command = "make check-clock-lr-eco4"
says    = "skew FAIL (0.8)"
needs   = ["build/hist_top_lr_eco4/6_final.v", "build/hist_part_lr_eco3/6_final.v",
           "build/hist_top_lr_eco4/6_final_slow.spef", "build/hist_top_lr_eco4/6_final_fast.spef",
           "build/hist_part_lr_eco3/6_final_slow.spef", "build/hist_part_lr_eco3/6_final_fast.spef"]

# Forty times the wire capacitance of one branch of the top's ring_clk tree
[[fault]]
name    = "ring_branch_heavy"
build   = "python3 tests/faults/plant.py scale-spef build/hist_top_lr_eco4/6_final_slow.spef 40 --nets '^clknet_2_1\\w*_ring_clk$'"
command = "make check-clock-lr-eco4"
says    = "clock_metrics: FAIL on ring_clk at the slow corner"
needs   = ["build/hist_top_lr_eco4/6_final.v", "build/hist_part_lr_eco3/6_final.v",
           "build/hist_top_lr_eco4/6_final_slow.spef", "build/hist_top_lr_eco4/6_final_fast.spef",
           "build/hist_part_lr_eco3/6_final_slow.spef", "build/hist_part_lr_eco3/6_final_fast.spef"]

# Ten times the top's own drop on VDD
[[fault]]
name    = "top_drop_tenfold"
build   = "python3 tests/faults/plant.py scale-drop build/checks_lr_eco4/ir/hist_top_lr_eco4/ir/VDD.voltage.csv 10"
command = "make check-ir-lr-eco4"
says    = "ir_sum: FAIL"
needs   = ["build/checks_lr_eco4/ir/hist_top_lr_eco4/ir/VDD.voltage.csv", "build/checks_lr_eco4/ir/hist_top_lr_eco4/ir/VSS.voltage.csv",
           "build/checks_lr_eco3/ir/hist_part_lr_eco3/ir/VDD.voltage.csv", "build/checks_lr_eco3/ir/hist_part_lr_eco3/ir/VSS.voltage.csv",
           "build/checks_lr_eco4/ir/hist_top_lr_eco4/layout/final.v", "build/checks_lr_eco3/ir/hist_part_lr_eco3/layout/final.v"]
