# ==============================================================================
# grt.tcl
# Global routing and repair on its parasitics
# ==============================================================================

set flow_corners {slow fast}
source flow/common.tcl

read_db $out/5_cts.odb
source $platform/setRC.tcl

set ::clock_tree_built 1
read_checked_sdc flow/flow.sdc
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_flow_dont_use

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Pin access is left to detailed routing, which computes it again for the
# cells that timing repair adds here (about 20 minutes either way).

global_route -congestion_iterations 100 \
  -congestion_report_file $reports/6_grt_congestion.rpt \
  -verbose
elapsed global_route

estimate_parasitics -global_routing
report_worst_slack -max > $reports/6_grt_before.rpt
report_worst_slack -min >> $reports/6_grt_before.rpt
report_tns >> $reports/6_grt_before.rpt
puts [exec cat $reports/6_grt_before.rpt]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_grt_congestion_design.rpt
estimate_parasitics -global_routing
elapsed repair_design

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
elapsed repair_timing_setup

# Hold repair keeps the global route's parasitics on every existing net and
# estimates the nets that it changes from placement, until the incremental
# route below routes them all at once. On global-route parasitics every
# buffer waited for an incremental route of its own, 0.7 s each in run r12.
# The source is switched with the estimator's internal command.
global_route -start_incremental
est::set_parasitics_src placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/6_grt_congestion_timing.rpt
estimate_parasitics -global_routing
elapsed repair_timing_hold

# Endpoints that the routed buffers left short of the margin
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations
global_route -start_incremental
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/6_grt_congestion_hold.rpt
elapsed repair_timing

estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/6_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/6_grt_hold.rpt
report_clock_latency -include_internal_latency > $reports/6_grt_latency.rpt

set handle [open $reports/6_grt_summary.rpt w]
puts $handle "setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
puts $handle "setup tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/6_grt_summary.rpt
puts [exec cat $reports/6_grt_summary.rpt]

write_db $out/6_grt.odb
write_guides $out/6_grt.guide
