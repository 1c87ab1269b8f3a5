foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# parasitics: the flow's spef where given, else extracted here
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

# limits of the specification, in ns
set corner $::env(CORNER)
set max_latency [expr {[info exists ::env(MAX_LATENCY)] ? $::env(MAX_LATENCY) : 3.0}]
set max_skew [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : 0.6}]
set clocks {clk_core clk_half clk_quarter}
set failures {}
set report [open [file join $::env(REPORT_DIR) clock_latency_$corner.rpt] w]

proc line {report text} {
  puts $text
  puts $report $text
}

proc summary {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

line $report "clock latency at the $corner corner, from the clk_core pin to every register and sram clock pin (ns)"
line $report [format "%-12s %7s %7s %7s %7s %7s %11s" clock sinks min max mean skew "early min"]

# insertion delay and skew within each domain
# Latency and skew are read with the late derate at every sink. The early column gives the least
# arrival with the early derate, for the balancing at the top. The divider flops are clocked from the
# root mux, outside the core tree's balancing, so they count for insertion delay but not for skew.
set divider_flops {u_clock_reset.half_q$_DFF_P_ u_clock_reset.quarter_q$_DFF_P_}
foreach clock $clocks {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] in $divider_flops} {
      set divider_latency [get_property $pin arrival_max_rise]
      line $report [format "%-12s %7s %7.3f %7.3f %7s %7s" divider 1 $divider_latency $divider_latency - -]
      continue
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    lappend failures "$clock has no register clock pins"
    continue
  }
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  lassign [summary $late] least most average
  set skew [expr {$most - $least}]
  line $report [format "%-12s %7d %7.3f %7.3f %7.3f %7.3f %11.3f" $clock [llength $pins] $least $most $average $skew \
    [lindex [lsort -real $early] 0]]
  if {$most > $max_latency} {
    set worst [lindex $pins [lsearch -exact $late $most]]
    lappend failures "$clock insertion delay [format %.3f $most] ns at [get_full_name $worst], over $max_latency"
  }
  if {$skew > $max_skew} {
    lappend failures "$clock skew [format %.3f $skew] ns, over $max_skew"
  }
}

# skew at the flops of every crossing between clk_core and a divided clock
# A path starts at a register's output, so each register is looked up by name for its clock pin.
# Paths from and to ports are left out.
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
line $report ""
line $report "skew at the crossings, launch clock pin less capture clock pin, late derate on both (ns)"
line $report [format "%-12s %-12s %7s %8s %8s" from to paths least most]
foreach divided {clk_half clk_quarter} {
  foreach {from to} [list clk_core $divided $divided clk_core] {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1000000 \
      -endpoint_path_count 16 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
      lappend failures "no timed path from $from to $to"
      continue
    }
    # The path ends are read out before any timing query, which would free them.
    set pairs {}
    foreach end $ends {
      if {[$end is_output_delay] || ![$end is_check]} {
        continue
      }
      lappend pairs [list [get_full_name [get_property $end startpoint]] [[$end target_clk_path] pin]]
    }
    set skews {}
    foreach pair $pairs {
      lassign $pair start capture
      set start [string range $start 0 [expr {[string last / $start] - 1}]]
      if {![dict exists $clock_pin_of $start]} {
        continue
      }
      set launch [dict get $clock_pin_of $start]
      lappend skews [expr {[get_property $launch arrival_max_rise] - [get_property $capture arrival_max_rise]}]
    }
    if {[llength $skews] == 0} {
      lappend failures "no register-to-register path from $from to $to"
      continue
    }
    set sorted [lsort -real $skews]
    set least [lindex $sorted 0]
    set most [lindex $sorted end]
    line $report [format "%-12s %-12s %7d %8.3f %8.3f" $from $to [llength $skews] $least $most]
    if {max(abs($least), abs($most)) > $max_skew} {
      lappend failures "skew from $from to $to reaches [format %.3f [expr {max(abs($least), abs($most))}]] ns, over $max_skew"
    }
  }
}

line $report ""
foreach failure $failures {
  line $report "FAIL $failure"
}
if {[llength $failures] == 0} {
  line $report "PASS insertion delay at most $max_latency ns and skew at most $max_skew ns at the $corner corner"
}
close $report
exit [expr {[llength $failures] > 0}]
