# ==============================================================================
# clock_groups.tcl
# Grouping of clock-net loads by place (clock-tree and ECO stages)
# ==============================================================================

# Each load is a list {object x y} in database units.

# Sinks cut at the widest gap along the longer side until each group is
# within reach and size.
proc sink_groups {sinks reach size} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span   [expr {max($width, $height)}]
  if {$span <= $reach && [llength $sinks] <= $size} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut [expr {[llength $sorted] / 2}]
  if {$span > $reach} {
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted $i-1 $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
  }
  concat [sink_groups [lrange $sorted 0 $cut-1] $reach $size] \
         [sink_groups [lrange $sorted $cut end] $reach $size]
}

proc group_centre {group} {
  set count [llength $group]
  list [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / $count}] \
       [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / $count}]
}
