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

if {[info exists ::env(TIMING_SPEF)]} {
  set ::clock_tree_built 1
  source constraints/func.sdc
  read_spef $::env(TIMING_SPEF)
} elseif {[file extension $design] eq ".odb"} {
  if {[info exists ::env(TIMING_TREE_BUILT)]} {
    set ::clock_tree_built 1
  }
  source constraints/func.sdc
  source $wire_rc_tcl
  estimate_parasitics -placement
} else {
  source constraints/func.sdc

  # The synthesized netlist has no reset tree yet, so its recovery checks are left out.
  set ::sta_recovery_removal_checks_enabled 0
}

set block [ord::get_db_block]

proc unit_of {name} {
  if {[regexp {^(g_channel|g_fitter|g_settings)\[\d+\]} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

proc pin_instance_name {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# path classes
# A path falls in the first class whose test it meets, so the order runs from the most specific.
proc path_class {start_pin end_pin} {
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set start_cell [pin_instance_name $start_pin]
  set end_cell [pin_instance_name $end_pin]
  set start_ref [expr {$start_cell eq "" ? "" : [get_property [get_cells $start_cell] ref_name]}]
  set end_ref [expr {$end_cell eq "" ? "" : [get_property [get_cells $end_cell] ref_name]}]
  if {[get_property $start_pin is_port] || [get_property $end_pin is_port]} {
    return ports
  }
  if {[string match RM_IHPSG13_* $start_ref]} {
    return sram_read
  }
  if {[string match RM_IHPSG13_* $end_ref]} {
    return sram_input
  }
  if {$end_ref eq "sg13g2_slgcp_1"} {
    return gating
  }
  if {[regexp {^u_sorter\.(held_|rank)} $start] && [regexp {^u_sorter\.(held_|rank)} $end]} {
    return sorter_layers
  }
  if {[string match u_coincidence.* $start] && [string match u_sorter.* $end]} {
    return coincidence_to_sorter
  }
  if {[string match u_time_base.* $start] && [string match g_channel*.* $end]} {
    return time_base_to_channels
  }
  if {[regexp {^g_fitter\[\d+\]\.u_fitter\.(u_divider|u_walk_multiplier)} $end]} {
    return fitter_arithmetic
  }
  if {[string match u_apb_bridge.* $start] || [string match u_apb_bridge.* $end]} {
    return apb_bridge
  }
  return "other_[unit_of $end]"
}

proc location {cell_name} {
  if {$cell_name eq ""} {
    return "port"
  }
  set inst [sta::sta_to_db_inst [get_cells $cell_name]]
  if {$inst eq "NULL" || $inst eq "" || ![$inst isPlaced]} {
    return "-"
  }
  set box [$inst getBBox]
  set dbu [$::block getDbUnitsPerMicron]
  return [format "%.0f,%.0f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Logic and wire shares of the data path, from the launching clock pin to the endpoint. Nets and the
# buffers that repeat them count as wire, and every other cell arc as one level of logic.
proc path_shape {path_end} {
  set points [get_property $path_end points]
  set start_cell [pin_instance_name [get_property $path_end startpoint]]
  set cell_delay 0.0
  set wire_delay 0.0
  set buffer_delay 0.0
  set depth 0
  set previous ""
  set launched [expr {$start_cell eq ""}]
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {!$launched} {
      if {[pin_instance_name $pin] ne $start_cell} {
        continue
      }
      set launched 1
    }
    if {$previous ne ""} {
      set step [expr {$arrival - [lindex $previous 1]}]
      set direction [get_property $pin direction]
      if {$direction eq "output" && ![get_property $pin is_port]} {
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match sg13g2_buf_* $ref] && $depth > 0} {
          set buffer_delay [expr {$buffer_delay + $step}]
        } else {
          set cell_delay [expr {$cell_delay + $step}]
          incr depth
        }
      } else {
        set wire_delay [expr {$wire_delay + $step}]
      }
    }
    set previous [list $pin $arrival]
  }
  return [list $depth $cell_delay [expr {$wire_delay + $buffer_delay}]]
}

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 1.0]

# slack spectrum
set bins {-1.5 -1.0 -0.75 -0.5 -0.25 0.0 0.25 0.5 1.0}
foreach bin $bins {
  set spectrum($bin) 0
}
array set class_count {}
array set class_worst {}
array set class_path {}
array set unit_count {}
set failing 0
set worst_slack 1.0
set total_negative 0.0
set rows [open $report_dir/endpoints.csv w]
puts $rows "endpoint,startpoint,class,unit,slack_ns"
foreach path_end $paths {
  set slack [get_property $path_end slack]
  foreach bin $bins {
    if {$slack < $bin} {
      incr spectrum($bin)
      break
    }
  }
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set class [path_class $start_pin $end_pin]
  puts $rows [format "%s,%s,%s,%s,%.3f" [get_full_name $end_pin] [get_full_name $start_pin] $class \
    [unit_of [get_full_name $end_pin]] $slack]
  if {$slack >= 0.0} {
    continue
  }
  incr failing
  set total_negative [expr {$total_negative + $slack}]
  set worst_slack [expr {min($worst_slack, $slack)}]
  if {![info exists class_count($class)]} {
    set class_count($class) 0
    set class_worst($class) 1.0
  }
  incr class_count($class)
  if {$slack < $class_worst($class)} {
    set class_worst($class) $slack
    set start_name [get_full_name $start_pin]
    set end_name [get_full_name $end_pin]
    set class_path($class) [list {*}[path_shape $path_end] [location [pin_instance_name $start_pin]] \
      [location [pin_instance_name $end_pin]] $start_name $end_name]
  }
  set unit [unit_of [get_full_name $end_pin]]
  if {![info exists unit_count($unit)]} {
    set unit_count($unit) 0
  }
  incr unit_count($unit)
}
close $rows

set summary [open $report_dir/path_classes.txt w]
puts $summary "design $design"
puts $summary [format "clk period %.3f ns" [get_property [get_clocks clk] period]]
puts $summary "worst setup slack [format %.3f $worst_slack] ns"
puts $summary "total negative slack [format %.3f $total_negative] ns"
puts $summary "failing endpoints $failing"
puts $summary ""
puts $summary "slack spectrum (endpoints below 1 ns)"
set lower "below"
foreach bin $bins {
  puts $summary [format "  %-6s %6s ns  %6d" $lower $bin $spectrum($bin)]
  set lower "to"
}
puts $summary ""
puts $summary "failing endpoints by unit"
foreach unit [lsort [array names unit_count]] {
  puts $summary [format "  %-16s %6d" $unit $unit_count($unit)]
}
puts $summary ""
puts $summary "failing endpoints by class, worst path of each"
puts $summary [format "  %-24s %6s %8s %6s %7s %7s  %-11s %-11s %s" class count worst depth logic wire start_xy end_xy "start -> end"]
foreach class [lsort [array names class_count]] {
  lassign $class_path($class) depth cell_delay wire_delay start_xy end_xy start_name end_name
  puts $summary [format "  %-24s %6d %8.3f %6d %7.3f %7.3f  %-11s %-11s %s -> %s" $class $class_count($class) \
    $class_worst($class) $depth $cell_delay $wire_delay $start_xy $end_xy $start_name $end_name]
}
close $summary

set path_format {-format full_clock_expanded -fields {slew cap fanout} -digits 3}
file delete $report_dir/class_paths.txt
foreach class [lsort [array names class_path]] {
  lassign $class_path($class) depth cell_delay wire_delay start_xy end_xy start_name end_name
  set handle [open $report_dir/class_paths.txt a]
  puts $handle "class $class"
  close $handle
  report_checks -path_delay max -through [get_pins $start_name] -to [get_pins $end_name] \
    {*}$path_format >> $report_dir/class_paths.txt
}

report_checks -path_delay min -format end -group_path_count 20 > $report_dir/hold_worst.txt
report_worst_slack -min >> $report_dir/hold_worst.txt
