# ============================================================================
# mode_sdc.tcl: constraints of one mode, resolved for hand-off
# ============================================================================

source flow/common/platform.tcl

set database   [env_or MODE_DB ""]
set sdc_file   [env_or MODE_SDC ""]
set spef       [env_or MODE_SPEF ""]
set extra_libs [env_or MODE_LIBS ""]
set mode       [env_or MODE func]
set out        [env_or MODE_OUT ""]

foreach {name value} [list MODE_DB $database MODE_SDC $sdc_file MODE_SPEF $spef MODE_OUT $out] {
  if {$value eq ""} {
    puts "mode_sdc: $name is not set"
    exit 2
  }
}

# The port budgets count from the register whose clock arrival lies nearest
# the mean at both corners, so both are loaded with their parasitics. The
# word CORNER in MODE_SPEF and MODE_LIBS stands for each corner's name.
read_libraries {slow fast} $extra_libs
read_db $database
foreach corner {slow fast} {
  read_spef -corner $corner [string map [list CORNER $corner] $spef]
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $sdc_file
set_propagated_clock [all_clocks]

file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 4 $out.partial

# The driving cells are written with the slow library's name, which a
# session at another corner does not hold. Without it the timer takes the
# cell from the corner's own library, as the source constraints do.
set in [open $out.partial r]
set text [read $in]
close $in
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $out w]
puts -nonewline $channel $text
close $channel
file delete $out.partial
