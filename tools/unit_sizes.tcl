set mode [lindex $argv 0]
if {$mode ni {flat units}} {
  error "unit_sizes.tcl: give flat or units, not '$mode'"
}

# The units run keeps every module but optimises over their borders, so its cells come out close to the flat
# run's and each cell still carries the path of its unit. The clock muxes and clock_reset are flattened,
# because the generated clocks of the constraints find the muxes by their flat names.
if {$mode eq "units"} {
  set_keep_hierarchy -all -across -as_named {
    u_clock_reset.u_root_mux.u_cell u_clock_reset.u_half_mux.u_cell u_clock_reset.u_quarter_mux.u_cell
  }
}

source [file join [file dirname [file normalize [info script]]] synth.tcl]

# cells by unit
set count {}
set area {}
set nco_paths {u_acq_control/u_code_nco u_code_tracking/u_nco u_aggressor_gen/u_nco}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set unit top
  if {$mode eq "units"} {
    set levels [split $name /]
    if {[string match u_clock_reset.* $name]} {
      set unit u_clock_reset
    } elseif {[llength $levels] > 1} {
      set unit [lindex $levels 0]
      set parent [join [lrange $levels 0 1] /]
      if {$parent in $nco_paths} {
        set unit $parent
      }
    }
  }
  set kind cell
  if {[get_property $cell is_macro]} {
    set kind macro
  }
  dict incr count $unit,$kind
  if {![dict exists $area $unit,$kind]} {
    dict set area $unit,$kind 0.0
  }
  dict set area $unit,$kind [expr {[dict get $area $unit,$kind] + [get_property $cell area]}]
}

set units [lsort -unique [lmap key [dict keys $count] {lindex [split $key ,] 0}]]
set report [open $::env(SYNTH_DIR)/units.tsv w]
puts $report "# mode $mode lanes $::env(LANES)"
puts $report "unit\tcells\tcell_area\tmacros\tmacro_area"
foreach unit $units {
  set row [list $unit]
  foreach kind {cell macro} {
    if {[dict exists $count $unit,$kind]} {
      lappend row [dict get $count $unit,$kind] [format %.3f [dict get $area $unit,$kind]]
    } else {
      lappend row 0 0.000
    }
  }
  puts $report [join $row \t]
}
close $report
