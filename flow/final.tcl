source flow/common.tcl
load_stage $build_dir/5_6_diodes.odb 1
file mkdir $build_dir/reports

proc report_slack {label} {
  puts [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# DATABASE, DEF AND NETLIST
global_connect
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v -remove_cells $fill_cells

# CHECKS ON PLACEMENT
report_check_types -max_fanout -violators
report_design_area
