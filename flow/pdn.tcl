source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports/4_pdn
file mkdir $report_dir

read_db $flow_dir/3_floorplan.odb

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $pdn_ring_width \
  -spacings $pdn_ring_spacing -core_offsets $pdn_ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $pdn_rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer Metal5 -width $pdn_metal5_width -pitch $pdn_metal5_pitch \
  -offset $pdn_metal5_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn_topmetal1_width -pitch $pdn_topmetal1_pitch \
  -offset $pdn_topmetal1_offset -snap_to_grid -extend_to_core_ring

# Metal1 and Metal5 run in the same direction, so the rails reach the grid only through the stacks
# under the TopMetal1 straps.
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid
# The macros' supply pins run upright on Metal4, VDD! over the third of the height next to the signal
# pins, VDDARRAY! over the rest and VSS! over all of it. Stripes at this pitch cross every pin.
define_pdn_grid -name sram -macro -cells [list $bank_macro $walk_macro] -grid_over_boundary \
  -voltage_domains CORE -halo $macro_side_halo
add_pdn_stripe -grid sram -layer Metal5 -width $pdn_sram_width -pitch $pdn_sram_pitch \
  -offset $pdn_sram_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# checks
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/$net.rpt
}

write_db $flow_dir/4_pdn.odb
