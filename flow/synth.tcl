yosys -import
source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set report_dir $flow_dir/reports/1_synth
file mkdir $report_dir

# kit cells and macros as black boxes
read_liberty -lib -overwrite $stdcell_lib(slow)
foreach lib $macro_libs(slow) {
  read_liberty -lib -overwrite $lib
}

# The unit count run keeps each unit instance as a module of its own, named unit$instance by read_slang,
# and flattens only what lies inside it.
set hierarchical [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)}]

set slang_args [list --top $design_top --ignore-assertions -j 4]
if {$hierarchical} {
  lappend slang_args --keep-hierarchy
}
foreach directory $::env(RTL_INCLUDES) {
  lappend slang_args -I $directory
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

if {$hierarchical} {
  foreach unit $unit_modules {
    setattr -mod -set keep_hierarchy 1 $unit\$*
  }
}
synth -top $design_top -flatten -noabc

# flops named after their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $stdcell_lib(slow) {*}$dont_use_args
opt

# technology mapping
set handle [file tempfile constraints abc.constr]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle

setundef -zero
set script "+[join [lmap step $abc_script {join $step ,}] {;}]"
abc -script $script -constr $constraints -liberty $stdcell_lib(slow) {*}$dont_use_args
file delete $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# reports
set liberty_args {}
foreach lib [list $stdcell_lib(slow) {*}$macro_libs(slow)] {
  lappend liberty_args -liberty $lib
}

proc cell_count {args} {
  return [lindex [tee -q -s result.string select -count {*}$args] 0]
}

proc cell_area {args} {
  global liberty_args
  set text [tee -q -s result.string stat {*}$liberty_args {*}$args]
  regexp {Chip area for module '[^']*': ([0-9.]+)} $text -> area
  return [format %.0f $area]
}

# unit counts
if {$hierarchical} {
  set report [open $report_dir/units.txt w]
  puts $report [format "%-18s %9s %9s %17s" unit instances cells without_buffers]
  foreach unit $unit_modules {
    set instances [llength [tee -q -s result.string select -list-mod $unit\$*]]
    set cells [cell_count $unit\$*/t:*]
    set without_buffers [cell_count $unit\$*/t:* $unit\$*/t:$buffer_cells %d]
    puts $report [format "%-18s %9d %9d %17d" $unit $instances $cells $without_buffers]
  }
  set cells [cell_count $design_top/t:* $design_top/t:tsp_* %d]
  set without_buffers [cell_count $design_top/t:* $design_top/t:tsp_* %d $design_top/t:$buffer_cells %d]
  puts $report [format "%-18s %9d %9d %17d" $design_top 1 $cells $without_buffers]
  close $report
  exit
}

tee -o $report_dir/check.txt check -mapped -assert
tee -q -o $report_dir/stat.txt stat {*}$liberty_args

set summary [open $report_dir/cells.txt w]
puts $summary "cells [cell_count t:*]"
puts $summary "buffers [cell_count t:$buffer_cells]"
puts $summary "cells_without_buffers [cell_count t:* t:$buffer_cells %d]"
puts $summary "tie_cells [cell_count t:sg13g2_tie*]"
puts $summary "flops [cell_count t:sg13g2_df*]"
puts $summary "clock_gates [cell_count t:sg13g2_slgcp_1]"
puts $summary "macros [cell_count t:RM_IHPSG13_*]"
puts $summary "stdcell_area_um2 [cell_area t:* t:RM_IHPSG13_* %d]"
puts $summary "stdcell_area_without_buffers_um2 [cell_area t:* t:RM_IHPSG13_* %d t:$buffer_cells %d]"
puts $summary "macro_area_um2 [cell_area t:RM_IHPSG13_*]"
close $summary

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
