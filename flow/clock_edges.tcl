source flow/settings.tcl

set corner $::env(CLOCK_CORNER)
set report_file $::env(CLOCK_REPORT)
if {![info exists stdcell_lib($corner)]} {
  error "no corner $corner in the settings"
}

# design, parasitics and constraints without the driving cells
# A driving cell would hold the edge at the clock pins whatever transition is set, so the SDC is read
# as it is for a timing model and each edge is set on the clock ports alone.
read_db $::env(CLOCK_DESIGN)
read_liberty $stdcell_lib($corner)
foreach lib $macro_libs($corner) {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::timing_model_view 1
source constraints/func.sdc
read_spef $::env(CLOCK_SPEF)

set arrival_property [dict get {slow arrival_max_rise typical arrival_max_rise fast arrival_min_rise} $corner]

# edges
# Ideal, the edge of the SDC's driver at the pin as the views measure it, and slower edges that a chip
# tree might give.
set edges {0.0 0.05 0.1 0.2 0.4}
set driver_edges {}
if {[info exists ::env(CLOCK_EDGES)]} {
  set edge_file [open $::env(CLOCK_EDGES)]
  foreach line [split [read $edge_file] "\n"] {
    if {[regexp {set_input_transition -rise -max ([0-9.]+) \[get_ports \{?(clk|pclk)\}?\]} $line -> edge port]} {
      dict set driver_edges $port $edge
      lappend edges $edge
    }
  }
  close $edge_file
  if {[dict size $driver_edges] != 2} {
    error "no driver edge of clk and pclk in $::env(CLOCK_EDGES)"
  }
}
set edges [lsort -real -unique $edges]

set registers {}
foreach clock {clk pclk} {
  dict set registers $clock [all_registers -clock $clock -clock_pins]
  if {[llength [dict get $registers $clock]] == 0} {
    error "no registers on $clock"
  }
}

set report [open $report_file w]
puts $report "corner $corner, arrivals at the register clock pins in ns, derated as the SDC sets"
puts $report [format "%-6s %8s %6s %8s %8s %8s" clock edge pins earliest mean latest]
foreach clock {clk pclk} {
  set reference {}
  foreach edge $edges {
    set_input_transition $edge [get_ports $clock]
    set arrivals [lmap pin [dict get $registers $clock] {get_property $pin $arrival_property}]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
    set label [format %.3f $edge]
    if {[dict exists $driver_edges $clock] && abs($edge - [dict get $driver_edges $clock]) < 1e-6} {
      append label " (driver)"
    }
    puts $report [format "%-6s %8s %6d %8.3f %8.3f %8.3f" $clock $label [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
  }
}
close $report
