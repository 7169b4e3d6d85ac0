source flow/settings.tcl
source flow/extract.tcl

set flow_dir $::env(FLOW_DIR)
set view_dir $::env(VIEW_DIR)
set view $::env(VIEW)
file mkdir $view_dir

# The committed views must equal a fresh write, so each one opens with the target that writes it and
# carries no date.
proc mark_view {path comment} {
  set file [open $path r]
  set text [read $file]
  close $file
  set file [open $path w]
  puts $file $comment
  puts -nonewline $file $text
  close $file
}

# layout views
if {$view eq "layout"} {
  read_db $flow_dir/10_final.odb

  write_verilog -remove_cells $fill_cells $view_dir/$design_top.v

  write_abstract_lef -bloat_occupied_layers $view_dir/$design_top.lef
  mark_view $view_dir/$design_top.lef "# written by make views from the final database"

  # The SPEF files are named by corner here, and the timing sessions below read them back.
  extract_corners $view_dir/$design_top {}
  foreach corner [dict keys $extraction_capacitance_scale] {
    file rename -force $view_dir/$design_top.$corner.spef $view_dir/${design_top}_$corner.spef
  }
  exit
}

# timing views
# One corner a session, because with several corners loaded the fast model takes the slow corner's
# clock-to-output delays.
if {$view in {slow fast}} {
  set corner $view
  set mode func
} else {
  set corner slow
  set mode $view
}
read_liberty $stdcell_lib($corner)
foreach lib $macro_libs($corner) {
  read_liberty $lib
}
read_db $flow_dir/10_final.odb
read_spef $view_dir/${design_top}_$corner.spef
set ::clock_tree_built 1

# The model is written without the driving cells of the SDC, which would otherwise be counted into
# every arc from a port.
if {$view in {slow fast}} {
  set ::timing_model_view 1
  source constraints/func.sdc
  set model $view_dir/${design_top}_$corner.lib
  write_timing_model -library_name ${design_top}_$corner $model
  mark_view $model "/* written by make views from the final database, mode func */"

  # OpenSTA leaves off the semicolon that the Liberty syntax asks for after the cell area.
  exec sed -i -e {s/^\( *area : [0-9.]*\) *$/\1;/} $model
  exit
}

source constraints/$mode.sdc
write_sdc -no_timestamp $view_dir/${design_top}_$mode.sdc
