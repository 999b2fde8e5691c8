# ============================================================================
# hist_part_lr_eco3.toml: sign-off configuration of ECO 3 on the long-range
# partition (release 2.1)
# ============================================================================

include = "signoff/hist_part_lr_eco3.limits.toml"
design  = "designs/hist_part_lr_eco3.json"

# Release 2.0's routed partition with NODE_ID's tag changed in metal only.
# The synthesized netlist of the patched copy is the equivalence reference;
# no layout is built from it.
[files]
synth = "build/hist_part_lr_eco3/synth/hist_part.v"
def   = "build/hist_part_lr_eco3/6_final.def"
gds   = "build/hist_part_lr_eco3/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The round edits release 2.0's routed partition in place: it takes one
# spare gate and adds, removes and moves no cell, filler cells included.
# Metal5, TopMetal1 and TopMetal2 and the vias up to them stay as released.
[frozen]
start  = "build/hist_part_lr/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal5", "TopMetal1", "TopMetal2", "Via4", "TopVia1", "TopVia2"]
reason = "ECO 3 is metal-only on release 2.0's routed partition, its changed wiring on Metal1 to Metal4"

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

# The round's report (build/hist_part_lr_eco3/reports/round.rpt): the cut
# net u_ring._0137_, the new net eco3_0, the tie net spare_26_low_1 that
# lost the mux's inputs, and the tapped net u_ring._0096_
[[goal]]
figure = "nets_rerouted"
max    = 4

# Release 2.0's sign-off slack (runs/signoff.csv) less 5 ps
[[goal]]
figure = "setup_slack_ns"
min    = 0.459

[[goal]]
figure = "hold_slack_ns"
min    = 0.062

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hist_part.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hist_part.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Scan chains end in a lockup latch, so their outputs leave half a period
# late and keep a quarter period outside
[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 2.17]
driver    = "sg13g2_buf_4"
load_ff   = 10

# Every other port is registered here and again in the top, and each side
# keeps half the core period
[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.34]
output_ns = [0.0, 4.34]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan, inserted after synthesis
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "each scan chain ends in a lockup latch, so that the next segment can be clocked from another branch of the tree"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n"]
to     = ["u_ring.u_core_reset_ring.stage1", "u_ring.u_core_reset_ring.stage2"]
reason = "the holding copy's reset is the core reset, released into the ring domain by its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.status_acknowledge", "u_ring.status_request"]
reason = "four-phase handshake that carries the status words from the core to the ring domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.status_capture"]
to     = ["u_ring.status_copy"]
reason = "status words held stable in the core domain from request to acknowledge, and copied on the synchronized request"

# The qualifier is the input cfg_apply, which the top derives from its
# synchronized commit request, so the structure is only seen at the top
[[crossing]]
scheme = "other"
from   = ["u_ring.g_config_bit[*].g_stored.holding"]
to     = ["u_ring.cfg_committed"]
reason = "the holding copy stays stable while a commit is pending, and is loaded on cfg_apply, which the top raises from its synchronized commit request"

# ----------------------------------------------------------------------------
# Power-virus load
# ----------------------------------------------------------------------------

# The power-virus load is the accumulation phase of the bench's workload
# run, which it brackets with two FIGURE lines
[power]
workload = "test=workload,held,period_ns=8.695"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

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

# The partition's faults, planted in the ECO database and its netlists. The
# scan check reads the netlist written from the routed DEF.

# The scan input of the first scan flop tied low, which cuts its chain
[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/faults/plant.py tie-pin build/hist_part_lr_eco3/6_final_def.v sg13g2_sdfrbpq_1 SCD 1\\'b0"
command = "make check-scan-part-lr-eco3"
says    = "stops after"
needs   = ["build/hist_part_lr_eco3/6_final_def.v", "build/hist_part_lr_eco3/start_def.v"]

# The first scan flop renamed into the spare cells' prefix, as a spare
# flip-flop that was swapped and stitched would stand
[[fault]]
name    = "spare_flop_on_chain"
build   = '''perl -0pi -e 's/^(\s*sg13g2_sdfrbpq_1\s+)\S+(\s*\()/${1}spare_on_chain$2/m' build/hist_part_lr_eco3/6_final_def.v && grep -q spare_on_chain build/hist_part_lr_eco3/6_final_def.v'''
command = "make check-scan-part-lr-eco3"
says    = "1 spare flop on it, such as spare_on_chain"
needs   = ["build/hist_part_lr_eco3/6_final_def.v", "build/hist_part_lr_eco3/start_def.v"]

# Every readout register loses its reset
[[fault]]
name    = "readout_reset_lost"
build   = "python3 tests/faults/plant.py tie-pin build/hist_part_lr_eco3/6_final.v sg13g2_sdfrbpq_1 RESET_B 1\\'b1 --prefix u_readout."
command = "make check-reset-part-lr-eco3"
says    = "rd_valid is X or Z"
needs   = ["build/hist_part_lr_eco3/6_final.v"]

# FRAMES_DONE loses its reset, which only a status read over the ring shows
[[fault]]
name    = "frames_done_reset_lost"
build   = "python3 tests/faults/plant.py unreset build/hist_part_lr_eco3/6_final.v u_seq.done_count"
command = "make check-reset-part-lr-eco3"
says    = "ring_out_data is X or Z"
needs   = ["build/hist_part_lr_eco3/6_final.v"]
