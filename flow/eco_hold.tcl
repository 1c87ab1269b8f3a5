# Hold ends that the functional ECO moved, on its routed result, in a session of their own
# The ECO session takes the hold slack of the watched ends (sign-off's nearest to the worst hold slack of the
# start layout) before it edits anything, and writes it to HOLD_START. Here the routed result is read afresh,
# extracted as sign-off takes it, and each watched end is timed again in both modes at the fast corner.
# HOLD_MODE = repair: an end with less slack than at the start gets a buffer (HOLD_CELL) before its pin, placed
#   beside it with every other cell locked, in room made by taking out the fill around it; the fill comes back
#   where the buffer does not stand, and the nets of the buffer are routed anew. The result goes to ECO_ODB and
#   the edits are added to ECO_REPORT.
# HOLD_MODE = check: fails if an end has less slack than at the start.
# Inputs (environment): ODB_FILE, ECO_ODB, ECO_REPORT, HOLD_START, HOLD_MODE, HOLD_CELL, FUNC_SDC, SHIFT_SDC,
# SLOW_LIB_FILES, FAST_LIB_FILES, PLATFORM_DIR, SCALE_SPEF, FILL_CELLS, ECO_PREFIX
set slow $::env(SLOW_LIB_FILES)
set fast $::env(FAST_LIB_FILES)
foreach lib [concat $slow $fast] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set mode $::env(HOLD_MODE)
if {$mode ni {repair check}} { error "eco hold: HOLD_MODE is repair or check, not $mode" }

set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef_base [file rootname $::env(ECO_ODB)]
extract_parasitics -ext_model_file $rules
write_spef $spef_base.nominal.spef
foreach {name factor} {max 1.12 min 0.88} {
  exec python3 $::env(SCALE_SPEF) $spef_base.nominal.spef $factor $spef_base.$name.spef
  read_spef -name rc_$name $spef_base.$name.spef
}
define_scene func_slow -mode func -liberty $slow -spef rc_max
define_scene func_fast -mode func -liberty $fast -spef rc_min
define_scene shift_slow -mode shift -liberty $slow -spef rc_max
define_scene shift_fast -mode shift -liberty $fast -spef rc_min

proc hold_slack {pin} {
  set worst ""
  foreach scene {func_fast shift_fast} {
    foreach pe [find_timing_paths -path_delay min -scenes $scene -to [get_pins $pin]] {
      set slack [get_property $pe slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  if {$worst eq ""} { error "eco hold: no hold path ends at $pin" }
  return $worst
}

# the watched ends and their start slack; an end whose cell the ECO removed is no longer an end
set start [dict create]
set f [open $::env(HOLD_START)]
while {[gets $f line] >= 0} {
  if {$line eq ""} continue
  lassign [split $line " "] pin slack
  if {![string is double -strict $slack]} { error "eco hold: unread line '$line' in $::env(HOLD_START)" }
  dict set start $pin $slack
}
close $f
if {[dict size $start] == 0} { error "eco hold: no watched end in $::env(HOLD_START)" }
proc lost_ends {start} {
  set lost {}
  dict for {pin was} $start {
    set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
    if {[llength [get_cells -quiet $inst]] == 0} {
      puts "eco hold: $pin: its cell is gone"
      continue
    }
    set now [hold_slack $pin]
    puts [format "eco hold: %s: %.5f ns, %.5f ns at the start" $pin $now $was]
    if {$now < $was - 0.0001} { lappend lost $pin }
  }
  return $lost
}
set lost [lost_ends $start]
puts "eco hold: [llength $lost] of [dict size $start] watched ends have less hold slack than at the start"

if {$mode eq "check"} {
  if {[llength $lost] > 0} { error "eco hold: FAIL: [join $lost {, }]" }
  puts "eco hold: PASS"
  exit 0
}

set added {}
set dropped_fills {}
set rerouting [dict create]
if {[llength $lost] > 0} {
  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} { dict set before [$inst getName] [$inst getLocation] }
  }
  set room [expr {8 * $dbu}]
  set freed {}
  foreach pin $lost {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    dict set rerouting [[$iterm getNet] getName] 1
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { error "eco hold: no place for $pin" }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
      set box [$inst getBBox]
      if {[$box xMax] < $x - $room || [$box xMin] > $x + $room} continue
      if {[$box yMax] < $y - $room || [$box yMin] > $y + $room} continue
      lassign [$inst getLocation] fx fy
      lappend freed [list [$inst getName] [[$inst getMaster] getName] $fx $fy [$inst getOrient] [$inst getPlacementStatus]]
      dict unset before [$inst getName]
      odb::dbInst_destroy $inst
    }
    insert_buffer -buffer_cell $::env(HOLD_CELL) -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}hold -net_name ${prefix}hold_net
  }
  # every cell but the new buffers locked for legalization
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      lappend held [list $inst [$inst getPlacementStatus]]
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
      continue
    }
    lappend added [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set rerouting [$net getName] 1 }
    }
  }
  if {[llength $added] != [llength $lost]} { error "eco hold: [llength $added] new cells for [llength $lost] ends" }
  detailed_placement
  foreach h $held { [lindex $h 0] setPlacementStatus [lindex $h 1] }
  set moved 0
  dict for {name place} $before {
    if {[[$block findInst $name] getLocation] ne $place} { incr moved }
  }
  if {$moved > 0} { error "eco hold: $moved cells moved" }
  set boxes {}
  foreach name $added { lappend boxes [[$block findInst $name] getBBox] }
  set refilled 0
  foreach fill $freed {
    lassign $fill name master_name x y orient status
    set master [$db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set clash 0
    foreach box $boxes {
      if {[$box xMin] < $x1 && $x < [$box xMax] && [$box yMin] < $y1 && $y < [$box yMax]} { set clash 1; break }
    }
    if {$clash} {
      if {![string match ${prefix}* $name]} { lappend dropped_fills [list $name $master_name] }
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr refilled
  }
  filler_placement -prefix ${prefix}FILL_H $::env(FILL_CELLS)
  global_connect
  puts "eco hold: [llength $added] buffers, no other cell moved, $refilled of [llength $freed] fill cells back in place"
  foreach name [dict keys $rerouting] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco hold: [dict size $rerouting] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc [file rootname $::env(ECO_ODB)].drc.rpt
  repair_antennas
  detailed_route -output_drc [file rootname $::env(ECO_ODB)].drc.rpt
  check_antennas
}

# the edits, added to the ECO's list for the layout comparison
set f [open $::env(ECO_REPORT) a]
foreach r $dropped_fills { puts $f "removed [lindex $r 0] [lindex $r 1] fill" }
foreach name $added { puts $f "added $name [[[$block findInst $name] getMaster] getName]" }
foreach name [lsort [dict keys $rerouting]] { puts $f "net $name" }
close $f
write_db $::env(ECO_ODB)
