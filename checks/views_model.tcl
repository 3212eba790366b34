source flow/settings.tcl
set_thread_count $threads
set lib_files(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib]

# One corner a session. With several corners loaded the model's arcs can come
# from the wrong one, the fast view then showing the slow clock-to-output.
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set flow $::env(VIEWS_FLOW)
define_corners $corner
foreach lib $lib_files($corner) { read_liberty $lib }
read_db $flow/6_final.odb

# MODE CONSTRAINTS
# The mode file drives every input with sg13g2_buf_4. write_timing_model would
# put the buffer's delay into every arc and the chip counts its own driver again,
# so the driving cell is skipped here. Each input gets the slew the buffer gives
# it in the flat analysis instead.
set driving_cells 0
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} { incr ::driving_cells }
read_sdc constraints/dftx_$mode.sdc
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
if {!$driving_cells} { error "constraints/dftx_$mode.sdc sets no driving cell" }
source $::env(VIEWS_SLEWS)
# OUTPUT LOAD
# write_timing_model indexes each clock-to-output table by the driver's whole load:
# the port's own net, which it also writes as the port's capacitance, and whatever
# the chip adds. The chip's timer counts that capacitance on the net again. The
# constraints' 20 fF on each output would stay in every table as well, since the
# reduced parasitics keep the load that was in place when they were first read, and
# the chip would count it twice: 0.11 ns on the frame bus at the slow corner. The
# outputs are therefore unloaded before the parasitics are read, and the session's
# flat timing below is the delay into the port's own net alone.
set_load 0 [all_outputs]
set_propagated_clock [all_clocks]
read_spef $flow/6_final_$corner.spef

# FLAT TIMING AT THE PORTS
report_checks -from [get_ports smp_*] -path_delay min_max -format full_clock_expanded -digits 3
report_checks -to [get_ports {frm_* scan_out*}] -path_delay min_max -format full_clock_expanded -digits 3

# GENERATED CLOCKS
# write_timing_model relates a clock-to-output arc to the port of the launching
# clock. The line registers run on line_clock, defined on the merge gate, so the
# frame bus would get no arc and line_clk_out one from itself. Both generated
# clocks are removed, and the selected reference then times the line tree.
foreach clock {line_clock line_clk_out} {
  if {[llength [get_clocks -quiet $clock]]} { delete_clock [get_clocks $clock] }
}

# SELECTED SIDE
# The selected side's gate latch is held open, as in steady operation. Its enable
# only changes while the reference is low, when the gate's output is low as well,
# so nothing that enters the gate beside the reference moves the line clock. Left
# free, a falling reference reaches line_clk_out and the line tree through the
# latch, and the two timers take different false paths there. find_timing_paths
# takes the enable from D to Q, which write_timing_model does not search, so the
# view took the latch's opening instead (2.768 against 2.385 ns for the fall in
# line_b at the slow corner, where the reference itself gives 1.903 ns).
if {$mode in {line_a line_b}} {
  set_case_analysis 1 [get_pins u_line_clock_mux.u_latch_[string index $mode end]/Q]
}

# CLOCK TO OUTPUT EDGES
# write_timing_model gives each clock-to-output arc a table for both output edges,
# also for an edge that no path reaches, and fills that table from a value it never
# set. line_clk_out follows each clock edge with the same edge only, so its
# rising_edge cell_fall and falling_edge cell_rise changed from build to build. The
# edges that paths reach are listed here with their delay, at the mode's output
# load and without derates as the writer times them, and views_files.py keeps only
# their tables.
unset_timing_derate
foreach output_edge {rise fall} {
  report_checks -${output_edge}_to [get_ports line_clk_out] -unconstrained -path_delay max -digits 3
}
set edges [open $::env(VIEWS_EDGES) w]
foreach port [lsort [lmap port [all_outputs] { get_full_name $port }]] {
  foreach clock [all_clocks] {
    set sources [lmap source [get_property $clock sources] { get_full_name $source }]
    foreach clock_edge {rise fall} edge_time [$clock waveform] {
      foreach output_edge {rise fall} {
        foreach end [find_timing_paths -${clock_edge}_from $clock -${output_edge}_to [get_ports $port] \
            -unconstrained -path_delay max] {
          set arrival [get_property [lindex [get_property $end points] end] arrival]
          foreach source $sources {
            puts $edges [format "%s %s %s %s %.4f" $port $source $clock_edge $output_edge \
              [expr {$arrival - $edge_time * 1e9}]]
          }
        }
      }
    }
  }
}
close $edges

write_timing_model -library_name dftx_${mode}_$corner $::env(VIEWS_LIB)
