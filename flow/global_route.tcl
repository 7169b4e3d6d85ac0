source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports/8_groute
file mkdir $report_dir

read_db $flow_dir/7_cts.odb
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $stdcell_lib($corner)
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
source constraints/func.sdc
source $wire_rc_tcl
set_dont_use $dont_use_cells

# layers
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# The router writes overflow markers only where there is overflow, so its usage table by layer is
# kept as the congestion report as well.
pin_access
utl::redirectFileBegin $report_dir/congestion.txt
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $report_dir/congestion.rpt -verbose
utl::redirectFileEnd

# incremental repair
# Slew, load and setup are repaired here. Hold repair on routed parasitics reroutes the grid after every
# buffer that it inserts and had not ended after ten minutes, so hold waits for the repair on extracted
# parasitics after detailed routing. The repair reads placement estimates, because its updates of the
# global routes stopped one run with a heap underflow in the maze router (GRT-0183). The router only
# collects the nets that the repair changes, and reroutes them once it has ended.
estimate_parasitics -placement
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $groute_setup_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair.rpt
estimate_parasitics -global_routing

# antennas
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose -report_file_name $report_dir/check_placement.txt
global_connect
check_antennas -report_file $report_dir/antennas.txt

# reports
estimate_parasitics -global_routing
report_tns > $report_dir/timing.txt
report_checks -path_delay max -scenes slow -format slack_only >> $report_dir/timing.txt
report_checks -path_delay min -scenes fast -format slack_only >> $report_dir/timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report_dir/worst_paths.txt
tee -quiet -file $report_dir/area.txt {report_design_area}
tee -quiet -file $report_dir/cells.txt {report_cell_usage}

write_db $flow_dir/8_groute.odb

# The congestion heat map is drawn only in an interactive session, so the picture shows the placed
# cells and macros at this stage.
save_image -resolution $final_image_resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} \
  $flow_dir/reports/groute.png
