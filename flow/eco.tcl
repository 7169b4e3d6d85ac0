source flow/settings.tcl
source flow/extract.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports/9_eco
file mkdir $report_dir

# Each round is a session of its own, because extraction drops the router's patches from the database.
# Round 1 starts from the routed database and every later round from the one before it.
set round $::env(ECO_ROUND)
if {$round == 1} {
  set source $flow_dir/9_route
} else {
  set source $flow_dir/9_eco_[expr {$round - 1}]
}
set target $flow_dir/9_eco_$round

read_db $source.odb
define_corners {*}$eco_corners
foreach corner $eco_corners {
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
foreach corner $eco_corners {
  read_spef -corner $corner $source.$corner.spef
}

proc report_stage {file} {
  report_tns > $file
  foreach corner $::eco_corners {
    report_checks -path_delay max -scenes $corner -format slack_only >> $file
    report_checks -path_delay min -scenes $corner -format slack_only >> $file
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}
report_stage $report_dir/timing_before_$round.txt

# clock nets
# The trees were balanced at the clock tree stage, so no repair here adds, removes or resizes a cell
# on a clock net, registers included.
# The tree's buffers are held, and registers get no other size because the sequential cells are left out
# of repair, so that no clock pin moves.
set block [ord::get_db_block]
set clock_nets {}
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $clock_tree_cells} {
      dict set clock_cells [[$driver getInst] getName] [$driver getInst]
    }
  }
}
if {[llength $clock_nets] == 0} {
  error "no clock nets in $source.odb"
}
foreach net $clock_nets {
  $net setDoNotTouch 1
}
dict for {name inst} $clock_cells {
  $inst setDoNotTouch 1
}
set sequential_cells [get_lib_cells $eco_sequential_cells]
if {[llength $sequential_cells] == 0} {
  error "no sequential cells in the libraries"
}
set_dont_use $sequential_cells
puts "eco: [llength $clock_nets] clock nets, [dict size $clock_cells] tree cells and [llength $sequential_cells] sequential cells kept out of repair"

# cells before the change
proc instance_nets {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }
}
set placed_before {}
set nets_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  dict set nets_before [$inst getName] [instance_nets $inst]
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

# repair
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# clock leaves
# The sign-off holds the clock slew at register pins to 150 ps at the typical corner, which the tree
# stage does not judge. SRAM and clock gate pins are not registers here: a stronger trunk leaf before
# the fitters' gates moved their trees 80 ps earlier and the spread past its budget. A leaf buffer that stands far from some of its registers (the event buffer's
# record register in route-11, 181 ps at the end of 310 um) becomes the largest buffer, and its nets
# are routed again. Nothing else on a clock net changes.
set clock_pin_slew 0.150
set clock_leaf_buffer sg13g2_buf_16
proc worst_register_clock_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock] ||
        [$master getName] eq $::clock_gate_cell} {
      continue
    }
    sta::redirect_string_begin
    report_slews -scenes typical -digits 4 [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set line [sta::redirect_string_end]
    if {![regexp {\^ ([0-9.]+):[0-9.]+ v ([0-9.]+):} $line -> rise fall]} {
      error "eco: unread slew report: $line"
    }
    set worst [expr {max($worst, $rise, $fall)}]
  }
  return $worst
}
set leaf_nets {}
foreach net $clock_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {$driver_master eq $clock_leaf_buffer || ![string match sg13g2_buf_* $driver_master] ||
      [worst_register_clock_slew $net] <= $clock_pin_slew} {
    continue
  }
  set driver_nets {}
  foreach iterm [$driver_inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend driver_nets [$iterm getNet]
      lappend leaf_nets [[$iterm getNet] getName]
    }
  }
  foreach driver_net $driver_nets {
    $driver_net setDoNotTouch 0
  }
  $driver_inst setDoNotTouch 0
  replace_cell [$driver_inst getName] $clock_leaf_buffer
  $driver_inst setDoNotTouch 1
  foreach driver_net $driver_nets {
    $driver_net setDoNotTouch 1
  }
}
puts "eco: [expr {[llength $leaf_nets] / 2}] clock leaf buffers over $clock_pin_slew ns at register pins strengthened"

# strong drivers
# A buffer driver becomes the strong buffer. Any other driver keeps its function and gets the strong
# buffer beside it, which then drives the wire.
set strong_buffer sg13g2_buf_8
set ::strong_index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] strong_buffer_*]]
proc strengthen_driver {driver} {
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {$driver_master eq $::strong_buffer || [$driver_inst isDoNotTouch]} {
    return 0
  }
  if {[string match sg13g2_buf_* $driver_master]} {
    replace_cell [$driver_inst getName] $::strong_buffer
  } else {
    lassign [$driver getAvgXY] found driver_x driver_y
    insert_buffer -buffer_cell $::strong_buffer -net [get_nets [[$driver getNet] getName]] \
      -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
      -buffer_name strong_buffer_$::strong_index -net_name strong_net_$::strong_index
    incr ::strong_index
  }
  return 1
}

# SRAM inputs
# The lower banks' write data runs through the channel between the stacks, where detours left a few
# small drivers with more wire than the macro pins' slew limit of 0.6 ns allows, and repair, which
# sizes on estimated wire, passed them over, among them an a21oi_1 on an address pin of the east walk
# SRAM in run signoff-10 (0.644 ns at the slow corner). The pins are judged again after hold repair,
# whose delay cells may drive a macro pin.
set macro_input_slew 0.6
proc repair_macro_inputs {stage} {
  set block [ord::get_db_block]
  set strengthened 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin slew_max] <= $::macro_input_slew * (1.0 - $::repair_slew_margin / 100.0)} {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        incr strengthened [strengthen_driver $driver]
      }
    }
  }
  puts "eco: $stage: $strengthened drivers of SRAM inputs over the slew limit strengthened"
}
repair_macro_inputs "after repair"

# register outputs over their load limit
# Registers are left out of repair, so a capture register that drives its long wire to the output
# queue alone stayed over its capacitance limit (read_data[7] of bank 1 in route-7, 0.36 pF against
# 0.30 pF) in every round.
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set capacitance_report [sta::redirect_string_end]
set buffered_registers 0
foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $capacitance_report] {
  set pin [get_pins $pin_name]
  if {[llength $pin] != 1} {
    error "eco: no pin $pin_name in the design"
  }
  set driver [sta::sta_to_db_pin $pin]
  if {[[[$driver getInst] getMaster] isSequential]} {
    incr buffered_registers [strengthen_driver $driver]
  }
}
puts "eco: $buffered_registers register outputs over their capacitance limit buffered"

# weak drivers on near-critical paths
# One path of route-7 stayed 0.11 to 0.16 ns short in each of three rounds: an a221oi_1, which has no
# larger size, drove 0.078 pF of routed wire at a 1.57 ns slew, and the repair swapped pins and judged
# the changed net on placement estimates. A driver at such a slew on a path within this margin gets a
# strong buffer, judged on the extracted wire.
set weak_path_margin 0.3
set weak_drive_slew 1.0
set weak_drivers {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $weak_path_margin] {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port] ||
        [get_property $pin slew_max] <= $weak_drive_slew} {
      continue
    }
    dict set weak_drivers [get_full_name $pin] [sta::sta_to_db_pin $pin]
  }
}
set strengthened_weak 0
dict for {name driver} $weak_drivers {
  incr strengthened_weak [strengthen_driver $driver]
}
puts "eco: [dict size $weak_drivers] drivers over $weak_drive_slew ns on paths within $weak_path_margin ns, $strengthened_weak strengthened"

# SRAM outputs
# Repair buffers no macro output. An SRAM output whose load comes within the margin of its limit gets
# a buffer against its pin, which then drives the wire.
set load_index [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] load_buffer_*]]
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" ||
        ![string match $eco_macro_output_pins [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [get_nets [[$iterm getNet] getName]]
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name $net]
    set net_report [sta::redirect_string_end]
    if {![regexp {Total capacitance: *[0-9.]+-([0-9.]+)} $net_report -> load]} {
      error "no load in the report of [[$iterm getNet] getName]"
    }
    if {$load > $eco_macro_output_limit * (1.0 - $repair_cap_margin / 100.0)} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      insert_buffer -buffer_cell $eco_macro_output_buffer -net $net \
        -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
        -buffer_name load_buffer_$load_index -net_name load_net_$load_index
      incr load_index
      incr buffered
    }
  }
}
puts "eco: $buffered SRAM outputs over their load limit buffered"

# setup
# The repair judges each net that it changes on placement estimates, and the same paths came out of
# detailed routing 0.23 to 0.32 ns slower than it had judged them, in each of the four rounds of route-7
# and route-8. Setup is therefore repaired to a margin above that, in place of the settings' 0.1 ns.
set eco_setup_margin 0.35
repair_timing -setup -setup_margin $eco_setup_margin

# input buffers
# Placement gives every input a buffer beside its pin except those under case analysis and the scan
# inputs, so scan_en drove its fanout tree across the die from the pin, and a hold buffer put on that
# net in the middle of the die missed shift-mode hold by 0.35 to 0.39 ns once routed (first rounds of
# route-7 and route-8). Such a port gets its buffer here, and hold is repaired behind it.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial] ||
      [$net isDoNotTouch]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $antenna_diode} continue
    $iterm getInst
  }]
  if {[llength $loads] == 0 ||
      ([llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]])} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    error "eco: no pin for port [$bterm getName]"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  # A bracket of a bus port's name in an instance name broke the sign-off's reading of its parasitics.
  set port_name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -buffer_cell $strong_buffer -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $port_x] [ord::dbu_to_microns $port_y]] \
    -buffer_name input_port_$port_name -net_name input_port_net_$port_name
  incr port_buffers
}
puts "eco: $port_buffers input ports without a buffer given one"

# A hold delay on an input port's own net would delay every path from that port, so the nets from
# ports to their input buffers are kept as they are and hold is repaired behind the buffers. Ports
# without an input buffer, such as the scan inputs, are repaired on their own nets.
set port_nets {}
foreach bterm [$block getBTerms] {
  set loads [lmap iterm [[$bterm getNet] getITerms] {[$iterm getInst] getName}]
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1 && [string match input* [lindex $loads 0]] &&
      ![[$bterm getNet] isDoNotTouch]} {
    [$bterm getNet] setDoNotTouch 1
    lappend port_nets [$bterm getNet]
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
repair_macro_inputs "after hold repair"
foreach net $port_nets {
  $net setDoNotTouch 0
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
check_placement -verbose -report_file_name $report_dir/check_placement_$round.txt

# Every net on a new, resized or moved cell loses its wires and is routed again, and so does every net
# that a cell's pin left or joined, as in a pin swap or a buffer behind a register.
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now} {
    set names [instance_nets $inst]
  } else {
    set names {}
    foreach before [dict get $nets_before $name] after [instance_nets $inst] {
      if {$before ne $after} {
        lappend names $before $after
      }
    }
  }
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets $net_name $net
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
  if {[$net getSigType] eq "CLOCK" && $name ni $leaf_nets} {
    error "eco: clock net $name changed"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $placed_before]}] cells added, [dict size $changed_nets] nets rerouted"
global_route -end_incremental -congestion_report_file $report_dir/congestion_$round.rpt

# detailed route
set route_args [list -output_drc $report_dir/drc_$round.rpt -droute_end_iter $droute_end_iteration \
  -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set antenna_round 0} {$antenna_round < $droute_antenna_rounds && [check_antennas]} {incr antenna_round} {
  repair_antennas $antenna_diode
  detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/antennas_$round.txt
foreach net $clock_nets {
  $net setDoNotTouch 0
}
dict for {name inst} $clock_cells {
  $inst setDoNotTouch 0
}
global_connect

write_db $target.odb

# extracted timing
# The round is met when setup and hold hold at every corner in both modes and no pin breaks its slew or
# capacitance limit. The next round, if any, starts from this database.
extract_corners $target $eco_corners
report_stage $report_dir/timing_$round.txt
# The timing tool keeps times in seconds.
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set worst_hold [expr {[sta::worst_slack_cmd min] * 1e9}]
unset_case_analysis [get_ports {scan_en test_mode}]
source constraints/shift.sdc
set shift_hold [expr {[sta::worst_slack_cmd min] * 1e9}]
source constraints/func.sdc
# Slew and capacitance are judged with the extracted wires too, macro pins included, since the round
# of route-6 met timing with one SRAM address pin over its slew limit.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical_violations [regexp -all {VIOLATED} [sta::redirect_string_end]]
set block [ord::get_db_block]
set clock_slew 0.0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set clock_slew [expr {max($clock_slew, [worst_register_clock_slew $net])}]
  }
}
set status [open $report_dir/round_$round.txt w]
puts $status [format "setup %.4f hold %.4f shift_hold %.4f electrical %d clock_slew %.4f" $worst_setup \
  $worst_hold $shift_hold $electrical_violations $clock_slew]
close $status
if {$worst_setup >= 0 && $worst_hold >= 0 && $shift_hold >= 0 && $electrical_violations == 0 &&
    $clock_slew <= $clock_pin_slew} {
  close [open $target.met w]
}

source flow/clock_report.tcl
report_clock_arrivals $report_dir/clock_$round.txt
report_gating $report_dir/gating_$round
tee -quiet -file $report_dir/area_$round.txt {report_design_area}
tee -quiet -file $report_dir/cells_$round.txt {report_cell_usage}
