# LIMITS
set insertion_limit 2.7   ;# ns, DFTX block specification, Clock trees
set skew_limit 0.6        ;# ns, DFTX block specification, Timing loop budget
set modes {line_a line_b}
set session_timeout 3600  ;# s, one mode

# Each mode has its own constraints, so every mode runs in an OpenROAD session of
# its own, started from here with CHECK_MODE set.
proc run_sessions {} {
  global modes session_timeout
  set failures {}
  foreach mode $modes {
    set ::env(CHECK_MODE) $mode
    set status 0
    if {[catch {exec timeout $session_timeout openroad -no_init -threads 4 -exit [info script] 2>@1} output options]} {
      set status 1
      lassign [dict get $options -errorcode] kind pid code
      if {$kind eq "CHILDSTATUS"} { set status $code }
    }
    puts [regsub {\n?child process exited abnormally$} $output {}]
    set verdict [lindex [regexp -all -inline -line {^CHECK clock_tree\.\S+ (?:PASS|FAIL.*)$} $output] end]
    if {$status == 124} {
      lappend failures "$mode timed out after $session_timeout s"
    } elseif {$verdict eq "CHECK clock_tree.$mode PASS" && $status == 0} {
      continue
    } elseif {$verdict eq ""} {
      lappend failures "$mode gave no verdict (exit status $status)"
    } else {
      lappend failures "$mode: [regsub {^CHECK clock_tree\.\S+ FAIL: } $verdict {}]"
    }
  }
  unset ::env(CHECK_MODE)
  return $failures
}

# Latest arrival of the clock's launching edge at a pin, in ns from that edge.
# The edge comes from the path tag, so a pin clocked on the falling edge is
# counted from the falling edge (half the period, all clocks here are 50%).
# The forwarded clock is defined on line_clk_out, so the port carries that clock
# with the source latency of the whole path from the reference.
proc sink_arrival {pin clock} {
  set latest ""
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL"} continue
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> name edge]} { error "unparsed tag [$path tag]" }
    if {$name ne $clock} continue
    set arrival [expr {[$path arrival] * 1e9}]
    if {$edge eq "v"} { set arrival [expr {$arrival - [get_property [get_clocks $name] period] / 2.0}] }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  if {$latest eq ""} { error "no arrival of $clock at [get_full_name $pin]" }
  return $latest
}

proc check_mode {mode} {
  global insertion_limit skew_limit platform_dir lef_files lib_files
  if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} { error "CHECK_ODB must name an existing database" }

  # SLOW CORNER ONLY
  foreach lef $lef_files { read_lef $lef }
  define_corners slow
  foreach lib $lib_files(slow) { read_liberty -corner slow $lib }
  read_db $::env(CHECK_ODB)
  if {[info exists ::env(CHECK_EDIT)]} {
    puts "database edited by $::env(CHECK_EDIT)"
    source $::env(CHECK_EDIT)
  }
  read_sdc constraints/dftx_$mode.sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl

  # PARASITICS
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file exists $::env(CHECK_SPEF)]} { error "CHECK_SPEF $::env(CHECK_SPEF) does not exist" }
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF $::env(CHECK_SPEF)"
  } elseif {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) eq "1"} {
    puts "CHECK_SPEF not given, parasitics estimated from placement (CHECK_ESTIMATE=1)"
    estimate_parasitics -placement
    set parasitics "placement estimate"
  } else {
    error "CHECK_SPEF not given (CHECK_ESTIMATE=1 allows a placement estimate for development)"
  }

  # SINKS
  set roots [dict create core_clk core_clk line_clock [expr {$mode eq "line_a" ? "line_ref_a" : "line_ref_b"}]]
  set sinks [dict create core_clk {} line_clock {}]
  foreach clock [dict keys $sinks] {
    foreach pin [all_registers -clock_pins -clock $clock] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match *lgcp* $master] || ![string match sg13g2_* $master]} continue
      dict set sinks $clock [get_full_name $pin] register
    }
  }

  # The write port is on the core clock and the read port on the line clock
  set macros [get_cells gen_channel*.u_fifo.u_sram.u_macro]
  if {[llength $macros] != 8} { error "[llength $macros] SRAM instances found, 8 expected" }
  foreach macro $macros {
    foreach {port clock} {A_CLK core_clk B_CLK line_clock} {
      set pin [get_pins [get_full_name $macro]/$port]
      set found [lmap c [get_property $pin clocks] {get_full_name $c}]
      if {$found ne [list $clock]} { error "[get_full_name $pin] is clocked by {$found}, not $clock" }
      dict set sinks $clock [get_full_name $pin] sram
    }
  }
  dict set sinks line_clock line_clk_out port

  # ARRIVALS
  puts [format "\n%-11s %-8s %-11s %6s %6s %5s %4s %8s %8s %8s %8s  %s" \
    mode clock root sinks flops srams port min mean max skew result]
  set failures {}
  set worst {}
  foreach clock [dict keys $sinks] {
    set arrivals {}
    set kinds {register 0 sram 0 port 0}
    dict for {name kind} [dict get $sinks $clock] {
      set pin [expr {$kind eq "port" ? [sta::get_port_pin_error port $name] : [get_pins $name]}]
      lappend arrivals [list $name [sink_arrival $pin [expr {$kind eq "port" ? "line_clk_out" : $clock}]]]
      dict incr kinds $kind
    }
    if {[dict get $kinds register] == 0} { error "no register clocked by $clock" }
    set arrivals [lsort -real -index 1 $arrivals]
    set early [lindex $arrivals 0 1]
    set late [lindex $arrivals end 1]
    set sum 0.0
    foreach entry $arrivals { set sum [expr {$sum + [lindex $entry 1]}] }
    set skew [expr {$late - $early}]
    set result PASS
    if {$late > $insertion_limit} {
      set result FAIL
      lappend failures [format "%s insertion %.3f ns over %.1f ns" $clock $late $insertion_limit]
    }
    if {$skew > $skew_limit} {
      set result FAIL
      lappend failures [format "%s skew %.3f ns over %.1f ns" $clock $skew $skew_limit]
    }
    puts [format "%-11s %-8s %-11s %6d %6d %5d %4d %8.3f %8.3f %8.3f %8.3f  %s" $mode $clock [dict get $roots $clock] \
      [llength $arrivals] [dict get $kinds register] [dict get $kinds sram] [dict get $kinds port] \
      $early [expr {$sum / [llength $arrivals]}] $late $skew $result]
    dict set worst $clock $arrivals
  }
  puts "parasitics: $parasitics, limits: insertion $insertion_limit ns, skew $skew_limit ns"

  # WORST SINKS
  dict for {clock arrivals} $worst {
    puts "\n$clock latest sinks"
    foreach entry [lreverse [lrange $arrivals end-4 end]] { puts [format "  %8.3f  %s" [lindex $entry 1] [lindex $entry 0]] }
    puts "$clock earliest sinks"
    foreach entry [lrange $arrivals 0 2] { puts [format "  %8.3f  %s" [lindex $entry 1] [lindex $entry 0]] }
    foreach entry $arrivals {
      if {[lindex $entry 0] eq "line_clk_out"} { puts [format "  %8.3f  line_clk_out" [lindex $entry 1]] }
    }
  }
  return $failures
}

if {[info exists ::env(CHECK_MODE)]} {
  set mode $::env(CHECK_MODE)
  if {[catch {source flow/common.tcl; check_mode $mode} failures]} {
    puts "CHECK clock_tree.$mode FAIL: error: $failures"
    exit 1
  }
  if {[llength $failures]} {
    puts "CHECK clock_tree.$mode FAIL: [join $failures {, }]"
    exit 1
  }
  puts "CHECK clock_tree.$mode PASS"
  exit 0
}

if {[catch {run_sessions} failures]} {
  puts "CHECK clock_tree FAIL: error: $failures"
  exit 1
}
if {[llength $failures]} {
  puts "CHECK clock_tree FAIL: [join $failures {; }]"
  exit 1
}
puts "CHECK clock_tree PASS"
