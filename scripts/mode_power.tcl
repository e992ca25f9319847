# ==============================================================================
# mode_power.tcl
# Vectorless power estimate of one test mode on the routed block
# ==============================================================================
#
# Sign-off gives the power of mode func from the workload's simulation. The
# test modes have no such activity, so this script estimates them from set
# activities at TT on the routed block with its extracted wires:
#
#   shift    clocks at 100 MHz in phase (the mode's constraints), every
#            register output toggling in half of the shift cycles (random
#            fill), scan_in at the same rate, every other input still
#   capture  clocks at their functional rates, every register output toggling
#            in half of the cycles: one at-speed cycle of a random pattern,
#            which bounds the mode, since its average is the shift's
#   mbist    clk at 1 GHz, the MBIST engines' registers toggling in half of
#            the cycles, every other register still, since the integrator
#            holds rst_n low during MBIST (specification, section 8.6)
#
# The clock network toggles at its clock's rate behind each gate, whose
# enable is taken from the registers' duty of one half. The SRAM's Liberty
# view carries its pin power only.
#
# Environment: MODE_POWER_MODE, MODE_POWER_SPEF (the routed block's TT
# extraction), MODE_POWER_REPORT (output file). The script stops with an
# error, and writes no report, where an input is missing, a net of the block
# has no parasitics or the total is not a positive number.

set mode   $::env(MODE_POWER_MODE)
set spef   $::env(MODE_POWER_SPEF)
set report $::env(MODE_POWER_REPORT)
set_thread_count $::env(THREADS)

if {$mode ni {shift capture mbist}} {
  error "mode_power: unknown mode '$mode' (shift, capture or mbist)"
}
foreach file [list $::env(OUT)/6_final.odb $spef constraints/$mode.sdc] {
  if {![file readable $file]} {
    error "mode_power: missing $file"
  }
}

suppress_message STA 1212
foreach lib [lsort [glob $::env(KIT_LIBS)/asap7sc7p5t_*_{LVT,SLVT}_TT_nldm_*.lib]] {
  read_liberty $lib
}
read_liberty [glob $::env(KIT_LIBS)/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib]
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

read_db $::env(OUT)/6_final.odb
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Every driver with a load must carry the extraction. The tree's dummy loads
# drive no net, so report_parasitic_annotation lists their outputs; any other
# driver in the list stops the script.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "mode_power: no count of unannotated drivers in:\n$annotation"
}
set floating 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  # An input port's net carries the port's name.
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "mode_power: unannotated driver '$name' is no pin or port of the block"
  }
  set loads {}
  if {$net ne "" && $net ne "NULL"} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $loads] > 0} {
    error "mode_power: $name drives [llength $loads] pins without parasitics from $spef"
  }
  incr floating
}
if {$floating != $listed} {
  error "mode_power: $listed unannotated drivers counted, $floating read"
}
puts "mode_power: $floating unannotated drivers, none with a load"

# ------------------------------------------------------------------------------
# Activities
# ------------------------------------------------------------------------------

set register_outputs [get_pins -of_objects [all_registers -cells] -filter "direction == output"]
if {[llength $register_outputs] == 0} {
  error "mode_power: no register outputs found"
}

# Every input first still, then the mode's own settings.
set_power_activity -input -activity 0 -duty 0
switch $mode {
  shift {
    set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5
    set_power_activity -pins $register_outputs -activity 0.5 -duty 0.5
    set active [llength $register_outputs]
  }
  capture {
    set_power_activity -pins $register_outputs -activity 0.5 -duty 0.5
    set active [llength $register_outputs]
  }
  mbist {
    set mbist_outputs {}
    set still_outputs {}
    foreach pin $register_outputs {
      if {[string match {*u_mbist.*} [get_full_name $pin]]} {
        lappend mbist_outputs $pin
      } else {
        lappend still_outputs $pin
      }
    }
    if {[llength $mbist_outputs] == 0} {
      error "mode_power: no MBIST register found"
    }
    set_power_activity -pins $still_outputs -activity 0 -duty 0.5
    set_power_activity -pins $mbist_outputs -activity 0.5 -duty 0.5
    set active [llength $mbist_outputs]
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# sta::design_power returns internal, switching, leakage and total power in
# W, for the whole block and then for the groups that report_power prints.
set power [sta::design_power [sta::cmd_scene]]
set groups {total sequential combinational clock macro pad}
if {[llength $power] != 4 * [llength $groups]} {
  error "mode_power: design_power gave [llength $power] figures, [expr {4 * [llength $groups]}] expected"
}
set total [lindex $power 3]
if {![string is double -strict $total] || $total <= 0} {
  error "mode_power: total power '$total' is not a positive number"
}

set channel [open $report w]
puts $channel "# Power of mode $mode at TT, vectorless, written by scripts/mode_power.tcl"
puts $channel "# from [file normalize $::env(OUT)/6_final.odb] and [file normalize $spef]"
puts $channel "# register outputs toggling: $active of [llength $register_outputs]"
puts $channel [format "%-14s %10s %10s %10s %10s" group internal switching leakage total]
foreach group $groups {
  set figures {}
  foreach value [lrange $power 0 3] {
    lappend figures [format %.3f [expr {$value * 1e3}]]
  }
  puts $channel [format "%-14s %10s %10s %10s %10s mW" $group {*}$figures]
  set power [lrange $power 4 end]
}
close $channel
puts "MODE POWER $mode [format %.2f [expr {$total * 1e3}]] mW"
