# ============================================================================
# def_netlist.tcl: the netlist of a routed DEF, as a reader of the DEF sees it
# ============================================================================
#
# OpenROAD reads the cells' and blocks' LEFs (NETLIST_LEFS) and the DEF
# (NETLIST_DEF), and writes its connectivity as Verilog (NETLIST_OUT). Where
# the layout tool's own netlist renames a net, this one keeps the DEF's
# names, so that a net which carries a port's name shows up as the port.

foreach name {NETLIST_LEFS NETLIST_DEF NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    error "def_netlist.tcl: $name is not set"
  }
}
foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
