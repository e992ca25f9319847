# ==============================================================================
# common.sdc
# Clocks, budgets and exceptions shared by the four modes
# ==============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 Liberty. The mode
# file sets balloch_mode before sourcing this one.

set shift_mode [expr {$balloch_mode eq "shift"}]

# The flow's own constraints (flow/flow.sdc) set flow_constraints before
# sourcing a mode. They then differ from the mode in two places, both
# stricter: the hold checks of the clk and tck crossings stay in, since shift
# mode times those clocks in phase, and every input's minimum delay is
# input_hold_margin below zero, since the sign-off run of r09 found port
# inputs 5.3 ps short of hold at the fast corner where the flow's estimate
# had read them as met. The modes themselves keep a minimum delay of 0.
if {![info exists flow_constraints]} {
  set flow_constraints 0
}
set input_min [expr {$flow_constraints ? -$input_hold_margin : 0}]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# In shift mode the tester drives all three clocks in phase at 10 ns.
if {$shift_mode} {
  set clk_period  10000
  set aclk_period 10000
  set tck_period  10000
} else {
  set clk_period  1000
  set aclk_period 2000
  set tck_period  20000
}

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
create_clock -name tck  -period $tck_period  [get_ports tck]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ------------------------------------------------------------------------------
# Case analysis
# ------------------------------------------------------------------------------

# Test mode selects the reset bypass and blocks the TAP clear; scan enable
# selects the serial inputs. Both are static within a mode.
switch $balloch_mode {
  func    { set test_mode_value 0; set scan_en_value 0 }
  shift   { set test_mode_value 1; set scan_en_value 1 }
  capture { set test_mode_value 1; set scan_en_value 0 }
  mbist   { set test_mode_value 0; set scan_en_value 0 }
}
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_en_value   [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0  [all_outputs]
set_load 10.0 [get_ports tap_tdo]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, so it gets twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set clk_outside  [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]
set tck_outside  [at_mean_arrival tck]

set sample_inputs  [get_ports {in6_tdata* in6_tvalid in5_tdata* in5_tvalid}]
set sample_readys  [get_ports {in6_tready in5_tready}]
set output_readys  [get_ports {out6_tready out5_tready}]
set output_beats   [get_ports {out6_tdata* out6_tvalid out6_tag* out6_restart
                               out5_tdata* out5_tvalid out5_tag* out5_restart}]
set estimates      [get_ports {est6_* est5_*}]
set axi_inputs     [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb*
                               s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid
                               s_axi_rready}]
set axi_outputs    [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid
                               s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set tap_inputs     [get_ports {tap_tms tap_tdi}]
set tap_outputs    [get_ports tap_tdo]

# The project's tester budget is 40% of the period of the clock that times a
# port, each way. It binds the scan ports in every mode and every port in
# shift mode, where a falling-edge TDO could not meet the 8 ns TAP budget.
set tester_share 0.4

if {$shift_mode} {
  set tester [expr {$tester_share * $clk_period}]
  foreach {ports outside} [list \
      [concat $sample_inputs $output_readys] $clk_outside \
      $axi_inputs                            $aclk_outside \
      $tap_inputs                            $tck_outside] {
    set_input_delay {*}$outside -max $tester $ports
    set_input_delay {*}$outside -min $input_min $ports
  }
  foreach {ports outside} [list \
      [concat $sample_readys $output_beats $estimates] $clk_outside \
      $axi_outputs                                      $aclk_outside \
      $tap_outputs                                      $tck_outside] {
    set_output_delay {*}$outside -max $tester $ports
    set_output_delay {*}$outside -min 0       $ports
  }
} else {
  # Samples from the abutting decimation filters
  set_input_delay  {*}$clk_outside -max 450 $sample_inputs
  set_input_delay  {*}$clk_outside -min $input_min $sample_inputs
  set_output_delay {*}$clk_outside -max 450 $sample_readys
  set_output_delay {*}$clk_outside -min 0   $sample_readys

  # Beats and estimates to the demodulator
  set_input_delay  {*}$clk_outside -max 400 $output_readys
  set_input_delay  {*}$clk_outside -min $input_min $output_readys
  set_output_delay {*}$clk_outside -max 400 [concat $output_beats $estimates]
  set_output_delay {*}$clk_outside -min 0   [concat $output_beats $estimates]

  # AXI4-Lite
  set_input_delay  {*}$aclk_outside -max 1000 $axi_inputs
  set_input_delay  {*}$aclk_outside -min $input_min $axi_inputs
  set_output_delay {*}$aclk_outside -max 1000 $axi_outputs
  set_output_delay {*}$aclk_outside -min 0    $axi_outputs

  # TAP
  set_input_delay  {*}$tck_outside -max 8000 $tap_inputs
  set_input_delay  {*}$tck_outside -min $input_min $tap_inputs
  set_output_delay {*}$tck_outside -max 8000 $tap_outputs
  set_output_delay {*}$tck_outside -min 0    $tap_outputs
}

# Scan
set scan_budget [expr {$tester_share * $clk_period}]
set_input_delay  {*}$clk_outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$clk_outside -min $input_min   [get_ports scan_in*]
set_output_delay {*}$clk_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$clk_outside -min 0            [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

set reset_ports [get_ports {rst_n aresetn trst_n}]

if {$balloch_mode in {shift capture}} {
  # The tester holds every reset inactive through shift and capture, so the
  # reset bypass of test mode carries no transition.
  set_case_analysis 1 $reset_ports
} else {
  # The raw resets are asynchronous to every clock. They reach the first
  # synchronizer stages and the TAP clear. A zero input delay only gives
  # them a launching clock, the crossing limit bounds them, and they have no
  # hold check.
  foreach {port outside} [list rst_n $clk_outside aresetn $aclk_outside trst_n $tck_outside] {
    set_input_delay {*}$outside 0 [get_ports $port]
  }
  set_max_delay 1000 -ignore_clock_latency -from $reset_ports
  set_false_path -hold -from $reset_ports
}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

if {!$shift_mode} {
  # MBIST select and start leave the TAP through a two-flop synchronizer in clk.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
  if {!$flow_constraints} {
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
  }

  # MBIST done enters the TAP through a two-flop synchronizer, and the pass
  # bits and signatures are captured only once that done is seen.
  set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
  if {!$flow_constraints} {
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
  }
}
