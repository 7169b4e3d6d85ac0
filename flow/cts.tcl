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

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement

# The port budgets count from the mean clock arrival at the registers, which exists only now.
set ::clock_tree_built 1
source constraints/func.sdc
estimate_parasitics -placement

# timing repair
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin

# In shift mode the clock gates are open and every scan input is a short path from the flop before
# it, so hold is repaired again with scan_en and test_mode free.
unset_case_analysis [get_ports {scan_en test_mode}]
source constraints/shift.sdc
estimate_parasitics -placement
repair_timing -hold -hold_margin $cts_hold_margin

source constraints/func.sdc
estimate_parasitics -placement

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

# clock arrivals
# The spread is read from the arrival at every register clock pin rather than from report_clock_skew,
# which gives the skew of timed paths only. With both corners loaded, the late arrival is the slow
# corner's and the early arrival the fast corner's.
set report [open $report_dir/clock.txt w]
puts $report [format "%-6s %-6s %6s %8s %8s %8s %8s" clock corner pins earliest mean latest spread]
foreach clock {clk pclk} {
  set pins [all_registers -clock $clock -clock_pins]
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set arrivals [lmap pin $pins {get_property $pin $property}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "%-6s %-6s %6d %8.3f %8.3f %8.3f %8.3f" $clock $corner [llength $pins] \
      $earliest $mean $latest [expr {$latest - $earliest}]]
  }
}
close $report

# gating checks
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name == $clock_gate_cell"] -filter "lib_pin_name == GATE"]
report_checks -path_delay max -scenes slow -to $gate_enables -group_path_count 100 -endpoint_path_count 1 \
  -format end > $report_dir/gating_setup.txt
report_checks -path_delay max -scenes slow -to $gate_enables -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/gating_worst.txt

tee -quiet -file $report_dir/area.txt {report_design_area}
tee -quiet -file $report_dir/cells.txt {report_cell_usage}

write_db $flow_dir/7_cts.odb
