source flow/settings.tcl
set_thread_count $threads
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The failing case disturbs the database first
if {[info exists ::env(CHECK_EDIT)]} { source $::env(CHECK_EDIT) }

# PLAN
set reach $::env(CHECK_REACH)
set grid_plan {sg13g2_tielo 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_inv_1 2 sg13g2_xor2_1 1 sg13g2_mux2_1 1
  sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1}
set filter_plan {sg13g2_tielo 1 sg13g2_nand2_1 6 sg13g2_nor2_1 4 sg13g2_inv_1 2}
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}
proc microns {dbu} { return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# CLUSTERS
set clusters {}
set logic {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^spare_([^_]+)_} $name -> cluster]} {
    dict lappend clusters $cluster $inst
    continue
  }
  if {[[$inst getMaster] getType] ne "CORE" || [string match sg13g2_fill* $master]} continue
  set box [$inst getBBox]
  lappend logic [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
if {![dict size $clusters]} { fail "no spare cells in $::env(CHECK_ODB)" }

set centres {}
set spares 0
if {![dict exists $clusters filter]} { fail "no spare cluster at the timing loop filter" }
dict for {cluster members} $clusters {
  set plan [expr {$cluster eq "filter" ? $filter_plan : $grid_plan}]
  set counts {}
  set tie_net NULL
  foreach inst $members {
    dict incr counts [[$inst getMaster] getName]
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} { set tie_net [[$inst findITerm L_LO] getNet] }
  }
  foreach {master count} $plan {
    set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$found != $count} { fail "cluster $cluster holds $found $master, the plan $count" }
  }
  dict for {master count} $counts {
    if {![dict exists $plan $master]} { fail "cluster $cluster holds $count $master, which the plan does not" }
  }
  if {$tie_net eq "NULL"} { fail "cluster $cluster has no connected tie cell"; continue }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set name [$inst getName]
    incr spares
    if {![$inst isDoNotTouch]} { fail "$name is not dont_touch" }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    if {[[$inst getMaster] getName] eq "sg13g2_tielo"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {
        fail "$name/[[$iterm getMTerm] getName] is not on its cluster's tie net"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        fail "$name/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
      }
    }
  }
  foreach iterm [$tie_net getITerms] {
    if {![string match spare_${cluster}_* [[$iterm getInst] getName]]} {
      fail "the tie net of cluster $cluster reaches [[$iterm getInst] getName]"
    }
  }
  lappend centres [list $cluster [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

# REACH
set worst 0.0
set beyond 0
foreach point $logic {
  lassign $point x y
  set nearest 1e9
  foreach centre $centres {
    lassign $centre cluster cx cy
    set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $reach} { incr beyond }
}
if {$beyond} { fail "$beyond logic cells are further than $reach um from every cluster, the furthest [format %.1f $worst] um" }

# POWER
# Tied inputs do not switch, so the spares draw leakage only
read_sdc $::env(CHECK_SDC)
set power [sta::design_power [sta::cmd_scene]]
set spare_leakage 0.0
foreach cell [get_cells spare_*] {
  set spare_leakage [expr {$spare_leakage + [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]}]
}
set total [lindex $power 3]
set leakage [lindex $power 2]
puts [format "spares power: %.3f uW of leakage, %.1f%% of the design's %.3f uW of leakage, at the typical corner" \
  [expr {$spare_leakage * 1e6}] [expr {100.0 * $spare_leakage / $leakage}] [expr {$leakage * 1e6}]]

if {$failures} {
  puts "CHECK spares FAIL: $failures failures"
  exit 1
}
puts [format "CHECK spares PASS: %d clusters, %d cells, every logic cell within %.1f um of a cluster (limit %.0f)" \
  [dict size $clusters] $spares $worst $reach]
