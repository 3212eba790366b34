# Second session of a repair round or of the spare cells: detailed routing of the
# nets that the first session routed globally, antenna repair and fill. See
# flow/eco.tcl for why this is a session of its own.
source flow/common.tcl
set_thread_count $route_threads
set eco_output $::env(ECO_OUTPUT)
load_stage $build_dir/${eco_output}_grt.odb 1
set block [ord::get_db_block]

set route_arguments [list -output_drc $build_dir/reports/${eco_output}_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
set round 0
while {([incr round] == 1 || [check_antennas]) && $round <= 3} {
  repair_antennas $antenna_diode -iterations 3 -ratio_margin $antenna_margin
  detailed_route {*}$route_arguments
}
check_antennas -report_file $build_dir/reports/${eco_output}_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} { error "unrouted nets remain" }

write_db $build_dir/${eco_output}.odb
