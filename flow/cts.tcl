# ==============================================================================
# cts.tcl
# Clock trees, then setup and hold repair
# ==============================================================================

set flow_corners {slow fast}
source flow/common.tcl
source flow/clock_groups.tcl

read_db $out/4_stitch.odb
source $platform/setRC.tcl

read_checked_sdc flow/flow.sdc

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_flow_dont_use

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# The platform's clock wire estimate is M1-like. The trunks run on M5, so
# the tree is built and timed with that layer's resistance.
set_wire_rc -clock -layer M5

# The tree builder gives the SRAMs a tree of their own, balanced apart from
# the registers, so their clock pins come off the net here and are hung on
# the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

# Leaf clusters are kept small: in run r09 one BUFx12 drove the 22 registers
# of a gated leaf net over 48 x 17 um, and their clock pins read 86 ps of
# slew at the typical corner against the 60 ps limit.
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf [lindex $::env(CTS_BUFFERS) end] \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  -repair_clock_nets
elapsed clock_tree_synthesis

# ------------------------------------------------------------------------------
# Wide clock nets
# ------------------------------------------------------------------------------

# The tree builder keeps the cluster size but not its diameter where sinks are
# sparse. In run r12 the TAP data register's leaf clknet_leaf_31_u_tap.dr_clk
# had one BUFx8 driving 16 registers in three groups between x = 101 and
# 339 um, and legalisation had left three leaf drivers of the ring buffer's
# gated clock about 45 um from their registers. Sign-off then read 74 clock
# pins over the 60 ps slew limit at the typical corner, all on nets of these
# two kinds. Each buffer-driven clock net with register loads is therefore
# cut at its widest gaps into groups no wider than the cluster diameter.
# A net with one group gets its driver moved to the group's centre when it
# stands more than 10 um away. A net with several gets one buffer of the
# driver's size at the centre of each group, so that all of its loads keep
# one depth, and the driver moves to the centre of those buffers.

proc split_wide_clock_nets {block diameter_um move_um} {
  set dbu   [$block getDbUnitsPerMicron]
  set limit [expr {round($diameter_um * $dbu)}]
  set move  [expr {$move_um * $dbu}]

  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend nets $net
        break
      }
    }
  }

  set moved 0
  set split 0
  set added 0
  foreach net $nets {
    set driver [[$net getFirstOutput] getInst]
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] \
                                    [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    set groups [sink_groups $points $limit [llength $points]]
    lassign [$driver getLocation] driver_x driver_y

    # Only the tree's own buffers move. A repeater that the tree builder put
    # on a long wire (wire*, max_length*) would lengthen the wire before it.
    set tree_buffer [string match clkbuf* [$driver getName]]

    if {[llength $groups] == 1} {
      lassign [group_centre [lindex $groups 0]] x y
      if {$tree_buffer && abs($x - $driver_x) + abs($y - $driver_y) > $move} {
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        incr moved
      }
      continue
    }

    incr split
    set centres {}
    set index 0
    foreach group $groups {
      set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_group$index"]
      set leaf   [odb::dbNet_create $block "[$net getName]_group$index"]
      $leaf setSigType CLOCK
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      set centre [group_centre $group]
      lappend centres [list {} {*}$centre]
      $buffer setLocation {*}$centre
      $buffer setPlacementStatus PLACED
      incr added
      incr index
    }
    if {$tree_buffer} {
      $driver setLocation {*}[group_centre $centres]
      $driver setPlacementStatus PLACED
    }
  }
  puts [format "wide clock nets: %d with register loads, %d drivers moved, %d split by %d buffers" \
    [llength $nets] $moved $split $added]
}

split_wide_clock_nets $block $::env(CTS_CLUSTER_DIAMETER) 10
elapsed split_wide_clock_nets

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# A leaf net of the tree is one that a tree buffer drives and that reaches
# register clock pins. Each SRAM takes the nearest leaf driver of the same
# root, and its own buffer hangs beside that driver on the net one level up,
# so that the SRAM sees the arrival of the registers on that leaf.
proc buffer_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
    continue
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isCore] &&
        [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    set parent [[[$driver getInst] findITerm A] getNet]
    lappend leaves [list $parent [buffer_root $net] {*}[[$driver getInst] getLocation]]
  }
}

# The buffer stands at the SRAM's clock pin, just outside the macro's edge.
# In run r12 it stood halfway between the macro's origin and the leaf
# driver, up to 40 um from the pin, which sits at the macro's top corner, and
# sign-off's extraction gave the pins 76 to 121 ps of slew at the typical
# corner, against the 227 ps limit of the SRAM's view and the 60 ps that
# the register pins are held to.
set sram_buffer BUFx8_ASAP7_75t_SL
set sram_offset [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
foreach record $sram_pins {
  lassign $record pin root
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    error "no shape for [[$pin getInst] getName]/clk"
  }
  set box [[$pin getInst] getBBox]
  if {$x - [$box xMin] < [$box xMax] - $x} {
    set x [expr {[$box xMin] - $sram_offset}]
  } else {
    set x [expr {[$box xMax] + $sram_offset}]
  }
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_root leaf_x leaf_y
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf net of $root for [[$pin getInst] getName]"
  }

  # The SRAM clock pin is 25 fF, so the buffer drives that pin alone.
  set sram   [$pin getInst]
  set name   [string map {.u_macro {}} [$sram getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] ${name}_clkbuf]
  set net    [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "%-40s on %-28s %6.1f um from its driver" [$sram getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, so the
# constraints are read again with the tree in place.
set ::clock_tree_built 1
read_checked_sdc flow/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $reports/5_cts_latency_before.rpt
report_worst_slack -max > $reports/5_cts_before.rpt
report_worst_slack -min >> $reports/5_cts_before.rpt
report_tns >> $reports/5_cts_before.rpt
puts [exec cat $reports/5_cts_before.rpt]

detailed_placement
estimate_parasitics -placement
elapsed detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

repair_design -slew_margin $::env(SLEW_MARGIN_PCT) -cap_margin $::env(CAP_MARGIN_PCT)
elapsed repair_design

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
elapsed repair_timing_setup

# The tool counts a pass for every endpoint that it repairs, so its default
# limit of 10,000 ended run r12's repair after one sweep over 10,037
# endpoints, with TNS -19.2 ns left for global routing.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -allow_setup_violations \
  -max_passes 100000
elapsed repair_timing_hold

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
elapsed legalize

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_clock_latency -include_internal_latency > $reports/5_cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/5_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/5_cts_hold.rpt

set handle [open $reports/5_cts_summary.rpt w]
puts $handle "setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
puts $handle "setup tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/5_cts_summary.rpt
puts [exec cat $reports/5_cts_summary.rpt]

write_db $out/5_cts.odb
