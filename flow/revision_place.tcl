# The release number's tie cells are placed as one block at the middle of the logic that reads them,
# beside the register file, and fixed before detailed placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns 16

set named {}
foreach inst [$block getInsts] {
  if {[string match *u_revision.tie_pair* [$inst getName]]} {
    lappend named [list [$inst getName] $inst]
  }
}
set ties [lmap pair [lsort -dictionary -index 0 $named] {lindex $pair 1}]
if {[llength $ties] != 64} {
  error "found [llength $ties] revision tie cells, where 64 were kept"
}

# middle of the loads
set sum_x 0
set sum_y 0
set loads 0
foreach inst $ties {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getInst] ne $inst} {
          lassign [[$load getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr loads
        }
      }
    }
  }
}
if {$loads == 0} {
  error "no revision tie cell drives a load"
}

# rows by their lower edge, and the fixed cells that the block must clear
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site_width [[lindex [$block getRows] 0] getSpacing]
set cell_width [[[lindex $ties 0] getMaster] getWidth]
set block_width [expr {$columns * $cell_width}]
set block_rows [expr {[llength $ties] / $columns}]

set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [lsearch -exact $ties $inst] < 0} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc block_fits {rows fixed_boxes row_ys first x0 x1 count row_height} {
  set index [lsearch -exact $row_ys $first]
  if {$index < 0 || $index + $count > [llength $row_ys]} {
    return {}
  }
  set orients {}
  for {set k 0} {$k < $count} {incr k} {
    set y [lindex $row_ys [expr {$index + $k}]]
    set orient {}
    foreach segment [dict get $rows $y] {
      lassign $segment low high row_orient
      if {$low <= $x0 && $x1 <= $high} {
        set orient $row_orient
      }
    }
    if {$orient eq {}} {
      return {}
    }
    lappend orients $orient
  }
  set y1 [expr {$first + $count * $row_height}]
  foreach box $fixed_boxes {
    lassign $box low_x low_y high_x high_y
    if {$x0 < $high_x && $low_x < $x1 && $first < $high_y && $low_y < $y1} {
      return {}
    }
  }
  return $orients
}

# nearest free place to the middle, searched outwards a row and a site at a time
set middle_x [expr {$sum_x / $loads - $block_width / 2}]
set middle_y [expr {$sum_y / $loads}]
set start_index 0
foreach y $row_ys {
  if {abs($y - $middle_y) < abs([lindex $row_ys $start_index] - $middle_y)} {
    set start_index [lsearch -exact $row_ys $y]
  }
}
set core [$block getCoreArea]
set placed 0
for {set ring 0} {$ring < 200 && !$placed} {incr ring} {
  foreach row_step [list $ring [expr {-$ring}]] {
    foreach site_step [list [expr {$ring * 8}] [expr {-$ring * 8}]] {
      set first [lindex $row_ys [expr {max(0, $start_index + $row_step)}]]
      set x0 [expr {[$core xMin] + (($middle_x - [$core xMin]) / $site_width + $site_step) * $site_width}]
      set orients [block_fits $rows $fixed_boxes $row_ys $first $x0 [expr {$x0 + $block_width}] $block_rows $row_height]
      if {$orients ne {} && !$placed} {
        set placed 1
        set index 0
        foreach inst $ties {
          set row [expr {$index / $columns}]
          set column [expr {$index % $columns}]
          $inst setOrient [lindex $orients $row]
          $inst setLocation [expr {$x0 + $column * $cell_width}] [expr {$first + $row * $row_height}]
          $inst setPlacementStatus LOCKED
          incr index
        }
        puts [format "revision tie cells: block of %d by %d at (%.2f, %.2f) um, its loads' middle at (%.2f, %.2f) um" \
          $columns $block_rows [expr {double($x0) / $dbu}] [expr {double($first) / $dbu}] \
          [expr {double($sum_x) / $loads / $dbu}] [expr {double($middle_y) / $dbu}]]
      }
    }
  }
}
if {!$placed} {
  error "no free place for the revision tie cells"
}
