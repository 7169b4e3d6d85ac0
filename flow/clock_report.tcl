# Clock arrival at every register clock pin, from the clock port. report_clock_skew gives the skew of
# timed paths only, so the insertion delay and its spread are read from the pins themselves. With both
# corners loaded, the late arrival is the slow corner's and the early arrival the fast corner's.
proc report_clock_arrivals {file} {
  set report [open $file w]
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
}

# setup of every clock gate's enable at the slow corner
proc report_gating {prefix} {
  set enables [get_pins -of_objects [get_cells -filter "ref_name == $::clock_gate_cell"] -filter "lib_pin_name == GATE"]
  report_checks -path_delay max -scenes slow -to $enables -group_path_count 100 -endpoint_path_count 1 \
    -format end > ${prefix}_setup.txt
  report_checks -path_delay max -scenes slow -to $enables -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > ${prefix}_worst.txt
}
