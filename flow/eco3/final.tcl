# ============================================================================
# final.tcl: ECO 3's database, netlist and spare report from the spliced DEF
# ============================================================================
#
# The database is read from the DEF that carries the change's wiring, since
# the layout tool crashes on a scratch session that starts from a database.
# dont_touch goes back on every spare gate, tie cell and spare net that the
# round left, and the spare report lists the groups and cells as taken or
# left.
#
# Environment: ECO_LEFS, ECO_DEF, ECO_ROUND (the round's edit report),
# ECO_SPARE_PREFIX, ECO_OUT (stem of the .odb, .v and spare report).

foreach name {ECO_LEFS ECO_DEF ECO_ROUND ECO_SPARE_PREFIX ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "final.tcl: $name is not set"
  }
}
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block  [ord::get_db_block]
set prefix $::env(ECO_SPARE_PREFIX)

# Gates taken, from the round's report
set taken {}
set in [open $::env(ECO_ROUND)]
foreach line [split [read $in] \n] {
  if {[regexp {^spare taken: (\S+)} $line -> name]} {
    lappend taken $name
  }
}
close $in
if {[llength $taken] == 0} {
  error "final.tcl: the round's report names no spare taken"
}

set report [open $::env(ECO_OUT)_spares.txt w]
puts $report "# Spare cells after ECO 3, written by flow/eco3/final.tcl from $::env(ECO_DEF)"
puts $report [format "# %-26s %-18s %11s %11s %s" instance cell "x um" "y um" state]
set groups [dict create]
set left_cells 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set name [$inst getName]
  if {[string first $prefix $name] != 0} continue
  set master [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  if {$name in $taken} {
    set state taken
  } else {
    set state left
    incr left_cells
    # Flip-flops stay free, as release 2.0 left them, for the tree builder
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  regexp "^(${prefix}\\d+)_" $name -> group
  dict lappend groups $group $state
  puts $report [format "  %-26s %-18s %11.2f %11.2f %s" $name $master [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $state]
}
set nets_kept 0
foreach net [$block getNets] {
  if {[string first $prefix [$net getName]] == 0} {
    $net setDoNotTouch 1
    incr nets_kept
  }
}
puts $report "# groups: [dict size $groups], cells taken: [llength $taken] ([join $taken {, }]), cells left: $left_cells"
foreach group [lsort -dictionary [dict keys $groups]] {
  set states [dict get $groups $group]
  set used [llength [lsearch -all $states taken]]
  if {$used > 0} {
    puts $report "# group $group: $used taken, [expr {[llength $states] - $used}] left"
  }
}
puts $report "# dont_touch set on every spare cell left but the flip-flops, and on $nets_kept spare nets"
close $report

write_db $::env(ECO_OUT).odb
write_verilog $::env(ECO_OUT).v
