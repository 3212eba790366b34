set sessions {line_a slow line_a fast line_b slow line_b fast shift slow shift fast}
set session_timeout 1800  ;# s
set modes {line_a line_b shift}
set clock_ports {core_clk line_ref_a line_ref_b scan_clk}
set data_groups {
  smp_* input {smp_*}
  rst_n input {rst_n}
  test_mode input {test_mode}
  scan_en input {scan_en}
  scan_in* input {scan_in*}
  frm_* output {frm_*}
  scan_out* output {scan_out*}
}
set start_marker {.. boundary table start}
set end_marker {.. boundary table end}

# Each mode and corner runs in an OpenROAD session of its own, started from here
# with CHECK_MODE and CHECK_CORNER set. Only the BOUNDARY lines come back.
proc run_sessions {} {
  global sessions session_timeout
  set failures {}
  set records {}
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
    foreach line [regexp -all -inline -line {^BOUNDARY \{.*$} $output] {
      lappend records [lindex [string range $line 9 end] 0]
    }
    if {$status == 124} {
      lappend failures "$mode.$corner timed out after $session_timeout s"
    } elseif {$status != 0 || ![regexp -line "^BOUNDARY $mode.$corner done$" $output]} {
      set reason [lindex [regexp -all -inline -line "^BOUNDARY $mode.$corner error: .*$" $output] end]
      if {$reason eq ""} { set reason "did not finish (exit status $status)" }
      lappend failures [regsub "^BOUNDARY " $reason {}]
    }
  }
  unset ::env(CHECK_MODE) ::env(CHECK_CORNER)
  return [list $failures $records]
}

# WRITTEN CONSTRAINTS
# OpenSTA has no query for port delays or exceptions, so the session writes its
# constraints back with write_sdc and reads them here in a safe interpreter.
# Every command not handled below is ignored.
proc sdc_objects {kind args} {
  return [lmap name [lindex $args end] { string cat $kind : $name }]
}

proc sdc_names {kind objects} {
  set names {}
  foreach item $objects {
    foreach object $item {
      if {[string match "$kind:*" $object]} { lappend names [string range $object [string length $kind]+1 end] }
    }
  }
  return $names
}

proc sdc_note {kind port entry} {
  global written
  set entries {}
  if {[dict exists $written $kind $port]} { set entries [dict get $written $kind $port] }
  dict set written $kind $port [lappend entries $entry]
}

proc sdc_port_delay {direction args} {
  set ports [sdc_names port [lindex $args end]]
  set value [lindex $args 0]
  set clock [lindex [sdc_names clock [lindex $args [expr {[lsearch $args -clock] + 1}]]] 0]
  set sides {min max}
  if {"-min" in $args} { set sides min } elseif {"-max" in $args} { set sides max }
  foreach port $ports {
    foreach side $sides { sdc_note $direction $port [list $side $value $clock] }
  }
}

proc sdc_exception {kind args} {
  if {[lsearch $args -through] >= 0} return
  set checks {setup hold}
  if {"-setup" in $args} { set checks setup } elseif {"-hold" in $args} { set checks hold }
  set value [expr {$kind eq "max_delay" ? [lindex $args end] : ""}]
  foreach side {-from -to} {
    set index [lsearch $args $side]
    if {$index < 0} continue
    foreach port [sdc_names port [lindex $args $index+1]] {
      foreach check $checks { sdc_note $kind$side $port [list $check $value] }
    }
  }
}

proc sdc_generated_clock {args} {
  global written
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set master [sdc_names clock [lindex $args [expr {[lsearch $args -master_clock] + 1}]]]
  dict set written master $name [lindex $master 0]
}

proc read_written_sdc {file} {
  global written
  set written [dict create input {} output {} false_path-from {} false_path-to {} max_delay-from {} master {}]
  set reader [interp create -safe]
  $reader eval {proc unknown {args} {}}
  foreach {command kind} {get_ports port get_clocks clock get_pins pin get_cells cell get_nets net} {
    $reader alias $command sdc_objects $kind
  }
  $reader alias set_input_delay sdc_port_delay input
  $reader alias set_output_delay sdc_port_delay output
  $reader alias set_false_path sdc_exception false_path
  $reader alias set_max_delay sdc_exception max_delay
  $reader alias create_generated_clock sdc_generated_clock
  set channel [open $file]
  $reader eval [read $channel]
  close $channel
  interp delete $reader
}

# Clock port behind a clock, through the master clocks of generated ones
proc clock_root {clock} {
  global written
  while {[dict exists $written master $clock]} { set clock [dict get $written master $clock] }
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1 || ![sta::Pin_is_top_level_port [lindex $sources 0]]} {
    error "clock $clock does not start at one port"
  }
  return [get_full_name [lindex $sources 0]]
}

proc ns {time} { return [format %.3f [sta::time_sta_ui $time]] }

# Clock arrivals at a pin by clock, minus the time of the clock edge they start from
proc clock_latencies {pin} {
  set latencies {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\d+ \S+ \^(?:min|max) (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock edge]} continue
        set waveform [[get_clocks $clock] waveform]
        set edge_time [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]
        dict lappend latencies $clock $side [expr {[$path arrival] - $edge_time}]
      }
      $paths finish
    }
  }
  return $latencies
}

proc record {args} { puts "BOUNDARY [list $args]" }

# CLOCK LATENCY
# Rising edge at every edge-triggered register and SRAM clock pin, since every
# one of them captures on it, grouped by clock. A register left without a clock
# fails the session, as the table would then lose its sinks.
# The arrivals on line_clock already count from line_ref_a or line_ref_b.
# report_clock_latency adds the generated clock's source latency to them a second
# time, so it is not used here.
proc report_latencies {mode corner} {
  set sinks {}
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
    set latencies [clock_latencies $pin]
    if {![dict size $latencies]} { lappend unclocked [get_full_name $pin]; continue }
    dict for {clock values} $latencies {
      dict incr sinks $clock
      foreach {side value} $values {
        dict lappend arrivals $clock,$side $value
      }
    }
  }
  if {[llength $unclocked]} {
    error "[llength $unclocked] register clock pins carry no clock, first [lindex [lsort $unclocked] 0]"
  }
  dict for {clock count} $sinks {
    set early [tcl::mathfunc::min {*}[dict get $arrivals $clock,min]]
    set late [tcl::mathfunc::max {*}[dict get $arrivals $clock,max]]
    record latency $mode $corner [clock_root $clock] $clock $count [ns $early] [ns $late]
  }

  # Forwarded clock at its port, where its own generated clock starts
  set latencies [clock_latencies [sta::get_port_pin [get_ports line_clk_out]]]
  set found 0
  dict for {clock values} $latencies {
    set early [tcl::mathfunc::min {*}[lmap {side value} $values { if {$side ne "min"} continue; set value }]]
    set late [tcl::mathfunc::max {*}[lmap {side value} $values { if {$side ne "max"} continue; set value }]]
    record latency $mode $corner [clock_root $clock] line_clk_out port [ns $early] [ns $late]
    incr found
  }
  if {!$found} { error "no clock reaches line_clk_out" }
}

# PORT BUDGETS
proc delay_budget {entries} {
  set text {}
  foreach clock [lsort -unique [lmap entry $entries { lindex $entry 2 }]] {
    foreach side {max min} {
      set values [lsort -real -unique [lmap entry $entries {
        if {[lindex $entry 0] ne $side || [lindex $entry 2] ne $clock} continue
        format %.3f [lindex $entry 1]
      }]]
      dict set range $side [join $values " to "]
    }
    if {[dict get $range max] eq [dict get $range min]} {
      lappend text "[dict get $range max] on $clock"
    } else {
      lappend text "[dict get $range max] / [dict get $range min] on $clock"
    }
  }
  return [join $text ", "]
}

proc group_budget {direction ports} {
  global written
  set entries {}
  set bounds {}
  foreach port $ports {
    if {[dict exists $written $direction $port]} { lappend entries {*}[dict get $written $direction $port] }
    if {[dict exists $written max_delay-from $port]} {
      foreach entry [dict get $written max_delay-from $port] { lappend bounds [format %.3f [lindex $entry 1]] }
    }
  }
  set text {}
  if {[llength $entries]} { lappend text [delay_budget $entries] }
  if {[llength $bounds]} {
    set bounds [lsort -real -unique $bounds]
    lappend text "max delay [lindex $bounds 0][expr {[llength $bounds] > 1 ? " to [lindex $bounds end]" : ""}]"
  }
  if {![llength $text]} { return none }
  return [join $text ", "]
}

proc worst_slack {delay args} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    if {[sta::PathEnd_is_unconstrained $path_end]} continue
    set slack [get_property $path_end slack]
    if {$worst eq {} || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# A port is constant, timed, under a false path, or left without a check, which
# fails the session. A group gives its worst slack, or why none of it is timed.
proc group_slack {direction ports check delay} {
  global written
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set worst {}
  set reasons {}
  set missing {}
  foreach port $ports {
    if {[sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]] in {0 1}} {
      lappend reasons constant
      continue
    }
    set slack [worst_slack $delay $side [get_ports $port]]
    if {$slack ne {}} {
      if {$worst eq {} || $slack < $worst} { set worst $slack }
    } elseif {[dict exists $written false_path$side $port]
              && $check in [lmap entry [dict get $written false_path$side $port] { lindex $entry 0 }]} {
      lappend reasons "false path"
    } else {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    error "no timed $check path [expr {$direction eq "input" ? "from" : "to"}] [join [lrange $missing 0 3] {, }][expr {[llength $missing] > 4 ? " and [expr {[llength $missing] - 4}] more" : ""}], and no false path or constant on [expr {[llength $missing] > 1 ? "them" : "it"}]"
  }
  if {$worst ne {}} { return [format %.3f $worst] }
  if {"false path" in $reasons} { return "not timed: false path" }
  return "not timed: constant"
}

# Clock ports give the worst slack of every path launched or captured on a
# clock that starts at them, the generated ones included
proc clock_slack {port delay} {
  set clocks {}
  foreach clock [all_clocks] {
    if {[clock_root [get_full_name $clock]] eq $port} { lappend clocks $clock }
  }
  if {![llength $clocks]} { return [list none "not timed: no clock"] }
  foreach clock $clocks {
    if {![get_property $clock is_generated]} { set period [format %.3f [get_property $clock period]] }
  }
  set worst {}
  foreach side {-from -to} {
    set slack [worst_slack $delay $side $clocks]
    if {$slack ne {} && ($worst eq {} || $slack < $worst)} { set worst $slack }
  }
  if {$worst eq {}} { return [list "clock, $period period" "not timed: no register"] }
  return [list "clock, $period period" [format %.3f $worst]]
}

proc report_budgets {mode corner} {
  global clock_ports data_groups
  set delay [expr {$corner eq "slow" ? "max" : "min"}]
  set check [expr {$corner eq "slow" ? "setup" : "hold"}]
  set problems {}
  foreach port $clock_ports {
    lassign [clock_slack $port $delay] budget slack
    record port $mode $corner $port $budget $slack
  }
  foreach {group direction pattern} $data_groups {
    set ports [lmap port [get_ports $pattern] { get_full_name $port }]
    if {![llength $ports]} { error "no port matches $pattern" }
    if {[catch {record port $mode $corner $group [group_budget $direction $ports] [group_slack $direction $ports $check $delay]} message]} {
      lappend problems "$group: $message"
    }
  }
  return $problems
}

proc report_session {mode corner} {
  global lef_files lib_files platform_dir
  foreach name {CHECK_ODB CHECK_SPEF_SLOW CHECK_SPEF_FAST} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "$name must name an existing file" }
  }
  if {![info exists ::env(BOUNDARY_DIR)] || ![file isdirectory $::env(BOUNDARY_DIR)]} {
    error "BOUNDARY_DIR must name an existing folder"
  }
  set sdc constraints/dftx_$mode.sdc
  if {[info exists ::env(CHECK_SDC_$mode)]} { set sdc $::env(CHECK_SDC_$mode) }

  # ONE MODE AT ONE CORNER
  foreach lef $lef_files { read_lef $lef }
  define_corners $corner
  foreach lib $lib_files($corner) { read_liberty -corner $corner $lib }
  read_db $::env(CHECK_ODB)
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  read_spef $::env(CHECK_SPEF_[string toupper $corner])
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05

  set written_sdc $::env(BOUNDARY_DIR)/written_$mode.$corner.sdc
  write_sdc $written_sdc
  read_written_sdc $written_sdc
  # Both parts run, so that one failure does not hide another
  sta::worst_slack_cmd max
  set problems {}
  if {[catch {report_latencies $mode $corner} message]} { lappend problems $message }
  lappend problems {*}[report_budgets $mode $corner]
  if {[llength $problems]} { error [join $problems "; "] }
  puts "BOUNDARY $mode.$corner done"
}

# NOTES TABLE
proc cell {text} { return "\"$text\"" }

proc table_lines {records} {
  global modes clock_ports data_groups start_marker end_marker
  foreach entry $records {
    set kind [lindex $entry 0]
    set rest [lassign [lrange $entry 1 end] mode corner]
    if {$kind eq "latency"} {
      lassign $rest port clock count early late
      dict set latency $mode [list $port $clock] count $corner $count
      dict set latency $mode [list $port $clock] $corner [list $early $late]
    } else {
      lassign $rest group budget slack
      dict set budgets $mode $group $corner [list $budget $slack]
    }
  }

  set lines [list $start_marker {} \
    {.. Written by make boundary-table from the routed database, so edit the script rather than these lines.} {} \
    {.. csv-table:: Clock latency from the clock pins (ns)} \
    {   :header: "Mode", "Pin", "Clock", "Sinks", "slow min", "slow max", "fast min", "fast max"} {}]
  foreach mode $modes {
    if {![dict exists $latency $mode]} { error "no clock latency in $mode" }
    # Each pin's own clock, then the clocks generated from it, then its forwarded clock
    set keys [lmap key [dict keys [dict get $latency $mode]] {
      lassign $key port clock
      set rank [expr {$clock eq $port ? 0 : [dict get $latency $mode $key count slow] eq "port" ? 2 : 1}]
      list $port $rank $clock
    }]
    foreach key [lmap key [lsort -dictionary $keys] { list [lindex $key 0] [lindex $key 2] }] {
      set row [dict get $latency $mode $key]
      foreach corner {slow fast} {
        if {![dict exists $row $corner]} { error "$mode: [lindex $key 1] has no latency at the $corner corner" }
      }
      if {[dict get $row count slow] ne [dict get $row count fast]} {
        error "$mode: [lindex $key 1] reaches [dict get $row count slow] sinks at slow and [dict get $row count fast] at fast"
      }
      set sinks [dict get $row count slow]
      if {$sinks eq "port"} { set sinks "output port" }
      lappend lines "   [join [list [cell $mode] [cell "``[lindex $key 0]``"] [cell "``[lindex $key 1]``"] [cell $sinks] \
        {*}[lmap value [concat [dict get $row slow] [dict get $row fast]] { cell $value }]] {, }]"
    }
  }

  lappend lines {} {.. csv-table:: Port budgets and slacks (ns)} \
    {   :header: "Mode", "Ports", "Budget, max / min", "Setup slack, slow", "Hold slack, fast"} {}
  set groups [concat $clock_ports [lmap {group direction pattern} $data_groups { set group }]]
  foreach mode $modes {
    foreach group $groups {
      foreach corner {slow fast} {
        if {![dict exists $budgets $mode $group $corner]} { error "$mode: $group has no figures at the $corner corner" }
      }
      lassign [dict get $budgets $mode $group slow] budget setup
      lassign [dict get $budgets $mode $group fast] fast_budget hold
      if {$budget ne $fast_budget} { error "$mode: $group has the budget $budget at slow but $fast_budget at fast" }
      lappend lines "   [join [lmap text [list $mode "``$group``" $budget $setup $hold] { cell $text }] {, }]"
    }
  }
  lappend lines {} $end_marker
  return $lines
}

# Writes the table between the markers of the notes, or with BOUNDARY_COMPARE=1
# compares and writes nothing
proc update_notes {lines} {
  global start_marker end_marker
  set notes $::env(BOUNDARY_NOTES)
  set channel [open $notes]
  set text [split [read $channel] "\n"]
  close $channel
  set starts [lsearch -all -exact [lmap line $text { string trim $line }] $start_marker]
  set ends [lsearch -all -exact [lmap line $text { string trim $line }] $end_marker]
  if {[llength $starts] != 1 || [llength $ends] != 1 || $ends < $starts} {
    error "$notes needs exactly one \"$start_marker\" line and one \"$end_marker\" line after it"
  }
  set current [lrange $text $starts $ends]

  if {[info exists ::env(BOUNDARY_COMPARE)] && $::env(BOUNDARY_COMPARE) eq "1"} {
    set difference {}
    foreach line $current { if {$line ni $lines} { lappend difference "- $line" } }
    foreach line $lines { if {$line ni $current} { lappend difference "+ $line" } }
    if {![llength $difference] && $current ne $lines} { lappend difference "- the lines are in another order" }
    foreach line $difference { puts "FAIL $line" }
    if {[llength $difference]} {
      error "$notes differs from $::env(CHECK_ODB) in [llength $difference] lines (- notes, + database), run make boundary-table"
    }
    puts "CHECK boundary PASS, the table of $notes is the one generated from $::env(CHECK_ODB)"
    return
  }
  set channel [open $notes w]
  puts -nonewline $channel [join [concat [lrange $text 0 $starts-1] $lines [lrange $text $ends+1 end]] "\n"]
  close $channel
  puts "CHECK boundary PASS, table written to $notes"
}

if {[info exists ::env(CHECK_MODE)]} {
  if {[catch {source flow/common.tcl; report_session $::env(CHECK_MODE) $::env(CHECK_CORNER)} message]} {
    puts "BOUNDARY $::env(CHECK_MODE).$::env(CHECK_CORNER) error: $message"
    exit 1
  }
  exit 0
}
foreach name {CHECK_ODB CHECK_SPEF_SLOW CHECK_SPEF_FAST BOUNDARY_NOTES} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "CHECK boundary FAIL: $name must name an existing file"
    exit 1
  }
}
lassign [run_sessions] failures records
if {[llength $failures]} {
  puts "CHECK boundary FAIL: [join $failures {, }]"
  exit 1
}
if {[catch {update_notes [table_lines $records]} message]} {
  puts "CHECK boundary FAIL: $message"
  exit 1
}
