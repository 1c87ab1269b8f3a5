foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# mode: func times the three functional clocks against the specification's limits; shift reports scan_clk
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {$mode ni {func shift}} {
  puts "FAIL unknown mode $mode"
  exit 1
}
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
set_propagated_clock [all_clocks]

# parasitics: the flow's spef where given, else extracted here and read back into the timer
# The extractor keeps its wires to itself: until the spef is read, the timer sees pin loads only.
# The rules hold one nominal model. As in sign-off, the slow corner takes its capacitance times 1.12 and the
# fast corner times 0.88 (RC_FACTOR), on a scaled copy of the spef.
if {[info exists ::env(SPEF_FILE)]} {
  set spef $::env(SPEF_FILE)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(REPORT_DIR) clock_$::env(CORNER).spef]
  write_spef $spef
}
set rc_factor [expr {[info exists ::env(RC_FACTOR)] ? $::env(RC_FACTOR) : 1.0}]
if {$rc_factor != 1.0} {
  set scaled [file join $::env(REPORT_DIR) clock_$::env(CORNER)_scaled.spef]
  if {[catch {exec python3 $::env(SCALE_SPEF) $spef $rc_factor $scaled} message]} {
    puts "FAIL scaling the parasitics: $message"
    exit 1
  }
  set spef $scaled
}
read_spef $spef
puts "parasitics: $spef, capacitance factor $rc_factor"

# a run whose clock pin net has no wire capacitance in the timer fails, rather than time pin loads only
set clock_port [expr {$mode eq "func" ? "clk_core" : "scan_clk"}]
with_output_to_variable pin_net_report "report_net -digits 4 $clock_port"
puts $pin_net_report
if {![regexp {Wire capacitance: *([0-9.e+-]+)} $pin_net_report -> wire_cap] || $wire_cap <= 0} {
  puts "FAIL the clock pin net has no extracted wire capacitance"
  exit 1
}

# limits of the specification, in ns
set corner $::env(CORNER)
set max_latency [expr {[info exists ::env(MAX_LATENCY)] ? $::env(MAX_LATENCY) : 3.0}]
set max_skew [expr {[info exists ::env(MAX_SKEW)] ? $::env(MAX_SKEW) : 0.6}]
set clocks [expr {$mode eq "func" ? {clk_core clk_half clk_quarter} : {scan_clk}}]
set failures {}
set report [open [file join $::env(REPORT_DIR) [expr {$mode eq "func" ? "clock_latency_$corner.rpt" : "clock_latency_${mode}_$corner.rpt"}]] w]

proc line {report text} {
  puts $text
  puts $report $text
}

proc summary {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

line $report "clock latency in $mode mode at the $corner corner, capacitance x $rc_factor, from the [expr {$mode eq {func} ? {clk_core} : {scan_clk}}] pin to every register and sram clock pin (ns)"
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
  # the srams' share of the domain, which the sram clock lead sets apart from the flops
  set sram_late {}
  set flop_late {}
  foreach pin $pins value $late {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
      lappend sram_late $value
    } else {
      lappend flop_late $value
    }
  }
  if {[llength $sram_late] > 0} {
    foreach part {flops srams} values [list $flop_late $sram_late] {
      lassign [summary $values] part_least part_most part_average
      line $report [format "%-12s %7d %7.3f %7.3f %7.3f %7.3f" "  $part" [llength $values] $part_least $part_most \
        $part_average [expr {$part_most - $part_least}]]
    }
  }
  if {$mode eq "func" && $most > $max_latency} {
    set worst [lindex $pins [lsearch -exact $late $most]]
    lappend failures "$clock insertion delay [format %.3f $most] ns at [get_full_name $worst], over $max_latency"
  }
  if {$mode eq "func" && $skew > $max_skew} {
    lappend failures "$clock skew [format %.3f $skew] ns, over $max_skew"
  }
}

# gated branches of the core tree
# Each clock gate's sinks are found by walking its output net down through the tree's buffers. The table gives
# the gate's own clock arrival and the spread of its sinks, so that a branch that a gate makes late shows by name.
proc gated_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]]
        lappend nets [$output getNet]
      } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK GATE_N}} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

if {$mode eq "func"} {
  set gate_rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set sinks [gated_sinks [[$inst findITerm GCLK] getNet]]
    if {[llength $sinks] == 0} {
      lappend failures "clock gate [$inst getName] drives no register"
      continue
    }
    set gate_latency [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    lassign [summary [lmap sink $sinks {get_property [get_pins $sink] arrival_max_rise}]] least most average
    lappend gate_rows [list [$inst getName] [llength $sinks] $gate_latency $least $most]
  }
  line $report ""
  line $report "gated branches of clk_core: [llength $gate_rows] gates, gate clock pin and sink arrival (ns), latest first"
  line $report [format "%-64s %6s %7s %7s %7s %7s" gate sinks gate min max spread]
  foreach row [lsort -real -decreasing -index 4 $gate_rows] {
    lassign $row name count gate_latency least most
    line $report [format "%-64s %6d %7.3f %7.3f %7.3f %7.3f" $name $count $gate_latency $least $most [expr {$most - $least}]]
  }
}

# skew at the flops of every crossing between clk_core and a divided clock
# A path starts at a register's output, so each register is looked up by name for its clock pin.
# Paths from and to ports are left out.
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
if {$mode eq "func"} {
  line $report ""
  line $report "skew at the crossings, launch clock pin less capture clock pin, late derate on both (ns)"
  line $report [format "%-12s %-12s %7s %8s %8s" from to paths least most]
}
foreach divided [expr {$mode eq "func" ? {clk_half clk_quarter} : {}}] {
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

# the sram paths that set the sram clock lead: read from the macro's clock to its registers, and
# write from the registers to the macro's inputs, worst setup and hold slack over the twelve macros
line $report ""
line $report "sram paths at the $corner corner, worst slack over all macros (ns)"
line $report [format "%-8s %8s %8s  %s" path setup hold "worst setup path"]
set srams [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set sram_inputs [get_pins -of_objects $srams -filter "direction == input && name != A_CLK"]
foreach {kind args} [list read [list -from $srams] write [list -to $sram_inputs]] {
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      lappend failures "no sram $kind path ($delay)"
      lappend slacks nan
      continue
    }
    set path [lindex $paths 0]
    lappend slacks [expr {[$path slack] * 1e9}]
    if {$delay eq "max"} {
      set worst "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
  }
  line $report [format "%-8s %8.3f %8.3f  %s" $kind {*}$slacks $worst]
}

line $report ""
foreach failure $failures {
  line $report "FAIL $failure"
}
if {[llength $failures] == 0 && $mode eq "shift"} {
  line $report "PASS scan_clk reported at the $corner corner; the limits bind the functional clocks only"
} elseif {[llength $failures] == 0} {
  line $report "PASS insertion delay at most $max_latency ns and skew at most $max_skew ns at the $corner corner"
}
close $report
exit [expr {[llength $failures] > 0}]
