# ==============================================================================
# eco.tcl
# Local hold, slew and clock-leaf repair on the routed database
# ==============================================================================

set flow_corners {slow fast}
source flow/common.tcl
source flow/clock_groups.tcl

read_db $out/7_named.odb
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_flow_dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

# Sign-off extracts the routed database once and times every corner with
# that one file, so the misses are found here as sign-off reads them.
foreach corner $flow_corners {
  read_spef -corner $corner $::env(ECO_PARASITICS)
}

set ::clock_tree_built 1
read_checked_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# The kit's clock gate passes no rising edge in OpenSTA while its test enable
# is held at 1, which would leave the gated registers untimed here. Scan
# enable is released, so that they are timed as sign-off times them.
unset_case_analysis [get_ports scan_en]

# Sign-off's slew limit is the kit's 320 ps; 310 leaves room for the new
# wires. Clock slew is judged at TT (60 ps), which this session does not
# load: 57 ps at the slow corner is about 50 ps at TT on these leaves.
set hold_margin  $::env(ECO_HOLD_MARGIN_PS)
set buffer_below $::env(ECO_HOLD_BUFFER_PS)
set slew_limit   310
set leaf_limit   57
set leaf_reach   30
set leaf_size    24
set leaf_near    20

set report [open $reports/8_eco.rpt w]
source flow/eco_common.tcl

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc hold_slack {pin} {
  get_property $pin slack_min
}

# ------------------------------------------------------------------------------
# Misses as sign-off reads them
# ------------------------------------------------------------------------------

# Slacks are kept by pin, as the timer's names and the database's differ in
# their escapes.
set exact [dict create]
foreach corner {fast slow} {
  foreach path [sta::find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    set slack [sta::time_sta_ui [$path slack]]
    if {![[$path pin] is_top_level_port]
        && (![dict exists $exact [$path pin]] || $slack < [dict get $exact [$path pin]])} {
      dict set exact [$path pin] $slack
    }
  }
}
set hold_ends [dict keys $exact]
note "[llength $hold_ends] hold endpoints under $hold_margin ps at the fast or the slow corner"

# Load pins over the slew limit, by net. Only cell pins are taken; an
# output port's slew follows its budget load.
set_max_transition $slew_limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
set slew_nets [dict create]
foreach line [split $slew_text \n] {
  if {![regexp {^(\S+/\S+)\s+[0-9.]+\s+([0-9.]+)\s+-} $line -> name slew]} {
    continue
  }
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm isOutputSignal]} {
    continue
  }
  set net [$iterm getNet]
  if {[$net getSigType] eq "CLOCK"} {
    continue
  }
  dict lappend slew_nets [$net getName] $iterm
  note "slew $name $slew ps"
}

# ------------------------------------------------------------------------------
# Threshold-voltage swaps
# ------------------------------------------------------------------------------

# A driver of a net over the slew limit is first swapped for the same cell of
# the faster threshold voltage. The kit's LVT and SLVT views of a cell differ
# only in their implant layers, which this proc confirms shape by shape on
# the routing and cut layers, so the pins, the wires and the extraction stay
# as they are, and the timer's answer with sign-off's parasitics is exact:
# it gives output2890/A of run r21 342.49 ps before the swap, as sign-off
# did. A swapped net is therefore held to sign-off's own limit, not to the
# room left for new wires, and one that the swap brings under it needs no
# new cell and no route.
set signoff_slew_limit 320
proc routed_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [expr {$layer eq "NULL" ? "via:[[$box getTechVia] getName]" : [$layer getName]}]
        lappend shapes [list [$mterm getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] in {ROUTING CUT}} {
      set layer_name [expr {$layer eq "NULL" ? "via:[[$box getTechVia] getName]" : [$layer getName]}]
      lappend shapes [list OBS $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc faster_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> base]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
      || [routed_shapes $twin] ne [routed_shapes $master]} {
    return NULL
  }
  return $twin
}

proc worst_slew {iterms} {
  set worst 0
  foreach iterm $iterms {
    set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
  }
  return $worst
}

# Each swap is kept only if every path through the swapped cell keeps the
# hold margin at both corners; the swap makes those paths faster.
set swaps 0
dict for {name iterms} $slew_nets {
  set inst [[[$block findNet $name] getFirstOutput] getInst]
  set master [$inst getMaster]
  set twin [faster_twin $master]
  if {$twin eq "NULL"} {
    note "swap $name: [$master getName] of [$inst getName] has no faster twin of the same footprint"
    continue
  }
  replace_cell [$inst getName] [$twin getName]
  set hold 1e9
  foreach path [sta::find_timing_paths -through [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] \
                  -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set hold [expr {min($hold, [sta::time_sta_ui [$path slack]])}]
  }
  set worst [worst_slew $iterms]
  if {$hold < $hold_margin} {
    replace_cell [$inst getName] [$master getName]
    note "swap $name: [$inst getName] kept [$master getName], as [$twin getName] leaves hold [format %.1f $hold] ps"
    continue
  }
  incr swaps
  note "swap $name: [$inst getName] [$master getName] -> [$twin getName], worst load slew [format %.1f $worst] ps, hold through it [format %.1f $hold] ps"
  if {$worst <= $signoff_slew_limit} {
    dict unset slew_nets $name
  }
}
note "$swaps drivers swapped, [dict size $slew_nets] nets left for a buffer"

# ------------------------------------------------------------------------------
# Hold swaps
# ------------------------------------------------------------------------------

# A hold miss is met in place where it can be, by swapping a cell of its
# path for the same cell of the slower threshold voltage, which like the slew
# swaps changes no shape. The data cells are tried first, from the endpoint
# back, then the leaf buffer of the launching clock. A data cell's swap stays
# only if every path through it keeps 20 ps of setup slack at the slow corner
# under the mission clocks. This session times the shift constraints, whose
# clocks have 10 ns periods against 1 ns for clk and for the crossings
# between aclk and clk, so those paths must keep 9,020 ps; aclk's own paths
# and the port budgets differ by less, which makes the bound stricter for
# them. A leaf buffer also delays what its registers capture, so its swap
# stays only if the endpoint gains, no pin of the leaf's registers falls
# below the hold margin or the setup bound unless it gains, and the leaf's
# slew stays within the clock leaves' limit.
proc slower_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)SL$} [$master getName] -> base]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}L]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]
      || [routed_shapes $twin] ne [routed_shapes $master]} {
    return NULL
  }
  return $twin
}

# Signal pins of the registers on a clock leaf, none if the net drives
# anything but registers
proc leaf_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      return {}
    }
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other ne $iterm && $other_net ne "NULL" && [$other_net getSigType] eq "SIGNAL"} {
        lappend pins [sta::find_pin [$other getName]]
      }
    }
  }
  return $pins
}

proc slack_of {pin property} {
  set value [get_property $pin $property]
  expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : 1e9}
}

set mode_gap    9000
set setup_floor [expr {$mode_gap + 20}]
set hold_swaps  0
for {set round 1} {$round <= 4} {incr round} {
  set progress 0
  foreach pin $hold_ends {
    if {[hold_slack $pin] >= $hold_margin} {
      continue
    }
    set path_end [lindex [sta::find_timing_paths -to $pin -path_delay min \
                            -group_path_count 1 -endpoint_path_count 1] 0]
    foreach path_pin [[$path_end path] pins] {
      if {[$path_pin is_top_level_port] || [get_property $path_pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$path_pin instance]]
      set master [$inst getMaster]
      set net [[$inst findITerm [get_property $path_pin lib_pin_name]] getNet]
      if {[$master isSequential] || $net eq "NULL"} {
        continue
      }
      set twin [slower_twin $master]
      if {$twin eq "NULL"} {
        continue
      }
      set clock [expr {[$net getSigType] eq "CLOCK"}]
      if {$clock} {
        set pins [leaf_register_pins $net]
        if {![llength $pins]} {
          continue
        }
        set end_before [hold_slack $pin]
        set before [lmap register_pin $pins {list [slack_of $register_pin slack_min] [slack_of $register_pin slack_max]}]
      }
      replace_cell [$inst getName] [$twin getName]
      if {$clock} {
        set setup 1e9
        set keep [expr {[hold_slack $pin] > $end_before + 0.5}]
        foreach register_pin $pins values $before {
          lassign $values hold_before setup_before
          set hold [slack_of $register_pin slack_min]
          set setup [expr {min($setup, [slack_of $register_pin slack_max])}]
          if {($hold < $hold_margin && $hold < $hold_before)
              || ([slack_of $register_pin slack_max] < $setup_floor && [slack_of $register_pin slack_max] < $setup_before)} {
            set keep 0
          }
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && [get_property [sta::find_pin [$iterm getName]] slew_max] > $leaf_limit} {
            set keep 0
          }
        }
      } else {
        set setup [get_property $path_pin slack_max]
        set keep [expr {$setup >= $setup_floor}]
      }
      if {!$keep} {
        replace_cell [$inst getName] [$master getName]
        continue
      }
      incr hold_swaps
      set progress 1
      note "hold swap: [$inst getName] [$master getName] -> [$twin getName], [get_full_name $pin]\
        [format %.1f [hold_slack $pin]] ps, setup through it [format %.1f [expr {$setup - $mode_gap}]] ps"
      if {[hold_slack $pin] >= $hold_margin} {
        break
      }
    }
  }
  if {!$progress} {
    break
  }
}

# Sign-off's slack of every miss is read again, as the swaps changed it.
foreach pin [dict keys $exact] {
  dict set exact $pin [hold_slack $pin]
}
set short_ends [lmap pin $hold_ends {expr {[hold_slack $pin] < $hold_margin ? $pin : [continue]}}]
set hold_ends  [lmap pin $short_ends {expr {[hold_slack $pin] < $buffer_below ? $pin : [continue]}}]
note "$hold_swaps cells swapped for hold, [llength $short_ends] hold endpoints still under $hold_margin ps,\
  [llength $hold_ends] of them under $buffer_below ps and left for a buffer"

# ------------------------------------------------------------------------------
# Clock leaves to split
# ------------------------------------------------------------------------------

# Register clock pins of a net, each with its instance's centre. Clock gates
# are left out, as sign-off counts only registers.
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    lappend sinks [list $iterm {*}[centre [$iterm getInst]]]
  }
  return $sinks
}

# A leaf whose driver is far from a compact group of registers keeps its
# level: the driver moves to them. A group near the driver stays on it.
# Any other group gets a buffer of its own under the driver.
set leaf_plan {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks [register_sinks $net]
  if {![llength $sinks]} {
    continue
  }
  set worst 0
  foreach sink $sinks {
    set worst [expr {max($worst, [get_property [sta::find_pin [[lindex $sink 0] getName]] slew_max])}]
  }
  if {$worst <= $leaf_limit} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set groups [sink_groups $sinks [expr {$leaf_reach * $dbu}] $leaf_size]
  set tree_node 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ([$master isSequential] && ![string match ICG* [$master getName]])} {
      continue
    }
    foreach pin [[$iterm getInst] getITerms] {
      set next [$pin getNet]
      if {[$pin isOutputSignal] && $next ne "NULL" && [llength [$next getITerms]] > 1} {
        set tree_node 1
      }
    }
  }
  lassign [centre $driver] driver_x driver_y
  set actions {}
  foreach group $groups {
    lassign [group_centre $group] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance <= $leaf_near * $dbu} {
      lappend actions [list keep $group]
    } elseif {[llength $groups] == 1 && !$tree_node} {
      lappend actions [list move $group]
    } else {
      lappend actions [list buffer $group]
    }
  }
  lappend leaf_plan [list $net $driver [format %.1f $worst] $actions]
}

# With every miss fixed in place, the routed wires stay as they are: no cell
# is added or moved, and neither router runs.
if {![llength $leaf_plan] && ![dict size $slew_nets] && ![llength $hold_ends]} {
  note "no miss needs a new cell: placement and wires are unchanged"
  check_placement -verbose
  write_db $out/8_eco.odb
  close $report
  puts "eco detailed route violations: not rerouted"
  exit
}

# ------------------------------------------------------------------------------
# Timing of the changes
# ------------------------------------------------------------------------------

# The edited nets have no extracted parasitics. Each endpoint that an edit
# can reach is judged by sign-off's slack plus the change that placement
# estimates give it, with clock wires on M5 as the tree was built.
set watched [dict create]
foreach pin $hold_ends {
  dict set watched $pin 1
}
foreach leaf $leaf_plan {
  foreach action [lindex $leaf 3] {
    if {[lindex $action 0] eq "keep"} {
      continue
    }
    foreach sink [lindex $action 1] {
      set inst [[lindex $sink 0] getInst]
      set cell [get_cells [$inst getName]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
          dict set watched [sta::find_pin [$iterm getName]] 1
        }
      }
      foreach path [sta::find_timing_paths -from $cell -path_delay min -group_path_count 1000 \
                      -endpoint_path_count 1 -slack_max [expr {$hold_margin + 40}]] {
        if {![[$path pin] is_top_level_port]} {
          dict set watched [$path pin] 1
        }
      }
    }
  }
}
foreach pin [dict keys $watched] {
  if {![dict exists $exact $pin]} {
    dict set exact $pin [hold_slack $pin]
  }
}

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set estimate_before [dict create]
foreach pin [dict keys $watched] {
  dict set estimate_before $pin [hold_slack $pin]
}
elapsed timing

proc predicted {pin} {
  set values [list [dict get $::exact $pin] [hold_slack $pin] [dict get $::estimate_before $pin]]
  foreach value $values {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return 1e9
    }
  }
  lassign $values exact now before
  expr {$exact + $now - $before}
}

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

global_route -start_incremental

set changed {}

# Clock leaves
foreach leaf $leaf_plan {
  lassign $leaf net driver worst actions
  note "clock [$net getName] [llength [register_sinks $net]] registers, worst slew $worst ps, driver [$driver getName]"
  foreach action $actions {
    lassign $action kind group
    lassign [group_centre $group] x y
    set place "([um $x], [um $y])"
    switch $kind {
      keep {
        note "  [llength $group] registers stay on the driver"
      }
      move {
        place_centred $driver $x $y
        lappend changed $driver
        note "  driver moved to the [llength $group] registers at $place"
      }
      buffer {
        set cell [expr {[llength $group] > 8 ? "BUFx8_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
        insert_buffer -buffer_cell $cell -load_pins [lmap sink $group {get_pins [[lindex $sink 0] getName]}] \
          -location [list [um $x] [um $y]] -buffer_name eco_clock_ -net_name eco_clock_net_
        set branch [[lindex $group 0 0] getNet]
        $branch setSigType CLOCK
        set buffer [[$branch getFirstOutput] getInst]
        place_centred $buffer $x $y
        lappend changed $buffer
        note "  [$buffer getName] $cell for [llength $group] registers at $place"
      }
    }
  }
}

# Slew: a buffer midway between the driver and the loads over the limit
dict for {name iterms} $slew_nets {
  set net [$block findNet $name]
  lassign [centre [[$net getFirstOutput] getInst]] driver_x driver_y
  set loads [lmap iterm $iterms {list $iterm {*}[centre [$iterm getInst]]}]
  lassign [group_centre $loads] x y
  set x [expr {($x + $driver_x) / 2}]
  set y [expr {($y + $driver_y) / 2}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [lmap iterm $iterms {get_pins [$iterm getName]}] \
    -location [list [um $x] [um $y]] -buffer_name eco_slew_ -net_name eco_slew_net_
  set buffer [[[[lindex $iterms 0] getNet] getFirstOutput] getInst]
  place_centred $buffer $x $y
  lappend changed $buffer
  note "slew $name: [$buffer getName] for [llength $iterms] loads at ([um $x], [um $y])"
}

# Hold: delay cells at the endpoints that sign-off's slack and the estimated
# change leave under the margin, a round at a time.
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set short {}
  foreach pin [dict keys $watched] {
    if {[predicted $pin] < $hold_margin} {
      lappend short $pin
    }
  }
  if {![llength $short]} {
    break
  }
  foreach pin $short {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    lassign [centre $inst] x y
    note "hold round $round: [get_full_name $pin] [format %.1f [predicted $pin]] ps"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -location [list [um $x] [um $y]] -buffer_name eco_hold_ -net_name eco_hold_net_
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    place_centred $buffer $x $y
    lappend changed $buffer
  }
}
estimate_parasitics -placement
foreach pin [dict keys $watched] {
  if {[predicted $pin] < $hold_margin + 5} {
    note "hold after edits: [get_full_name $pin] [format %.1f [predicted $pin]] ps"
  }
}
dict for {name iterms} $slew_nets {
  foreach iterm $iterms {
    note "slew after edits: [$iterm getName] [format %.1f [get_property [sta::find_pin [$iterm getName]] slew_max]] ps (estimate)"
  }
}
elapsed edits

# ------------------------------------------------------------------------------
# Placement of the changed cells
# ------------------------------------------------------------------------------

# Fill and decaps are taken out only where a changed cell lands, a few sites
# either side in its own row and the rows next to it, so that legalization
# finds room there and nowhere else. Every other cell is locked meanwhile.
proc fill_near {block boxes} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
      continue
    }
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

set changed [lsort -unique $changed]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Where the logic is dense the first clearing leaves too little room, so it
# widens until legalization succeeds.
set removed 0
set cleared {}
foreach {reach rows} {2 1 5 2 10 3} {
  set areas {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $reach * $dbu}] [expr {[$box yMin] - $rows * $row_height}] \
                        [expr {[$box xMax] + $reach * $dbu}] [expr {[$box yMax] + $rows * $row_height}]]
  }
  foreach inst [fill_near $block $areas] {
    set box [$inst getBBox]
    lappend cleared [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbInst_destroy $inst
    incr removed
  }
  if {![catch {detailed_placement} message]} {
    break
  }
  if {$reach == 10} {
    error $message
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill that a legalized cell still overlaps goes too.
set areas {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [fill_near $block $areas] {
  set box [$inst getBBox]
  lappend cleared [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbInst_destroy $inst
  incr removed
}
note "[llength $changed] cells placed, $removed fill and decap cells removed"
elapsed detailed_placement

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set destroyed 0
foreach net [lsort -unique $touched] {
  incr destroyed [destroy_wire $net]
}
note "$destroyed routed nets changed"

global_route -end_incremental -congestion_report_file $reports/8_eco_congestion.rpt
elapsed global_route

# ------------------------------------------------------------------------------
# Hand-over to the route
# ------------------------------------------------------------------------------

# The detailed route and the fill run in sessions of their own
# (flow/eco_route.tcl, flow/eco_fill.tcl). In run r24, whose one session did
# all of the round, the router ended at 0 violations with a peak of
# 44,804 MB, against 41,932 MB for the same route in a session that had read
# only the database; the fill that followed it looped in the database's
# table of instance names, which flow/eco_fill.tcl explains.
set file [open $out/8_eco_cleared.txt w]
foreach area $cleared {
  puts $file $area
}
close $file
write_db $out/8_eco_placed.odb
close $report
