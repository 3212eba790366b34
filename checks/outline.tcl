proc check_outline {} {
  global aspect aspect_tolerance utilization utilization_range
  foreach name {CHECK_ODB CHECK_SETTINGS} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "$name must name an existing file" }
  }
  source $::env(CHECK_SETTINGS)
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]

  # AREAS
  # Fill and decap cells are the kit's spacers and count as free area
  set core [$block getCoreArea]
  set width [expr {double([$core dx]) / $units}]
  set height [expr {double([$core dy]) / $units}]
  set core_area [expr {$width * $height}]
  set counts {cells 0 srams 0 fill 0}
  set areas {cells 0.0 srams 0.0 fill 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind srams
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
      set kind fill
    } else {
      set kind cells
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  if {[dict get $counts cells] == 0 || [dict get $counts srams] != 8} {
    error "[dict get $counts cells] cells and [dict get $counts srams] SRAMs in $::env(CHECK_ODB)"
  }
  set used [expr {([dict get $areas cells] + [dict get $areas srams]) / $core_area}]
  set ratio [expr {$width / $height}]

  puts [format "%-16s %10s %14s" kind instances area_um2]
  foreach kind {cells srams fill} {
    puts [format "%-16s %10d %14.0f" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }
  puts [format "%-16s %10s %14.0f" core "" $core_area]

  # LIMITS
  # The core was sized for the target on the synthesized netlist. Repair and the
  # clock trees add buffers, so the database is held to the accepted range.
  lassign $utilization_range low high
  set width_ratio [expr {1.0 / $aspect}]
  set ratio_low [expr {1.0 / ($aspect + $aspect_tolerance)}]
  set ratio_high [expr {1.0 / ($aspect - $aspect_tolerance)}]
  set failures {}
  if {$used < $low || $used > $high} {
    lappend failures [format "utilization %.1f%% outside %.0f to %.0f%%" [expr {100 * $used}] [expr {100 * $low}] [expr {100 * $high}]]
  }
  if {$ratio < $ratio_low || $ratio > $ratio_high} {
    lappend failures [format "aspect %.3f outside %.3f to %.3f" $ratio $ratio_low $ratio_high]
  }
  puts [format "\n%-16s %12s %12s %22s" item measured target accepted]
  puts [format "%-16s %11.1f%% %11.0f%% %10.0f%% to %5.0f%%" utilization [expr {100 * $used}] \
    [expr {100 * $utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  puts [format "%-16s %12.3f %12.3f %12.3f to %.3f" "width / height" $ratio $width_ratio $ratio_low $ratio_high]
  puts [format "core %.2f x %.2f um, settings %s" $width $height $::env(CHECK_SETTINGS)]
  return $failures
}

if {[catch {check_outline} failures]} {
  puts "CHECK outline FAIL: error: $failures"
  exit 1
}
if {[llength $failures]} {
  puts "CHECK outline FAIL: [join $failures {, }]"
  exit 1
}
puts "CHECK outline PASS"
