source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
file mkdir $view_dir

# One corner a session, because with several corners loaded the fast model takes the slow corner's
# clock-to-output delays.
read_liberty $stdcell_lib($corner)
foreach lib $macro_libs($corner) {
  read_liberty $lib
}
read_db $flow_dir/10_final.odb
read_spef $flow_dir/9_eco.$corner.spef

# The model is written without the driving cells of the SDC, which would otherwise be counted into
# every arc from a port.
set ::clock_tree_built 1
if {$mode eq "func"} {
  set ::timing_model_view 1
  source constraints/func.sdc
  write_timing_model -library_name ${design_top}_$corner $view_dir/${design_top}_$corner.lib
  unset ::timing_model_view
}
source constraints/$mode.sdc

if {$corner eq "slow"} {
  write_sdc -no_timestamp $view_dir/${design_top}_$mode.sdc
}
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
}
