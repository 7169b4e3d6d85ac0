source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports/2_scan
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
read_verilog $flow_dir/1_synth.v
link_design $design_top

# ABC leaves about one buffer a gate, which only hides the real loads from placement and repair.
remove_buffers

# scan flops
set_dont_use $dont_use_cells
scan_replace

set plain_flops [get_cells -filter "ref_name =~ sg13g2_df*"]
if {[llength $plain_flops]} {
  error "scan_replace left [llength $plain_flops] flops without a scan twin"
}

tee -quiet -file $report_dir/cells.txt {report_cell_usage -verbose}

write_db $flow_dir/2_scan.odb
write_verilog $flow_dir/2_scan.v
