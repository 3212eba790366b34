# Metal-only change on a routed database with spare cells. ECO_CHANGE_INPUT names
# the database, ECO_PATCH the patch netlist and ECO_CHANGE_DIR the results folder.
#
# The patch netlist is one Verilog module of kit cells connected by name to the
# database's nets. A cell whose name is new takes the nearest free spare of its
# master. A cell whose name exists in the database, given with its own master,
# has the listed pins moved to the nets given. Spare inputs left out of the patch
# stay on the cluster's tie cell. No cell or fill is added, moved or removed.
source flow/common.tcl
set_thread_count $route_threads
load_stage $::env(ECO_CHANGE_INPUT) 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]
set output $::env(ECO_CHANGE_DIR)
file mkdir $output/reports

proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set before [snapshot]

# PATCH NETLIST
set handle [open $::env(ECO_PATCH)]
set text [read $handle]
close $handle
regsub -all {//[^\n]*} $text {} text
regsub -all {/\*.*?\*/} $text {} text
set text [string map {\n " " \t " "} $text]
if {![regexp {^\s*module\s+\w+\s*;(.*)endmodule\s*$} $text -> body]} { error "$::env(ECO_PATCH) is not one module without ports" }
# An escaped Verilog name keeps its brackets escaped in the database
proc database_name {name} {
  if {[string index $name 0] ne "\\"} { return $name }
  return [string map {\[ \\\[ \] \\\]} [string range $name 1 end]]
}
set name_pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*}
set patch_cells {}
foreach statement [split $body ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || [regexp {^wire\s} $statement]} continue
  if {![regexp "^($name_pattern)\\s+($name_pattern)\\s*\\((.*)\\)\$" $statement -> master name connections]} {
    error "patch netlist: cannot read '$statement'"
  }
  set pins {}
  foreach connection [split $connections ","] {
    if {![regexp "^\\s*\\.(\\w+)\\s*\\(\\s*($name_pattern)\\s*\\)\\s*\$" $connection -> pin net]} {
      error "patch netlist: cannot read the connection '$connection' of $name"
    }
    dict set pins $pin [database_name $net]
  }
  lappend patch_cells [list $master [database_name $name] $pins]
}
puts "metal change: [llength $patch_cells] cells in the patch netlist"

global_route -start_incremental
set touched {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}
proc patch_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

# Points of a net's pins that are placed and part of the design, for the binding
proc net_points {net} {
  set points {}
  if {$net eq "NULL"} { return $points }
  foreach iterm [$net getITerms] {
    if {[string match spare_*_tie_* [[$iterm getInst] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend points [list $x $y] }
  }
  return $points
}

proc free_spare {master} {
  global block
  set free {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set open 0 }
    }
    if {$open} { lappend free $inst }
  }
  return $free
}

# EXISTING CELLS
set moved_pins 0
foreach cell $patch_cells {
  lassign $cell master name pins
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {[[$inst getMaster] getName] ne $master} { error "patch netlist gives $name as $master, the database as [[$inst getMaster] getName]" }
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$name has no pin $pin" }
    touch [$iterm getNet]
    $iterm disconnect
    set net [patch_net $net_name]
    $iterm connect $net
    touch $net
    incr moved_pins
  }
}

# SPARES
# In the patch's order, each new cell binds to the free spare of its master that
# lies nearest to the mean of the pins already on its nets.
set bound {}
foreach cell $patch_cells {
  lassign $cell master name pins
  if {[$block findInst $name] ne "NULL"} continue
  set points {}
  dict for {pin net_name} $pins { lappend points {*}[net_points [$block findNet $net_name]] }
  if {![llength $points]} { error "$name connects to no placed pin, so no spare can be chosen for it" }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
  set best NULL
  set best_distance 1e18
  foreach spare [free_spare $master] {
    set box [$spare getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} { set best $spare; set best_distance $distance }
  }
  if {$best eq "NULL"} { error "no free spare $master for $name" }
  # dont_touch is lifted only while the spare is connected
  $best setDoNotTouch 0
  dict for {pin net_name} $pins {
    set iterm [$best findITerm $pin]
    if {$iterm eq "NULL"} { error "$master has no pin $pin (patch cell $name)" }
    touch [$iterm getNet]
    $iterm disconnect
    set net [patch_net $net_name]
    $iterm connect $net
    touch $net
  }
  $best setDoNotTouch 1
  dict set bound $name [$best getName]
  puts [format "metal change: %s (%s) bound to %s, %.1f um from its nets' pins" $name $master [$best getName] [microns $best_distance]]
}
puts "metal change: [dict size $bound] spares bound, $moved_pins pins of existing cells moved"

# ROUTING
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net; continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal change: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} { odb::dbMarkerCategory_destroy $old_markers }
global_route -end_incremental -allow_congestion
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL" && [$markers getMarkerCount] > 0} { error "[$markers getMarkerCount] gcells over capacity after the change's global route" }
detailed_route -output_drc $output/reports/route_drc.rpt -verbose 1
if {![design_is_routed]} { error "unrouted nets remain" }

# A diode would change the base layers, so an antenna violation stops the change
if {[check_antennas -report_file $output/reports/antennas.rpt]} { error "the change's routes break the antenna rule" }

# BASE LAYERS
set after [snapshot]
if {[dict size $after] != [dict size $before]} { error "the change added or removed cells" }
set changed 0
dict for {name state} $before {
  if {![dict exists $after $name] || [lrange [dict get $after $name] 0 2] ne [lrange $state 0 2]} {
    puts "metal change: $name changed from $state to [expr {[dict exists $after $name] ? [dict get $after $name] : {nothing}}]"
    incr changed
  }
}
if {$changed} { error "$changed cells changed master or place" }
puts "metal change: every one of [dict size $after] cells, fill included, has its master and place"

write_db $output/6_final.odb
write_def $output/6_final.def
write_verilog $output/6_final.v -remove_cells $fill_cells
