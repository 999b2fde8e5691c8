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
# extraction in the released final stage
use_mode func
read_signoff_parasitics
report_timing_summary $build_dir/reports/open_slack.rpt func
use_mode shift
read_signoff_parasitics
report_timing_summary $build_dir/reports/open_slack.rpt shift a
use_mode func
read_signoff_parasitics
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock \
  > $build_dir/reports/open_hold_fast.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

remove_fillers
save_checkpoint 1_open
