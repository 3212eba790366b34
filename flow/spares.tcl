source flow/common.tcl
set_thread_count $route_threads
load_stage $build_dir/5_4_eco.odb 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build_dir/reports

remove_fillers
global_route -start_incremental

# CLUSTER CONTENTS
set cluster_cells {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  inv sg13g2_inv_1
  inv sg13g2_inv_1
  xor2 sg13g2_xor2_1
  mux2 sg13g2_mux2_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  buf sg13g2_buf_4
  flop sg13g2_sdfrbpq_1
}
set tie_master sg13g2_tielo

# STAGGERED GRID
# Every other row is shifted by half a pitch. With rows at most 150 um and points
# at most 180 um apart, a cell is about 100 um from the nearest point, with a fifth
# fewer points than a square grid of the same reach. Points in an SRAM or its halo
# are dropped, and cells still beyond the reach get a cluster of their own.
set row_limit 150.0
set column_limit 180.0
set reach 103.0
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set columns [expr {int(ceil([microns [$core dx]] / $column_limit))}]
set rows [expr {int(ceil([microns [$core dy]] / $row_limit))}]
set pitch_x [expr {[microns [$core dx]] / $columns}]
set pitch_y [expr {[microns [$core dy]] / $rows}]
puts [format "spares: staggered grid of %d columns at %.1f um and %d rows at %.1f um" $columns $pitch_x $rows $pitch_y]

set keepouts {}
foreach sram [macros] {
  set box [$sram getBBox]
  lappend keepouts [list [expr {[microns [$box xMin]] - $sram_halo}] [expr {[microns [$box yMin]] - $sram_halo}] \
    [expr {[microns [$box xMax]] + $sram_halo}] [expr {[microns [$box yMax]] + $sram_halo}]]
}
proc in_keepout {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_fill* [$master getName]]} continue
  set box [$inst getBBox]
  lappend logic [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set clusters {}
for {set row 0} {$row < $rows} {incr row} {
  set shift [expr {$row % 2 ? 0.0 : 0.5}]
  for {set column 0} {$column < $columns + ($row % 2)} {incr column} {
    set x [expr {min($core_x + [microns [$core dx]], $core_x + ($column + $shift) * $pitch_x)}]
    set y [expr {$core_y + ($row + 0.5) * $pitch_y}]
    if {[in_keepout $x $y]} continue
    lappend clusters [list [format c%02dr%02d $column $row] $x $y]
  }
}
set grid_clusters [llength $clusters]

# CLUSTERS BEYOND THE GRID
proc coverage {} {
  set worst {}
  set worst_distance 0.0
  set sum 0.0
  foreach point $::logic {
    lassign $point x y
    set nearest 1e9
    foreach cluster $::clusters {
      lassign $cluster name cx cy
      set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
    }
    set sum [expr {$sum + $nearest}]
    if {$nearest > $worst_distance} { set worst $point; set worst_distance $nearest }
  }
  return [list $worst $worst_distance [expr {$sum / [llength $::logic]}]]
}
proc cluster_name {x y} {
  set column [expr {int(($x - $::core_x) / $::pitch_x)}]
  set row [expr {int(($y - $::core_y) / $::pitch_y)}]
  set name [format c%02dr%02d $column $row]
  set suffix 0
  while {[lsearch -index 0 $::clusters $name] >= 0} {
    set name [format c%02dr%02d%s $column $row [string index abcdefgh $suffix]]
    incr suffix
  }
  return $name
}
while 1 {
  lassign [coverage] worst worst_distance mean_distance
  if {$worst_distance <= $reach} break
  lassign $worst x y
  set name [cluster_name $x $y]
  lappend clusters [list $name $x $y]
  puts [format "spares: cluster %s added at %.1f %.1f um, for a cell %.1f um from the grid" $name $x $y $worst_distance]
}
puts [format "spares: %d clusters, %d of the grid and %d added; every cell within %.1f um of a cluster, %.1f um on average" \
  [llength $clusters] $grid_clusters [expr {[llength $clusters] - $grid_clusters}] $worst_distance $mean_distance]

# FILTER CLUSTER
# It stands at the centre of the timing loop filter's registers, found by the
# filter's instance name alone, so that a change inside the filter does not move
# or break it.
set filter_registers {u_timing.u_filter.*}
set filter_cells {
  nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1
  nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1 nor2 sg13g2_nor2_1
  inv sg13g2_inv_1 inv sg13g2_inv_1
}
set sum_x 0.0
set sum_y 0.0
set anchors 0
foreach inst [$block getInsts] {
  if {![string match $filter_registers [$inst getName]] || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  incr anchors
}
if {!$anchors} { error "no register matches $filter_registers for the filter cluster" }
set contents {}
foreach cluster $clusters { dict set contents [lindex $cluster 0] $cluster_cells }
lappend clusters [list filter [expr {$sum_x / $anchors}] [expr {$sum_y / $anchors}]]
dict set contents filter $filter_cells
puts [format "spares: cluster filter at %.1f %.1f um, the centre of %d registers of the timing loop filter" \
  [expr {$sum_x / $anchors}] [expr {$sum_y / $anchors}] $anchors]

# INSERTION AND LEGALIZATION
# Each cluster starts at its point, and legalization moves only the new spares
# into free sites, with every other cell locked.
proc insert_cluster {name x y cells} {
  global block db tie_master spares
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] spare_${name}_tie_1]
  set tie_net [odb::dbNet_create $block spare_${name}_tie_net]
  [$tie findITerm L_LO] connect $tie_net
  set members [list $tie]
  set numbers {}
  foreach {type master_name} $cells {
    dict incr numbers $type
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create $block $master spare_${name}_${type}_[dict get $numbers $type]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    lappend members $inst
  }
  foreach inst $members {
    set master [$inst getMaster]
    $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] [dbu [expr {$y - [microns [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
    lappend spares [list $name $inst $x $y]
  }
  return $members
}

proc legalize {new} {
  set moving {}
  foreach inst $new { dict set moving [$inst getName] 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moving [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

set spares {}
set new {}
foreach cluster $clusters {
  lassign $cluster name x y
  lappend new {*}[insert_cluster $name $x $y [dict get $contents $name]]
}
legalize $new

# CLUSTERS BEYOND THE PLACED CENTRES
# The spare check measures from the centre of each cluster as placed. A flip-flop
# that finds no free site near its point pulls that centre away, as in the SRAM
# channels, where one landed 342 um from its point. A logic cell beyond the
# reach of every placed centre gets a cluster of its own, the furthest first.
set placed_reach 105.0
proc placed_centres {} {
  set points {}
  foreach entry $::spares {
    lassign $entry name inst
    set box [$inst getBBox]
    dict lappend points $name [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set centres {}
  dict for {name members} $points {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $members {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    lappend centres [list $name [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  return $centres
}
set placed_added 0
while 1 {
  set saved $clusters
  set clusters [placed_centres]
  lassign [coverage] worst worst_distance
  set clusters $saved
  if {$worst_distance <= $placed_reach} break
  if {[incr placed_added] > 20} { error "over 20 clusters added for the placed centres, the last for a cell $worst_distance um away" }
  lassign $worst x y
  set name [cluster_name $x $y]
  lappend clusters [list $name $x $y]
  dict set contents $name $cluster_cells
  legalize [insert_cluster $name $x $y $cluster_cells]
  puts [format "spares: cluster %s added at %.1f %.1f um, for a cell %.1f um from the placed clusters" \
    $name $x $y $worst_distance]
}
puts [format "spares: %d clusters in all; every cell within %.1f um of a placed cluster's centre" \
  [llength $clusters] $worst_distance]

# The supplies are connected before dont_touch is set, because global_connect
# skips dont_touch cells.
global_connect

# DONT_TOUCH AND THE LIST
set area 0.0
set largest 0.0
set counts {}
set handle [open $build_dir/spares.txt w]
foreach entry $spares {
  lassign $entry name inst x y
  $inst setDoNotTouch 1
  set master [$inst getMaster]
  set box [$inst getBBox]
  set cx [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set cy [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set distance [expr {hypot($cx - $x, $cy - $y)}]
  if {$distance > $largest} { set largest $distance; set furthest [$inst getName] }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict incr counts [$master getName]
  puts $handle [format "%s %s %s %.2f %.2f" $name [$inst getName] [$master getName] $cx $cy]
}
close $handle
dict for {master count} $counts { puts "spares: $count $master" }
puts [format "spares: %d cells, %.0f um2, %d logic cells before them, each spare within %.1f um of its cluster's point (%s)" \
  [llength $spares] $area [llength $logic] $largest $furthest]

# TIE NETS, GLOBAL ROUTE
# Old congestion markers stay in the database after a clean route, so they are
# cleared before the count.
set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} { odb::dbMarkerCategory_destroy $old_markers }
global_route -end_incremental -allow_congestion
set overflow 0
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { set overflow [$markers getMarkerCount] }
puts "spares global route: $overflow gcells over capacity"
if {$overflow > 50} { error "$overflow gcells over capacity after the spares' global route, limit 50" }

# flow/eco_route.tcl routes these guides in a session of its own (DRT-0352).
write_db $build_dir/5_5_spares_grt.odb
