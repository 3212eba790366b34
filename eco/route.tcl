# Functional ECO, routing session: detailed routing of the nets that the session
# before routed globally, antenna repair and fill. It runs twice: on the first
# session's 5_1_eco_grt.odb, writing 5_2_eco_route.odb, and on the repair session's
# 5_3_eco_grt.odb, writing 5_4_eco_route.odb and the ECO's final database, DEF and
# netlist (ECO_ROUTE_INPUT, ECO_ROUTE_OUTPUT, ECO_FINAL=1). The detailed router
# refuses guides with congestion in the session that built them (DRT-0352), as in
# the flow's repair rounds.
source flow/common.tcl
set_thread_count $route_threads
set input $::env(ECO_ROUTE_INPUT)
set output $::env(ECO_ROUTE_OUTPUT)
load_stage $build_dir/$input.odb 1
set block [ord::get_db_block]
file mkdir $build_dir/reports

set route_arguments [list -output_drc $build_dir/reports/${output}_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
set round 0
while {[check_antennas] && [incr round] <= 3} {
  repair_antennas $antenna_diode -iterations 3 -ratio_margin $antenna_margin
  detailed_route {*}$route_arguments
}
check_antennas -report_file $build_dir/reports/${output}_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} { error "unrouted nets remain" }
write_db $build_dir/$output.odb

# FINAL DATABASE, DEF AND NETLIST
if {[info exists ::env(ECO_FINAL)] && $::env(ECO_FINAL)} {
  write_db $build_dir/6_final.odb
  write_def $build_dir/6_final.def
  write_verilog $build_dir/6_final.v -remove_cells $fill_cells
}
report_check_types -max_fanout -violators
report_design_area
