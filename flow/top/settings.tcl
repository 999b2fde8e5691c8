# ============================================================================
# settings.tcl: settings of the top's layout stages
# ============================================================================

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set platform_dir   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef       $platform_dir/lef/sg13g2_tech.lef
set cell_lef       $platform_dir/lef/sg13g2_stdcell.lef
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

set build_dir      [setting_from_env TOP_BUILD   build/hist_top]
set part_views     [setting_from_env PART_VIEWS  build/hist_part/views]
set netlist        [setting_from_env TOP_NETLIST build/hist_top/synth/hist_top.v]
set sdc_file       [setting_from_env TOP_SDC     constraints/hist_top.sdc]

set part_lef       $part_views/hist_part.lef
set part_lib(slow) $part_views/hist_part_slow.lib
set part_lib(fast) $part_views/hist_part_fast.lib

set corners        {slow fast}
set dont_use       {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die follows from the partition's abstract (882.24 x 1,168.02 um, with
# VDD and VSS straps on TopMetal1 every 36.48 um) and is computed from it at
# the floorplan:
#
#   width  =        10.08  west margin, to the site grid
#          + 4 x   882.24  partitions
#          + 3 x    29.76  channels
#          +        10.08  east margin, to the site grid
#          =     3,638.40  um
#
#   height =        41.58  south strip, a margin row and 10 rows of 3.78 um
#          +     1,466.64  partition
#          +       128.52  top strip, 130 um in whole rows
#          =     1,636.74  um
#
# The channel is the widest up to 30 um on the 0.48 um site grid for which a
# partition and a channel (912.00 um) are a whole number of strap steps, so
# the straps of all four partitions lie on one grid (VDD and VSS swap from
# one partition to the next). The top strip holds the top's own cells, about
# 225,000 um2 after scan and repair, at half its 467,000 um2; the south strip
# and the channels take the rest. The outline is 2.22 wide by 1 tall.

set part_cell        hist_part
set part_count       4
set side_margin      10.0
set channel_max      30.0
set channel_min      12.0
set south_strip      40.0
set top_strip        130.0
set core_margin_x    2.40
set core_margin_y    3.78
set site_name        CoreSite
set site_width       0.48
set row_height       3.78

# Pins
set pin_layer_vertical   Metal2
set pin_layer_horizontal Metal3
set pin_size             {0.20 0.80}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Buses along the north edge, VDD outermost. Each VSS tap sits at the end
# of a stub through a gap in the VDD bus, east of its VDD tap, so that the
# chip's core ring reaches both rails' taps from the north edge.
set bus_width        20.0
set bus_gap          6.0
set bus_edge         2.0
set tap_count        5
set tap_size         20.0
set vss_tap_offset   44.0

# Strips and channels: rails, Metal5 stripes and TopMetal1 straps
set rail_width       0.44
set m5_width         2.0
set m5_rows          3
set channel_strap    4.0
set strap_gap        5.0

# Via arrays: cut, pitch and enclosures below and above
set tv1_cut             0.42
set tv1_pitch           0.84
set tv1_enclosure_below 0.10
set tv1_enclosure_above 0.61
set tv2_cut             0.90
set tv2_pitch           1.96
set tv2_enclosure       0.55
set tv2_segment         100.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.60
# The flow times the slow corner with nominal extraction and no derate,
# which sign-off's maximum RC and 5% derates read up to 0.5 ns worse on a
# weak gate driving a long wire, so repair keeps that much in hand.
set setup_margin     0.5
set min_layer        Metal2
set max_layer        TopMetal1

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

array set scan_flop {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set tie_cells        {sg13g2_tiehi sg13g2_tielo}
set sync_first_stage {*.stage1* */stage1*}
set core_chains      8
set ring_chain       8
