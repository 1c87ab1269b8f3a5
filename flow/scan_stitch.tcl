set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [$db findMaster sg13g2_buf_2]
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set gate_master [$db findMaster sg13g2_and2_1]
set driver_master [$db findMaster sg13g2_buf_8]
set scan_mode_net [[$block findBTerm scan_mode] getNet]

# clock branch of a pin: the bypass mux, or the port, that its clock comes from
set ::branch_of_net {}
proc clock_branch {net} {
  set start $net
  if {[dict exists $::branch_of_net $start]} {
    return [dict get $::branch_of_net $start]
  }
  set branch ""
  for {set depth 0} {$depth < 64 && $branch eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set branch [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_mux2_2"} {
      set branch [$inst getName]
    } elseif {[string match sg13g2_slgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  dict set ::branch_of_net $start $branch
  return $branch
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# a site inside the core next to a port, for the cells that drive it
proc port_site {block bterm} {
  set core [$block getCoreArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set margin [expr {4 * [$block getDbUnitsPerMicron]}]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $margin)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $margin)}]
  list $x $y
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan flops by branch, then in a serpentine of horizontal stripes
# Spare flops stay off the chains, since a metal-only change may wire them into any clock domain.
set die [$block getDieArea]
set stripe [expr {[$die dy] / (2 * $chain_count)}]
set keyed {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {($y - [$die yMin]) / $stripe}]
  set along [expr {$band % 2 ? -$x : $x}]
  lappend keyed [list [clock_branch [[$inst findITerm CLK] getNet]] $band $along $inst]
}
set ordered [lmap entry [lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
  list [lindex $entry 0] [lindex $entry 3]
}]
set flop_count [llength $ordered]
puts "scan stitching: $flop_count flops on branches [lsort -unique [lmap entry $ordered {lindex $entry 0}]]"

# one shared tie for the lockup latches' resets
set tie [odb::dbInst_create $block $tie_master scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_reset_n]
[$tie findITerm L_HI] connect $tie_net
lassign [[lindex $ordered 0 1] getLocation] x y
place_near $tie $x $y

set lockups 0
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set links [lrange $ordered $start [expr {$start + $length - 1}]]
  incr start $length

  # no chain ends on the first stage of a synchronizer
  set last [expr {[llength $links] - 1}]
  for {set i $last} {$i > 0 && [string match *first_stage* [[lindex $links $last 1] getName]]} {incr i -1} {
    if {![string match *first_stage* [[lindex $links $i 1] getName]]} {
      set moved [lindex $links $i]
      set links [lreplace $links $i $i [lindex $links $last]]
      set links [lreplace $links $last $last $moved]
    }
  }

  # scan_in port through a buffer to the first flop
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_$chain]
    $in_port connect $in_net
  }
  # The buffer is kept from the placement's buffer removal, which in run r18 left scan_in[1] driving a
  # flop 1.7 mm away with nothing between, where sign-off wants a buffer at each port.
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm X] connect $previous
  $in_buffer setDoNotTouch 1
  lassign [[lindex $links 0 1] getLocation] x y
  place_near $in_buffer $x $y

  set previous_branch [lindex $links 0 0]
  set previous_clock ""
  set index 0
  foreach link $links {
    lassign $link branch flop
    # a lockup latch, open while the launching clock is low, where the chain changes branch
    if {$branch ne $previous_branch && $previous_clock ne ""} {
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$lockups]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm RESET_B] connect $tie_net
      set previous [odb::dbNet_create $block scan_lockup_out_${chain}_$lockups]
      [$latch findITerm Q] connect $previous
      lassign [$flop getLocation] x y
      place_near $latch $x $y
      incr lockups
    }
    [$flop findITerm SCD] connect $previous
    set previous [net_of $block [$flop findITerm Q] scan_q_${chain}_$index]
    set previous_clock [[$flop findITerm CLK] getNet]
    set previous_branch $branch
    incr index
  }

  # last flop to the scan_out port, whose tie cell goes
  # An AND with scan_mode ahead of the port buffer keeps the output low in functional mode, as the RTL has it.
  # Gate and port buffer stand at the port, and the long wire to them is driven from the chain's end by a
  # buffer sized for it, so that the wire's load does not rest on the functional repair, which leaves a
  # net that scan_mode holds constant alone.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set out_driver [odb::dbInst_create $block $driver_master scan_out_driver_$chain]
  [$out_driver findITerm A] connect $previous
  set driven [odb::dbNet_create $block scan_out_driven_$chain]
  [$out_driver findITerm X] connect $driven
  set out_gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  [$out_gate findITerm A] connect $driven
  [$out_gate findITerm B] connect $scan_mode_net
  set gated [odb::dbNet_create $block scan_out_gated_$chain]
  [$out_gate findITerm X] connect $gated
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $gated
  [$out_buffer findITerm X] connect $out_net
  lassign [[lindex $links end 1] getLocation] x y
  place_near $out_driver $x $y
  lassign [port_site $block $out_port] x y
  place_near $out_gate $x $y
  place_near $out_buffer $x $y
  puts "scan chain $chain: [llength $links] flops"
}
puts "scan stitching: $chain_count chains, $lockups lockup latches"

# supplies of the new cells
global_connect
