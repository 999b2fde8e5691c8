# ============================================================================
# settings.tcl: hist_part floorplan, grid, scan and placement settings
# ============================================================================

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------
#
# The width is set by the SRAM row: two SRAMs of 402.61 um and a gap of
# about 75 um give 880.22 um, rounded up to 1,834 sites of 0.48 um
# (880.32 um). The east SRAM stands on the site grid 0.11 um short of the
# east edge, so the gap is 74.99 um.
#
# The height gives 52% utilization of standard cells and SRAMs over the
# core, as the layout tool reports it on the placed design with scan flops,
# clock gates, lockup latches and repair buffers in (run 004):
#
#   placed standard cells                  313,775 um2
#   four SRAMs, 4 x 402.61 x 219.77        353,926 um2
#   placed total                           667,701 um2
#   core at 52%                          1,284,040 um2
#   height, 1,284,040 / 880.32             1,458.6 um, 386 rows of 3.78 um
#   core, 880.32 x 1,459.08              1,284,470 um2, 52.0%
#
# The die adds 0.96 um at the sides, so that no rail or SRAM strap touches
# the west or east edge and becomes a pin, and a row at the north and south
# edges for the pins.

set design           hist_part
set build_dir        [env_or BUILD_DIR build/hist_part]
set netlist          [env_or NETLIST $build_dir/synth/hist_part.v]
set sdc_file         [env_or SDC_FILE constraints/hist_part.sdc]

set core_width       880.32
set core_rows        386
set core_margin      {3.78 3.78 0.96 0.96}
set target_util      52

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------

# The four lanes hold 508 registers and about 41,000 um2 of cells after the
# scan swap. A channel of 120 um between the SRAM rows leaves 100 um of rows
# inside the halos. The placer keeps about 32,000 um2 of lane cells there
# (36% of the rows), which leaves room for hold buffers at the SRAM inputs
# and for the wiring of two facing pin rows.
set channel_height   120.0
set macro_halo       10.0
set mouth_depth      20.0

# SRAM slot of pixels 0 to 3
set pixel_slots      {lower_west lower_east upper_west upper_east}
set pixel_port       pix_valid

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layers       {Metal2 Metal4}
set pin_hor_layer    Metal3
set pin_spacing      0.96
set clock_pin        core_clk
set clock_pin_layer  Metal4

# A port that matches neither side stops the floorplan. Scan bits below
# core_chains go south, the ring chain's bit north.
set south_ports      {core_clk core_rst_n pix_* shot_strobe frame_strobe scan_en test_mode node_id*}
set north_ports      {ring_* rd_* bg_* fp_* cfg_apply}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width       0.44
set strap_width      3.20
set strap_pitch      72.96
set strap_offset     16.64
set sram_strap_width 1.60
set sram_strap_pitch 24.36

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set core_chains      8
set ring_chain       8
set core_clock       core_clk
set ring_clock       ring_clk

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set signal_layers    Metal2-Metal5
set top_signal_layer Metal5
set layer_adjust     0.3
set place_density    0.60
set timing_driven    1
