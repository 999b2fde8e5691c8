# ============================================================================
# activity_power.tcl: power of a level under the workload's activity
# ============================================================================

source flow/common/platform.tcl

set design     [env_or POWER_DESIGN ""]
set netlists   [env_or POWER_NETLISTS ""]
set spef       [env_or POWER_SPEF ""]
set block_spef [env_or POWER_BLOCK_SPEF ""]
set extra_libs [env_or POWER_LIBS ""]
set extra_lefs [env_or POWER_LEFS ""]
set sdc_file   [env_or POWER_SDC ""]
set saif       [env_or POWER_SAIF ""]
set scope      [env_or POWER_SCOPE ""]
set report     [env_or POWER_REPORT ""]

foreach {name value} [list POWER_DESIGN $design POWER_NETLISTS $netlists POWER_SPEF $spef \
    POWER_SDC $sdc_file POWER_SAIF $saif POWER_SCOPE $scope POWER_REPORT $report] {
  if {$value eq ""} {
    puts "activity_power: $name is not set"
    exit 2
  }
}

# Typical corner, functional mode, as the sign-off power check
read_physical $extra_lefs
read_libraries typ $extra_libs
foreach netlist $netlists {
  read_verilog $netlist
}
link_design -hier $design

# Instances of modules read from a netlist take the block's own parasitics
read_spef $spef
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical]} {
    if {$block_spef eq ""} {
      puts "activity_power: POWER_BLOCK_SPEF is not set for [get_full_name $instance]"
      exit 2
    }
    read_spef -path [get_full_name $instance] $block_spef
  }
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc_file
set_propagated_clock [all_clocks]

read_saif -scope $scope $saif
with_output_to_variable annotation {report_activity_annotation}
foreach line [split $annotation "\n"] {
  if {[string trim $line] ne ""} {
    puts "activity_power annotation $line"
  }
}

file mkdir [file dirname $report]
report_power -format json -digits 4 > $report
puts "activity_power done"
