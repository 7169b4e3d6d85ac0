source flow/settings.tcl
source flow/extract.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports/9_eco
file mkdir $report_dir

read_db $flow_dir/9_route.odb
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
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells
# The repair estimates the nets that it changes, so it needs the placement estimate of every net, which
# the extracted parasitics then replace.
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/9_route.$corner.spef
}

proc report_stage {file} {
  report_tns > $file
  report_checks -path_delay max -scenes slow -format slack_only >> $file
  report_checks -path_delay min -scenes slow -format slack_only >> $file
  report_checks -path_delay min -scenes fast -format slack_only >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
report_stage $report_dir/timing_before.txt

# cells before the change
set block [ord::get_db_block]
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# hold buffers on failing setup paths
# Hold repair before routing judged on estimates and put delay cells on shared nets, such as the link's
# ready input, that setup cannot afford once extracted. Those on a path that fails setup are removed,
# and hold is repaired again below on the extracted parasitics.
set removed_nets {}
set removed_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match hold* $name] && [get_property [get_pins $name/X] slack_max] < 0} {
    lappend removed_buffers $name
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
        lappend removed_nets [[$iterm getNet] getName]
      }
    }
  }
}
if {[llength $removed_buffers] > 0} {
  remove_buffers {*}$removed_buffers
}
puts "eco: [llength $removed_buffers] hold buffers removed from failing setup paths"

# clock pin slew
# A register far from the rest of its cluster sees a slow edge through the wire alone. Such a pin gets a
# buffer half way along that wire, so that its edge meets the sign-off limit at the typical corner.
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $eco_clock_pin_slew} {
    lappend slow_pins $pin
  }
}
set pin_index 0
foreach pin $slow_pins {
  set sink [sta::sta_to_db_inst [$pin instance]]
  set iterm [$sink findITerm [get_property $pin lib_pin_name]]
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      lassign [[$driver getInst] getLocation] driver_x driver_y
    }
  }
  lassign [$sink getLocation] sink_x sink_y
  insert_buffer -buffer_cell $cts_root_buffer -load_pins $pin \
    -location [list [ord::dbu_to_microns [expr {($driver_x + $sink_x) / 2}]] \
    [ord::dbu_to_microns [expr {($driver_y + $sink_y) / 2}]]] \
    -buffer_name clock_pin_buffer_$pin_index -net_name clock_pin_net_$pin_index
  incr pin_index
}
puts "eco: [llength $slow_pins] clock pins over $eco_clock_pin_slew ns at the slow corner"

# repair
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# loads that repair leaves
# Repair buffers neither clock nets nor macro outputs. A root clock gate or an SRAM output whose load
# comes within the margin of its limit gets a buffer against its pin, which then drives the wire.
set load_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set limit ""
    foreach {pattern value} $eco_load_limits {
      if {[string match $pattern [[$iterm getMTerm] getName]]} {
        set limit $value
      }
    }
    if {$limit eq ""} {
      continue
    }
    set net [get_nets [[$iterm getNet] getName]]
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set net_report [sta::redirect_string_end]
    if {![regexp {Total capacitance: *[0-9.]+-([0-9.]+)} $net_report -> load]} {
      error "no load in the report of [[$iterm getNet] getName]"
    }
    if {$load > $limit * (1.0 - $repair_cap_margin / 100.0)} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      insert_buffer -buffer_cell $cts_root_buffer -net $net \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name load_buffer_$load_index -net_name load_net_$load_index
      incr load_index
    }
  }
}
puts "eco: $load_index drivers over their load limit buffered"

repair_timing -setup -setup_margin $eco_setup_margin

# A hold delay on an input port's own net would delay every path from that port, so the nets from
# ports to their input buffers are kept as they are and hold is repaired behind the buffers. Ports
# without an input buffer, such as the scan inputs, are repaired on their own nets.
foreach bterm [$block getBTerms] {
  set loads [lmap iterm [[$bterm getNet] getITerms] {[$iterm getInst] getName}]
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1 && [string match input* [lindex $loads 0]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}
repair_timing -hold -hold_margin $eco_hold_margin

# In shift mode the clock gates are open and every scan input is a short path from the flop before
# it, so hold is repaired again with scan_en and test_mode free.
unset_case_analysis [get_ports {scan_en test_mode}]
source constraints/shift.sdc
repair_timing -hold -hold_margin $eco_hold_margin
source constraints/func.sdc
repair_timing -setup -setup_margin $eco_setup_margin
foreach bterm [$block getBTerms] {
  [$bterm getNet] setDoNotTouch 0
}

# legalization
# Only new and resized cells may move, so the untouched cells are locked while the placer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Antenna diodes already stand against their cells, so the padding of the earlier stages is dropped.
set_placement_padding -global -left 0 -right 0
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $report_dir/check_placement.txt

# Every net on a new, resized or moved cell loses its wires and is routed again.
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
}
foreach name $removed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed_nets $name $net
  }
}
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $placed_before]}] cells added, [dict size $changed_nets] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# detailed route
set route_args [list -output_drc $report_dir/drc.rpt -droute_end_iter $droute_end_iteration \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < $droute_antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas $antenna_diode
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/antennas.txt
global_connect

write_db $flow_dir/9_eco.odb

# extracted timing
extract_corners $flow_dir/9_eco {slow fast}
report_stage $report_dir/timing.txt
source flow/clock_report.tcl
report_clock_arrivals $report_dir/clock.txt
report_gating $report_dir/gating
tee -quiet -file $report_dir/area.txt {report_design_area}
tee -quiet -file $report_dir/cells.txt {report_cell_usage}
