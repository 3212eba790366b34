# Functional ECO on release 1.0's routed database, first session: the changed logic
# and the repairs of the stricter antenna reading go in, are placed in free sites beside the logic
# they join and repaired, and their nets are routed globally. ECO_START names the
# routed database, ECO_CHANGES the commands that eco/compare_netlists.py wrote.
source flow/common.tcl
set_thread_count $route_threads
load_stage $::env(ECO_START) 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
file mkdir $build_dir/reports

proc report_slack {label} {
  puts [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Fill is placed again at the end, so it does not count among the start cells
remove_fillers
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] [[$inst getMaster] getName] }
# The repair session on the routed ECO tells the ECO's cells from the start's by this list
set handle [open $build_dir/start_cells.txt w]
dict for {name master} $start_cells { puts $handle [list $name $master] }
close $handle
global_route -start_incremental

# NETLIST EDITS
set new_insts {}
set touched {}
set tie_count 0

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc signal_net {reference} {
  global block tie_count
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "no start cell $name" }
      return [[$inst findITerm $pin] getNet]
    }
    state {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "no state element $name in the start database" }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} { error "$name/$pin drives no net" }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} { error "no port $name" }
      set net [$bterm getNet]
      # The port's own buffer drives the logic behind it. Where the flow put fanout
      # buffers on the port instead (rst_n), the first of them by name serves.
      set buffers {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set rank [expr {[string match port_buffer_* [$inst getName]] ? 0 : 1}]
        lappend buffers [list $rank [$inst getName] $inst]
      }
      foreach entry [lsort -integer -index 0 [lsort -index 1 $buffers]] {
        foreach out [[lindex $entry 2] getITerms] {
          if {[$out isOutputSignal]} { return [$out getNet] }
        }
      }
      error "port $name drives no buffer, and new logic must not load it directly"
      return $net
    }
    const {
      set master [expr {$name eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {$name eq "1" ? "L_HI" : "L_LO"}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco1_tie_[incr tie_count]]
      set net [odb::dbNet_create $block eco1_tie_net_$tie_count]
      [$inst findITerm $pin] connect $net
      lappend ::new_insts $inst
      return $net
    }
  }
  error "unknown reference $reference"
}

proc eco_gate {name master pins} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "cannot create $name of $master" }
  dict for {pin reference} $pins {
    set net [signal_net $reference]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend ::new_insts $inst
}

# New registers take the scan twin of their master, the clock net of the start
# register named in the change list, and the place after it in its scan chain.
# Their outputs are connected at once, their inputs once every new cell exists.
set new_flops {}
set flop_siblings {}
proc eco_flop {name master sibling_name pins} {
  global block scan_masters new_flops
  set scan_master [dict get $scan_masters $master]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $scan_master] $name]
  if {$inst eq "NULL"} { error "cannot create $name of $scan_master" }
  set sibling [$block findInst $sibling_name]
  if {$sibling eq "NULL"} { error "no start register $sibling_name" }
  [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  lappend ::flop_siblings [list $inst $sibling]
  dict for {pin reference} $pins {
    if {[[$inst findITerm $pin] isOutputSignal]} {
      set net [signal_net $reference]
      [$inst findITerm $pin] connect $net
      touch $net
    }
  }
  set successor NULL
  set sibling_q [[$sibling findITerm Q] getNet]
  foreach iterm [$sibling_q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set successor $iterm }
  }
  if {$successor eq "NULL"} { error "$sibling_name ends a scan chain piece, so $name has no place after it" }
  $successor disconnect
  $successor connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $sibling_q
  [$inst findITerm SCE] connect [[$sibling findITerm SCE] getNet]
  touch $sibling_q
  lappend new_flops [list $inst $pins]
  lappend ::new_insts $inst
}

proc eco_sink {name pin reference} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no state element $name in the start database" }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [signal_net $reference]
  $iterm connect $net
  touch $net
}

proc eco_port {name reference} {
  error "the patched netlist changes the output port $name, which this ECO does not do"
}

# A removed gate of the frozen netlist may be absent here, since the flow drops
# synthesis buffers at the floorplan.
set removed 0
proc eco_remove {name} {
  global block removed
  set inst [$block findInst $name]
  if {$inst eq "NULL"} return
  # A removed register leaves its scan chain joined round it
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL"} {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] ne "SCD"} continue
      $iterm disconnect
      $iterm connect [$scan_in getNet]
      touch [$scan_in getNet]
    }
  }
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  odb::dbInst_destroy $inst
  incr removed
}

source $::env(ECO_CHANGES)
foreach flop $new_flops {
  lassign $flop inst pins
  dict for {pin reference} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} continue
    set net [signal_net $reference]
    $iterm connect $net
    touch $net
  }
}
puts "ECO netlist: [llength $new_flops] registers added and stitched into scan chains"
puts "ECO netlist: [llength $new_insts] cells added, $removed cells removed"

# DEAD REPAIR CELLS
# Buffers that the flow put behind a removed gate now drive nothing. They go too,
# and so does whatever only they loaded.
proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^sg13g2_(s?df|dl|s?lgcp|fill|decap)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} { return 0 }
    foreach load [$net getITerms] { if {$load ne $iterm && [$load isInputSignal]} { return 0 } }
  }
  return 1
}
set swept 0
set changed 1
while {$changed} {
  set changed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [dict exists $::start_cells [$inst getName]] == 0} continue
      if {![is_dead $inst]} continue
      foreach other [$inst getITerms] { touch [$other getNet] }
      odb::dbInst_destroy $inst
      incr swept
      set changed 1
      break
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "ECO netlist: $swept cells swept that drove nothing"

# REPAIRS OF THE STRICTER ANTENNA READING
# The kit's deck made stricter, in which a diode excuses only the net that it sits
# on, marks gates of three nets of release 1.0 over the ratio of 200 (design review
# R5.7). eco/antenna_markers.py writes a marked gate of a standard cell as a box,
# and traces a marked gate inside an SRAM through the macro's layout to the pin that
# it hangs on.
# - Logic nets: the input pin of each cell nearest to a marked box gets a diode on
#   its net, beside the pin.
# - SRAM pins: the flow's diode on the SRAM pin's net joins it only through Metal3,
#   while the route reaches the pin along the halo in Metal2 (A_ADDR[1] of SRAM 0:
#   97 um). A buffer beside the pin, just outside the halo, now drives the pin alone,
#   so that the pin's Metal1 and Metal2 join the buffer's output diffusion over a
#   short hop, and the long route ends at the buffer's input, whose gate is 3.6
#   times the SRAM pin's (0.7254 against 0.20085 um2 in the LEF views).
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
set antenna_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
proc box_distance {box rect} {
  lassign $box x0 y0 x1 y1
  set dx [expr {max(0, max($x0 - [microns [$rect xMax]], [microns [$rect xMin]] - $x1))}]
  set dy [expr {max(0, max($y0 - [microns [$rect yMax]], [microns [$rect yMin]] - $y1))}]
  return [expr {$dx + $dy}]
}
set antenna_nets {}
proc eco_antenna_box {x0 y0 x1 y1} {
  global block antenna_nets
  set box [list $x0 $y0 $x1 $y1]
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[box_distance $box [$inst getBBox]] > 0} continue
    set best {}
    set best_distance 1e9
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set distance [box_distance $box [$iterm getBBox]]
      if {$distance < $best_distance} { set best $iterm; set best_distance $distance }
    }
    if {$best eq ""} continue
    dict set antenna_nets [[$best getNet] getName] $best
    set found 1
  }
  if {!$found} { error "no gate of a standard cell under the antenna marker at $box" }
}
set antenna_pins {}
proc eco_antenna_pin {pin x y} {
  global block antenna_pins
  set point [list $x $y $x $y]
  foreach sram [macros] {
    if {[box_distance $point [$sram getBBox]] > 0} continue
    set iterm [$sram findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      error "[$sram getName] has no connected input pin $pin for the antenna marker at $x $y"
    }
    dict set antenna_pins "[$sram getName]/$pin" $iterm
    return
  }
  error "no SRAM under the antenna marker at $x $y"
}
source $::env(ECO_ANTENNA)
dict for {name iterm} $antenna_nets {
  set inst [odb::dbInst_create $block $diode_master eco1_antenna_diode_[incr diodes]]
  lassign [$iterm getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  touch [$iterm getNet]
  puts "antenna diode on $name at [$inst getName], for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
puts "diodes on marked logic nets: [dict size $antenna_nets]"
set buffers 0
dict for {name iterm} $antenna_pins {
  set sram [$iterm getInst]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block $antenna_buffer_master eco1_antenna_buffer_[incr buffers]]
  set out [odb::dbNet_create $block eco1_antenna_net_$buffers]
  $iterm disconnect
  $iterm connect $out
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  touch $net
  touch $out
  # Beside the pin, outside the halo on the side of the macro nearest to the pin
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "no place for the pin $name" }
  set bbox [$sram getBBox]
  set halo [expr {round(($sram_halo + 1.0) * [$block getDbUnitsPerMicron])}]
  set sides [list [list [expr {$x - [$bbox xMin]}] [expr {[$bbox xMin] - $halo - [[$inst getMaster] getWidth]}] $y] \
                  [list [expr {[$bbox xMax] - $x}] [expr {[$bbox xMax] + $halo}] $y] \
                  [list [expr {$y - [$bbox yMin]}] $x [expr {[$bbox yMin] - $halo - [[$inst getMaster] getHeight]}]] \
                  [list [expr {[$bbox yMax] - $y}] $x [expr {[$bbox yMax] + $halo}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] distance bx by
  $inst setLocation $bx $by
  $inst setPlacementStatus PLACED
  puts "antenna buffer [$inst getName] on $name ([$net getName]), placed at [format "%.1f %.1f" [microns $bx] [microns $by]] um"
}
puts "buffers on marked SRAM pins: $buffers"

# PLACEMENT
# Each new cell starts at the mean of the placed cells that share its nets, then
# legalization moves only the new cells into free sites.
proc neighbour_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$other getAvgXY] found x y
      if {!$found} { lassign [$neighbour getLocation] x y }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {!$count} { return {} }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set unplaced $new_insts
for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set centre [neighbour_centre $inst]
    if {![llength $centre]} { lappend waiting $inst; continue }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced]} { error "[llength $unplaced] new cells have no placed neighbour" }

# A start cell that the repair resized may move too, since it can overlap its neighbours
# CLOCKS OF NEW REGISTERS
# Once placed, a new register moves to the nearest leaf of its sibling's tree that
# still has room under the fanout limit, and its old leaf loses it.
proc clock_root {name} { return [regsub {^clknet_leaf_[0-9]+_} $name {}] }
proc clock_loads {net} {
  set count 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
  return $count
}
proc move_clocks {} {
  global block cts_cluster_size
  foreach pair $::flop_siblings {
    lassign $pair inst sibling
    set clock [$inst findITerm CLK]
    set root [clock_root [[$clock getNet] getName]]
    lassign [$inst getLocation] x y
    set best NULL
    set best_distance 1e12
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [clock_root [$net getName]] ne $root} continue
      if {[$net getName] eq $root} continue
      set loads [clock_loads $net]
      if {$net eq [$clock getNet]} { incr loads -1 }
      if {$loads >= $cts_cluster_size} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $best_distance} { set best $net; set best_distance $distance }
      }
    }
    if {$best eq "NULL"} { error "no leaf of [$sibling getName]'s tree has room for [$inst getName]" }
    touch [$clock getNet]
    $clock disconnect
    $clock connect $best
    touch $best
    puts "clock of [$inst getName]: [$best getName], [format %.1f [microns $best_distance]] um from its driver"
  }
}

proc place_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict get $::start_cells $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
place_new_cells
set moved 0
foreach inst $new_insts {
  set centre [neighbour_centre $inst]
  lassign [$inst getLocation] x y
  set moved [expr {max($moved, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
}
puts [format "ECO placement: largest distance of a new cell from its neighbours' centre %.1f um" [microns $moved]]
move_clocks

# EXTRACTED WIRES
# The unchanged wires keep the sign-off's extraction of the start database. It is
# read only now, after the edits, so that the timing graph is built from the edited
# netlist. Built before them, it left the repair below with stale loads, and a
# fanout buffer took a load of another net.
foreach corner {slow fast} {
  set spef $::env(ECO_START_SPEF)_$corner.spef
  if {![file exists $spef]} { error "no sign-off parasitics $spef" }
  read_spef -corner $corner $spef
}
report_slack "ECO cells placed, extracted wires of the start"

# Release 1.0's hold buffers keep their size. With setup repaired at a wide margin,
# the resizer upsized some of them on paths that release 1.0 met, and the routed ECO
# then missed hold at frm_start by 0.20 ns in the flow's constraints.
proc restore_hold_buffers {start_cells} {
  set restored 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name] || ![dict exists $start_cells $name]} continue
    set master [dict get $start_cells $name]
    if {[[$inst getMaster] getName] eq $master} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
  return $restored
}

# REPAIR
# Only the new cells, the cells on nets that the ECO touched, and those nets may
# change. Every other start cell and net is held, so that the logic outside the
# change keeps its sizes and wires. A held cell on a touched net would stop the
# repair from buffering in front of it (RSZ-3006).
estimate_parasitics -placement
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} continue
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $touched [$net getName]]} { set free 1 }
  }
  if {!$free} { set_dont_touch [get_cells [$inst getName]] }
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Pin swaps, clones and buffer removal are left out: they disconnect pins of held
# nets, which stops the repair (ODB-0372) instead of skipping the move.
set repair_moves {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap}
# Placement estimates read the copied cones far better than the sign-off's
# extraction of their routed wires: run 26's database read the integrator add at
# +0.059 ns on estimates and -0.520 ns on its extraction. Setup is repaired here
# with that much margin, and the repair rounds on the routed ECO take the rest.
set eco_setup_margin 0.6
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$repair_moves
puts "ECO repair: [restore_hold_buffers $start_cells] of release 1.0's hold buffers restored to their size"
set eco_hold_margin 0.1
repair_timing -hold -hold_margin $eco_hold_margin {*}$repair_moves
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [[$inst getMaster] getName]} { lappend resized $name }
}
puts "ECO repair: [llength $resized] start cells resized: [lrange $resized 0 19]"
place_new_cells
report_slack "ECO cells placed, new wires estimated"

# NETS TO ROUTE AGAIN
set added_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} continue
  incr added_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { touch $net }
  }
}
# repair_design has already taken the wires off the touched nets that it may change
set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr unrouted
}
set routed 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr routed } }
set start_count [dict size $start_cells]
set kept 0
foreach inst [$block getInsts] { if {[dict exists $start_cells [$inst getName]]} { incr kept } }
puts "ECO: $added_cells cells added, [expr {$start_count - $kept}] start cells removed, $unrouted nets to route again, $routed nets keep their wires"

set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} { odb::dbMarkerCategory_destroy $old_markers }
global_route -end_incremental -allow_congestion
set overflow 0
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { set overflow [$markers getMarkerCount] }
puts "ECO global route: $overflow gcells over capacity"
if {$overflow > 50} { error "$overflow gcells over capacity after the ECO's global route, limit 50" }

# The holds are kept in the database, and the antenna repair of the next session
# must be free to put a diode on any net (ODB-0373)
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
write_db $build_dir/5_1_eco_grt.odb
