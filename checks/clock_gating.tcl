set modes {line_a line_b shift}
set corners {slow fast}
set session_timeout 3600  ;# s, one mode at one corner
set clock_ports {core_clk line_ref_a line_ref_b scan_clk}
set named_cells {u_core_clock_mux.* u_line_clock_mux.* u_line_clock_out.*}
set row_format "%-7s %-6s %-48s %-16s %-8s %9s  %-6s %s"

# Every mode and corner runs in an OpenROAD session of its own, started from here
# with CHECK_MODE and CHECK_CORNER set. CHECK_MODES and CHECK_CORNERS narrow the list.
proc run_sessions {} {
  global modes corners session_timeout
  if {[info exists ::env(CHECK_MODES)]} { set modes $::env(CHECK_MODES) }
  if {[info exists ::env(CHECK_CORNERS)]} { set corners $::env(CHECK_CORNERS) }
  set failures {}
  set rows {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_CORNER) $corner
      set name "$mode.$corner"
      set status 0
      if {[catch {exec timeout $session_timeout openroad -no_init -threads 4 -exit [info script] 2>@1} output options]} {
        set status 1
        lassign [dict get $options -errorcode] kind pid code
        if {$kind eq "CHILDSTATUS"} { set status $code }
      }
      puts [regsub {\n?child process exited abnormally$} $output {}]
      lappend rows {*}[regexp -all -inline -line {^ROW .*$} $output]
      set verdict [lindex [regexp -all -inline -line {^CHECK clock_gating\.\S+ (?:PASS|FAIL.*)$} $output] end]
      if {$status == 124} {
        lappend failures "$name timed out after $session_timeout s"
      } elseif {$verdict eq "CHECK clock_gating.$name PASS" && $status == 0} {
        continue
      } elseif {$verdict eq ""} {
        lappend failures "$name gave no verdict (exit status $status)"
      } else {
        lappend failures "$name: [regsub {^CHECK clock_gating\.\S+ FAIL: } $verdict {}]"
      }
    }
  }
  unset ::env(CHECK_MODE) ::env(CHECK_CORNER)

  # SUMMARY
  puts "\nSUMMARY"
  puts [format $::row_format mode corner cell master check slack result reason]
  foreach row $rows { puts [string range $row 4 end] }
  if {![llength $rows] && ![llength $failures]} { lappend failures "no cell was checked" }
  return $failures
}

# Cells reached from the clock ports through combinational cells, and clock gates
# entered at their clock pin. Flops, latches and SRAMs end the search.
proc clock_cone_cells {} {
  global clock_ports
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set queue {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no net on clock port $port" }
    lappend queue [$bterm getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(s?df|dl[lh])} $master]} continue
      if {[string match *lgcp* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      dict set found [$inst getName] 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return [dict keys $found]
}

proc gating_cells {} {
  global named_cells
  set cells {}
  foreach name [clock_cone_cells] {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} { dict set cells [get_full_name $cell] $master }
  }
  foreach cell [get_cells -quiet $named_cells] {
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_(s?df|dl[lh]|tie)} $master]} continue
    dict set cells [get_full_name $cell] $master
  }
  foreach cell [get_cells -quiet -hierarchical *] {
    set master [get_property $cell ref_name]
    if {[string match *lgcp* $master]} { dict set cells [get_full_name $cell] $master }
  }
  return $cells
}

# A mux input that a held select leaves out, such as scan_clk at a test mux in
# the line modes, where no clock is defined on it
proc mux_deselected {cell port} {
  set select [sta::pin_sim_logic_value [get_pins $cell/S]]
  return [expr {($port eq "A0" && $select eq "1") || ($port eq "A1" && $select eq "0")}]
}

proc check_session {mode corner} {
  global platform_dir lef_files lib_files
  if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} { error "CHECK_ODB must name an existing database" }
  if {$corner ni {slow fast}} { error "unknown corner $corner" }
  set delay [expr {$corner eq "slow" ? "max" : "min"}]

  # ONE CORNER
  foreach lef $lef_files { read_lef $lef }
  define_corners $corner
  foreach lib $lib_files($corner) { read_liberty -corner $corner $lib }
  read_db $::env(CHECK_ODB)
  set sdc constraints/dftx_$mode.sdc
  if {[info exists ::env(CHECK_SDC_$mode)]} { set sdc $::env(CHECK_SDC_$mode) }
  if {![file exists $sdc]} { error "no constraints $sdc" }
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl

  # PARASITICS
  set variable CHECK_SPEF_[string toupper $corner]
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    if {![file exists $::env($variable)]} { error "$variable $::env($variable) does not exist" }
    read_spef $::env($variable)
    set parasitics "SPEF $::env($variable)"
  } elseif {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) eq "1"} {
    puts "$variable not given, parasitics estimated from placement (CHECK_ESTIMATE=1)"
    estimate_parasitics -placement
    set parasitics "placement estimate"
  } else {
    error "$variable not given (CHECK_ESTIMATE=1 allows a placement estimate for development)"
  }

  # GATING CHECKS BY CELL
  # A pin without a clock is an enable or select. It needs a gating check unless
  # case analysis holds it, because a change while the clock is high would cut or
  # stretch a pulse. The kit's clock gate reports its enable check as a library
  # setup or hold check, a plain gate as an inferred gating check.
  set cells [gating_cells]
  if {![dict size $cells]} { error "no clock gating cells found" }
  set failures {}
  foreach name [lsort [dict keys $cells]] {
    set master [dict get $cells $name]
    set clocked {}
    set static {}
    set dynamic {}
    set checked {}
    set slack ""
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction==input"] {
      set port [get_property $pin lib_pin_name]
      if {[llength [get_property $pin clocks]]} { lappend clocked $port; continue }
      set value [sta::pin_sim_logic_value $pin]
      if {$value in {0 1}} { lappend static "$port=$value"; continue }
      if {[string match sg13g2_mux2* $master] && [mux_deselected $name $port]} continue
      set found 0
      foreach end [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_gated_clock] && ![$end is_check]} continue
        set found 1
        set value [get_property $end slack]
        if {$slack eq "" || $value < $slack} { set slack $value }
      }
      if {$found} { lappend checked $port } else { lappend dynamic $port }
    }

    set result ok
    if {![llength $clocked] && ![llength $checked]} {
      set reason "no clock at its inputs"
    } elseif {[llength $dynamic]} {
      set result FAIL
      set reason "[join $dynamic ,] changes and has no gating check"
    } elseif {[llength $checked]} {
      set reason "[join $checked ,] checked against [join $clocked ,]"
      if {$slack < 0} { set result FAIL; set reason "negative slack, $reason" }
    } elseif {[llength $static]} {
      set reason "[join $static ,] held by case analysis"
    } elseif {[llength $clocked] > 1} {
      set reason "clock inputs only ([join $clocked ,])"
    } else {
      set reason "single input, nothing gated"
    }
    set check [expr {[llength $checked] ? $delay : "no check"}]
    puts "ROW [format $::row_format $mode $corner $name $master $check \
      [expr {$slack eq "" ? "-" : [format %.3f $slack]}] $result $reason]"
    if {$result eq "FAIL"} { lappend failures "$name ($reason)" }
  }
  puts "parasitics: $parasitics, constraints $sdc"
  return $failures
}

if {[info exists ::env(CHECK_MODE)]} {
  set name "$::env(CHECK_MODE).$::env(CHECK_CORNER)"
  if {[catch {source flow/common.tcl; check_session $::env(CHECK_MODE) $::env(CHECK_CORNER)} failures]} {
    puts "CHECK clock_gating.$name FAIL: error: $failures"
    exit 1
  }
  if {[llength $failures]} {
    puts "CHECK clock_gating.$name FAIL: [llength $failures] cells: [join $failures {, }]"
    exit 1
  }
  puts "CHECK clock_gating.$name PASS"
  exit 0
}

if {[catch {run_sessions} failures]} {
  puts "CHECK clock_gating FAIL: error: $failures"
  exit 1
}
if {[llength $failures]} {
  puts "CHECK clock_gating FAIL: [join $failures {; }]"
  exit 1
}
puts "CHECK clock_gating PASS"
