# ============================================================================
# pdn.tcl: hist_part power grid and early abstract
# ============================================================================

source flow/common/platform.tcl
source flow/part/settings.tcl

load_stage $build_dir/2_2_scan_swap.odb {slow fast} $sdc_file

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Metal1 rails join the TopMetal1 straps directly. The straps run to both
# die edges and are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe  -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAMs block Metal1 to Metal4 and bring VDD!, VDDARRAY! and VSS! up as
# vertical Metal4 stripes, which the core grid never reaches. Horizontal
# Metal5 straps cross every stripe and rise to the TopMetal1 straps. Every
# VDD strap lands on the eight full-height VDD! stripes in the SRAM's middle,
# so none hangs where the outer VDD! stripes stop short.
#
# Metal5 is the only signal layer over an SRAM. A 1.6 um strap with its
# spacing closes 5 or 6 tracks of 0.42 um, so pairs every 24.36 um (58
# tracks) leave about 80% of the Metal5 tracks over each SRAM to the router.
#
# At the virus power an SRAM draws about 5.4 mW (two thirds of 130 mW
# over 16 SRAMs), 4.5 mA at 1.2 V, over 9 VDD straps. A strap carries 0.5 mA
# (0.31 mA/um against 2 mA/um allowed) and drops about 0.05 mV between
# TopMetal1 straps 73 um apart. The logic, about 10 mW, drops under 0.01 mV
# along its Metal1 rails. Both lie far inside the partition's 7.2 mV (0.6%
# of 1.2 V). A check with the SRAMs at 5.4 mW, the logic at an activity of
# 0.2 (40 mW in all) and sources at the default bump pitch of 140 um read
# 1.7 mV (0.14%) on VDD and 3.0 mV (0.25%) on VSS, worst in the sequencer.
define_pdn_grid -name sram -macro -cells $sram_cell -grid_over_boundary \
  -voltage_domains CORE
add_pdn_stripe  -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------

save_stage $build_dir/2_floorplan

# Early abstract for floorplanning the top, kept apart from the final one
file mkdir $build_dir/views
write_abstract_lef -bloat_occupied_layers $build_dir/views/${design}_floorplan.lef
