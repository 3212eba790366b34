set sessions {line_a slow line_a fast line_b slow line_b fast shift slow shift fast}
set session_timeout 1800  ;# s

# Each mode and corner runs in an OpenROAD session of its own, started from here
# with CHECK_MODE and CHECK_CORNER set
proc run_sessions {} {
  global sessions session_timeout
  set failures {}
  foreach {mode corner} $sessions {
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_CORNER) $corner
    set status 0
    if {[catch {exec timeout $session_timeout openroad -no_init -threads 4 -exit [info script] 2>@1} output options]} {
      set status 1
      lassign [dict get $options -errorcode] kind pid code
      if {$kind eq "CHILDSTATUS"} { set status $code }
    }
    puts [regsub {\n?child process exited abnormally$} $output {}]
    if {$status == 124} {
      lappend failures "$mode.$corner timed out after $session_timeout s"
    } elseif {$status != 0 || ![regexp -line {^PATHS \S+ done$} $output]} {
      lappend failures "$mode.$corner did not finish (exit status $status)"
    }
  }
  return $failures
}

proc report_session {mode corner} {
  global lef_files lib_files platform_dir
  foreach name {CHECK_ODB CHECK_SPEF_SLOW CHECK_SPEF_FAST} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "$name must name an existing file" }
  }
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]

  # ONE MODE AT ONE CORNER
  foreach lef $lef_files { read_lef $lef }
  define_corners $corner
  foreach lib $lib_files($corner) { read_liberty -corner $corner $lib }
  read_db $::env(CHECK_ODB)
  read_sdc constraints/dftx_$mode.sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  read_spef $::env(CHECK_SPEF_[string toupper $corner])
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  # WORST PATH AND THE TWO BUSES
  puts "PATHS $mode.$corner worst $check path"
  report_checks -path_delay $delay -group_path_count 1 -fields {slew cap fanout} -digits 3
  puts "PATHS $mode.$corner sample bus, worst $check"
  report_checks -path_delay $delay -from [get_ports smp_*] -format end -digits 3
  puts "PATHS $mode.$corner frame bus, worst $check"
  report_checks -path_delay $delay -to [get_ports {frm_* line_clk_out}] -format end -digits 3
  puts [format "PATHS %s.%s worst %s slack %.3f ns" $mode $corner $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]]]

  # The line clock's gate latches borrow, and a latch that borrows reads a setup slack of 0, so the worst
  # setup path above can be a latch's. The worst path to any other endpoint is reported on its own.
  if {$check eq "setup"} {
    set latch_pins {}
    foreach pin [all_registers -level_sensitive -data_pins] { lappend latch_pins [get_full_name $pin] }
    set found 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
      set pin [get_full_name [$path_end pin]]
      if {[lsearch -exact $latch_pins $pin] >= 0} continue
      # The path ends of find_timing_paths are gone once report_checks has run
      set slack [sta::time_sta_ui [$path_end slack]]
      puts "PATHS $mode.$corner worst setup path to an edge-triggered endpoint"
      report_checks -path_delay max -to [get_pins $pin] -fields {slew cap fanout} -digits 3
      puts [format "PATHS %s.%s worst setup slack at edge-triggered endpoints %.3f ns (%s)" $mode $corner $slack $pin]
      set found 1
      break
    }
    if {!$found} { error "no setup path to an edge-triggered endpoint among the 200 worst" }
  }
  puts "PATHS $mode.$corner done"
}

if {[info exists ::env(CHECK_MODE)]} {
  if {[catch {source flow/common.tcl; report_session $::env(CHECK_MODE) $::env(CHECK_CORNER)} message]} {
    puts "PATHS $::env(CHECK_MODE).$::env(CHECK_CORNER) error: $message"
    exit 1
  }
  exit 0
}
set failures [run_sessions]
if {[llength $failures]} {
  puts "CHECK paths FAIL: [join $failures {, }]"
  exit 1
}
puts "CHECK paths PASS"
