# ============================================================================
# settings.tcl: settings of ECO 1 on the routed top
# ============================================================================

source flow/top/settings.tcl

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The released routed top and the parasitics of its sign-off run
set start_db        [setting_from_env ECO_START    build/hist_top/6_final.odb]
set signoff_spefs   [setting_from_env ECO_SPEF_DIR build/signoff/hist_top/parasitics]
set spef_file(slow) $signoff_spefs/slow_1p08V_125C.spef
set spef_file(fast) $signoff_spefs/fast_1p32V_m40C.spef
set cone_file       $build_dir/cones.txt

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------

# Copied cells and their nets take this prefix
set eco_prefix      eco1_

# The new flag takes clock, reset and scan enable from a flag register of
# the same stage, and joins the ring clock's chain beside it
set new_register    {u_return.cut$_DFF_PN0_}
set new_output      u_return.cut
set sibling         {u_return.refused$_DFF_PN0_}
set eco_chain       $ring_chain

# Leaf buffers of the clock tree drive eight sinks at most
set leaf_fanout     8

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------

# New cells start at the middle of the cells they connect to, and the
# legalizer moves only them, at most this far
set eco_displacement 40

# Repair aims at the released figures of the sign-off
set eco_setup_margin 0.10
set eco_hold_margin  0.05
