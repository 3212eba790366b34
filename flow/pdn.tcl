source flow/common.tcl
load_stage $build_dir/2_2_scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LATTICE
# Every TopMetal1 strap stands on one lattice: centre lines 7.56 um apart from
# 13.6 um past the core's west edge, VSS on even and VDD on odd positions. The rail
# straps below take every fifth position (37.8 um between VDD and VSS), and the
# straps grid takes all of them.
set lattice_offset 13.6
set lattice_step 7.56
set strap_width 2.2

# Positions (centre line and net) of the rail straps for a shift of the pattern by
# 'shift' lattice steps. An odd shift starts on a VDD position.
proc rail_straps {shift} {
  global lattice_offset lattice_step
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [microns [$core xMin]]
  set x1 [microns [$core xMax]]
  set straps {}
  for {set k $shift} {1} {incr k 5} {
    set centre [expr {$x0 + $lattice_offset + $k * $lattice_step}]
    if {$centre > $x1} break
    lappend straps [list $centre [expr {$k % 2 ? "VDD" : "VSS"}]]
  }
  return $straps
}

# Row stretches that a rail strap of each net must cross. pdngen inserts a strap of
# its own into a stretch between macros that a net's straps miss (its channel
# repair), off the lattice, and cuts the straps grid's strap of the other net
# there. In run 19 such a VDD strap in the channel west of SRAMs 2 and 3 stood
# 1.165 um from a trimmed VSS strap, a TopMetal1 space marker (TM1.b).
proc row_stretches {} {
  set stretches {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set stretch [list [microns [$box xMin]] [microns [$box xMax]]]
    if {[lsearch -exact $stretches $stretch] < 0} { lappend stretches $stretch }
  }
  return $stretches
}

# Stretches in which the rail straps of a shift miss a net
proc missed_stretches {shift} {
  global strap_width
  set missed {}
  set straps [rail_straps $shift]
  foreach stretch [row_stretches] {
    lassign $stretch lo hi
    set nets {}
    foreach strap $straps {
      lassign $strap centre net
      if {$centre - $strap_width / 2 >= $lo && $centre + $strap_width / 2 <= $hi} { dict set nets $net 1 }
    }
    if {[dict size $nets] < 2} { lappend missed $stretch }
  }
  return $missed
}

# The least shift whose rail straps cross every row stretch with both nets.
# A settings edit may force one (pdn_rail_shift), to show the lattice check failing.
if {[info exists pdn_rail_shift]} {
  set rail_shift $pdn_rail_shift
} else {
  set rail_shift ""
  foreach shift {0 1 2 3 4} {
    if {![llength [missed_stretches $shift]]} { set rail_shift $shift; break }
  }
  if {$rail_shift eq ""} { error "FAIL no rail strap shift crosses every row stretch with VDD and VSS" }
}
puts "rail straps shifted by $rail_shift lattice steps; stretches missing a net: [llength [missed_stretches $rail_shift]]"

# RAILS
# Metal1 rails join TopMetal1 straps every 75.6 um a pair, which are the block's
# supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch 75.6 \
  -offset [expr {$lattice_offset + $rail_shift * $lattice_step}] \
  -starts_with [expr {$rail_shift % 2 ? "POWER" : "GROUND"}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# STRAPS
# A second grid, so that its straps get no rail via stacks. Metal5 runs mid-row,
# clear of the rails' via stacks. The offset places a strap's centre line, so 9.45 um
# puts it 1.89 um from the rails on both sides. At 8.35 um each strap lay over a
# rail, and its TopVia1 array merged with the rail stack's into cuts of
# 0.42 x 0.79 um (TV1.a). The TopMetal1 straps every 15.12 um include the
# rail straps above and cross every SRAM supply bar at least twice, the 47 um
# VDD! bars included. Both are cut around the SRAMs' pins.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_stripe -grid straps -layer TopMetal1 -width $strap_width -pitch [expr {2 * $lattice_step}] -offset $lattice_offset
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAMS
# The rotated SRAMs' VDD!, VDDARRAY! and VSS! bars run across on Metal4 and take
# via stacks up to every TopMetal1 strap that crosses them.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Every TopMetal1 shape of the supplies on the lattice, with its net
set x0 [microns [[[ord::get_db_block] getCoreArea] xMin]]
set off_lattice 0
foreach net {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
      set k [expr {($centre - $x0 - $lattice_offset) / $lattice_step}]
      set position [expr {round($k)}]
      if {abs($k - $position) > 1e-3 || ($position % 2 ? "VDD" : "VSS") ne $net} {
        puts [format "off the lattice: %s TopMetal1 strap at x = %.3f to %.3f um, y = %.3f to %.3f um" $net \
          [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
        incr off_lattice
      }
    }
  }
}
if {$off_lattice} { error "FAIL $off_lattice TopMetal1 supply shapes off the straps' lattice" }
puts "TopMetal1 supply shapes on the lattice"

if {[info exists ::env(PDN_ODB)]} { write_db $::env(PDN_ODB) } else { write_db $build_dir/2_3_pdn.odb }
