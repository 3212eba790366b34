source flow/common.tcl
load_stage $build_dir/3_2_place.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

proc report_slack {label} {
  puts [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Latest rising arrival of line_clock at a pin or port, at one corner, in ns
proc clock_arrival {name corner} {
  set port [get_ports -quiet $name]
  if {[llength $port]} { set pin [sta::get_port_pin $port] } else { set pin [get_pins $name] }
  set vertex [lindex [$pin vertices] 0]
  # The path iterator reads arrivals as they stand, so timing is brought up to date first
  sta::worst_slack_cmd max
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ $corner \\S+ line_clock \\^ \\(clock prop" [$path tag]]} continue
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

# LINE TEST MUX
# Global placement pulls the line test mux to the middle of its 900 sinks, and the
# merge gate then drives a millimetre of bare wire to it. The mux is moved beside
# the merge gate, so that the line tree starts at the references.
set merge [$block findInst u_line_clock_mux.u_or]
set line_mux [$block findInst u_line_clock_mux.u_test_mux]
lassign [$merge getLocation] merge_x merge_y
$line_mux setLocation $merge_x [expr {$merge_y + [dbu $row_height]}]
detailed_placement
$line_mux setPlacementStatus FIRM
puts "line test mux moved to [microns $merge_x] [microns [expr {$merge_y + [dbu $row_height]}]] um"

# CLOCK GATES
# A gate drives the root of its own tree from where global placement left it, and
# the slowest gated branch sets the latency that every other branch is padded to.
# Each gate is moved to the middle of the registers that it clocks.
proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  lassign [centroid $sinks] x y
  $inst setLocation $x $y
  puts [format "%s moved to (%.1f, %.1f) um, %d sinks" [$inst getName] [microns $x] [microns $y] [llength $sinks]]
}

# REGION TAPS
# The SRAM columns block Metal1 to Metal4, and the tree builder moves a buffer that
# lands on one to the column's edge. A tree net could then join sinks on both sides
# of a column, and the router took such nets round the cluster (2.8 mm for 0.8 mm
# estimated). Each root's loads are therefore split by region before the tree is
# built: west of the cluster, the band south of it, and each pin channel, so that
# every tree stays inside its region.
#
# The tree builder skips a net that carries a buffer inserted for timing (CTS-0105).
# The region taps are marked as netlist cells, so that a tree is built below each.
# The tap that joins the band and the channels keeps its timing mark, so that the
# root net and its own net stay as drawn here, unbuffered and clear of the columns.
proc tap_loads {name iterms x y source} {
  global cts_root_buffer
  set pins {}
  foreach iterm $iterms {
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} { error "no single pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    lappend pins $pin
  }
  insert_buffer -buffer_cell $cts_root_buffer -load_pins $pins -location [list [microns $x] [microns $y]] \
    -buffer_name $name -net_name ${name}_net
  foreach iterm [[[lindex $iterms 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set tap [$iterm getInst] }
  }
  $tap setSourceType $source
  puts [format "%s: %d loads at (%.1f, %.1f) um" [$tap getName] [llength $pins] [microns $x] [microns $y]]
  return $tap
}

proc insert_region_taps {root_name keep} {
  global sram_halo
  set block [ord::get_db_block]
  set columns {}
  foreach inst [macros] {
    set box [$inst getBBox]
    dict set columns [$box xMin] [$box xMax]
  }
  set columns [lmap x0 [lsort -integer [dict keys $columns]] { list $x0 [dict get $columns $x0] }]
  set cluster_x0 [lindex $columns 0 0]
  set cluster_y0 [tcl::mathfunc::min {*}[lmap inst [macros] { [$inst getBBox] yMin }]]
  set halo [dbu $sram_halo]

  # Channels are the gaps between columns that are wide enough for cells
  set channels {}
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    if {[lindex $right 0] - [lindex $left 1] > 2 * $halo + [dbu 10]} {
      lappend channels [list [lindex $left 1] [lindex $right 0]]
    }
  }

  set root [$block findInst $root_name]
  set loads [dict create]
  foreach iterm [[[$root findITerm X] getNet] getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $keep} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set region ""
    if {$x < $cluster_x0} {
      set region west
    } elseif {$y < $cluster_y0} {
      set region band
    } else {
      set index 0
      foreach channel $channels {
        if {$x >= [lindex $channel 0] - $halo && $x <= [lindex $channel 1] + $halo} { set region channel$index }
        incr index
      }
    }
    if {$region eq ""} { error "load [[$iterm getInst] getName] of $root_name at ([microns $x], [microns $y]) um lies in no region" }
    dict lappend loads $region $iterm
  }

  # A channel's tap stands at its mouth, the band's at the middle of its loads
  set prefix [string map {. _} $root_name]_tap
  set mouth_y [expr {$cluster_y0 - $halo - [dbu 12]}]
  set east {}
  dict for {region iterms} $loads {
    if {$region eq "west"} continue
    if {$region eq "band"} {
      lassign [centroid $iterms] x y
    } else {
      set channel [lindex $channels [string range $region 7 end]]
      set x [expr {([lindex $channel 0] + [lindex $channel 1]) / 2}]
      set y $mouth_y
    }
    lappend east [tap_loads ${prefix}_$region $iterms $x $y NETLIST]
  }
  if {[llength $east]} {
    set iterms [lmap inst $east { $inst findITerm A }]
    lassign [centroid $iterms] x y
    tap_loads ${prefix}_east $iterms $x $y TIMING
  }
  if {[dict exists $loads west]} {
    set iterms [dict get $loads west]
    lassign [centroid $iterms] x y
    tap_loads ${prefix}_west $iterms $x $y NETLIST
  }
}

insert_region_taps u_core_clock_mux.u_mux {}
insert_region_taps u_line_clock_mux.u_test_mux {u_line_clock_out.u_buf}
detailed_placement

# CLOCK TREES
# The core tree is built below the core test mux and its clock gates, the line tree
# below the line test mux. scan_clk is taken out while the trees are built, since
# it reaches both trees through the test muxes and the builder would then balance
# the two with about 150 delay buffers. Lockup latches carry the chains between
# the trees, and the SDC read after the tree brings scan_clk back for repair.
delete_clock [get_clocks scan_clk]
repair_clock_inverters
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_clock_skew -setup
report_slack "after the tree"
write_db $build_dir/4_0_tree.odb

# ROOT DRIVERS
# The core clock port and the two test muxes drove the roots' long wires
# themselves: a port buffer_4 into 150 fF and each mux2_2 into 110 to 170 fF, up
# to 0.59 ns a stage at the slow corner with maximum RC, which put the core tree
# 0.21 ns over its insertion limit. Each gets an sg13g2_buf_16 beside it once the
# trees stand, since the tree builder skips a net that already has a buffer.
set core_clock_net [[$block findBTerm core_clk] getNet]
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$core_clock_net getName]] \
  -location [list [microns $pin_x] [microns $pin_y]] -buffer_name port_buffer_core_clk -net_name core_clk_buffered
foreach mux_name $scan_roots {
  set mux [$block findInst $mux_name]
  set output [[$mux findITerm X] getNet]
  lassign [$mux getLocation] mux_x mux_y
  set name [string map {. _} $mux_name]_root
  insert_buffer -buffer_cell $cts_root_buffer -net [get_nets [$output getName]] \
    -location [list [microns $mux_x] [microns $mux_y]] -buffer_name $name -net_name ${name}_net
}
detailed_placement
estimate_parasitics -placement
report_slack "with root drivers"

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
while {[clock_arrival u_line_clock_out.u_buf/X slow] < $target - $forwarded_window} {
  if {[incr count] > 24} { error "line_clk_out stays early: [clock_arrival u_line_clock_out.u_buf/X slow] ns against $target ns" }
  insert_buffer -buffer_cell $forwarded_buffer -load_pins $port_buffer \
    -location [list [microns $buffer_x] [microns $buffer_y]] \
    -buffer_name u_line_clock_out.u_delay_$count -net_name u_line_clock_out.delayed_$count
  estimate_parasitics -placement
}
puts [format "line_clk_out: %d buffers, %.3f ns against a line register mean of %.3f ns (slow)" \
  $count [clock_arrival u_line_clock_out.u_buf/X slow] $target]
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
  [clock_arrival u_line_clock_out.u_buf/X slow] [mean_arrival $line_sinks slow]]

check_placement -verbose
global_connect
report_design_area

write_db $build_dir/4_1_cts.odb
