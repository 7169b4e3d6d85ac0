source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports/3_floorplan
file mkdir $report_dir

read_db $flow_dir/2_scan.odb
set block [ord::get_db_block]

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
  }
  return $names
}

proc instances_of {master pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# outline
lassign $core_margin margin_x margin_y
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $place_site \
  -die_area [list 0 0 [expr {$core_right + $margin_x}] [expr {$core_top + $margin_y}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]

foreach {layer track} $routing_tracks {
  lassign $track x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# macros
set banks [instances_of $bank_macro $bank_pattern]
set walks [instances_of $walk_macro $walk_pattern]
if {[llength $banks] != 4 || [llength $walks] != 2} {
  error "expected four buffer banks and two walk SRAMs, found banks {$banks} and walk SRAMs {$walks}"
}

set bank_master [[ord::get_db] findMaster $bank_macro]
set walk_master [[ord::get_db] findMaster $walk_macro]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set walk_width [microns [$walk_master getWidth]]
set walk_height [microns [$walk_master getHeight]]

# The east macros are pulled in to the site grid, so their east edges may stay up to one site short
# of the core edge.
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set bank_east [expr {$core_left + floor(($core_width - $bank_width) / $site_width) * $site_width}]
set walk_east [expr {$core_left + floor(($core_width - $walk_width) / $site_width) * $site_width}]

set upper_y [expr {$core_top - $bank_height}]
set lower_y [expr {$upper_y - $bank_channel - $bank_height}]
set walk_y [expr {$lower_y - $walk_gap - $walk_height}]

set macro_places [list \
  [lindex $banks 0] $core_left $upper_y R0 \
  [lindex $banks 1] $bank_east $upper_y MY \
  [lindex $banks 2] $core_left $lower_y MX \
  [lindex $banks 3] $bank_east $lower_y R180 \
  [lindex $walks 0] $core_left $walk_y R0 \
  [lindex $walks 1] $walk_east $walk_y MY]
foreach {name x y orientation} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

cut_rows -halo_width_x $macro_side_halo -halo_width_y $macro_side_halo

# halos
# A macro's pin edge is found from its placed signal pins and gets the wide halo. Edges on the core
# boundary get none.
set core_box [$block getCoreArea]
foreach {name x y orientation} $macro_places {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_bottom [$box yMax]
  set pin_top [$box yMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_bottom [expr {min($pin_bottom, [[$iterm getBBox] yMin])}]
      set pin_top [expr {max($pin_top, [[$iterm getBBox] yMax])}]
    }
  }
  set pins_south [expr {$pin_bottom - [$box yMin] < [$box yMax] - $pin_top}]
  set south_halo [expr {$pins_south ? $macro_pin_halo : $macro_side_halo}]
  set north_halo [expr {$pins_south ? $macro_side_halo : $macro_pin_halo}]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  if {[$box yMin] > [$core_box yMin]} {
    create_blockage -region [list $left [expr {$bottom - $south_halo}] $right $bottom]
  }
  if {[$box yMax] < [$core_box yMax]} {
    create_blockage -region [list $left $top $right [expr {$top + $north_halo}]]
  }
  if {[$box xMin] > [$core_box xMin]} {
    create_blockage -region [list [expr {$left - $macro_side_halo}] $bottom $left $top]
  }
  if {[$box xMax] < [$core_box xMax]} {
    create_blockage -region [list $right $bottom [expr {$right + $macro_side_halo}] $top]
  }
}

# walk SRAM gaps
foreach walk $walks {
  set box [[$block findInst $walk] getBBox]
  create_blockage -region [list [microns [$box xMin]] [microns [$box yMax]] [microns [$box xMax]] $lower_y]
}

# pins
proc on_track {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

set pitch_x [lindex [dict get $routing_tracks $pin_layer_vertical] 1]
set pitch_y [lindex [dict get $routing_tracks $pin_layer_horizontal] 3]
set die_top [expr {$core_top + $margin_y}]
set die_right [expr {$core_right + $margin_x}]

# adc buses under their channels, bit 0 to the west
set column_width [expr {$core_width / $channel_count}]
for {set channel 0} {$channel < $channel_count} {incr channel} {
  set column_centre [expr {$core_left + ($channel + 0.5) * $column_width}]
  for {set bit 0} {$bit < 12} {incr bit} {
    set x [on_track [expr {$column_centre + ($bit - 5.5) * $adc_pin_pitch}] $pitch_x]
    place_pin -pin_name "adc_data\[[expr {12 * $channel + $bit}]\]" -layer $pin_layer_vertical \
      -location [list $x 0] -pin_size $pin_size_vertical -force_to_die_boundary
  }
}

# link, APB, clocks and resets in the centre column
set north_pins [port_names $north_pin_order]
set column_left [expr {$core_left + $bank_width}]
set column_right $bank_east
set first_x [expr {($column_left + $column_right - ([llength $north_pins] - 1) * $north_pin_pitch) / 2}]
foreach port $north_pins {
  place_pin -pin_name $port -layer $pin_layer_vertical -location [list [on_track $first_x $pitch_x] $die_top] \
    -pin_size $pin_size_vertical -force_to_die_boundary
  set first_x [expr {$first_x + $north_pin_pitch}]
}

# scan ports beside the logic band, below the macro stacks
foreach {patterns x} [list $west_pin_order 0 $east_pin_order $die_right] {
  set y [expr {$core_bottom + $side_pin_start}]
  foreach port [port_names $patterns] {
    place_pin -pin_name $port -layer $pin_layer_horizontal -location [list $x [on_track $y $pitch_y]] \
      -pin_size $pin_size_horizontal -force_to_die_boundary
    set y [expr {$y + $side_pin_pitch}]
  }
}

# reports
set report [open $report_dir/macros.txt w]
foreach {name x y orientation} $macro_places {
  set box [[$block findInst $name] getBBox]
  puts $report [format "%-50s %-32s %9.3f %9.3f %9.3f %9.3f %s" $name \
    [[[$block findInst $name] getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] [[$block findInst $name] getOrient]]
}
close $report
tee -quiet -file $report_dir/area.txt {report_design_area}

write_db $flow_dir/3_floorplan.odb
