source flow/settings.tcl
set_thread_count $threads

# One corner a session, so that no delay of the other corner leaks into the view
set corner $::env(CORNER)
define_corners $corner
foreach lib $lib_files($corner) { read_liberty $lib }
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final_$corner.spef
puts [format "%s corner: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_clock_skew -setup
report_clock_skew -hold
report_check_types -max_slew -max_capacitance -violators
write_sdf -corner $corner -divider . $build_dir/6_final_$corner.sdf
