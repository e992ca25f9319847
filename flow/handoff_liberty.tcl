# ==============================================================================
# handoff_liberty.tcl
# Timing model of the block at one corner
# ==============================================================================

source flow/handoff_corner.tcl

# The port drivers and loads of the budgets are left out of the model. The
# chip's SDC puts them at every port, and write_timing_model would count a
# clock port's driver in every arc and an output's load twice, once in the
# arc and again in its load table.
rename set_driving_cell {}
proc set_driving_cell {args} {}
rename set_load {}
proc set_load {args} {}

# Functional mode with scan enable and test mode released, so that the
# model holds the arcs of every mode, scan ports included.
read_mode func
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Each input switches as its driver makes it switch in the block. An ideal
# edge on a clock port would speed up the first stage of its tree in every
# clock-to-output arc (11 ps at SS on clk in run r26).
set slews [open $views/slews/$design.func.$corner.tsv]
foreach line [split [string trim [read $slews]] \n] {
  lassign [split $line \t] port max_rise max_fall min_rise min_fall
  set object [get_ports $port]
  set_input_transition -max -rise $max_rise $object
  set_input_transition -max -fall $max_fall $object
  set_input_transition -min -rise $min_rise $object
  set_input_transition -min -fall $min_fall $object
}
close $slews

file mkdir $views/lib
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views/lib/$design.$corner.lib
