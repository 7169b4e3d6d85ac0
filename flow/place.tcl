source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports/5_place
file mkdir $report_dir

read_db $flow_dir/4_pdn.odb
read_liberty $stdcell_lib(slow)
foreach lib $macro_libs(slow) {
  read_liberty $lib
}
source constraints/func.sdc
source $wire_rc_tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# global placement
set timing_args {}
if {$place_timing_driven} {
  set timing_args -timing_driven
}
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding \
  {*}$timing_args

# electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
source flow/fanout_tree.tcl
build_fanout_trees place $tree_fanout_threshold $tree_leaf_buffer $tree_branch_buffer $tree_max_fanout \
  $tree_control_pins
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# timing repair
repair_timing -setup -setup_margin $place_setup_margin

# legalization
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/check_placement.txt

# The port and repair buffers come without supply connections, and the rules of the power grid stage
# are kept in the database.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/$net.rpt
}

# reports
tee -quiet -file $report_dir/area.txt {report_design_area}
tee -quiet -file $report_dir/cells.txt {report_cell_usage}

write_db $flow_dir/5_place.odb
write_def $flow_dir/5_place.def
save_image -resolution $place_image_resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} \
  $flow_dir/reports/place.png
