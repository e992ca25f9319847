# ==============================================================================
# eco_common.tcl
# Procs shared by the three sessions of the ECO round (flow/eco.tcl,
# flow/eco_route.tcl and flow/eco_fill.tcl), each of which adds its lines to
# the round's report, open as ::report
# ==============================================================================

proc note {text} {
  puts $::report $text
  puts "eco: $text"
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}
