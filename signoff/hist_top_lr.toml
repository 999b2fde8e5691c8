# ============================================================================
# hist_top_lr.toml: sign-off configuration of the long-range top
# ============================================================================

include = "signoff/hist_top_lr.limits.toml"
design  = "designs/hist_top_lr.json"

# Release 1.4's low-power top with 1,024 bins a pixel, on its own outline
[files]
synth = "build/hist_top_lr/synth/hist_top.v"
def   = "build/hist_top_lr/6_final.def"
gds   = "build/hist_top_lr/6_final.gds"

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

# The long-range partition's layout and views, whose own run's power loads
# each copy
[[macro]]
name   = "hist_part"
report = "build/signoff/hist_part_lr/report.json"
lef    = "build/hist_part_lr/views/hist_part.lef"
gds    = "build/hist_part_lr/6_final.gds"
lib    = { slow = "build/hist_part_lr/views/hist_part_slow.lib", typical = "build/hist_part_lr/views/hist_part_typ.lib", fast = "build/hist_part_lr/views/hist_part_fast.lib" }

# ----------------------------------------------------------------------------
# Power feed
# ----------------------------------------------------------------------------

# Five taps per rail on the TopMetal2 buses along the north edge, where the
# chip's core ring joins the block. The grid stage writes the same points
# to build/hist_top_lr/taps.txt. The power-virus load is the accumulation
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

# The top's faults, planted in the routed top, its parasitics and drop runs,
# and in the long-range copy of the sources

# The scan check reads the netlist that OpenROAD writes from the routed DEF,
# which keeps the DEF's net names, so the scan faults are planted in it.

# The scan input of the top's first scan flop tied low, which cuts its chain
[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/plant.py tie-pin build/hist_top_lr/6_final_def.v sg13g2_sdfrbpq_1 SCD 1\\'b0"
command = "make check-scan-top-lr"
says    = "stops after"
needs   = ["build/hist_top_lr/6_final_def.v", "build/hist_part_lr/6_final.v"]

# The flag CUT taken out of chain 8 and left beside it, its successor found
# through the hold repair's delay cell
[[fault]]
name    = "cut_flag_unchained"
build   = "python3 tests/faults/plant.py unchain build/hist_top_lr/6_final_def.v --instance 'u_return.cut$_DFF_PN0_'"
command = "make check-scan-top-lr"
says    = "chain 8: FAIL, u_return.cut not on it"
needs   = ["build/hist_top_lr/6_final_def.v", "build/hist_part_lr/6_final.v"]

# A second buffer on the net of scan_out[8], as the stitch left one in run 043
[[fault]]
name    = "scan_out_second_driver"
build   = "python3 tests/faults/plant.py second-driver build/hist_top_lr/6_final_def.v 'scan_out[8]'"
command = "make check-scan-top-lr"
says    = "drivers: FAIL, scan_out[8] has 2 drivers"
needs   = ["build/hist_top_lr/6_final_def.v", "build/hist_part_lr/6_final.v"]

# A chain through a register's data input: the successor of a scan flop
# takes its Q on D, and its scan input is tied low
[[fault]]
name    = "chain_through_data"
build   = "python3 tests/faults/plant.py through-data build/hist_top_lr/6_final_def.v"
command = "make check-scan-top-lr"
says    = "stops after"
needs   = ["build/hist_top_lr/6_final_def.v", "build/hist_part_lr/6_final.v"]

# The patch applies to the released source, from which the copy is made
[[fault]]
name    = "stream_reset_lost"
patch   = "tests/faults/stream_slice_no_reset.patch"
command = "make check-reset-top-lr"
says    = "hist_tvalid is X or Z"

# The valid flop of the routed top's output slice loses its reset
[[fault]]
name    = "netlist_stream_reset_lost"
build   = "python3 tests/faults/plant.py unreset build/hist_top_lr/6_final.v u_merge.u_port.out_valid"
command = "make check-reset-top-netlist-lr"
says    = "reset_xcheck: hist_tvalid is X or Z at 30.000 ns"
needs   = ["build/hist_top_lr/6_final.v", "build/hist_part_lr/6_final.v"]

# Four times the top's wire capacitance at the slow corner
[[fault]]
name    = "top_wires_heavy"
build   = "python3 tests/faults/plant.py scale-spef build/hist_top_lr/6_final_slow.spef 4"
command = "make check-flat-timing-lr"
says    = "flat_timing: FAIL, negative slack in func"
needs   = ["build/hist_top_lr/6_final.v", "build/hist_part_lr/6_final.v", "build/hist_top_lr/6_final_slow.spef",
           "build/hist_top_lr/6_final_fast.spef", "build/hist_part_lr/6_final_slow.spef", "build/hist_part_lr/6_final_fast.spef"]

# Four times the partition's wire capacitance at the slow corner
[[fault]]
name    = "partition_clock_slow"
build   = "python3 tests/faults/plant.py scale-spef build/hist_part_lr/6_final_slow.spef 4"
command = "make check-clock-lr"
says    = "skew FAIL (0.8)"
needs   = ["build/hist_top_lr/6_final.v", "build/hist_part_lr/6_final.v", "build/hist_top_lr/6_final_slow.spef",
           "build/hist_top_lr/6_final_fast.spef", "build/hist_part_lr/6_final_slow.spef", "build/hist_part_lr/6_final_fast.spef"]

# Forty times the wire capacitance of one branch of the top's ring_clk tree
# at the slow corner
[[fault]]
name    = "ring_branch_heavy"
build   = "python3 tests/faults/plant.py scale-spef build/hist_top_lr/6_final_slow.spef 40 --nets '^clknet_2_1\\w*_ring_clk$'"
command = "make check-clock-lr"
says    = "clock_metrics: FAIL on ring_clk at the slow corner"
needs   = ["build/hist_top_lr/6_final.v", "build/hist_part_lr/6_final.v", "build/hist_top_lr/6_final_slow.spef",
           "build/hist_top_lr/6_final_fast.spef", "build/hist_part_lr/6_final_slow.spef", "build/hist_part_lr/6_final_fast.spef"]

# Ten times the top's own drop on VDD
[[fault]]
name    = "top_drop_tenfold"
build   = "python3 tests/faults/plant.py scale-drop build/checks_lr/ir/hist_top_lr/ir/VDD.voltage.csv 10"
command = "make check-ir-lr"
says    = "ir_sum: FAIL"
needs   = ["build/checks_lr/ir/hist_top_lr/ir/VDD.voltage.csv", "build/checks_lr/ir/hist_top_lr/ir/VSS.voltage.csv",
           "build/checks_lr/ir/hist_part_lr/ir/VDD.voltage.csv", "build/checks_lr/ir/hist_part_lr/ir/VSS.voltage.csv",
           "build/checks_lr/ir/hist_top_lr/layout/final.v", "build/checks_lr/ir/hist_part_lr/layout/final.v"]

# u_part3 moved 5 um east, which widens its channel past 30 um
[[fault]]
name    = "wide_channel"
build   = '''perl -pi -e 's/^(\s*- u_part3 hist_part \+ FIXED \( )(\d+)/$1 . ($2 + 5000)/e' build/hist_top_lr/6_final.def'''
command = "make check-floorplan-top-lr"
says    = "u_part2 to u_part3 34.76 um is out of range"
needs   = ["build/hist_top_lr/3_place.def", "build/hist_top_lr/6_final.def", "build/hist_top_lr/taps.txt",
           "build/hist_part_lr/views/hist_part.lef"]
