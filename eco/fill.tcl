# FILL AROUND NEW CELLS
# Fill that overlaps no new cell goes back as it was, under its own name.
# The sites that a removed fill or logic cell leaves free around the new
# cells get new fill, named with prefix. Returns the names of the fill
# cells removed, and the counts of those put back and added.
proc restore_fill {fill_before new_insts vacated prefix} {
  global block taken
  set taken {}
  foreach inst $new_insts {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  proc overlaps {x y x_max y_max} {
    global taken
    set found {}
    foreach box $taken {
      lassign $box left bottom right top
      if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
        lappend found $box
      }
    }
    return $found
  }
  set refilled 0
  set fill_removed {}
  set gaps {}
  foreach entry $fill_before {
    lassign $entry name master x y orient
    set cell [[ord::get_db] findMaster $master]
    set x_max [expr {$x + [$cell getWidth]}]
    set y_max [expr {$y + [$cell getHeight]}]
    if {![llength [overlaps $x $y $x_max $y_max]]} {
      set inst [odb::dbInst_create $block $cell $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr refilled
    } else {
      lappend fill_removed $name
      lappend gaps [list $x $y $x_max $y_max $orient]
    }
  }
  foreach box $vacated {
    lappend gaps [list {*}$box ""]
  }

  # Each gap, less the new cells in its row, is filled from the left with
  # the widest fill cell that fits.
  set fill_masters {}
  foreach name $::fill_cells {
    set cell [[ord::get_db] findMaster $name]
    lappend fill_masters [list [$cell getWidth] $cell]
  }
  set fill_masters [lsort -integer -decreasing -index 0 $fill_masters]
  set site_width [[lindex [$block getRows] 0] getSpacing]
  proc row_orient {y} {
    global block
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $y} {
        return [$row getOrient]
      }
    }
    error "no row at $y"
  }
  set fill_added 0
  foreach gap $gaps {
    lassign $gap x y x_max y_max
    set spans [list [list $x $x_max]]
    foreach box [overlaps $x $y $x_max $y_max] {
      lassign $box left bottom right top
      set next {}
      foreach span $spans {
        lassign $span from to
        if {$right <= $from || $left >= $to} {
          lappend next $span
          continue
        }
        if {$left > $from} {
          lappend next [list $from $left]
        }
        if {$right < $to} {
          lappend next [list $right $to]
        }
      }
      set spans $next
    }
    set orient [row_orient $y]
    foreach span $spans {
      lassign $span from to
      while {$to - $from >= $site_width} {
        foreach entry $fill_masters {
          lassign $entry width cell
          if {$width <= $to - $from} {
            incr fill_added
            set inst [odb::dbInst_create $block $cell ${prefix}$fill_added]
            $inst setOrient $orient
            $inst setLocation $from $y
            $inst setPlacementStatus PLACED
            set from [expr {$from + $width}]
            break
          }
        }
      }
    }
  }
  return [list $fill_removed $refilled $fill_added]
}
