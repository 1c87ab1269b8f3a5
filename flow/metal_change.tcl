# A metal-only change of the release layout: the revision bits are set to REVISION_VALUE by moving
# each changed bit's net to the other cell of its tie pair. No cell is added, removed, resized or moved.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set value [expr {$::env(REVISION_VALUE)}]

# rewire the changed bits
set touched {}
for {set bit 0} {$bit < 32} {incr bit} {
  set high [$block findInst "u_register_file.u_revision.tie_pair\[$bit\].u_high"]
  set low [$block findInst "u_register_file.u_revision.tie_pair\[$bit\].u_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "revision bit $bit: tie pair not found"
  }
  set high_pin [$high findITerm L_HI]
  set low_pin [$low findITerm L_LO]

  # Synthesis leaves a net without loads on the unused cell of a pair, so the bit's net is the one with loads.
  set loaded {}
  foreach pin [list $high_pin $low_pin] {
    set net [$pin getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend loaded $pin
    }
  }
  if {[llength $loaded] != 1} {
    error "revision bit $bit: [llength $loaded] cells of the pair drive loads"
  }
  set from [lindex $loaded 0]
  set to [expr {($value >> $bit) & 1 ? $high_pin : $low_pin}]
  if {$from eq $to} {
    continue
  }

  # the two nets change cells, and the pairs stay under dont_touch apart from the move itself
  set net [$from getNet]
  set spare_net [$to getNet]
  $high setDoNotTouch 0
  $low setDoNotTouch 0
  $from disconnect
  if {$spare_net ne "NULL"} {
    $to disconnect
    $from connect $spare_net
  }
  $to connect $net
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  lappend touched $net
  if {$spare_net ne "NULL"} {
    lappend touched $spare_net
  }
  puts "revision bit $bit: net [$net getName] moved to [[$to getInst] getName]"
}
if {![llength $touched]} {
  error "the layout already holds [format 0x%08X $value]"
}
puts "metal change: [llength $touched] nets of the revision bits moved for [format 0x%08X $value]"

# cells held in place
set locked {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "metal change: [llength $locked] placed cells locked, fixed cells stay fixed"

# reroute only the moved nets
# Fill and decap stay, so that the base layers keep every cell of the release.
global_route -start_incremental
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(CHANGE_ODB)].drc.rpt

# An antenna on a rewired net is mended by a change of layer, never by a diode, so it is only reported here.
check_antennas
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
write_db $::env(CHANGE_ODB)
