# ============================================================================
# timing.tcl: hist_part final timing of one mode and corner
# ============================================================================

source flow/common/platform.tcl
source flow/part/settings.tcl

# One corner and one mode a session, as sign-off times them
set corner [env_or CORNER slow]
set mode   [env_or SIGNOFF_MODE func]
set ::SIGNOFF_MODE $mode

read_libraries [list $corner]
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_$corner.spef
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# Read again, since the timer keeps the wires it reduced before set_load
read_spef $build_dir/6_final_$corner.spef

set reports $build_dir/reports
file mkdir $reports
set stem $reports/6_final_${mode}_$corner

tee -quiet -file $stem.rpt report_design_area
tee -quiet -append -file $stem.rpt report_wns
tee -quiet -append -file $stem.rpt report_tns
tee -quiet -append -file $stem.rpt {report_worst_slack -min}
tee -quiet -append -file $stem.rpt {report_tns -min}
tee -quiet -append -file $stem.rpt {puts "\nsetup"}
tee -quiet -append -file $stem.rpt {report_check_types -max_delay}
tee -quiet -append -file $stem.rpt {puts "hold"}
tee -quiet -append -file $stem.rpt {report_check_types -min_delay}
tee -quiet -append -file $stem.rpt {puts "clock latency"}
tee -quiet -append -file $stem.rpt report_clock_latency
tee -quiet -append -file $stem.rpt {puts "clock skew"}
tee -quiet -append -file $stem.rpt report_clock_skew
tee -quiet -append -file $stem.rpt {puts "limits"}
tee -quiet -append -file $stem.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

tee -quiet -file ${stem}_setup.rpt \
  {report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout}}
tee -quiet -file ${stem}_hold.rpt \
  {report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout}}
