# Functional ECO on the routed release database
# Inputs (environment): ODB_FILE, CONES (edits from scripts/eco_cones.py), ECO_ODB, FUNC_SDC, SHIFT_SDC,
# SLOW_LIB_FILES, FAST_LIB_FILES, PLATFORM_DIR, SCALE_SPEF, FILL_CELLS, SETUP_MARGIN, HOLD_MARGIN, ECO_PREFIX,
# ECO_REPORT (the list of cells added, removed and moved, and of nets rerouted), HOLD_WATCH (hold ends, one pin a
# line), HOLD_START (where their hold slack on the start layout is written, for flow/eco_hold.tcl)
set slow $::env(SLOW_LIB_FILES)
set fast $::env(FAST_LIB_FILES)
foreach lib [concat $slow $fast] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set scenes {func_slow func_fast shift_slow shift_fast}

# parasitics as sign-off takes them, as in flow/eco.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef_base [file rootname $::env(ECO_ODB)]
proc corner_parasitics {rules base} {
  extract_parasitics -ext_model_file $rules
  write_spef $base.nominal.spef
  foreach {name factor} {max 1.12 min 0.88} {
    exec python3 $::env(SCALE_SPEF) $base.nominal.spef $factor $base.$name.spef
    read_spef -name rc_$name $base.$name.spef
  }
}
corner_parasitics $rules $spef_base
define_scene func_slow -mode func -liberty $slow -spef rc_max
define_scene func_fast -mode func -liberty $fast -spef rc_min
define_scene shift_slow -mode shift -liberty $slow -spef rc_max
define_scene shift_fast -mode shift -liberty $fast -spef rc_min

# Hold ends that sign-off of the start layout found within reach of its worst hold slack (HOLD_WATCH): none of them
# may leave the ECO with less hold slack than it had, since an ECO gives no margin away. The ECO's wires change
# the coupling of untouched nets beside them, and its removed loads the clock arrival on their branches, so such
# an end can lose slack though no path to it is touched. Their slack on the start layout is taken here, and
# flow/eco_hold.tcl compares it with theirs on the routed result, in a session of its own.
proc hold_slack {pin} {
  set worst ""
  foreach scene {func_fast shift_fast} {
    foreach pe [find_timing_paths -path_delay min -scenes $scene -to [get_pins $pin]] {
      set slack [get_property $pe slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  if {$worst eq ""} { error "eco: no hold path ends at $pin" }
  return $worst
}
set hold_watch [dict create]
set f [open $::env(HOLD_WATCH)]
while {[gets $f pin] >= 0} {
  if {$pin eq "" || [string match "#*" $pin]} continue
  dict set hold_watch $pin [hold_slack $pin]
}
close $f
if {[dict size $hold_watch] == 0} { error "eco: no hold end to watch in $::env(HOLD_WATCH)" }
set f [open $::env(HOLD_START) w]
dict for {pin slack} $hold_watch { puts $f [format "%s %.5f" $pin $slack] }
close $f
puts "eco: [dict size $hold_watch] hold ends watched, their start slack in $::env(HOLD_START)"

# the changed registers and the paths into and out of them, each scene
proc report_touched {title pins} {
  global scenes
  puts "== $title"
  foreach scene $scenes {
    puts "scene $scene"
    report_checks -path_delay max -scenes $scene -to $pins -format end -group_path_count 3
    report_checks -path_delay min -scenes $scene -to $pins -format end -group_path_count 3
    report_checks -path_delay max -scenes $scene -through $pins -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -scenes $scene -through $pins -digits 3
  }
  report_worst_slack -max
  report_worst_slack -min
}

# read the edits
set removes {}
set cells {}
set cell_pins {}
set outpins {}
set rewires {}
set f [open $::env(CONES)]
while {[gets $f line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  # names keep their escaped brackets, so the line is split, not read as a list
  set toks [split $line " "]
  switch -- [lindex $toks 0] {
    note     { puts "eco edits: $line" }
    remove   { lappend removes [lindex $toks 1] }
    cell     { lappend cells [lrange $toks 1 2] }
    pin      { lappend cell_pins [lrange $toks 1 end] }
    outpin   { lappend outpins [lrange $toks 1 2] }
    rewire   { lappend rewires [lrange $toks 1 end] }
    default  { error "eco: unknown edit '$line'" }
  }
}
close $f

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} { error "eco: no instance $name in the database" }
  return $inst
}

proc find_iterm {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { error "eco: no pin $pin on $name" }
  return $iterm
}

# nets whose wires the edits make wrong
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && $net ne ""} { dict set touched [$net getName] 1 }
}

# the registers that the change removes leave their scan chains: each one's output loads move to its scan input
set endpoints [lmap r $rewires { string cat [lindex $r 0] / [lindex $r 1] }]
report_touched "before the eco: into the changed registers" [get_pins $endpoints]

# fill cells go, and those that no new cell covers come back under their names at the end
set fills {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  lappend fills [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
remove_fillers
global_route -start_incremental

set removed {}
foreach name $removes {
  set inst [find_inst $name]
  set scan_in [[$inst findITerm SCD] getNet]
  if {$scan_in eq "NULL"} { error "eco: $name has no scan input" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    touch $net
    if {[$iterm getIoType] ne "OUTPUT"} continue
    if {[llength [$net getBTerms]] > 0} { error "eco: $name drives a port" }
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "OUTPUT"} continue
      $load disconnect
      $load connect $scan_in
    }
  }
  touch $scan_in
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
}
puts "eco: [llength $removed] registers removed, their scan chains closed"

# new gates, their output nets, then their inputs
set added {}
foreach c $cells {
  lassign $c name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $name
}
foreach o $outpins {
  lassign $o name pin
  set net [odb::dbNet_create $block "${name}_$pin"]
  [find_iterm $name $pin] connect $net
  touch $net
}

proc ref_net {ref} {
  set block [ord::get_db_block]
  switch -- [lindex $ref 0] {
    new {
      set net [$block findNet "[lindex $ref 1]_[lindex $ref 2]"]
    }
    drv {
      set net [[find_iterm [lindex $ref 1] [lindex $ref 2]] getNet]
    }
    port {
      set net [[$block findBTerm [lindex $ref 1]] getNet]
    }
    default { error "eco: reference '$ref' is not handled" }
  }
  if {$net eq "NULL" || $net eq ""} { error "eco: no net for '$ref'" }
  return $net
}

foreach p $cell_pins {
  lassign $p name pin
  set net [ref_net [lrange $p 2 end]]
  [find_iterm $name $pin] connect $net
  touch $net
}
set is_added [dict create]
foreach name $added { dict set is_added $name 1 }
foreach r $rewires {
  lassign $r name pin
  set iterm [find_iterm $name $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [ref_net [lrange $r 2 end]]
  $iterm connect $net
  touch $net
}
puts "eco: [llength $added] gates added, [llength $rewires] register inputs rewired"

# gates left without loads go, until none is left; antenna diodes count as no load
proc is_load {iterm} {
  if {[$iterm getIoType] eq "OUTPUT"} { return 0 }
  return [expr {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"}]
}
set swept {}
set again 1
while {$again} {
  set again 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[is_load $iterm]} { incr loads } elseif {[$iterm getIoType] eq "OUTPUT"} { lappend drivers [$iterm getInst] }
    }
    if {$loads > 0} continue
    # a dead net: its driver goes if that drives nothing else, its diodes go with it
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend swept [list [$inst getName] [[$inst getMaster] getName]]
        odb::dbInst_destroy $inst
      }
    }
    foreach inst $drivers {
      set live 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] { if {[is_load $other]} { set live 1 } }
        if {[llength [[$iterm getNet] getBTerms]] > 0} { set live 1 }
      }
      if {$live} continue
      if {[regexp {dfrbp|dllr} [[$inst getMaster] getName]]} { error "eco: register [$inst getName] is left without loads" }
      foreach iterm [$inst getITerms] { touch [$iterm getNet] }
      if {[dict exists $is_added [$inst getName]]} { error "eco: new gate [$inst getName] is left without loads" }
      lappend swept [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
      set again 1
    }
    if {[llength [$net getITerms]] == 0} {
      dict unset touched $name
      odb::dbNet_destroy $net
    }
  }
}
puts "eco: [llength $swept] gates without loads removed"

# new gates start at the middle of what they connect to, then move to the middle of their neighbours
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pos [dict create]
foreach name $added {
  set xs 0; set ys 0; set n 0
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {[dict exists $is_added [$inst getName]]} continue
      lassign [pin_centre $other] x y
      incr xs $x; incr ys $y; incr n
    }
  }
  if {$n > 0} { dict set pos $name [list [expr {$xs / $n}] [expr {$ys / $n}]] }
}
for {set round 0} {$round < 6} {incr round} {
  foreach name $added {
    set xs 0; set ys 0; set n 0
    foreach iterm [[find_inst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} continue
        if {[dict exists $pos $other_name]} {
          lassign [dict get $pos $other_name] x y
        } elseif {![dict exists $is_added $other_name]} {
          lassign [pin_centre $other] x y
        } else {
          continue
        }
        incr xs $x; incr ys $y; incr n
      }
    }
    if {$n > 0} { dict set pos $name [list [expr {$xs / $n}] [expr {$ys / $n}]] }
  }
}
foreach name $added {
  if {![dict exists $pos $name]} { error "eco: new gate $name reaches no placed cell" }
}
foreach name $added {
  set inst [find_inst $name]
  lassign [dict get $pos $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# every start cell stays where it is: locked for legalization, not to be sized or removed by repair
set start_status [dict create]
set start_place [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $is_added [$inst getName]]} continue
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ne "NONE"} { dict set start_place [$inst getName] [$inst getLocation] }
}
proc lock_start {} {
  global start_status
  foreach name [dict keys $start_status] {
    set inst [[ord::get_db_block] findInst $name]
    if {[$inst getPlacementStatus] in {PLACED LOCKED}} { $inst setPlacementStatus LOCKED }
  }
}
proc check_start_places {} {
  global start_place
  set moved 0
  dict for {name place} $start_place {
    if {[[[ord::get_db_block] findInst $name] getLocation] ne $place} { incr moved }
  }
  if {$moved > 0} { error "eco: $moved start cells moved" }
  puts "eco: no start cell moved"
}
proc unlock_start {} {
  global start_status
  foreach name [dict keys $start_status] {
    [[ord::get_db_block] findInst $name] setPlacementStatus [dict get $start_status $name]
  }
}
lock_start
# the least wire length for the new gates alone, leaving out wide nets such as resets and enables,
# then legal sites
global_placement -skip_nesterov_place -initial_place_max_iter 40 -initial_place_max_fanout 16
detailed_placement
check_start_places

# repair of the changed paths only: start cells and untouched nets are out of its reach
# Old nets keep their extracted parasitics; new nets count only their pins until they are routed.
foreach name [dict keys $start_status] { [$block findInst $name] setDoNotTouch 1 }
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  $net setDoNotTouch 1
  lappend held_nets $net
}
report_touched "after placement of the new gates" [get_pins $endpoints]
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_last_gasp
detailed_placement
check_start_places
foreach name [dict keys $start_status] { [$block findInst $name] setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# cells that repair added or sized
set placed_new {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_status $name]} { lappend placed_new $name; continue }
}
foreach name $placed_new {
  foreach iterm [[find_inst $name] getITerms] { touch [$iterm getNet] }
}
unlock_start

# fill back: each old fill cell that no new cell overlaps, in its place and under its name
set new_boxes [dict create]
foreach name $placed_new {
  set box [[find_inst $name] getBBox]
  dict lappend new_boxes [$box yMin] [list [$box xMin] [$box xMax]]
}
set refilled 0
set dropped_fills {}
foreach fill $fills {
  lassign $fill name master_name x y orient status
  set master [$db findMaster $master_name]
  set x1 [expr {$x + [$master getWidth]}]
  set clash 0
  if {[dict exists $new_boxes $y]} {
    foreach span [dict get $new_boxes $y] {
      lassign $span a b
      if {$a < $x1 && $x < $b} { set clash 1; break }
    }
  }
  if {$clash} { lappend dropped_fills [list $name $master_name]; continue }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  incr refilled
}
puts "eco: $refilled fill cells back in place, [llength $dropped_fills] give way to new cells"
filler_placement -prefix ${prefix}FILL_ $::env(FILL_CELLS)
global_connect

# new wires for the touched nets only
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets rerouted"
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_ODB)].drc.rpt
repair_antennas
detailed_route -output_drc [file rootname $::env(ECO_ODB)].drc.rpt
check_antennas

# the edit list for the layout comparison
set f [open $::env(ECO_REPORT) w]
foreach r $removed { puts $f "removed [lindex $r 0] [lindex $r 1] register" }
foreach r $swept { puts $f "removed [lindex $r 0] [lindex $r 1] dead" }
foreach r $dropped_fills { puts $f "removed [lindex $r 0] [lindex $r 1] fill" }
foreach name $placed_new { puts $f "added $name [[[find_inst $name] getMaster] getName]" }
foreach name [lsort [dict keys $touched]] { puts $f "net $name" }
close $f

write_db $::env(ECO_ODB)
corner_parasitics $rules $spef_base
report_touched "after the eco" [get_pins $endpoints]

source [file join [file dirname [info script]] clock_fanout.tcl]
report_clock_fanout [ord::get_db_block] 8
