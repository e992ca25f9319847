# ==============================================================================
# clock_report.tcl
# Insertion delay and skew of each clock tree
# ==============================================================================

# Every register and SRAM clock pin is counted. One corner is loaded in each
# session (CLOCK_CORNER), because a session with two mixes their latencies.
# Parasitics come from the SPEF file in CLOCK_SPEF, as written by the
# sign-off extraction, or else from the placement estimate, which the report
# then says.

set flow_corners [list $::env(CLOCK_CORNER)]
source flow/common.tcl
source flow/clock_groups.tcl

read_db $::env(CLOCK_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

# A sink's branch is the clock gate nearest above it, or the root where no
# gate lies between. SRAM clock pins form a branch of their own.
proc clock_branch {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return sram
  }
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      error "clock net [$net getName] is driven by $master"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ungated
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

set sinks [clock_sinks]
# Arrivals exist only once a timing update has run.
sta::worst_slack_cmd max

proc spread {times} {
  list [llength $times] [tcl::mathfunc::min {*}$times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

# A pin's latency is its rising arrival midway between the early and the
# late path.
set rows {}
set kind_times {}
set branch_times {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach corner $flow_corners {
    set times {}
    foreach pin $sinks {
      set time [sink_arrival $pin $clock {min max}]
      if {$time eq ""} {
        continue
      }
      lappend times $time
      set branch [clock_branch $pin]
      set kind [expr {$branch in {ungated sram} ? $branch : "gated"}]
      dict lappend kind_times [list $name $kind] $time
      dict lappend branch_times [list $name $branch] $time
    }
    if {[llength $times] == 0} {
      error "clock $name reaches no register"
    }
    lappend rows [list $name $corner {*}[spread $times]]
  }
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc spread_line {first second count low mean high} {
  format "%-6s %-72s %7d %10.1f %10.1f %10.1f %10.1f" $first $second $count \
    [sta::time_sta_ui $low] [sta::time_sta_ui $mean] [sta::time_sta_ui $high] \
    [sta::time_sta_ui [expr {$high - $low}]]
}
set header [format "%-6s %-72s %7s %10s %10s %10s %10s" clock %s sinks "min ps" "mean ps" "max ps" "skew ps"]

set report [open $::env(CLOCK_REPORT) w]
puts $report "database   $::env(CLOCK_ODB)"
puts $report "parasitics $parasitics"
puts $report ""
puts $report [format $header corner]
foreach row $rows {
  puts $report [spread_line {*}$row]
}

# Gated branches are each one clock gate's subtree. The gate spread row
# gives the lowest and highest of their means.
puts $report ""
# The tables list the clocks in the order of all_clocks, the branches of
# each as ungated, gated, sram, and the gates by name, so that two runs of
# one layout write the same file (the order in which the sinks come would
# otherwise decide it).
puts $report [format $header branch]
set kind_keys {}
foreach clock [all_clocks] {
  foreach kind {ungated gated sram} {
    set key [list [get_name $clock] $kind]
    if {[dict exists $kind_times $key]} {
      lappend kind_keys $key
    }
  }
}
foreach key $kind_keys {
  set times [dict get $kind_times $key]
  puts $report [spread_line {*}$key {*}[spread $times]]
  if {[lindex $key 1] eq "gated"} {
    set means {}
    dict for {branch_key branch} $branch_times {
      if {[lindex $branch_key 0] eq [lindex $key 0] && [lindex $branch_key 1] ni {ungated sram}} {
        lappend means [lindex [spread $branch] 2]
      }
    }
    puts $report [spread_line [lindex $key 0] "gate means ([llength $means] gates)" {*}[spread $means]]
  }
}

puts $report ""
puts $report [format $header gate]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach key [lsort -index 1 [dict keys $branch_times]] {
    if {[lindex $key 0] eq $name && [lindex $key 1] ni {ungated sram}} {
      puts $report [spread_line {*}$key {*}[spread [dict get $branch_times $key]]]
    }
  }
}
close $report
puts [exec cat $::env(CLOCK_REPORT)]
