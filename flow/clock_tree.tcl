set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_h [$site getHeight]
set site_w [$site getWidth]

# channel of the south sram row nearest the clock pin
set pin_x [expr {[[[$block findBTerm clk_core] getBBox] xMin]}]
set south_row {}
set south_y 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    if {[$box yMin] < $south_y} {
      set south_y [$box yMin]
      set south_row {}
    }
    if {[$box yMin] == $south_y} {
      lappend south_row [list [$box xMin] [$box xMax]]
    }
  }
}
set south_row [lsort -integer -index 0 $south_row]
set channel_x ""
foreach west [lrange $south_row 0 end-1] east [lrange $south_row 1 end] {
  set x [expr {([lindex $west 1] + [lindex $east 0]) / 2}]
  if {$channel_x eq "" || abs($x - $pin_x) < abs($channel_x - $pin_x)} {
    set channel_x $x
  }
}
puts "clock root in the channel at x [expr {$channel_x / double($dbu)}] um"

# root mux, dividers and divided-clock muxes at the foot of that channel
# The divider flops take their d logic along, so the divided clocks start with short wires. The cells
# are locked, since the tree builder would otherwise move the root mux towards the middle of its sinks
# and leave the dividers behind. They are legalized first, since the channel's rows are short.
set root_cells {
  u_clock_reset.u_root_mux.u_cell
  u_clock_reset.half_q$_DFF_P_
  u_clock_reset.quarter_q$_DFF_P_
  u_clock_reset.u_half_mux.u_cell
  u_clock_reset.u_quarter_mux.u_cell
}
set divider_flops [lrange $root_cells 1 2]
foreach name $divider_flops {
  set driver_net [[[$block findInst $name] findITerm D] getNet]
  foreach iterm [$driver_net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend root_cells [[$iterm getInst] getName]
    }
  }
  foreach iterm [[[[$block findInst $name] findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [[$load getMaster] getName] ne "sg13g2_sdfrbp_1"} {
      lappend root_cells [$load getName]
    }
  }
}
set core [$block getCoreArea]
set row 0
foreach name [lsort -unique $root_cells] {
  set inst [$block findInst $name]
  set x [expr {$channel_x - [[$inst getMaster] getWidth] / 2}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_w * $site_w}]
  $inst setLocation $x [expr {[$core yMin] + $row * $row_h}]
  $inst setPlacementStatus PLACED
  incr row
}

# scan data taken from a divider output
# A scan flop that reads a divider flop elsewhere in the core gets a buffer at the divider, so the
# divided clock does not drive that wire.
set scan_buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
foreach name $divider_flops {
  set flop [$block findInst $name]
  set q_net [[$flop findITerm Q] getNet]
  set far_loads {}
  foreach iterm [$q_net getITerms] {
    set load [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [lsearch -exact $divider_flops [$load getName]] < 0
        && [[$load getMaster] getName] eq "sg13g2_sdfrbp_1"} {
      lappend far_loads $iterm
    }
  }
  if {[llength $far_loads] > 0} {
    set suffix [lindex [split [$q_net getName] .] end]
    set buffer [odb::dbInst_create $block $scan_buffer_master ${suffix}_scan_buffer]
    set scan_net [odb::dbNet_create $block ${suffix}_scan_data]
    [$buffer findITerm A] connect $q_net
    [$buffer findITerm X] connect $scan_net
    foreach iterm $far_loads {
      $iterm disconnect
      $iterm connect $scan_net
    }
    lassign [$flop getLocation] x y
    $buffer setLocation $x [expr {$y + $row_h}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
foreach name $root_cells {
  [$block findInst $name] setPlacementStatus LOCKED
}
