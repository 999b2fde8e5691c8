# ============================================================================
# readback_sdc.tcl: slack under a mode's constraints, source or resolved
# ============================================================================

source flow/common/platform.tcl

set database   [env_or SDC_DB ""]
set spef       [env_or SDC_SPEF ""]
set extra_libs [env_or SDC_LIBS ""]
set sdc_file   [env_or SDC_FILE ""]
set mode       [env_or SDC_MODE ""]

foreach {name value} [list SDC_DB $database SDC_SPEF $spef SDC_FILE $sdc_file] {
  if {$value eq ""} {
    puts "readback_sdc: $name is not set"
    exit 2
  }
}

read_libraries {slow fast} $extra_libs
read_db $database
foreach corner {slow fast} {
  read_spef -corner $corner [string map [list CORNER $corner] $spef]
}

# With SDC_MODE the project's constraints are read in that mode, as sign-off
# reads them. Without it the file is a resolved one and is read as it is.
if {$mode ne ""} {
  set ::clock_tree_built 1
  set ::SIGNOFF_MODE $mode
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc_file
}

# The worst slack through each port shows a port budget that differs
foreach port [get_ports *] {
  puts "readback_sdc port [get_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
puts [format "readback_sdc setup %.4f %.4f hold %.4f %.4f clocks %s" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast] \
  [join [lsort [lmap clock [all_clocks] {format %s:%.4f [get_name $clock] [get_property $clock period]}]] ,]]
