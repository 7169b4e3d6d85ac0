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
set_routing_layers -signal $signal_layers -clock $route_clock_layers
set_dont_use $dont_use_cells

# tie cells
# Synthesis leaves one tie-high cell on the reset pins of every flop without a reset, a net of over
# 8,000 pins across the die that stalled global routing. Each pin gets a tie cell of its own.
repair_tie_fanout [join $tie_high /]
repair_tie_fanout [join $tie_low /]

set block [ord::get_db_block]

# clock input buffer
# The clk pin sits at the middle of the north edge, and its net ran 785 um to the first buffer of the
# tree over 0.114 pF, so the edge that the chip delivers set the insertion delay. The pin drives one
# buffer beside it instead, and the tree is built from that buffer's output. pclk carries a third of
# that load and stays unbuffered, because a buffer there widened its tree's spread with every size.
set input_buffer_master [[ord::get_db] findMaster $clock_input_buffer]
set clock_bterm [$block findBTerm clk]
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_net [$clock_bterm getNet]
set input_buffer [odb::dbInst_create $block $input_buffer_master clk_input_buffer]
set buffered_net [odb::dbNet_create $block clk_buffered]
$buffered_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $buffered_net
}
[$input_buffer findITerm A] connect $port_net
[$input_buffer findITerm X] connect $buffered_net
$input_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax] - [$input_buffer_master getWidth]) / 2}] \
  [expr {[[$block getCoreArea] yMax] - $row_height}]
$input_buffer setPlacementStatus PLACED
detailed_placement
$input_buffer setPlacementStatus FIRM

# A route of clk_buffered without spacing ran beside a data net for 24 fF of coupling, and setup missed
# by 2 ps, so the net keeps twice the spacing to its neighbours.
create_ndr -name clock_input -spacing *2
assign_ndr -ndr clock_input -net clk_buffered

# root clock gates
# Placement left some gates by logic that their enable flop reads, up to 840 um from their registers
# (the east fitter's gate in the west half), and the gate then drove that wire to the first buffer of its
# tree. Each gate is moved to the middle of its clock pins, where the tree builder puts that buffer, so
# that the strong trunk carries the long wire. An enable flop that drives its gate alone moves with it.
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set sinks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm getInst
  }]
  set centre_x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex [$sink getLocation] 0}]] / double([llength $sinks]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex [$sink getLocation] 1}]] / double([llength $sinks]))}]
  $inst setLocation $centre_x $centre_y
  set enable_net [[$inst findITerm GATE] getNet]
  set enable_driver [$enable_net getFirstOutput]
  if {$enable_driver ne "NULL" && [[[$enable_driver getInst] getMaster] isSequential] &&
      [llength [$enable_net getITerms]] == 2} {
    [$enable_driver getInst] setLocation $centre_x $centre_y
  }
  incr moved_gates
}
detailed_placement
puts "$moved_gates root clock gates moved to the middle of their clock pins"

# clock trees
# The tree builder builds each gated tree from its gate and balances the gated trees against the free
# one with delay buffers. A gate held at the clock pin instead drove up to 1.3 mm of wire to its tree,
# close to its 0.3 pF limit, which the ECO later had to buffer after the trees were balanced.
# Dummy loads are left out because the tree builder finds no layout master for the inverter that it
# picks once two corners are loaded (CTS-0118).
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -tree_buf $cts_tree_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -sink_clustering_buffer $cts_sink_buffer \
  -macro_clustering_size $cts_gate_cluster_size -macro_clustering_max_diameter $cts_gate_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# fanout of the trees
# On the small trees behind the channels' accumulator gates the first buffer drove 32 buffers, while the
# kit limits every pin to 8. Loads over the limit are split, in order of position, among new buffers of
# the same master at the middle of each group.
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
    insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins $pins \
      -location [list [ord::dbu_to_microns [expr {round($centre_x)}]] [ord::dbu_to_microns [expr {round($centre_y)}]]] \
      -buffer_name clock_split_$split_buffers -net_name clock_split_net_$split_buffers
    incr split_buffers
  }
}
puts "clock loads split among $split_buffers buffers"

# leaf buffer sizes
# The tree builder gives the last buffer before the registers the tree's master, also where it drives
# four registers. Each buffer that drives only registers gets the smallest of cts_leaf_sizes whose edge at
# every register stays within cts_clock_pin_slew at the slow corner. sg13g2_buf_2 is left out, because its
# delay follows the load so closely that the leaves would spread the arrivals. Sizing the levels above in
# the same way put buf_2 on most of them and spread the arrivals over 1.25 ns.
estimate_parasitics -placement
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set leaf_buffers 0
set resized 0
foreach inst [$block getInsts] {
  if {!([string match clkbuf_* [$inst getName]] || [string match clock_split_* [$inst getName]])} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength [lmap pin $loads {if {[dict exists $register_clock_pins [get_full_name $pin]]} continue; set pin}]] > 0} {
    continue
  }
  incr leaf_buffers
  set original [[$inst getMaster] getName]
  foreach master $cts_leaf_sizes {
    replace_cell [$inst getName] $master
    if {[tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]] <= $cts_clock_pin_slew} {
      break
    }
  }
  if {[[$inst getMaster] getName] ne $original} {
    incr resized
  }
}
puts "$leaf_buffers leaf buffers sized by their load, $resized of them changed"

# balance of the gated trees
# The tree builder's own latency model of the gated trees differs from the timing of the same placement:
# it put the sorter's registers 0.5 ns after those of the coincidence unit, which they feed. Each root
# gate's registers are therefore brought to the mean arrival of their clock at the slow corner, in a few
# passes. A gate whose registers arrive late loses delay buffers, and one whose registers arrive early
# gets delay buffers of the smallest master, one for each such buffer's delay. Making every delay buffer
# that small instead put 0.8 ns on the mean arrival, because some of them drive long wires.
# Delay buffers stand below the gate, between its output and its tree, so that they stop with the gate.
# Ahead of the gate they ran in every idle cycle, 1.2 mW of the 5.4 mW of the free tree at idle in
# release 1.1 (record power-5). A chain that the tree builder put ahead of one gate alone moves below it.
proc tree_sink_terms {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend sinks {*}[tree_sink_terms [[$inst findITerm X] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc gate_sinks {net} {
  lmap iterm [tree_sink_terms $net] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}
}

proc mean_arrival {pins} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}
}

set root_gates [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
  set inst
}]
proc move_below_gate {gate buffer} {
  set block [ord::get_db_block]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  set clock_pin [$gate findITerm CLK]
  set gate_output [$gate findITerm GCLK]
  set gated_net [$gate_output getNet]
  set new_net [odb::dbNet_create $block delaynet_below_[$buffer getName]]
  $new_net setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm X] disconnect
  odb::dbNet_destroy $output_net
  $clock_pin connect $input_net
  $gate_output disconnect
  $gate_output connect $new_net
  [$buffer findITerm A] connect $new_net
  [$buffer findITerm X] connect $gated_net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}

proc buffer_below_gate {gate master name net_name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  set gate_output [$gate findITerm GCLK]
  set gated_net [$gate_output getNet]
  $gate_output disconnect
  $gate_output connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $gated_net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}

# A delay buffer whose tree ends only at root gates is copied below each of those gates and removed,
# where its input net can take its loads within the fanout limit.
proc tree_sinks {net} {
  lmap iterm [tree_sink_terms $net] {$iterm getInst}
}

proc copy_below_gates {buffer gates copy_index} {
  set block [ord::get_db_block]
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm X] getNet]
  set load_pins [lmap iterm [$output_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  foreach pin $load_pins {
    $pin disconnect
    $pin connect $input_net
  }
  foreach gate $gates {
    buffer_below_gate $gate [$buffer getMaster] delaybuf_copy_$copy_index delaynet_copy_$copy_index
    incr copy_index
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  return $copy_index
}

# first buffers of the gated trees
# Once the balance has taken the delay buffers from below a late gate, the gate drives the wire to the
# first buffer of its tree, wherever the tree builder put it: 287 um for the sorter's fourth rank gate
# and 399 um for the west fitter's gate in route-7, whose registers then arrived 0.2 to 0.3 ns later
# than this stage estimated and set the spread. That buffer stands beside the gate, or beside the last
# delay buffer below it, and drives the wire itself.
set gate_reach 50
proc pull_first_buffers {} {
  set pulled 0
  foreach gate $::root_gates {
    set driver $gate
    set net [[$gate findITerm GCLK] getNet]
    while 1 {
      set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {$iterm getInst} else continue}]
      if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
        break
      }
      set buffer [lindex $loads 0]
      if {[string match delaybuf_gate_* [$buffer getName]] || [string match delaybuf_copy_* [$buffer getName]]} {
        set driver $buffer
        set net [[$buffer findITerm X] getNet]
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      lassign [$buffer getLocation] buffer_x buffer_y
      if {abs($driver_x - $buffer_x) + abs($driver_y - $buffer_y) > [ord::microns_to_dbu $::gate_reach]} {
        $buffer setLocation $driver_x $driver_y
        incr pulled
      }
      break
    }
  }
  return $pulled
}

set delay_master [[ord::get_db] findMaster $cts_delay_buffer]
set copied_delay_buffers 0
set delay_copies 0
set added_delay_buffers 0
set removed_delay_buffers 0
set bypassed_delay_buffers 0
set moved_delay_buffers 0
set pulled_buffers 0
for {set pass 1} {$pass <= $cts_balance_passes} {incr pass} {
  foreach gate $root_gates {
    set clock_pin [$gate findITerm CLK]
    while 1 {
      set driver_inst [[[$clock_pin getNet] getFirstOutput] getInst]
      if {![string match delaybuf_* [$driver_inst getName]] || [llength [[$clock_pin getNet] getITerms]] != 2} {
        break
      }
      move_below_gate $gate $driver_inst
      incr moved_delay_buffers
    }
  }
  incr pulled_buffers [pull_first_buffers]
  set copied 1
  while {$copied} {
    set copied 0
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]] || [string match delaybuf_copy_* [$inst getName]] ||
          [string match delaybuf_gate_* [$inst getName]]} {
        continue
      }
      set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {$iterm getInst} else continue
      }]
      set gates [tree_sinks [[$inst findITerm X] getNet]]
      if {[llength $gates] == 0 ||
          [llength [lmap sink $gates {if {[[$sink getMaster] getName] eq $clock_gate_cell} continue; set sink}]] > 0} {
        continue
      }
      set input_loads [lmap iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isInputSignal]} {set iterm} else continue
      }]
      if {[llength $input_loads] - 1 + [llength $loads] > $cts_max_fanout} {
        continue
      }
      set delay_copies [copy_below_gates $inst $gates $delay_copies]
      incr copied_delay_buffers
      set copied 1
    }
  }
  estimate_parasitics -placement
  set tree_steps {}
  set gate_steps {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      set delay [expr {[get_property [get_pins [$inst getName]/X] arrival_max_rise] -
        [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
      if {[string match delaybuf_gate_* [$inst getName]]} {
        lappend gate_steps $delay
      } else {
        lappend tree_steps $delay
      }
    }
  }
  set remove_step [expr {[tcl::mathop::+ {*}$tree_steps] / [llength $tree_steps]}]
  set add_step $remove_step
  if {[llength $gate_steps] > 0} {
    set add_step [expr {[tcl::mathop::+ {*}$gate_steps] / [llength $gate_steps]}]
  }
  set clock_means {}
  foreach clock [all_clocks] {
    dict set clock_means [get_name $clock] [mean_arrival [all_registers -clock $clock -clock_pins]]
  }
  set changes {}
  foreach gate $root_gates {
    set clock_name [get_name [lindex [get_property [get_pins [$gate getName]/CLK] clocks] 0]]
    set offset [expr {[mean_arrival [gate_sinks [[$gate findITerm GCLK] getNet]]] - [dict get $clock_means $clock_name]}]
    lappend changes [list $gate [expr {round($offset / ($offset > 0 ? $remove_step : $add_step))}]]
  }
  foreach change $changes {
    lassign $change gate count
    set clock_pin [$gate findITerm CLK]
    set gate_output [$gate findITerm GCLK]
    while {$count > 0} {
      set below_net [$gate_output getNet]
      set below_loads [lmap iterm [$below_net getITerms] {if {[$iterm isInputSignal]} {$iterm getInst} else continue}]
      if {[llength $below_loads] != 1 || ![string match delaybuf_* [[lindex $below_loads 0] getName]]} {
        break
      }
      set next_net [[[lindex $below_loads 0] findITerm X] getNet]
      $gate_output disconnect
      odb::dbInst_destroy [lindex $below_loads 0]
      odb::dbNet_destroy $below_net
      $gate_output connect $next_net
      incr removed_delay_buffers
      incr count -1
    }
    while {$count > 0} {
      set output_net [$clock_pin getNet]
      set driver_inst [[$output_net getFirstOutput] getInst]
      if {![string match delaybuf_* [$driver_inst getName]]} {
        break
      }
      set input_net [[$driver_inst findITerm A] getNet]
      if {[llength [$output_net getITerms]] == 2} {
        $clock_pin disconnect
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $output_net
        $clock_pin connect $input_net
        incr removed_delay_buffers
      } elseif {[llength [$input_net getITerms]] <= $cts_max_fanout} {
        # A delay buffer shared with other gates stays, and the late gate takes its clock from the
        # buffer's input instead.
        $clock_pin disconnect
        $clock_pin connect $input_net
        incr bypassed_delay_buffers
      } else {
        break
      }
      incr count -1
    }
    # insert_buffer stops on the estimated parasitics of this session (EST-0104), so the delay buffers
    # are connected in the database, as are the removals above.
    while {$count < 0} {
      buffer_below_gate $gate $delay_master delaybuf_gate_$added_delay_buffers delaynet_gate_$added_delay_buffers
      incr added_delay_buffers
      incr count
    }
  }
  puts [format "balance pass %d: delay buffer steps %.3f ns in the trees, %.3f ns at the gates" $pass $remove_step $add_step]
}
puts "$removed_delay_buffers delay buffers removed, $bypassed_delay_buffers bypassed, $added_delay_buffers added and $moved_delay_buffers moved below root gates"
puts "$copied_delay_buffers delay buffers ahead of root gates alone replaced by $delay_copies copies below them"
incr pulled_buffers [pull_first_buffers]
puts "$pulled_buffers first buffers of gated trees moved beside their gates"

# SRAM clocks
# The tree builder delays each SRAM's clock to the latency of the registers beside it, so a read started
# as late as the register that captures it and its 5.5 ns to the data came out of a 6.666 ns period.
# The delay buffers on each SRAM's own branch are removed, so that the macro is clocked ahead of its
# capture register. Its address and data inputs take the difference, and they had over 1 ns to spare
# at 6.666 ns on the layout of release 1.2 (record measure-1).
set sram_delay_buffers 0
foreach macro [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set net [[$macro findITerm A_CLK] getNet]
  while 1 {
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    set driver [[$net getFirstOutput] getInst]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    if {[regexp {^delaybuf_\d+_} [$driver getName]]} {
      [lindex $loads 0] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      [lindex $loads 0] connect $input_net
      incr sram_delay_buffers
    }
    set net $input_net
  }
}
puts "$sram_delay_buffers delay buffers removed from the SRAM clock branches"

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement

# clock pin slew
# A register far from the rest of its cluster sees a slow edge through the wire alone. Such a pin gets a
# buffer beside it, so that its edge meets the sign-off limit at the typical corner. Half way along the
# wire, one such buffer of bank 1's capture register came to lie south of bank 3 and its output wire
# went round the macro, 189 ps at the typical corner in signoff-6.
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
  lassign [$sink getLocation] sink_x sink_y
  insert_buffer -buffer_cell $cts_sink_buffer -load_pins $pin \
    -location [list [ord::dbu_to_microns $sink_x] [ord::dbu_to_microns $sink_y]] \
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
