source flow/common.tcl
set_thread_count $route_threads
load_stage $build_dir/5_5_spares.odb 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set db [ord::get_db]

# MARKED INPUTS
# The stricter antenna reading (make antenna) marks these inputs of the routed
# layout, while check_antennas and the kit's deck pass them, because those count
# a driver that only a higher metal joins. Each gets a diode beside it. The names
# are those that this flow gives, so a listed pin that is missing stops the stage.
set marked_pins {
  hold16370/A
  hold16145/A
}

remove_fillers
global_route -start_incremental
set diode_master [$db findMaster $antenna_diode]
set diodes {}
foreach pin $marked_pins {
  lassign [split $pin /] inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no instance $inst_name" }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "no connected pin $pin" }
  set net [$iterm getNet]
  set diode [odb::dbInst_create $block $diode_master antenna_marked_[llength $diodes]]
  [$diode findITerm A] connect $net
  set box [$inst getBBox]
  $diode setLocation [$box xMax] [$box yMin]
  $diode setPlacementStatus PLACED
  lappend diodes $diode
  puts "diodes: [$diode getName] on [$net getName] beside $pin"
}

# LEGALIZATION
# Only the diodes move, into free sites beside their gates.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $diodes $inst] >= 0} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach diode $diodes {
  set box [$diode getBBox]
  puts [format "diodes: %s at %.2f %.2f um" [$diode getName] [microns [$box xMin]] [microns [$box yMin]]]
}
global_connect

# GLOBAL ROUTE
set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} { odb::dbMarkerCategory_destroy $old_markers }
global_route -end_incremental -allow_congestion
set overflow 0
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} { set overflow [$markers getMarkerCount] }
puts "diodes global route: $overflow gcells over capacity"
if {$overflow > 50} { error "$overflow gcells over capacity after the diodes' global route, limit 50" }

# flow/eco_route.tcl routes these guides in a session of its own (DRT-0352).
write_db $build_dir/5_6_diodes_grt.odb
