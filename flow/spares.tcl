# Spare cells for metal-only changes, in modules on a regular grid over the standard-cell rows.
# They are placed and fixed before global placement, so the logic is placed around them.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set columns $::env(SPARE_COLUMNS)
set grid_rows $::env(SPARE_ROWS)
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
set tie_master [$db findMaster sg13g2_tielo]
set tie_fanout $::env(SPARE_TIE_FANOUT)

# row segments left by the macro cuts, by their lower edge
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_heights [lsort -integer [dict keys $segments]]
set row_height [expr {[lindex $row_heights 1] - [lindex $row_heights 0]}]

# macros with their halos, where no module may stand
set halo [expr {int($::env(SRAM_HALO) * $dbu)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc clear_of {keep_outs x0 y0 x1 y1} {
  foreach box $keep_outs {
    lassign $box low_x low_y high_x high_y
    if {$x0 < $high_x && $low_x < $x1 && $y0 < $high_y && $low_y < $y1} {
      return 0
    }
  }
  return 1
}

proc segment_at {segments y x0 x1} {
  if {![dict exists $segments $y]} {
    return {}
  }
  foreach segment [dict get $segments $y] {
    lassign $segment low high orient
    if {$low <= $x0 && $x1 <= $high} {
      return $segment
    }
  }
  return {}
}

# module contents: logic cells on the lower row, flops on the upper, ties after the logic
set logic_masters {}
set flop_masters {}
foreach name $::env(SPARE_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cell $name is not in the library"
  }
  if {[$master isSequential]} {
    lappend flop_masters $master
  } else {
    lappend logic_masters $master
  }
}

set input_count 0
foreach master [concat $logic_masters $flop_masters] {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr input_count
    }
  }
}
set tie_count [expr {($input_count + $tie_fanout - 1) / $tie_fanout}]

set lower_width [expr {$tie_count * [$tie_master getWidth]}]
foreach master $logic_masters {
  incr lower_width [$master getWidth]
}
set upper_width 0
foreach master $flop_masters {
  incr upper_width [$master getWidth]
}
set module_width [expr {max($lower_width, $upper_width)}]
set site_width [[lindex [$block getRows] 0] getSpacing]

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}

# one module at each grid point whose two rows hold it whole
set modules 0
set skipped 0
for {set row_index 0} {$row_index < $grid_rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set center_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set center_y [expr {[$core yMin] + ($row_index + 0.5) * $pitch_y}]
    set x0 [expr {[$core xMin] + int(($center_x - $module_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
    set x1 [expr {$x0 + $module_width}]

    set lower_y [lindex $row_heights 0]
    foreach y $row_heights {
      if {abs($y + $row_height / 2.0 - $center_y) < abs($lower_y + $row_height / 2.0 - $center_y)} {
        set lower_y $y
      }
    }
    set upper_y [expr {$lower_y + $row_height}]
    set lower [segment_at $segments $lower_y $x0 $x1]
    set upper [segment_at $segments $upper_y $x0 $x1]
    if {$lower eq {} || $upper eq {} || ![clear_of $keep_outs $x0 $lower_y $x1 [expr {$upper_y + $row_height}]]} {
      incr skipped
      continue
    }

    set prefix spare_${column}_${row_index}
    set ties {}
    for {set k 0} {$k < $tie_count} {incr k} {
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie$k]
      set net [odb::dbNet_create $block ${prefix}_low$k]
      [$tie findITerm L_LO] connect $net
      lappend ties $net
    }

    # cells of the module, each input on a tie with room left
    set x $x0
    set index 0
    set tie_loads 0
    set cells {}
    foreach master $logic_masters {
      set inst [odb::dbInst_create $block $master ${prefix}_[string map {sg13g2_ {}} [$master getName]]_$index]
      place_fixed $inst $x $lower_y [lindex $lower 2]
      set x [expr {$x + [$master getWidth]}]
      lappend cells $inst
      incr index
    }
    foreach net $ties {
      set tie [[lindex [$net getITerms] 0] getInst]
      place_fixed $tie $x $lower_y [lindex $lower 2]
      set x [expr {$x + [$tie_master getWidth]}]
    }
    set x $x0
    foreach master $flop_masters {
      set inst [odb::dbInst_create $block $master ${prefix}_[string map {sg13g2_ {}} [$master getName]]_$index]
      place_fixed $inst $x $upper_y [lindex $upper 2]
      set x [expr {$x + [$master getWidth]}]
      lappend cells $inst
      incr index
    }
    set tie_index 0
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          if {$tie_loads == $tie_fanout} {
            incr tie_index
            set tie_loads 0
          }
          $iterm connect [lindex $ties $tie_index]
          incr tie_loads
        }
      }
    }
    incr modules
  }
}
puts "spare cells: $modules modules of [expr {[llength $logic_masters] + [llength $flop_masters]}] cells and $tie_count ties, $skipped grid points under macros"
