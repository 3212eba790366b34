# A repair round on a routed database, run twice: on 5_2_route.odb, writing
# 5_3_eco, and on 5_3_eco.odb, writing 5_4_eco. ECO_INPUT_DB and ECO_OUTPUT name
# the two, and ECO_PARASITICS holds the sign-off's extraction of the input.
source flow/common.tcl
set_thread_count $route_threads
set eco_input $::env(ECO_INPUT_DB)
set eco_output $::env(ECO_OUTPUT)
load_stage $build_dir/$eco_input 1
set block [ord::get_db_block]
file mkdir $build_dir/reports

proc report_slack {label} {
  puts [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Cell, place and signal nets of every instance, to find what the repair touched
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $cells
}

# ROUTED DATABASE, EXTRACTED
# The wires come from the sign-off's own extraction of this database, with maximum
# RC at the slow corner, minimum at the fast one and via resistance. Our nominal
# extraction had read paths at -0.04 ns that the sign-off then failed by 0.56 ns.
set parasitics $::env(ECO_PARASITICS)
foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  if {![file exists $parasitics/$name.spef]} { error "no sign-off parasitics for $name in $parasitics" }
  read_spef -corner $corner $parasitics/$name.spef
}
report_slack "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOCK FANOUT
# The tree builder can leave a gated branch's root driving all of its cluster
# buffers (32 on u_registers.held_clock), over Liberty's fanout limit of 8. Such
# loads are split by position into groups of 8, each behind a new tree buffer.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    lappend loads $iterm
  }
  return $loads
}
proc split_clock_net {net limit buffer} {
  set loads {}
  foreach iterm [clock_loads $net] {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  set groups [expr {([llength $loads] + $limit - 1) / $limit}]
  set columns [expr {int(ceil(sqrt($groups)))}]
  set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
  set count 0
  set sorted [lsort -integer -index 0 $loads]
  for {set start 0} {$start < [llength $sorted]} {incr start $per_column} {
    set column [lsort -integer -index 1 [lrange $sorted $start [expr {$start + $per_column - 1}]]]
    for {set first 0} {$first < [llength $column]} {incr first $limit} {
      set group [lrange $column $first [expr {$first + $limit - 1}]]
      set sum_x 0
      set sum_y 0
      set pins {}
      foreach load $group {
        lassign $load x y pin
        incr sum_x $x
        incr sum_y $y
        lappend pins [get_pins $pin]
      }
      set name "[$net getName]_split_[incr count]"
      insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name $name -net_name $name \
        -location [list [microns [expr {$sum_x / [llength $group]}]] [microns [expr {$sum_y / [llength $group]}]]]
    }
  }
  return $count
}

remove_fillers
set before [snapshot]
global_route -start_incremental
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [clock_loads $net]] <= $cts_cluster_size} continue
  set buffers [split_clock_net $net $cts_cluster_size $cts_root_buffer]
  puts "clock net [$net getName]: [llength [clock_loads $net]] loads now, $buffers buffers added"
}

# CLOCK PIN SLEW
# The tree builder can hang a register straight on a trunk net, and one such flop
# stood 520 um from its buf_16 across the SRAM cluster, with 283 ps of clock slew
# at the typical corner against 150 ps. Registers whose clock pin sees more than
# 0.15 ns at the slow corner get a buf_16 beside them.
set clock_slew_limit 0.15
set clock_pin_buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set slow_pins {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} continue
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] <= $clock_slew_limit} continue
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    lappend slow_pins $pin
  }
  if {![llength $slow_pins]} continue
  incr clock_pin_buffers
  set count [llength $slow_pins]
  insert_buffer -buffer_cell $cts_root_buffer -load_pins $slow_pins \
    -location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]] \
    -buffer_name clock_pin_buffer_$clock_pin_buffers -net_name clock_pin_net_$clock_pin_buffers
  [$block findNet [get_full_name [get_nets -of_objects [lindex $slow_pins 0]]]] setSigType CLOCK
}
puts "slow register clock pins buffered: $clock_pin_buffers buffers"

# PORT BUFFERS
# Every port that switches must meet a buffer. The scan outputs leave from their
# test_mode gates, and scan_clk reaches the test muxes, unless repair happened to
# buffer them.
proc is_buffer {inst} { return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] }
proc is_diode {inst} { return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}] }
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_buffer $inst] && ![is_diode $inst]} { set bare 1 }
  }
  if {!$bare} continue
  lassign [$bterm getFirstPinLocation] found x y
  set name "port_buffer_[$bterm getName]"
  regsub -all {[][]} $name _ name
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -buffer_name $name \
    -location [list [microns $x] [microns $y]]
  incr port_buffers
}
puts "port buffers added: $port_buffers"

# SLOW AND HEAVY NETS
# repair_design judges a net that it changes without wires (EST-0027), so it left
# a 440 um net at 3.6 ns of slew. Nets whose extracted wires give a load more than
# 1.5 ns of slew, or load their driver beyond 80% of its limit, get a strong buffer
# beside the driver here, which then drives the whole wire.
set slow_slew 1.5                ;# ns, against the 2.5 ns limit of the cells
set heavy_load 0.24e-12          ;# F, against the cells' 300 fF
set sram_heavy_load 0.05e-12     ;# F, against the SRAM outputs' 64 fF
set scene [sta::cmd_scene]
set slow_nets {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $slow_slew} continue
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set slow_nets [$net getName] $net }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $slow_nets [$net getName]]} continue
  set limit $heavy_load
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} { set limit $sram_heavy_load }
  }
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net ne "" && [$sta_net capacitance $scene max] > $limit} { dict set slow_nets [$net getName] $net }
}
set strong_buffer sg13g2_buf_8
set strong_buffers 0
dict for {name net} $slow_nets {
  set driver NULL
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found x y
  incr strong_buffers
  insert_buffer -buffer_cell $strong_buffer -net [get_nets $name] -location [list [microns $x] [microns $y]] \
    -buffer_name strong_buffer_$strong_buffers -net_name strong_net_$strong_buffers
}
puts "slow or heavy nets buffered at their driver: $strong_buffers"

# REPAIR
# Slew, load and setup are repaired on the extracted wires of the routed database,
# then the touched nets lose their wires and are routed again.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# SRAM INPUT SLEW
# The SRAM inputs allow 0.6 ns of slew at the slow corner, and extracted wires from
# distant drivers exceed it. Each such pin gets its own buffer beside it.
set sram_buffers 0
foreach sram [macros] {
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set pin [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if {$slew < $sram_slew_target} continue
    lassign [$iterm getAvgXY] found x y
    incr sram_buffers
    insert_buffer -buffer_cell $isolation_buffer -load_pins $pin -location [list [microns $x] [microns $y]] \
      -buffer_name sram_input_buffer_$sram_buffers -net_name sram_input_net_$sram_buffers
  }
}
puts "SRAM inputs buffered: $sram_buffers"

# FAR LOADS ON FAILING PATHS
# A gate on a failing path whose output also runs a long way to a load off the path
# (the Gray decoders beside the SRAM pin channels) gets a buffer for those loads.
proc isolate_far_loads {distance} {
  set block [ord::get_db_block]
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
    set on_path {}
    foreach point [get_property $path points] { dict set on_path [get_full_name [get_property $point pin]] 1 }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set iterm [$block findITerm [get_full_name $pin]]
      if {$iterm eq "NULL"} continue
      lassign [[$iterm getInst] getLocation] x y
      set far {}
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} continue
        set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
        if {[dict exists $on_path $name]} continue
        lassign [[$load getInst] getLocation] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > [dbu $distance]} { lappend far [get_pins $name] }
      }
      if {![llength $far]} continue
      incr count
      insert_buffer -buffer_cell $::isolation_buffer -load_pins $far -location [list [microns $x] [microns $y]] \
        -buffer_name far_load_buffer_$count -net_name far_load_net_$count
    }
  }
  return $count
}
puts "far loads isolated: [isolate_far_loads $far_load_distance] buffers"

# The rerouted nets come out a little longer than their estimates, so setup is
# repaired with a margin here.
set eco_setup_margin 0.1
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
# Rerouting moved one SRAM address path from +0.02 ns of hold to -0.003 ns at the fast
# corner, so hold is repaired here with a wider margin than in the earlier stages.
set eco_hold_margin 0.1
repair_timing -hold -hold_margin $eco_hold_margin

# FAR NEW DRIVERS OF SRAM INPUTS
# A net that this round gives a new or resized driver has no extracted wires, so
# the repairs above judge it without them (EST-0027). In the second round on the
# changed RTL, repair_design put an sg13g2_buf_1 336 um from an SRAM address pin
# on the far side of its macro, and the rerouted net reached the pin at 0.69 ns
# against 0.6. An SRAM input whose driver is new or resized, and farther than
# far_load_distance from it, gets its own buffer beside the pin.
set far_sram_buffers 0
foreach sram [macros] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver NULL
    foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set name [$driver_inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$driver_inst getMaster] getName]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$iterm getAvgXY] found x y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= [dbu $far_load_distance]} continue
    incr far_sram_buffers
    insert_buffer -buffer_cell $isolation_buffer -load_pins [get_pins "[$sram getName]/[[$iterm getMTerm] getName]"] \
      -location [list [microns $x] [microns $y]] \
      -buffer_name far_sram_buffer_$far_sram_buffers -net_name far_sram_net_$far_sram_buffers
  }
}
puts "SRAM inputs with a far new driver buffered: $far_sram_buffers"

# Only new and resized cells may move, so that no untouched net is routed again.
# A reroute in the crowded SRAM channel had tripled one wire's load.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set after [snapshot]

set touched {}
dict for {name state} $after {
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $state 0 2]} {
    foreach net [lindex $state 3] { dict set touched $net 1 }
    if {[dict exists $before $name]} { foreach net [lindex [dict get $before $name] 3] { dict set touched $net 1 } }
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} { foreach net [lindex $state 3] { dict set touched $net 1 } }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr destroyed }
}
puts "ECO: [expr {[dict size $after] - [dict size $before]}] instances added, [dict size $touched] nets touched, $destroyed wires removed"
# The rerouted nets can leave gcells over capacity over the SRAMs, as the first
# global route does. The global router keeps its congestion as markers in the
# database, and leaves the old ones in place when a route has none, so the old
# ones are removed first. Up to 50 go on to the detailed router, which routes
# round them, as in the first round on the changed RTL (35 such gcells).
set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} { odb::dbMarkerCategory_destroy $old_markers }
global_route -end_incremental -allow_congestion
set overflow 0
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { set overflow [$markers getMarkerCount] }
puts "ECO global route: $overflow gcells over capacity"
if {$overflow > 50} { error "$overflow gcells over capacity after the ECO's global route, limit 50" }

# In the session that built them, the detailed router refuses the guides of a
# global route with congestion (DRT-0352) even with -allow_congestion. The guides
# are written with the database, and flow/eco_route.tcl routes them in a session
# of its own.
write_db $build_dir/${eco_output}_grt.odb
