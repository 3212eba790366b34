# Functional ECO, repair round: timing repair of the changed logic on the routed
# ECO database ECO_REPAIR_INPUT, judged on the sign-off's extraction of that
# database, which ECO_PARASITICS holds. ECO_START_CELLS lists the start database's
# cells as the first session found them. Writes ECO_REPAIR_OUTPUT, globally routed.
#
# Why: the first session repairs on placement estimates. In run 26 they read the
# copied integrator add at +0.059 ns, and the sign-off's extraction of the routed
# result at -0.520 ns (the same database read both ways).
source flow/common.tcl
set_thread_count $route_threads
load_stage $build_dir/$::env(ECO_REPAIR_INPUT).odb 1
set block [ord::get_db_block]
file mkdir $build_dir/reports

proc report_slack {label} {
  puts [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set start_cells {}
set handle [open $::env(ECO_START_CELLS)]
foreach line [split [read $handle] \n] {
  if {[llength $line] == 2} { dict set start_cells {*}$line }
}
close $handle
if {[dict size $start_cells] < 10000} { error "only [dict size $start_cells] start cells in $::env(ECO_START_CELLS)" }

foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  set spef $::env(ECO_PARASITICS)/$name.spef
  if {![file exists $spef]} { error "no sign-off parasitics for $name in $::env(ECO_PARASITICS)" }
  read_spef -corner $corner $spef
}
report_slack "routed ECO, extracted"
report_checks -path_delay max -group_path_count 3 -format end

remove_fillers
global_route -start_incremental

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
set before [snapshot]

# WHAT MAY CHANGE
# The ECO's own cells (new, or start cells that the first session resized), the
# nets on their pins, and the start cells on those nets, which a held cell would
# stop repair_design from buffering in front of (RSZ-3006). Everything else is held.
set free_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [[$inst getMaster] getName]} continue
  if {[[$inst getMaster] getType] ne "CORE"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set free_nets [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $free_nets [$net getName]]} { set_dont_touch [get_nets [$net getName]] }
}
set held 0
foreach inst [$block getInsts] {
  set free 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $free_nets [$net getName]]} { set free 1 }
  }
  if {!$free} { set_dont_touch [get_cells [$inst getName]]; incr held }
}
puts "ECO repair: [dict size $free_nets] nets free, $held cells held"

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
# Setup by sizing alone. Buffering builds its trees from the global routes, which
# the rerouted nets lack: it failed on every net in run 27's first round (RSZ-0075)
# and stopped its second (RSZ-0074). Pin swaps and cloning disconnect pins of held
# nets (ODB-0372). Hold is left to the sign-off's reading: in run 27 the flow's
# constraints read -0.019 ns at frm_strobe, outside the change, and the sign-off
# +0.101 ns.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set repair_moves {-skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap}
repair_timing -setup -setup_margin 0.15 -repair_tns 100 {*}$repair_moves
puts "ECO repair: [restore_hold_buffers $start_cells] of release 1.0's hold buffers restored to their size"
report_slack "repaired on extracted wires"

# BUFFERS BEHIND WEAK DRIVERS
# Sizing cannot strengthen a gate that the library has in one size only, and the
# resizer's buffering needs global routes that the rerouted nets lack (above). The
# copied cones are spread between start cells up to 200 um apart, so some of their
# gates drive long nets. In run 31 the sg13g2_o21ai_1 eco1_780 drove 0.053 pF of a
# 202 um net at 0.82 ns of slew at the slow corner, and the path through it missed
# setup by 0.127 ns after two sizing rounds. Here every combinational cell of the
# ECO whose output is under the setup margin of this round and slower than 0.4 ns
# gets an sg13g2_buf_4 beside it that takes over all its loads. The next round
# reads the buffered nets on the sign-off's extraction and sizes them.
set weak_slew 0.4
set weak_margin 0.15
set weak_master [[ord::get_db] findMaster sg13g2_buf_4]
# Named after the round: eco1_repair_5_3_buffer_1 is the first of the round that writes 5_3_eco_grt
set round eco1_repair_[regsub {_eco_grt$} $::env(ECO_REPAIR_OUTPUT) {}]
set weak_drivers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq [[$inst getMaster] getName]} continue
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getBTerms]]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} { error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]" }
    set slack [get_property $pin slack_max]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slack] || ![string is double -strict $slew]} {
      error "no slack or slew on [$inst getName]: '$slack' '$slew'"
    }
    if {$slack < $weak_margin && $slew > $weak_slew} { lappend weak_drivers [list $iterm $slack $slew] }
  }
}
set weak 0
foreach entry $weak_drivers {
  lassign $entry iterm slack slew
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $weak_master ${round}_buffer_[incr weak]]
  set out [odb::dbNet_create $block ${round}_net_$weak]
  set loads {}
  foreach load [$net getITerms] { if {$load ne $iterm} { lappend loads $load } }
  foreach load $loads {
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "ECO repair: %s behind %s (%s), slack %.3f ns, slew %.3f ns, %d loads" [$buffer getName] \
    [$inst getName] [[$inst getMaster] getName] $slack $slew [llength $loads]]
}
puts "ECO repair: $weak buffers behind weak drivers"

# Only cells that this session added or resized may move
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
set resized {}
dict for {name state} $after {
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [lindex $state 0]} { lappend resized $name }
}
puts "ECO repair: [expr {[dict size $after] - [dict size $before]}] cells added, [llength $resized] resized, [dict size $touched] nets touched, $destroyed wires removed"

set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} { odb::dbMarkerCategory_destroy $old_markers }
global_route -end_incremental -allow_congestion
set overflow 0
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { set overflow [$markers getMarkerCount] }
puts "ECO repair global route: $overflow gcells over capacity"
if {$overflow > 50} { error "$overflow gcells over capacity after the repair's global route, limit 50" }

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
write_db $build_dir/$::env(ECO_REPAIR_OUTPUT).odb
