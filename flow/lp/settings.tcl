# ============================================================================
# settings.tcl: release 1.3 partition settings over the released ones
# ============================================================================

source flow/grade/rc.tcl

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Every estimate is made at the sign-off RC of each corner, so setup repair
# keeps only this margin over the uncertainty of the constraints
set setup_margin      0.05

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Pins, outline, SRAMs and grid follow the released partition
set released_def      [env_or LP_RELEASED_DEF build/hist_part/6_final.def]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Cells fenced into the channel between the SRAM rows for global placement
set lane_pattern      {g_pixel*.u_lane.*}
set lane_fence_name   lane_channel

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

# One gate at the root of each correction engine's pipeline
set root_gate_pattern *u_clock_gate.u_cell
set root_gate_cell    sg13g2_slgcp_1
set root_gate_count   2
