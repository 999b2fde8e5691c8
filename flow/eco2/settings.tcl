# ============================================================================
# settings.tcl: settings of ECO 2 on a routed top
# ============================================================================

source flow/eco1/settings.tcl

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# The gate and its output net take this prefix. ECO 2 adds no register.
set eco_prefix      eco2_
set new_register    ""
set gate_file       $build_dir/gate.txt

# Y = !A & B_N, so the term passes while commit_accepted is low
set gate_master     sg13g2_nor2b_1
set gate_term_pin   B_N
set gate_input_pin  A

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# The gate sits beside its loads in the top node, and the legalizer moves
# only it and any repair cells
set eco_displacement 20
