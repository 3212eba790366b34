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

write_timing_model -library_name dftx_${mode}_$corner $::env(VIEWS_LIB)
