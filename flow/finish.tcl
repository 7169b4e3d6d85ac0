source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports/10_final
file mkdir $report_dir

read_db $flow_dir/9_eco.odb

# fill
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/check_placement.txt
global_connect

# views
write_db $flow_dir/10_final.odb
write_def $flow_dir/10_final.def
write_verilog -remove_cells $fill_cells $flow_dir/10_final.v
tee -quiet -file $report_dir/area.txt {report_design_area}
tee -quiet -file $report_dir/cells.txt {report_cell_usage}

# The kit's layer table names no LEF, and KLayout would look for them beside the DEF, so every LEF is
# passed to the stream by its full path.
puts [exec $::env(PYTHON_EXE) flow/stream_gds.py --top $design_top --def $flow_dir/10_final.def \
  --tech $klayout_tech --layer-map $gds_layer_map --lef $tech_lef $stdcell_lef {*}$macro_lefs \
  --gds $stdcell_gds {*}$macro_gds --out $flow_dir/10_final.gds 2>@ stderr]

save_image -resolution $final_image_resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option {Misc/Instances/Names false} \
  $flow_dir/reports/final.png
