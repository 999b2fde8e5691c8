# ============================================================================
# settings.tcl: settings of ECO 4 on release 1.4's routed tops
# ============================================================================

source flow/eco1/settings.tcl

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# The new gate and its output net take this prefix. ECO 4 adds no register.
set eco_prefix      eco4_
set new_register    ""
set plan_file       $build_dir/plan.txt

# Registers whose next state or clock the change reaches
set changed_registers {u_return.commit_request* u_return.in_flight* u_node.u_holding_gate.u_cell}
