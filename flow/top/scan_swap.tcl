# ============================================================================
# scan_swap.tcl: replace the top's flip-flops by scan flip-flops
# ============================================================================

source flow/top/common.tcl

load_checkpoint 2_2_pdn

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "the scan_en port drives nothing"
}

# Until the chains are stitched, each scan input takes the flop's own output,
# so that no input floats.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![info exists scan_flop($old_master)]} {
    continue
  }
  set name   [$inst getName]
  set master [$db findMaster $scan_flop($old_master)]
  set nets   {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  if {![dict exists $nets Q]} {
    dict set nets Q [odb::dbNet_create $block ${name}_q]
  }
  set q_net [dict get $nets Q]

  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_en
  [$scan findITerm SCD] connect $q_net
  odb::dbInst_destroy $inst
  incr swapped
}

set report [open $build_dir/reports/scan_swap.rpt w]
puts $report "flip-flops swapped for scan flip-flops: $swapped"
close $report

save_checkpoint 2_floorplan def
