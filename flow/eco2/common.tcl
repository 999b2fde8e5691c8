# ============================================================================
# common.tcl: ECO 2 settings over ECO 1's procs
# ============================================================================

source flow/eco1/common.tcl
source flow/eco2/settings.tcl
