# ==============================================================================
# eco_route.tcl
# Detailed route of the ECO round's edits, in a session of its own
# ==============================================================================

source flow/common.tcl

read_db $out/8_eco_placed.odb
if {![grt::have_routes]} {
  error "8_eco_placed.odb holds no global routes"
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set report [open $reports/8_eco.rpt a]
source flow/eco_common.tcl

# The clock trees' non-default rules (CTS_NDR_*) keep the kit's widths and
# twice its spacing. The router writes the segments of such a net next to its
# pins at the default rule (a taper), but when it reads a routed database it
# drops the rule of every segment, and holds those tapers to the doubled
# spacing: in the third trial of this route, 683 of the 700 violations left
# after two passes were such segments, 27 nm from a rail or a neighbour where
# the rule asks 36 nm and the kit 18 nm (runs/r22_eco_signoff.rst). An
# incremental route does not rip up a net that kept its wire, so they stayed.
# The nets that keep their wires are routed without their rule and take it
# back before the database is written. Their wires stay as they are, since
# the rule's widths are the kit's; only the room that a new wire keeps to
# them falls to the kit's spacing, and sign-off's extraction measures it.
set ruled [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$net getWire] ne "NULL"} {
    dict set ruled [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
note "[dict size $ruled] routed nets of the clock trees route without their non-default rule"

# An ECO route on a routed block can stop on a pin without an access point
# (DRT-1231) on a net that kept its wire. That net's wire goes too, it takes
# its rule back, as the router will draw it afresh, and the router runs
# again. The Tcl error holds only the message's number, so the pin is read
# from a copy of the router's output.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports/8_eco_drc.rpt \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || $message ne "DRT-1231" ||
      ![regexp {DRT-1231\] Pin (\S+)/([^/\s]+) does not have access point} $output -> inst_name pin_name]} {
    error $message
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  note "detailed route stopped at $inst_name/$pin_name: wire of [$net getName] destroyed"
  destroy_wire $net
  if {[dict exists $ruled [$net getName]]} {
    $net setNonDefaultRule [dict get $ruled [$net getName]]
    dict unset ruled [$net getName]
  }
}
dict for {name rule} $ruled {
  [$block findNet $name] setNonDefaultRule $rule
}
elapsed detailed_route

write_db $out/8_eco_routed.odb
# The fill reads the routed layout from DEF (flow/eco_fill.tcl).
write_def $out/8_eco_routed.def

set violations [detailed_route_num_drvs]
note "detailed route: $violations violations"
close $report
if {$violations > 0} {
  error "$violations routing violations remain after the ECO"
}
