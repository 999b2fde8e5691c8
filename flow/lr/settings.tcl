# ============================================================================
# settings.tcl: hist_part_lr settings over the released ones
# ============================================================================

source flow/grade/rc.tcl

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Every estimate is made at the sign-off RC of each corner, so setup repair
# keeps only this margin over the uncertainty of the constraints
set setup_margin      0.05

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
#
# The width follows the block outline, four partitions and three channels
# of 30 um in a die about 4,290 um wide: 2,187 sites of 0.48 um, 1,049.76
# um. Two SRAMs of 402.61 um stand flush with the west and east edges. The
# east one sits on the site grid 0.11 um short of the edge, so each row's
# gap is 244.43 um.
#
# The height gives 52% utilization of standard cells and SRAMs over the
# core, as the layout tool reports it on the placed design with scan flops,
# clock gates, lockup latches, spare cells and repair buffers in:
#
#   placed standard cells                  327,781 um2
#   four SRAMs, 4 x 402.61 x 385.37        620,615 um2
#   placed total                           948,396 um2
#   core at 52%                          1,823,838 um2
#   height, 1,823,838 / 1,049.76           1,737.4 um, 460 rows of 3.78 um
#   core, 1,049.76 x 1,738.80            1,825,322 um2, 52.0%
#
# The die keeps the released margins, so it is 1,051.68 by 1,746.36 um.
# The SRAM rows and the channel take 895.67 um, about half the height.
set core_width        1049.76
set core_rows         460
set target_util       52

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------

# The channel keeps the released 120 um, about 50 um of rows for each lane
# inside the halos. The whole of both gaps is a soft blockage, so that
# global placement keeps logic in the channel and the logic region and the
# wires between them pass the gaps freely. Repair and tree buffers may
# still stand there.
set channel_height    120.0
set macro_halo        10.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# The released grid is kept: TopMetal1 straps of 3.2 um at a pitch of
# 72.96 um from an offset of 16.64 um, so that the top's TopMetal2 straps
# land on them as on release 1.4's partition, and Metal5 pairs of 1.6 um
# every 24.36 um across each SRAM's Metal4 supply pins, which leave about
# 80% of the Metal5 tracks over the SRAMs free.

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# Each lane is fenced for global placement to its half of the channel, in
# front of its SRAM's pins and out to the middle of the gap. Its 16
# read-data registers are held at the A_DOUT pins meanwhile, one row in
# front of the halo.
set lane_fence_prefix lane_fence
set read_pin          A_DOUT

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each pixel's ports take a quarter of the lower gap, west to east in the
# order of its SRAM's slot
set pixel_pin_order   {lower_west upper_west upper_east lower_east}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group in every cell of an 8 by 4 grid over the logic region, about
# 1% of the partition's cells. A group is a row of its ties and cells.
set spare_prefix      spare_
set spare_columns     8
set spare_rows        4
set spare_cells       {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_dfrbpq_1}
set spare_tie_low     sg13g2_tielo
set spare_tie_high    sg13g2_tiehi
set spare_tie_fanout  4

# ----------------------------------------------------------------------------
# Root clock gates
# ----------------------------------------------------------------------------

# One gate at the root of each correction engine's pipeline
set root_gate_pattern *u_clock_gate.u_cell
set root_gate_cell    sg13g2_slgcp_1
set root_gate_count   2
