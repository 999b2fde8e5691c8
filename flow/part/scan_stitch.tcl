# ============================================================================
# scan_stitch.tcl: hist_part scan chains by location
# ============================================================================

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/part/settings.tcl

load_stage $build_dir/3_1_global.odb {slow fast} $sdc_file

# Eight core chains start and end in the lower gap and sweep the partition
# in strips from west to east. The ring chain starts and ends at the north
# edge, next to its ports.
set band [ord::microns_to_dbu [expr {4 * $row_height}]]
scan_stitch [list \
  [list $core_clock 0 $core_chains 1] \
  [list $ring_clock $ring_chain 1 0]] scan_in scan_out $band

# Supplies of the new lockup latches and ties
global_connect
report_floating_nets -verbose
save_stage $build_dir/3_2_scan_stitch 0
