source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports/9_route
file mkdir $report_dir

read_db $flow_dir/8_groute.odb
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# detailed route
set route_args [list -output_drc $report_dir/drc.rpt -droute_end_iter $droute_end_iteration \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args

# Each repair of a long net reroutes it, which can leave a new antenna elsewhere, so repair and
# routing alternate for a few rounds.
for {set round 0} {$round < $droute_antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/antennas.txt

check_placement -verbose -report_file_name $report_dir/check_placement.txt
global_connect

write_db $flow_dir/9_route.odb

# extracted timing
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $stdcell_lib($corner)
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
source constraints/func.sdc
source flow/extract.tcl
extract_corners $flow_dir/9_route {slow fast}
report_tns > $report_dir/timing.txt
report_checks -path_delay max -scenes slow -format slack_only >> $report_dir/timing.txt
report_checks -path_delay min -scenes fast -format slack_only >> $report_dir/timing.txt
report_checks -path_delay min -scenes slow -format slack_only >> $report_dir/timing.txt
tee -quiet -file $report_dir/area.txt {report_design_area}
tee -quiet -file $report_dir/cells.txt {report_cell_usage}
