# Functional ECO, second session: detailed routing of the nets that the first
# session routed globally, antenna repair, fill, and the ECO's final database,
# DEF and netlist. The detailed router refuses guides with congestion in the
# session that built them (DRT-0352), as in the flow's repair rounds.
source flow/common.tcl
set_thread_count $route_threads
load_stage $build_dir/5_1_eco_grt.odb 1
set block [ord::get_db_block]
file mkdir $build_dir/reports

set route_arguments [list -output_drc $build_dir/reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
set round 0
while {[check_antennas] && [incr round] <= 3} {
  repair_antennas $antenna_diode -iterations 3 -ratio_margin $antenna_margin
  detailed_route {*}$route_arguments
}
check_antennas -report_file $build_dir/reports/eco_antennas.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
if {![design_is_routed]} { error "unrouted nets remain" }
write_db $build_dir/5_2_eco_route.odb

# FINAL DATABASE, DEF AND NETLIST
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v -remove_cells $fill_cells
report_check_types -max_fanout -violators
report_design_area
