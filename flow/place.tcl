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

# SRAM capture registers
# A read takes about 5.5 ns from the macro's clock to its data at the slow corner, which leaves under
# 1 ns of the period for wire and setup. The placer pulled the east buffer banks' capture registers
# up to 850 um toward the output queue that reads them, so each register of a data output is put in
# the first row outside the halo, under its pin. The queue then takes the long wire in a cycle of its own.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set capture_registers 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lmap load [[$iterm getNet] getITerms] {if {[$load isInputSignal]} {set load} else continue}]
    if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      error "[$macro getName]/[[$iterm getMTerm] getName] does not drive one register alone"
    }
    set register [[lindex $loads 0] getInst]
    set pin_box [$iterm getBBox]
    set register_x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$register getMaster] getWidth]) / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set register_y [expr {[$macro_box yMin] - [ord::microns_to_dbu $macro_pin_halo] - $row_height}]
    } else {
      set register_y [expr {[$macro_box yMax] + [ord::microns_to_dbu $macro_pin_halo]}]
    }
    $register setLocation $register_x $register_y
    incr capture_registers
  }
}
puts "$capture_registers SRAM capture registers placed under their pins"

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
