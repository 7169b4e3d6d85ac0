source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports/6_chains
file mkdir $report_dir

read_db $flow_dir/5_place.odb
read_liberty $stdcell_lib(slow)
foreach lib $macro_libs(slow) {
  read_liberty $lib
}
source constraints/shift.sdc
source $wire_rc_tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc placed_flops {registers} {
  set flops {}
  foreach cell [get_cells $registers] {
    set inst [sta::sta_to_db_inst $cell]
    # all_registers also returns the SRAM macros, which have no scan pins
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

proc without {flops excluded} {
  set kept {}
  foreach flop $flops {
    if {$flop ni $excluded} {
      lappend kept $flop
    }
  }
  return $kept
}

proc next_stage {inst} {
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D"} {
      return [$iterm getInst]
    }
  }
  error "synchronizer stage [$inst getName] drives no flop"
}

# The columns run west to east. For flops spread evenly over a region of area A, a column width w costs
# about A / w of wire up and down and n w / 3 across, which is least at w = sqrt(3 A / n).
# Inside a column the flops of one clock tree are kept together, nearest tree first, because a chain
# that steps between trees meets their skew on a short path and needs hold buffers there.
proc serpentine {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set west [tcl::mathfunc::min {*}$xs]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - $west) *
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set column_width [expr {sqrt(3.0 * $area / [llength $flops])}]
  set columns {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend columns [expr {int(($x - $west) / $column_width)}] $flop
  }

  set ordered {}
  set here [tcl::mathfunc::min {*}$ys]
  set tree ""
  foreach column [lsort -integer [dict keys $columns]] {
    set trees {}
    foreach flop [dict get $columns $column] {
      dict lappend trees [clock_tree [lindex $flop 0]] $flop
    }
    while {[dict size $trees] > 0} {
      if {![dict exists $trees $tree]} {
        set best ""
        foreach {name members} $trees {
          set distance [tcl::mathfunc::min {*}[lmap flop $members {expr {abs([lindex $flop 2] - $here)}}]]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set tree $name
          }
        }
      }
      set members [lsort -integer -index 2 [dict get $trees $tree]]
      if {abs([lindex $members end 2] - $here) < abs([lindex $members 0 2] - $here)} {
        set members [lreverse $members]
      }
      lappend ordered {*}$members
      set here [lindex $members end 2]
      dict unset trees $tree
    }
  }
  return $ordered
}

proc clock_tree {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc port_center {name} {
  set box [[sta::sta_to_db_port [get_ports $name]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock
# The clock gates are transparent while scan_en is high, so a flop behind a gate shifts on the clock
# at the gate's root and joins that clock's chains. Synchronizer first stages are stitched in last.
set first_stages [placed_flops [get_cells $scan_chain_end_excluded]]
set core_flops [without [placed_flops [all_registers -clock clk -edge_triggered]] $first_stages]
set apb_flops [without [placed_flops [all_registers -clock pclk -edge_triggered]] $first_stages]

# chain plan
# The core flops are cut into bands of equal count from south to north, which balances the chains to
# one flop and lets each run from the west scan inputs to the east scan outputs. Every chain holds
# the flops of one clock, so none needs a lockup latch.
set core_flops [lsort -integer -index 2 $core_flops]
set core_count [llength $core_flops]
set band_count [llength $scan_core_chains]
set chains {}
for {set band 0} {$band < $band_count} {incr band} {
  set first [expr {$band * $core_count / $band_count}]
  set last [expr {($band + 1) * $core_count / $band_count - 1}]
  lappend chains [list [lindex $scan_core_chains $band] clk [serpentine [lrange $core_flops $first $last]]]
}
lappend chains [list $scan_apb_chain pclk [serpentine $apb_flops]]

# synchronizer stages
# Each first stage goes just ahead of the stage that it feeds, so that its output reaches that flop
# alone, in shift mode too, and no chain ends on it.
foreach stage $first_stages {
  set follower [next_stage [lindex $stage 0]]
  set chains [lmap chain $chains {
    lassign $chain index clock flops
    set position [lsearch -exact -index 0 $flops $follower]
    if {$position >= 0} {
      set flops [linsert $flops $position $stage]
    }
    list $index $clock $flops
  }]
}

# chain totals
set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flop_count
  }
}
set planned 0
foreach chain $chains {
  incr planned [llength [lindex $chain 2]]
}
if {$planned != $scan_flop_count} {
  error "the chains hold $planned flops, but the design has $scan_flop_count scan flops"
}

# stitching
# The scan outputs leave the shared tie-low net that synthesis gave them, and the tie cell stays for
# its other loads.
set scan_enable [$block findNet scan_en]
foreach chain $chains {
  lassign $chain index clock flops
  set net [[sta::sta_to_db_port [get_ports "scan_in\[$index\]"]] getNet]
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set net [[$inst findITerm Q] getNet]
  }
  set scan_out [sta::sta_to_db_port [get_ports "scan_out\[$index\]"]]
  $scan_out disconnect
  $scan_out connect $net
}

# tree crossings
set report [open $report_dir/crossings.txt w]
puts $report [format "%-6s %7s %9s" chain flops crossings]
foreach chain $chains {
  lassign $chain index clock flops
  set crossings 0
  set previous ""
  foreach flop $flops {
    set tree [clock_tree [lindex $flop 0]]
    if {$previous ne "" && $tree ne $previous} {
      incr crossings
    }
    set previous $tree
  }
  puts $report [format "%-6d %7d %9d" $index [llength $flops] $crossings]
}
close $report

# chain report
set report [open $report_dir/chains.txt w]
puts $report [format "%-6s %-6s %7s %9s  %s" chain clock length wire_um "first flop, last flop"]
foreach chain $chains {
  lassign $chain index clock flops
  lassign [port_center "scan_in\[$index\]"] x y
  set wire 0
  foreach flop [concat $flops [list [list {} {*}[port_center "scan_out\[$index\]"]]]] {
    lassign $flop inst next_x next_y
    set wire [expr {$wire + abs($next_x - $x) + abs($next_y - $y)}]
    set x $next_x
    set y $next_y
  }
  set names [lmap flop [list [lindex $flops 0] [lindex $flops end]] {
    string map {\\ {}} [[lindex $flop 0] getName]
  }]
  puts $report [format "%-6d %-6s %7d %9.0f  %s" $index $clock [llength $flops] \
    [ord::dbu_to_microns $wire] [join $names ", "]]
}
close $report

# electrical repair
# scan_en now reaches every flop and gets its tree, and the last flop of a chain may sit far from its
# scan_out pin. Both get their buffers here, where the shift SDC leaves scan_en free.
# port buffers
# The chains reach their ports only now, so the scan ports get the buffers that the other ports got
# at placement, and test_mode, which buffer_ports passed over under case analysis, gets one too.
set port_buffer [[ord::get_db] findMaster $port_buffer_cell]
set port_index 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name] && $name ne "test_mode"} {
    continue
  }
  # An input's loads move to the new net, because the netlist names the port's net after the port.
  set net [$bterm getNet]
  set new_net [odb::dbNet_create $block port_net_$port_index]
  set buffer [odb::dbInst_create $block $port_buffer port_buffer_$port_index]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
  } else {
    $bterm disconnect
    $bterm connect $new_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr port_index
}
puts "port buffers: $port_index"

source flow/fanout_tree.tcl
build_fanout_trees chains $tree_fanout_threshold $tree_leaf_buffer $tree_branch_buffer $tree_max_fanout \
  $tree_control_pins
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# legalization
set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
check_placement -verbose -report_file_name $report_dir/check_placement.txt
global_connect

tee -quiet -file $report_dir/cells.txt {report_cell_usage}

write_db $flow_dir/6_chains.odb
write_verilog $flow_dir/6_chains.v
