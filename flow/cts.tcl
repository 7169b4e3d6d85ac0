source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports/7_cts
file mkdir $report_dir

read_db $flow_dir/6_chains.odb
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $stdcell_lib($corner)
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
}
source constraints/func.sdc
source $wire_rc_tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# tie cells
# Synthesis leaves one tie-high cell on the reset pins of every flop without a reset, a net of over
# 8,000 pins across the die that stalled global routing. Each pin gets a tie cell of its own.
repair_tie_fanout [join $tie_high /]
repair_tie_fanout [join $tie_low /]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root clock gates
# Each unit gate is moved a short way below the pin of its clock, with its enable flop against its
# west side. The gate sees an early, barely buffered clock, while the flop is a leaf of the free
# tree, so the enable path loses the difference and must be kept to a short wire.

# STA and odb escape the brackets of flat names differently, so both are compared without escapes.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [string map {\\ {}} [get_full_name $cell]] 1
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [string match $clock_gate_pattern [$inst getName]]} {
    set port [lindex [[[$inst findITerm CLK] getNet] getBTerms] 0]
    if {$port eq ""} {
      error "clock gate [$inst getName] is not driven straight from a clock port"
    }
    lappend gates [list [$port getName] [$inst getName]]
  }
}
set gates [lsort -index 0 [lsort -dictionary -index 1 $gates]]

lassign $clock_gate_pitch pitch_x pitch_y
set top_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - $clock_gate_drop}]
set row 0
set column 0
set previous_port ""
set moved_flops 0
foreach entry $gates {
  lassign $entry port_name gate_name
  if {$port_name ne $previous_port} {
    set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set centre_x [expr {[ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
    if {$column != 0} {
      incr row
    }
    set column 0
    set previous_port $port_name
  }
  set x [expr {$centre_x + ($column - ($clock_gate_columns - 1) / 2.0) * $pitch_x}]
  set y [expr {$top_y - $row * $pitch_y}]

  set gate [$block findInst $gate_name]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED

  # An enable flop that also drives logic far away may reach its gate through repair buffers, which
  # are removed so that the flop drives the gate directly. Repair buffers the far branch again.
  set enable_buffers {}
  set net [[$gate findITerm GATE] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL" &&
         [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    lappend enable_buffers [[$driver getInst] getName]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[llength $enable_buffers] > 0} {
    remove_buffers {*}$enable_buffers
  }

  foreach iterm [[[$gate findITerm GATE] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $registers [string map {\\ {}} [$driver getName]]]} {
      set flop_x [expr {$x - [ord::dbu_to_microns [[$driver getMaster] getWidth]]}]
      $driver setLocation [expr {round($flop_x * $dbu)}] [expr {round($y * $dbu)}]
      $driver setPlacementStatus PLACED
      incr moved_flops
    }
  }

  incr column
  if {$column == $clock_gate_columns} {
    set column 0
    incr row
  }
}
if {$moved_flops != [llength $gates]} {
  error "found [llength $gates] root clock gates but only $moved_flops enable flops"
}

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement

# The tree builder moves clock gates to the middle of their sinks, which undoes the placement above,
# so the gates and their enable flops are held in place while the trees are built.
proc set_gate_status {gates status} {
  set block [ord::get_db_block]
  foreach entry $gates {
    set gate [$block findInst [lindex $entry 1]]
    $gate setPlacementStatus $status
    foreach iterm [[[$gate findITerm GATE] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setPlacementStatus $status
      }
    }
  }
}
set_gate_status $gates FIRM

# clock trees
# Dummy loads are left out because the tree builder finds no layout master for the inverter that it
# picks once two corners are loaded (CTS-0118).
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load
set_gate_status $gates PLACED

# fanout of the trees
# On the small trees behind the channels' accumulator gates the first buffer drove 32 buffers, while the
# kit limits every pin to 8. Loads over the limit are split, in order of position, among new buffers
# at the middle of each group.
set split_buffers 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      lappend loads [list [$iterm getInst] [[$iterm getMTerm] getName] $load_x $load_y]
    }
  }
  if {[llength $loads] <= $cts_max_fanout} {
    continue
  }
  set loads [lsort -real -index 2 $loads]
  set group_size [expr {int(ceil([llength $loads] / double((([llength $loads] + $cts_max_fanout - 1) / $cts_max_fanout))))}]
  for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
    set group [lrange $loads $first [expr {$first + $group_size - 1}]]
    set pins [lmap load $group {get_pins [[lindex $load 0] getName]/[lindex $load 1]}]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 3}]] / [llength $group]}]
    insert_buffer -buffer_cell $cts_root_buffer -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {round($centre_x)}]] [ord::dbu_to_microns [expr {round($centre_y)}]]] \
      -buffer_name clock_split_$split_buffers -net_name clock_split_net_$split_buffers
    incr split_buffers
  }
}
puts "clock loads split among $split_buffers buffers"

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement

# clock pin slew
# A register far from the rest of its cluster sees a slow edge through the wire alone. Such a pin gets a
# buffer half way along that wire, so that its edge meets the sign-off limit at the typical corner.
estimate_parasitics -placement
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $cts_clock_pin_slew} {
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
puts "[llength $slow_pins] clock pins over $cts_clock_pin_slew ns at the slow corner"
if {[llength $slow_pins] > 0} {
  detailed_placement
}

# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source constraints/func.sdc
estimate_parasitics -placement

# timing repair
repair_timing -setup -setup_margin $cts_setup_margin

# A hold delay on an input port's own net would delay every path from that port, so the nets from
# ports to their input buffers are kept as they are and hold is repaired behind the buffers. Ports
# without an input buffer, such as the scan inputs, are repaired on their own nets.
foreach bterm [$block getBTerms] {
  set loads [lmap iterm [[$bterm getNet] getITerms] {[$iterm getInst] getName}]
  if {[$bterm getIoType] eq "INPUT" && [llength $loads] == 1 && [string match input* [lindex $loads 0]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}
repair_timing -hold -hold_margin $cts_hold_margin

# In shift mode the clock gates are open and every scan input is a short path from the flop before
# it, so hold is repaired again with scan_en and test_mode free.
unset_case_analysis [get_ports {scan_en test_mode}]
source constraints/shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin

source constraints/func.sdc
estimate_parasitics -placement
foreach bterm [$block getBTerms] {
  [$bterm getNet] setDoNotTouch 0
}

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/check_placement.txt
global_connect

# timing
estimate_parasitics -placement
report_tns > $report_dir/timing.txt
report_checks -path_delay max -scenes slow -format slack_only >> $report_dir/timing.txt
report_checks -path_delay min -scenes fast -format slack_only >> $report_dir/timing.txt

# clock arrivals and gating checks
source flow/clock_report.tcl
report_clock_arrivals $report_dir/clock.txt
report_gating $report_dir/gating

tee -quiet -file $report_dir/area.txt {report_design_area}
tee -quiet -file $report_dir/cells.txt {report_cell_usage}

write_db $flow_dir/7_cts.odb
