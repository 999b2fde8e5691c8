# ============================================================================
# top_settings.tcl: long-range top settings over the released ones
# ============================================================================

source flow/grade/settings.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The floorplan stage computes the die from the partition's abstract, as
# for release 1.0. The abstract is 1,051.68 x 1,742.58 um, with VSS and
# VDD straps on TopMetal1 every 36.48 um, each net every 72.96 um:
#
#   width  =        10.08  west margin, to the site grid
#          + 4 x 1,051.68  partitions
#          + 3 x    29.76  channels
#          +        10.08  east margin, to the site grid
#          =     4,316.16  um
#
#   height =        41.58  south strip, a margin row and 10 rows of 3.78 um
#          +     1,742.58  partition
#          +       128.52  top strip, 130 um in whole rows
#          =     1,912.68  um
#
# No channel from 12 to 30 um makes a partition and a channel a whole
# number of strap steps (6.24 and 42.72 um are the nearest), so the widest,
# 29.76 um, is taken. Every partition strap then gets a TopMetal2 strap of
# its own, of its net and width, and the four partitions' straps do not
# share one grid. The outline is 2.26 wide by 1 tall. The top strip holds
# the top's own cells (164,000 um2 from synthesis, about 240,000 um2 after
# scan and repair) at under half of its 555,000 um2.
set side_margin      10.0
set channel_max      30.0
set channel_min      12.0
set south_strip      40.0
set top_strip        130.0

# Aspect limits held by the floorplan check
set aspect_min       2.0
set aspect_max       2.4

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Most that the exposure controller's cells may fill of the region between
# the two slices beside the exposure ports (flow/lr/top_slices.tcl): the
# gap of about 841 x 125 um takes its 64,000 um2 at about 60%
set exposure_fill_max     0.70
set exposure_region       0

# Least hold margin of every repair, and the bound on skew of the trees
# built with the ring clock's (flow/lr/top.tcl)
set hold_margin_min       0.10
set ring_max_skew         0.20

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Taps start at the released points (the middle of each fifth of the north
# edge, the VSS tap 44 um east) and move east in site steps until the VSS
# jumpers fall between VDD straps, at most this far
set tap_shift_max    40.0

# The trunk's root and the port buffers crowd the south-west corner, far
# from the taps. Over this reach of the south strip every row gets a
# Metal5 stripe, where the strip elsewhere has one every third row.
set corner_reach     600.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One group every spare_pitch along the middle row of the top strip, about
# 1% of the top's cells
set spare_prefix     spare_
set spare_groups     20
set spare_cells      {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_dfrbpq_1}
set spare_tie_low    sg13g2_tielo
set spare_tie_high   sg13g2_tiehi
set spare_clock      core_clk
