source flow/common.tcl
load_stage $build_dir/4_1_cts.odb 1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
file mkdir $build_dir/reports

proc report_slack {label} {
  puts [format "%s: setup WNS %.3f ns, TNS %.2f ns, hold WNS %.3f ns" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# SRAM ANTENNA DIODES
# The SRAM LEF carries no antenna values, so check_antennas cannot see nets that
# cross its edge. Every SRAM input and every gate that an SRAM output drives gets
# a diode beside it, placed before global routing.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set inst [odb::dbInst_create $block $diode_master "sram_diode_$diodes"]
  incr diodes
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
foreach sram [macros] {
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} { add_diode $net $x $y }
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {$sink eq $iterm || ![$sink isInputSignal]} continue
        lassign [[$sink getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "SRAM antenna diodes: $diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# Metal2 and Metal3 are kept light, which shortens detailed routing.
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access

# The first route of a placement leaves gcells over the SRAMs and at the channel
# mouths with a track of overflow (118 on the changed RTL), mostly on long nets
# that repair_design then buffers, and the first route stops above 250.
# The incremental routes after the repairs leave more: 318 after repair_design on
# the changed RTL, and 333 after the last repair of run 12, 313 of them in gcells
# of zero capacity over the SRAMs. The reports had hidden them, since an incremental route writes none. The same routes went on to
# a detailed route that ended with no violation in 17 minutes (run 12), so up to
# 400 go on after a repair. The detours that the detailed router takes round them
# are an open item of the run records.
# The router keeps each route's overflow as markers in the database, and a route
# without any leaves the old markers in place, so the markers are removed before
# each route and counted after it.
proc clear_overflow {} {
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} { odb::dbMarkerCategory_destroy $markers }
}
proc check_overflow {label limit} {
  set overflow 0
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} { set overflow [$markers getMarkerCount] }
  puts "global route: $overflow gcells over capacity ($label)"
  if {$overflow > $limit} { error "$overflow gcells over capacity after global route, limit $limit" }
}
file delete $build_dir/reports/congestion.rpt
clear_overflow
global_route -allow_congestion -congestion_report_file $build_dir/reports/congestion.rpt -verbose
check_overflow "first route, listed in congestion.rpt" 250
estimate_parasitics -global_routing
report_slack "after global route"

# REPAIR ON GLOBAL ROUTE PARASITICS
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
clear_overflow
global_route -end_incremental -allow_congestion
check_overflow "after repair_design" 400
estimate_parasitics -global_routing
report_slack "after repair_design"

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
clear_overflow
global_route -end_incremental -allow_congestion
check_overflow "after timing repair" 400
estimate_parasitics -global_routing
report_slack "after timing repair"

# ANTENNAS
# Antennas are repaired after detailed routing only. Here, repair_antennas on one
# placement spent over 25 minutes rerouting the nets of its 51 new diodes in the
# global router's maze stage, where another placement took seconds.
check_antennas -report_file $build_dir/reports/grt_antennas.rpt

estimate_parasitics -global_routing
report_slack "global route stage"
report_design_area

write_db $build_dir/5_1_grt.odb
