# ==============================================================================
# handoff_sdc.tcl
# Chip-level constraints of one mode, block port timing
# ==============================================================================

source flow/handoff_corner.tcl

set mode $::env(HANDOFF_MODE)
read_mode $mode
sta::worst_slack_cmd max

# ------------------------------------------------------------------------------
# Reference pin arrivals
# ------------------------------------------------------------------------------

# The port budgets count from the clock's mean arrival inside the block,
# given as a register clock pin (-reference_pin). The chip sees the clock
# at the block's port and the insertion delay inside the Liberty arcs, so
# each budget is moved by that pin's arrival at this corner, the late
# arrival for a maximum delay and the early one for a minimum delay, as the
# timer takes it from the pin.
proc reference_arrival {pin side} {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set arrivals {}
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    lappend arrivals [[$paths next] arrival]
  }
  $paths finish
  if {![llength $arrivals]} {
    error "no clock arrival at reference pin $pin"
  }
  sta::time_sta_ui [tcl::mathfunc::$side {*}$arrivals]
}

# ------------------------------------------------------------------------------
# Chip-level SDC
# ------------------------------------------------------------------------------

set sdc_dir $views/sdc
file mkdir $sdc_dir
set block_sdc $sdc_dir/$design.$mode.$corner.block.sdc
write_sdc -no_timestamp -digits 6 $block_sdc

set source [open $block_sdc]
set text [string map [list "\\\n" ""] [read $source]]
close $source

set chip_sdc $sdc_dir/$design.$mode.$corner.sdc
set sink [open $chip_sdc w]
puts $sink "# $design $mode mode at $corner, for the block read as its Liberty model."
puts $sink "# Written by flow/handoff_sdc.tcl from constraints/$mode.sdc on the routed block."
puts $sink "# Budgets that the block counts from a register's clock pin are counted"
puts $sink "# here from the clock port, with that pin's $corner arrival added."

set dropped 0
set moved 0
set external {}
foreach line [split $text \n] {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
        $line -> command value middle pin ports]} {
    set sides [expr {[regexp {(^| )-(min|max)( |$)} $middle -> -> side] ? [list $side] : {min max}}]
    regsub -all {(^| )-(min|max)(?= |$)} $middle "" middle
    foreach side $sides {
      set arrival [reference_arrival $pin $side]
      set delay [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
      puts $sink [format "%s %.6f %s -%s %s" $command $delay [string trim $middle] $side $ports]
      if {$command eq "set_input_delay" && [regexp {^\[get_ports \{([^\}]+)\}\]$} $ports -> port]} {
        dict set external $port $side $delay
      }
    }
    incr moved
  } elseif {[string match "current_design *" $line]} {
    # The chip reads these constraints at its own top, whose ports carry the
    # block's port names.
    continue
  } elseif {[regexp {get_pins|get_cells|get_nets|get_lib_cells} $line]} {
    # The block's own cells and pins are not seen through the model. Its
    # arcs cover every case value inside, because it is made with the test
    # controls free, and they carry no derate.
    puts $sink "# block only: $line"
    incr dropped
  } else {
    puts $sink $line
  }
}
close $sink
file delete $block_sdc
puts "chip SDC: $chip_sdc, $moved budgets moved to the clock port, $dropped constraints on the block's own objects left as comments"

# ------------------------------------------------------------------------------
# Block port timing
# ------------------------------------------------------------------------------

# Worst setup and hold slack through each signal port, in ps, for the
# read-back of the views (scripts/handoff_timing.tcl). The raw resets are
# left out on both sides, because their -ignore_clock_latency limit has no
# counterpart once the clock insertion is folded into the model's arcs.
set_false_path -from [get_ports {rst_n aresetn trst_n}]

# write_timing_model sets the derates aside while it measures, so an input
# check of the model lacks the derates' share of the data path and of the
# capturing clock's insertion. With the 0.95 and 1.05 derates of
# common.sdc that share is 5% of both. Each input's allowance is taken from
# its worst path in the block.
set derate_share 0.05

# An input that reaches no check has no slack of its own, whatever the
# timer reports at the port.
proc input_timing {port slacks} {
  set timing [dict create max [list INF 0.0] min [list INF 0.0]]
  foreach end [find_timing_paths -from [get_ports $port] -path_delay min_max] {
    set side [$end min_max]
    if {![dict exists $::external $port $side]} continue
    set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - [dict get $::external $port $side]}]
    set insertion [sta::time_sta_ui [$end target_clk_delay]]
    set allowance [format %.3f [expr {$::derate_share * (abs($data) + abs($insertion))}]]
    dict set timing $side [list [dict get $slacks $side] $allowance]
  }
  lassign [dict get $timing max] slack_max allowance_max
  lassign [dict get $timing min] slack_min allowance_min
  list $slack_max $slack_min $allowance_max $allowance_min
}

file mkdir $views/readback
set table [open $views/readback/block.$mode.$corner.tsv w]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$direction ni {input output}} continue
  set timing [list [get_property $object slack_max] [get_property $object slack_min] 0.0 0.0]
  if {$direction eq "input" && $port ni {clk aclk tck}} {
    set timing [input_timing $port [dict create max [lindex $timing 0] min [lindex $timing 1]]]
  }
  puts $table [join [list $port $direction {*}$timing] \t]
}
close $table

# ------------------------------------------------------------------------------
# Input transitions
# ------------------------------------------------------------------------------

# The timing model is made without the port drivers, so it takes the
# transition that each driver gives its input here (flow/handoff_liberty.tcl).
file mkdir $views/slews
set slews [open $views/slews/$design.$mode.$corner.tsv w]
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
  set object [get_ports $port]
  set values [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
    format %.3f [get_property $object $property]
  }]
  puts $slews [join [list $port {*}$values] \t]
}
close $slews
