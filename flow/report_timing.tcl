source flow/settings.tcl
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

read_lef $tech_lef
read_lef $stdcell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $stdcell_lib(slow)
foreach lib $macro_libs(slow) {
  read_liberty $lib
}

set design $::env(TIMING_DESIGN)
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_verilog $design
  link_design $design_top
}
source constraints/func.sdc

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}

# Until every cell is placed the paths carry no wire load, so the figures are cell delays alone.
if {$unplaced == 0} {
  source $wire_rc_tcl
  estimate_parasitics -placement
}

set path_format {-format full_clock_expanded -fields {slew cap fanout} -digits 3}

check_setup -verbose > $report_dir/check_setup.txt

report_tns > $report_dir/timing.txt
report_checks -path_delay max -format slack_only >> $report_dir/timing.txt
report_checks -path_delay min -format slack_only >> $report_dir/timing.txt

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 {*}$path_format > $report_dir/worst_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 {*}$path_format > $report_dir/worst_hold_paths.txt

# sram read data
file delete $report_dir/sram_read_paths.txt
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  report_checks -path_delay max -from $macro -group_path_count 3 -endpoint_path_count 1 {*}$path_format >> $report_dir/sram_read_paths.txt
}

# sorter layers
# The held entries are the input register of a pass and rank1 to rank5 hold the layers between, so
# the paths among them are the six compare-exchange layers.
set sorter_layers [get_cells {u_sorter.held_* u_sorter.rank*}]
report_checks -path_delay max -from $sorter_layers -to $sorter_layers -group_path_count 10 -endpoint_path_count 1 {*}$path_format > $report_dir/sorter_layer_paths.txt

# clock gate enables
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == GATE"]
report_checks -path_delay max -to $gate_enables -group_path_count 10 -endpoint_path_count 1 {*}$path_format > $report_dir/gate_enable_paths.txt

# port budgets
set port_report [open $report_dir/port_paths.txt w]
foreach {interface direction pattern} {
  adc in {adc_data*}
  link in {link_ready}
  link out {link_data* link_valid}
  apb in {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
  apb out {apb_prdata* apb_pready apb_pslverr}
} {
  set ports [get_ports $pattern]
  if {$direction eq "in"} {
    set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $ports -path_delay max -group_path_count 1]
  }
  foreach path $paths {
    puts $port_report [format "%-5s %-4s slack %7.3f ns  %s" $interface $direction \
      [expr {[$path slack] * 1e9}] [get_full_name [[$path path] pin]]]
  }
}
close $port_report
