# ==============================================================================
# eco_fill.tcl
# Fill of the gaps that the ECO round's placement cleared, on the routed
# database, in a session of its own
# ==============================================================================

source flow/common.tcl

# The routed layout is read from DEF into a new database. On the database
# that the ECO's edits leave (runs/r24_eco_route.rst), OpenROAD's table of
# instance names breaks as cells are added: on the routed database of the
# first run of this round, 2,000 new cells left 19 existing instances that
# the block no longer finds by name, and the 2,348th placed filler looped in
# the table for over 30 minutes, in one session as in a new one. Read from
# the same layout's DEF, 5,000 placed fillers lost none. Which of the
# round's edits leaves the table so was not found: the same 1,019 fill cells
# destroyed on the unchanged routed database, written and read back, did not.
read_def $out/8_eco_routed.def

set block [ord::get_db_block]
set report [open $reports/8_eco.rpt a]
source flow/eco_common.tcl

# The gaps that the removed fill left are filled once the router is done,
# with fillers only, widest first and of the threshold voltage of the cell
# to their left. Decaps would bring M1 shapes next to routed pins, and new
# cells made before the router ran stopped it with DRT-0106 on this database,
# once through place_row_fill and once through this proc.
proc fill_gaps {block areas} {
  set db [ord::get_db]
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set row_at [dict create]
  foreach row $rows {
    dict set row_at [expr {([[$row getBBox] yMin] - $bottom) / $row_height}] $row
  }

  # Each touched row with the x ranges to fill in it
  set ranges [dict create]
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMin] >= $y0 && [$box yMax] <= $y1} {
        dict lappend ranges [expr {([$box yMin] - $bottom) / $row_height}] \
          [list [expr {max($x0 - 20 * $site_width, [$box xMin])}] [expr {min($x1 + 20 * $site_width, [$box xMax])}]]
      }
    }
  }

  # Cells of the touched rows
  set occupants [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {([$box yMin] - $bottom) / $row_height}]
    set last  [expr {([$box yMax] - $bottom - 1) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
      if {[dict exists $ranges $index]} {
        dict lappend occupants $index [list [$box xMin] [$box xMax] [[$inst getMaster] getName]]
      }
    }
  }

  set added 0
  dict for {index spans} $ranges {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {[llength $merged] && $from <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($to, [lindex $merged end 1])}]
      } else {
        lappend merged $span
      }
    }
    set spans $merged
    set row [dict get $row_at $index]
    set orient [$row getOrient]
    set y [[$row getBBox] yMin]
    set cells [lsort -integer -index 0 [expr {[dict exists $occupants $index] ? [dict get $occupants $index] : {}}]]
    foreach span $spans {
      lassign $span from to
      set cursor $from
      set vt L
      foreach cell [concat $cells [list [list $to $to {}]]] {
        lassign $cell left right master
        if {$right <= $cursor && $left < $cursor} {
          set vt [expr {[string match *_SL $master] ? "SL" : "L"}]
          continue
        }
        set gap_end [expr {min($left, $to)}]
        while {$gap_end - $cursor >= $site_width} {
          foreach name {FILLER FILLERxp5} {
            set fill [$db findMaster ${name}_ASAP7_75t_$vt]
            if {[$fill getWidth] <= $gap_end - $cursor} {
              break
            }
          }
          set inst [odb::dbInst_create $block $fill eco_fill_[incr ::fill_count]]
          $inst setOrient $orient
          $inst setLocation $cursor $y
          $inst setPlacementStatus PLACED
          set cursor [expr {$cursor + [$fill getWidth]}]
          incr added
        }
        if {$left >= $to} {
          break
        }
        set cursor [expr {max($cursor, $right)}]
        if {$master ne ""} {
          set vt [expr {[string match *_SL $master] ? "SL" : "L"}]
        }
      }
    }
  }
  return $added
}

set cleared {}
set file [open $out/8_eco_cleared.txt]
while {[gets $file line] >= 0} {
  if {[llength $line] != 4 || [lsearch -not -regexp $line {^-?[0-9]+$}] >= 0} {
    error "8_eco_cleared.txt: unparsed line '$line'"
  }
  lappend cleared $line
}
close $file
if {![llength $cleared]} {
  error "8_eco_cleared.txt holds no area"
}

set fill_count 0
set added [fill_gaps $block $cleared]
# DEF carries the power connections but not the rules that made them
# (flow/pdn.tcl), which the final stage's global_connect reads too.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected power pins left without a net after the fill"
}
check_placement -verbose
note "$added fillers added in [llength $cleared] cleared areas"
elapsed fill

write_db $out/8_eco.odb
close $report
