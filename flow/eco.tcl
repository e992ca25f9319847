# ==============================================================================
# eco.tcl
# Hold and slew repair on the routed database, with rerouting of what changed
# ==============================================================================
#
# Shift mode times every clock against every other at 10 ns, so the paths
# from the MBIST result registers (clk) into the TAP's data register (tck)
# have hold checks there. Up to run r09 the flow's own constraints left clk
# and tck asynchronous, and the sign-off run of r09 found 199 hold misses at
# the fast corner in shift mode, most of them such paths, and a few misses
# of 0.2 to 5.3 ps on port inputs and serial inputs in every mode that the
# flow's two-corner session had read as met. The flow's constraints now keep
# those hold checks and a stricter input minimum delay (flow/flow.sdc), so
# this stage is a fallback. Hold is a same-edge check, so the shift
# constraints time every hold path of the other modes too, and this stage
# repairs hold with them, on parasitics extracted from the routed wires.
#
# Status: not yet part of the flow's chain. Its first run on r09 repaired
# hold (1,981 endpoints, 2,371 buffers, worst -37.8 ps before) and one slew,
# destroyed the wires of 7,209 changed nets, refilled the rows and started
# detailed routing, which read 1,102,859 violations 30% into its first pass
# with the machine's memory full, and was stopped. The router evidently
# rerouted nets that kept their wires; whether the guides of the untouched
# nets or the refill over their M1 wires caused it was not found.
#
# The round follows the usual ECO order: extraction, fillers out, incremental
# global route open, repair, legalization, the wires of every net whose pins
# changed or moved destroyed, incremental global route closed, fillers back,
# detailed route.

set flow_corners {slow fast}
source flow/common.tcl

read_db $out/7_route.odb
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_flow_dont_use

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# One extraction with the platform's rules serves both corners; sign-off
# reads minimum RC at the fast corner, which the hold margin covers.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_eco.spef
foreach corner $flow_corners {
  read_spef -corner $corner $out/8_eco.spef
}
elapsed extraction

set ::clock_tree_built 1
read_checked_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# Every clock gate's test enable is scan enable. Held at 1, it makes OpenSTA
# pass no rising edge through the gate, which would leave the gated
# registers (the MBIST signature slices, the TAP's data register) untimed
# here while sign-off times them. Scan enable is therefore released, as in
# the flow's own constraints, which also times the functional data inputs.
unset_case_analysis [get_ports scan_en]

proc slack_summary {file} {
  set handle [open $file w]
  puts $handle "setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  close $handle
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [exec cat $file]
}
slack_summary $reports/8_eco_before.rpt
report_checks -path_delay min -group_path_count 5 > $reports/8_eco_hold_before.rpt

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each net's pins and their instances' places, to find what repair changed
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [net_signatures $block]
set cells_before [llength [$block getInsts]]

remove_fillers
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS)
detailed_placement
check_placement -verbose
elapsed repair

set destroyed 0
set after [net_signatures $block]
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: $destroyed routed nets changed, [expr {[llength [$block getInsts]] - $cells_before}] cells more"
global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt
elapsed global_route

# ------------------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------------------

# As in the route stage, the rows are filled again before the router runs.
place_row_fill

detailed_route \
  -output_drc $reports/8_eco_drc.rpt \
  -verbose 1
elapsed detailed_route


write_db $out/8_eco.odb

# The estimate after the round, on the new wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_eco_after.spef
foreach corner $flow_corners {
  read_spef -corner $corner $out/8_eco_after.spef
}
slack_summary $reports/8_eco_after.rpt

set violations [detailed_route_num_drvs]
puts "eco detailed route violations: $violations"
if {$violations > 0} {
  error "$violations routing violations remain after the ECO"
}
