# Buffer trees for high-fanout nets, built level by level from the loads upward. Each level splits the
# net's loads into groups of at most max_fanout by halving the set along its longer side, and puts one
# buffer at the middle of each group.

proc split_loads {loads max_fanout} {
  if {[llength $loads] <= $max_fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]

  # the first half is a whole number of full groups
  set groups [expr {([llength $loads] + $max_fanout - 1) / $max_fanout}]
  set split [expr {(($groups + 1) / 2) * $max_fanout}]
  return [concat [split_loads [lrange $loads 0 [expr {$split - 1}]] $max_fanout] \
    [split_loads [lrange $loads $split end] $max_fanout]]
}

proc build_fanout_tree {net leaf_cell branch_cell max_fanout tag} {
  set buffers 0
  set cell $leaf_cell
  while 1 {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] <= $max_fanout} {
      break
    }
    foreach group [split_loads $loads $max_fanout] {
      set pins [lmap load $group {
        get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName]
      }]
      set centre_x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set centre_y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]] \
        -buffer_name fanout_tree_${tag}_$buffers -net_name fanout_tree_net_${tag}_$buffers
      incr buffers
    }
    set cell $branch_cell
  }
  return $buffers
}

# Repair buffers that already split a net are followed down to the real loads.
proc is_repair_buffer {inst} {
  return [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] &&
    ![string match input* [$inst getName]] && ![string match output* [$inst getName]]}]
}

proc collect_loads {net loads_var buffers_var} {
  upvar $loads_var loads $buffers_var buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repair_buffer $inst]} {
      lappend buffers [$inst getName]
      collect_loads [[$inst findITerm X] getNet] loads buffers
    } else {
      lappend loads $iterm
    }
  }
}

# The trees serve the reset and scan enable networks, whose loads are nearly all flop reset and scan
# enable pins. A tree that an earlier stage built is kept, and tie cells are left to the clock tree
# stage, which gives every load a tie of its own. Logic nets keep the timing-driven buffering of
# placement and repair, because a balanced tree puts every load, the critical ones too, behind the
# same number of buffers.
proc build_fanout_trees {stage threshold leaf_cell branch_cell max_fanout control_pins} {
  set block [ord::get_db_block]
  set roots {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      # scan_en is held by case analysis in the functional SDC, so it has no input buffer
      if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT] < 0} {
        continue
      }
    } elseif {[is_repair_buffer [$driver getInst]] ||
        [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set loads {}
    set buffers {}
    collect_loads $net loads buffers
    set control_loads 0
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] in $control_pins} {
        incr control_loads
      }
    }
    set built [expr {[llength $buffers] > 0}]
    foreach name $buffers {
      if {![string match fanout_tree_* $name]} {
        set built 0
      }
    }
    if {!$built && [llength $loads] > $threshold && $control_loads >= 0.9 * [llength $loads]} {
      lappend roots [list [$net getName] $buffers]
    }
  }

  set buffers 0
  set tag 0
  foreach root $roots {
    lassign $root name old_buffers
    if {[llength $old_buffers] > 0} {
      remove_buffers {*}$old_buffers
    }
    incr buffers [build_fanout_tree [$block findNet $name] $leaf_cell $branch_cell $max_fanout \
      ${stage}_$tag]
    incr tag
  }
  puts "fanout trees: $buffers buffers on [llength $roots] nets over $threshold loads"
}
