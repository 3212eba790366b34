# CROSSINGS
# Every crossing gets a bound of the period of the clock that samples it (the
# shortest one where several reach the register) and no hold check. A synchronizer
# input is bounded by the launching clock's period where that is shorter, so that the
# bits of a Gray pointer bus, which can change every launching cycle, arrive within one
# step of each other.
proc dftx_clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  error "dftx_clock_pin: [get_full_name $cell] has no register clock pin"
}

proc dftx_period {cell} {
  set period {}
  foreach clock [get_property [dftx_clock_pin $cell] clocks] {
    set length [get_property $clock period]
    if {$period eq {} || $length < $period} { set period $length }
  }
  if {$period eq {}} { error "dftx_period: no clock reaches [get_full_name $cell]" }
  return $period
}

# Clocks other than the ones at the register's clock pin. In shift mode both trees
# run on scan_clk, so a crossing between them has no foreign clock and stays timed.
proc dftx_foreign_clocks {cell} {
  set own {}
  foreach clock [get_property [dftx_clock_pin $cell] clocks] { lappend own [get_full_name $clock] }
  set foreign {}
  foreach clock [all_clocks] {
    if {[get_full_name $clock] ni $own} { lappend foreign [get_full_name $clock] }
  }
  return $foreign
}

proc dftx_pin {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} { return $pin }
  }
  error "dftx_pin: [get_full_name $cell] has no pin $name"
}

# Synchronizer wrappers by their first stage. Reset synchronizers share the stage
# names, are told apart by their bypass mux and are covered by the rst_n bound.
set reset_synchronizers {}
foreach cell [get_cells *.u_bypass] {
  lappend reset_synchronizers [string range [get_full_name $cell] 0 end-9]
}
set second_stages {}
foreach cell [get_cells *.u_stage2] {
  dict set second_stages [string range [get_full_name $cell] 0 end-9] $cell
}
set synchronizer_inputs {}
set reset_inputs {}
foreach cell [get_cells *.u_stage1] {
  set prefix [string range [get_full_name $cell] 0 end-9]
  if {$prefix in $reset_synchronizers} {
    dict lappend reset_inputs [dftx_period $cell] [dftx_pin $cell RESET_B]
    dict lappend reset_inputs [dftx_period $cell] [dftx_pin [dict get $second_stages $prefix] RESET_B]
  } else {
    set foreign [dftx_foreign_clocks $cell]
    if {[llength $foreign]} {
      set period [dftx_period $cell]
      set data [dftx_pin $cell D]
      foreach start [get_fanin -to $data -startpoints_only -flat] {
        foreach clock [get_property $start clocks] {
          if {[get_full_name $clock] in $foreign} { set period [expr {min($period, [get_property $clock period])}] }
        }
      }
      dict lappend synchronizer_inputs [list $period $foreign] $data
    }
  }
}

# FIFO Gray pointers, the settings request and acknowledge toggles, overflow
# levels and clear toggles, the slot-error level and the reference toggles all
# enter their domain through a synchronizer, bounded here by the shorter period
dict for {key pins} $synchronizer_inputs {
  lassign $key period foreign
  set_max_delay -ignore_clock_latency -from [get_clocks $foreign] -to $pins $period
  set_false_path -hold -from [get_clocks $foreign] -to $pins
}

# Line clock mux. Its first stages take select_b from the core and the other
# side's enable and gate latch, clear_a and clear_b reset each side's flops from
# the core, and force_a and force_b reset each side's gate latch.
set mux_inputs {}
foreach cell [get_cells {u_line_clock_mux.u_sync_?? u_line_clock_mux.u_latch_?}] {
  set period [dftx_period $cell]
  dict lappend mux_inputs $period [dftx_pin $cell RESET_B]
  if {[string match *1 [get_full_name $cell]]} { dict lappend mux_inputs $period [dftx_pin $cell D] }
}
# select_b, the clears, the forces and the opposite enable and latch into the mux's own flops and latches
dict for {period pins} $mux_inputs {
  set_max_delay -ignore_clock_latency -to $pins $period
  set_false_path -hold -to $pins
}

# Loads of a pin, through any buffers that repair added
proc dftx_loads {pin} {
  set found {}
  set queue [list $pin]
  while {[llength $queue]} {
    set queue [lassign $queue pin]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      # Antenna diodes from routing load the net but end no path
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend queue [get_pins -of_objects $cell -filter "direction==output"]
      } elseif {![regexp {^sg13g2_antenna} $master]} {
        lappend found $load
      }
    }
  }
  return $found
}

# Settings set
set settings [get_cells {u_registers.set_symbols* u_registers.set_threshold* u_registers.set_mode*}]
set line_period [dftx_period [get_cells u_line_reset.u_stage2]]
# The settings are held stable while the request toggle crosses, so the framer
# takes them without a synchronizer
set framer_registers [get_cells u_framer.*]
# In shift mode both ends run on scan_clk, and the paths stay timed with hold.
if {$::dftx_mode ne "shift"} {
  set_max_delay -ignore_clock_latency -from $settings -to $framer_registers $line_period
  # Held settings qualified by the request toggle, no hold relation
  set_false_path -hold -from $settings -to $framer_registers
}

# Lockup latches where each scan chain passes from the core tree to the line tree.
# Outside shift mode the link only reaches the scan data pin of the first line
# register, found through any buffers that repair added.
set lockup_bounds {}
if {$::dftx_mode ne "shift"} {
  foreach pin [get_pins -quiet scan_lockup*/Q] { dict lappend lockup_bounds $line_period {*}[dftx_loads $pin] }
}
# Scan chain link from the core tree into the line tree, bounded like a crossing.
# Paths from scan_clk keep their setup and hold checks.
dict for {period pins} $lockup_bounds {
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to $pins $period
  set_false_path -hold -from [get_clocks core_clk] -to $pins
}

# Reset. rst_n is held high in shift mode, elsewhere it enters every domain
# through a reset synchronizer and the line clock mux.
if {$::dftx_mode eq "shift"} { set reset_inputs {} }
dict for {period pins} $mux_inputs {
  foreach pin $pins {
    if {[get_property $pin lib_pin_name] eq "RESET_B" && $::dftx_mode ne "shift"} {
      dict lappend reset_inputs $period $pin
    }
  }
}
# rst_n is asynchronous, its release is bounded by the period of the domain it
# enters and removal is not checked
dict for {period pins} $reset_inputs {
  set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $pins $period
  set_false_path -hold -from [get_ports rst_n] -to $pins
}
