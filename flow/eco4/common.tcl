# ============================================================================
# common.tcl: ECO 4 settings over ECO 1's procs
# ============================================================================

source flow/eco1/common.tcl
source flow/eco4/settings.tcl
