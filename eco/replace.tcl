# Release 1.2, first session: the functional ECO's own cells are placed again on
# release 1.1's routed database, with every cell of release 1.0 held where it is.
# ECO_START names release 1.1's database, ECO_START_SPEF its sign-off extraction,
# ECO_FIRST_CELLS release 1.0's cells as the functional ECO listed them.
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

foreach corner {slow fast} {
  set spef $::env(ECO_START_SPEF)_$corner.spef
  if {![file exists $spef]} { error "no sign-off parasitics $spef" }
  read_spef -corner $corner $spef
}
report_slack "release 1.1, extracted"

# START CELLS
# Release 1.1's cells without fill, for the repair rounds and the frozen table
remove_fillers
set handle [open $build_dir/start_cells.txt w]
foreach inst [$block getInsts] { puts $handle [list [$inst getName] [[$inst getMaster] getName]] }
close $handle

set first_cells {}
set handle [open $::env(ECO_FIRST_CELLS)]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} { dict set first_cells {*}$line }
}
close $handle
if {[dict size $first_cells] < 10000} { error "only [dict size $first_cells] cells in $::env(ECO_FIRST_CELLS)" }

# CELLS TO PLACE AGAIN
# Every cell that the functional ECO added, except its antenna repairs, which
# stand beside the pins that they serve.
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $first_cells $name]} continue
  if {[[$inst getMaster] getType] ne "CORE" || [string match eco1_antenna_* $name]} continue
  dict set movable $name [llength [dict keys $movable]]
}
set count [dict size $movable]
puts "ECO placement: $count cells of the functional ECO to place again"
if {$count < 1000} { error "only $count cells of the functional ECO found" }

# NET MODEL
# Each net is a clique of weight 1 / (pins - 1), raised up to fivefold by the
# slack of its driver at the slow corner, so that the paths short of margin pull
# hardest. A register's clock net counts only its leaf driver, which keeps it
# beside the leaf buffer that it hangs on. Nets of more than 30 pins (resets,
# scan enables) are left out, since they would pull every cell to their centre.
set critical_slack 0.5
set largest_net 30
set cells [dict keys $movable]
set fixed_x [lrepeat $count 0.0]
set fixed_y [lrepeat $count 0.0]
set fixed_weight [lrepeat $count 0.0]
set links [lrepeat $count {}]
set wire_before 0.0
set nets_seen {}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x)}] [expr {double($y)}]]
}

proc net_hpwl {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} { return 0.0 }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

foreach name $cells {
  set inst [$block findInst $name]
  set index [dict get $movable $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pins [$net getITerms]
    if {[$net getSigType] eq "CLOCK"} {
      set pins [lmap other $pins { expr {[$other isOutputSignal] ? $other : [continue]} }]
      lappend pins $iterm
    }
    set size [llength $pins]
    if {$size < 2 || $size > $largest_net} continue
    if {![dict exists $nets_seen [$net getName]]} {
      dict set nets_seen [$net getName] 1
      set wire_before [expr {$wire_before + [net_hpwl $net]}]
    }
    set weight [expr {1.0 / ($size - 1)}]
    foreach other $pins {
      if {[$other isOutputSignal] && [$net getSigType] eq "SIGNAL"} {
        set pin [get_pins -quiet "[[$other getInst] getName]/[[$other getMTerm] getName]"]
        if {[llength $pin] == 1} {
          set slack [get_property $pin slack_max]
          if {[string is double -strict $slack]} {
            set weight [expr {$weight * (1.0 + 4.0 * min(1.0, max(0.0, ($critical_slack - $slack) / $critical_slack)))}]
          }
        }
      }
    }
    foreach other $pins {
      if {$other eq $iterm} continue
      set neighbour [[$other getInst] getName]
      if {[dict exists $movable $neighbour]} {
        set link [lindex $links $index]
        lappend link [dict get $movable $neighbour] $weight
        lset links $index $link
      } else {
        lassign [pin_point $other] x y
        lset fixed_x $index [expr {[lindex $fixed_x $index] + $weight * $x}]
        lset fixed_y $index [expr {[lindex $fixed_y $index] + $weight * $y}]
        lset fixed_weight $index [expr {[lindex $fixed_weight $index] + $weight}]
      }
    }
  }
}
puts [format "ECO placement: %d nets of the ECO's cells, %.0f um of half-perimeter wire before" [dict size $nets_seen] [microns $wire_before]]

estimate_parasitics -placement
report_slack "release 1.1, placement estimates"

# MEAN PLACEMENT
# Gauss-Seidel steps on the quadratic wire model, from the present places, until
# no cell moves by more than 0.1 um. The start cells are the anchors.
set xs {}
set ys {}
foreach name $cells {
  set box [[$block findInst $name] getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set tolerance [dbu 0.1]
for {set step 1} {$step <= 2000} {incr step} {
  set largest 0.0
  for {set index 0} {$index < $count} {incr index} {
    set sum_x [lindex $fixed_x $index]
    set sum_y [lindex $fixed_y $index]
    set total [lindex $fixed_weight $index]
    foreach {other weight} [lindex $links $index] {
      set sum_x [expr {$sum_x + $weight * [lindex $xs $other]}]
      set sum_y [expr {$sum_y + $weight * [lindex $ys $other]}]
      set total [expr {$total + $weight}]
    }
    if {$total == 0} continue
    set x [expr {$sum_x / $total}]
    set y [expr {$sum_y / $total}]
    set largest [expr {max($largest, abs($x - [lindex $xs $index]) + abs($y - [lindex $ys $index]))}]
    lset xs $index $x
    lset ys $index $y
  }
  if {$largest < $tolerance} break
}
puts [format "ECO placement: mean placement converged in %d steps, last step %.3f um" $step [microns $largest]]
if {$largest >= $tolerance} { error "the mean placement did not converge" }

# LEGALIZATION
# Only the ECO's cells move. Release 1.0's cells and the antenna repairs are
# locked, so they keep their places exactly.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $movable [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set before {}
foreach name $cells {
  set inst [$block findInst $name]
  set index [dict get $movable $name]
  dict set before $name [$inst getLocation]
  set master [$inst getMaster]
  $inst setLocation [expr {round([lindex $xs $index] - [$master getWidth] / 2.0)}] \
    [expr {round([lindex $ys $index] - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set displacement 0.0
set largest_displacement 0.0
set moved 0
foreach name $cells {
  set inst [$block findInst $name]
  set index [dict get $movable $name]
  set box [$inst getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - [lindex $xs $index]) + abs(([$box yMin] + [$box yMax]) / 2.0 - [lindex $ys $index])}]
  set displacement [expr {$displacement + $distance}]
  set largest_displacement [expr {max($largest_displacement, $distance)}]
  if {[$inst getLocation] ne [dict get $before $name]} { incr moved }
}
puts [format "ECO placement: %d of %d cells moved, legalization %.1f um from the mean places on average, %.1f um at most" \
  $moved $count [microns [expr {$displacement / $count}]] [microns $largest_displacement]]

set wire_after 0.0
foreach name [dict keys $nets_seen] { set wire_after [expr {$wire_after + [net_hpwl [$block findNet $name]]}] }
puts [format "ECO placement: %.0f um of half-perimeter wire after, against %.0f um before" [microns $wire_after] [microns $wire_before]]

# The moved registers keep their leaves. A leaf's wire to a register that moved
# is routed again like every other net of the moved cells.
global_route -start_incremental
set touched {}
foreach name $cells {
  set inst [$block findInst $name]
  if {[$inst getLocation] eq [dict get $before $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] 1 }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO placement: [dict size $touched] nets to route again"

estimate_parasitics -placement
report_slack "ECO cells placed again, new wires estimated"

set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} { odb::dbMarkerCategory_destroy $old_markers }
global_route -end_incremental -allow_congestion
set overflow 0
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { set overflow [$markers getMarkerCount] }
puts "ECO global route: $overflow gcells over capacity"
if {$overflow > 50} { error "$overflow gcells over capacity after the global route, limit 50" }
estimate_parasitics -global_routing
report_slack "ECO cells placed again, global routes"
report_checks -path_delay max -group_path_count 5 -format end
write_db $build_dir/7_1_place_grt.odb
