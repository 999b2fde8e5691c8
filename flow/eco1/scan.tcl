# ============================================================================
# scan.tcl: stitch the new flag into the ring clock's chain
# ============================================================================

source flow/eco1/common.tcl

load_checkpoint eco_2_cones
set block [ord::get_db_block]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Place in the chain
# ----------------------------------------------------------------------------

# The flag follows its sibling in the chain: the scan input that the
# sibling's output reaches, through any delay cells, now takes the flag's
# output, and the flag takes what that input had.
set new_inst     [inst_named $new_register]
set sibling_inst [inst_named $sibling]

proc scan_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$name eq "SCD"} {
      lappend found $iterm
    } elseif {$depth < 4 && [$iterm isInputSignal] && [regexp {_(buf|dlygate\w*)_\d+$} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set successors [scan_loads [[$sibling_inst findITerm Q] getNet] 0]
if {[llength $successors] != 1} {
  error "the sibling's output reaches [llength $successors] scan inputs, not one"
}
set successor [lindex $successors 0]
set chain_net [$successor getNet]
set flag_net  [[$new_inst findITerm Q] getNet]

[$new_inst findITerm SCD] connect $chain_net
attach $successor $flag_net
puts "eco: chain $eco_chain now runs [$sibling_inst getName], [$new_inst getName], [[$successor getInst] getName]"

write_touched scan [list $chain_net $flag_net]

global_route -end_incremental
save_checkpoint eco_3_scan
