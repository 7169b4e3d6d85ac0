# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# sign-off helpers
# The port budgets use the sign-off's own SDC procedures, which lie in its installation beside the
# folder of its command.
set signoff_sdc [lindex [auto_execok signoff] 0]
if {$signoff_sdc eq ""} {
  error "the signoff command is not on PATH"
}
while {[file type $signoff_sdc] eq "link"} {
  set signoff_sdc [file join [file dirname $signoff_sdc] [file readlink $signoff_sdc]]
}
set signoff_sdc [file join [file dirname [file dirname $signoff_sdc]] sdc.tcl]

# margins
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The kit's SRAM macros have slow, typical and fast views of their own, so the 5% derate on cells and
# nets covers them too and no extra derate for a typical-only view is needed.
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# bridge crossings
set apb_registers [all_registers -clock pclk]
set core_registers [all_registers -clock clk]

# clk and pclk are asynchronous and meet only in the APB bridge, where every crossing enters a two-flop
# synchronizer or is data that the handshake holds stable while it is sampled. Each crossing is bounded to
# one functional core period of wire and logic instead of being timed between unrelated edges, and has no
# hold check. The bound stays at the functional period in shift mode too.
set crossing_bound 6.666
set_max_delay $crossing_bound -ignore_clock_latency -from $apb_registers -to $core_registers
set_max_delay $crossing_bound -ignore_clock_latency -from $core_registers -to $apb_registers
set_false_path -hold -from $apb_registers -to $core_registers
set_false_path -hold -from $core_registers -to $apb_registers

# asynchronous resets
# rst_n and presetn are asserted at any time and released through tsp_reset_sync, so they are bounded
# like a crossing and carry no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
