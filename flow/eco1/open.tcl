# ============================================================================
# open.tcl: released routed top with its sign-off parasitics
# ============================================================================

source flow/eco1/common.tcl

read_libraries
need_file $start_db
read_db $start_db
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# ----------------------------------------------------------------------------
# Timing on the sign-off's parasitics
# ----------------------------------------------------------------------------

# The flow's timer on the sign-off's own parasitics, against the flow's
# extraction in the released final stage. The constraints take the port
# budgets from the mean clock arrival when they are read, so each mode is
# read again once the parasitics are in.
foreach mode {func shift flow} {
  use_mode $mode
  read_signoff_parasitics
  use_mode $mode
  report_timing_summary $build_dir/reports/open_slack.rpt $mode [expr {$mode eq "func" ? "w" : "a"}]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

remove_fillers
save_checkpoint eco_1_open
