# Registers behind one clock gate are kept in one logic band.
# A gate whose registers lie on both sides of the middle sram rows gets a subtree that runs through a channel,
# and in run r29 such a branch (the address stage of store bank 2, nine of its 73 registers in the north band)
# arrived 0.39 ns after the rest of its gate and set the core clock's skew at 0.78 ns. The registers on the
# smaller side are moved to the middle of the larger side before legalization. Registers in the end columns,
# where the bands meet, stay where they are.
set block [ord::get_db_block]
set core [$block getCoreArea]

# the middle sram rows stand across the core's middle line, between the end columns
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set west [$core xMax]
set east [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set west [expr {min($west, [$box xMin])}]
    set east [expr {max($east, [$box xMax])}]
  }
}

set moved 0
set gates 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
    continue
  }
  set south {}
  set north {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {$x < $west || $x > $east} {
      continue
    }
    if {$y < $middle} {
      lappend south $inst
    } else {
      lappend north $inst
    }
  }
  if {[llength $south] == 0 || [llength $north] == 0} {
    continue
  }
  if {[llength $south] >= [llength $north]} {
    set keep $south
    set move $north
  } else {
    set keep $north
    set move $south
  }
  puts "gate bands: [$gate getName] [llength $keep] and [llength $move]"
  if {[llength $move] * 5 > [llength $keep] + [llength $move]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach inst $keep {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set target_x [expr {$sum_x / [llength $keep]}]
  set target_y [expr {$sum_y / [llength $keep]}]
  foreach inst $move {
    $inst setLocation $target_x $target_y
    incr moved
  }
  incr gates
}
puts "gate bands: $moved registers of $gates gates moved to the band of the rest of their gate"
