source flow/common.tcl
load_stage $build_dir/3_2_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

proc report_slack {label} {
  puts [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Latest rising arrival of a clock at a pin or port, at one corner, in ns
proc clock_arrival {name corner} {
  set pin [sta::get_port_pin_error pin [get_ports -quiet $name]]
  if {$pin eq "NULL" || $pin eq ""} { set pin [get_pins $name] }
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock" [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  if {$latest eq ""} { error "no clock reaches $name at the $corner corner" }
  return $latest
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [clock_arrival $pin $corner]}] }
  return [expr {$total / [llength $pins]}]
}

# CLOCK TREES
# The core tree is built below the core test mux and its clock gates, the line tree
# below the line test mux beside the references.
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -balance_levels -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_slack "after the tree"

# FORWARDED CLOCK
# line_clk_out leaves from the root of the line tree. A chain of buffers ahead of
# its port buffer delays it to the mean arrival at the line registers, so that the
# frame bus sees the forwarded clock inside the line tree's skew.
set line_sinks {}
foreach inst [tree_registers [lindex $scan_roots 1]] { lappend line_sinks "[$inst getName]/CLK" }
set port_buffer [get_pins u_line_clock_out.u_buf/A]
lassign [[$block findInst u_line_clock_out.u_buf] getLocation] buffer_x buffer_y
set target [mean_arrival $line_sinks slow]
set count 0
while {[clock_arrival line_clk_out slow] < $target - $forwarded_window} {
  if {[incr count] > 24} { error "line_clk_out stays early: [clock_arrival line_clk_out slow] ns against $target ns" }
  insert_buffer -buffer_cell $forwarded_buffer -load_pins $port_buffer \
    -location [list [microns $buffer_x] [microns $buffer_y]] \
    -buffer_name u_line_clock_out.u_delay_$count -net_name u_line_clock_out.delayed_$count
  estimate_parasitics -placement
}
puts [format "line_clk_out: %d buffers, %.3f ns against a line register mean of %.3f ns (slow)" \
  $count [clock_arrival line_clk_out slow] $target]
detailed_placement

# TIMING REPAIR
# The SDC is read again with the tree built, so port budgets count from the mean
# register arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack "SDC after the tree"
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
detailed_placement
estimate_parasitics -placement
report_slack "after setup repair"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
report_slack "after hold repair"
puts [format "line_clk_out after repair: %.3f ns against %.3f ns (slow)" \
  [clock_arrival line_clk_out slow] [mean_arrival $line_sinks slow]]

check_placement -verbose
global_connect
report_design_area

write_db $build_dir/4_1_cts.odb
