set block [ord::get_db_block]
set db [ord::get_db]
set root_net [[[$block findInst u_clock_reset.u_root_mux.u_cell] findITerm X] getNet]

proc sta_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc latency {iterm} {
  get_property [sta_pin $iterm] arrival_max_rise
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# clock pins of the flops, latches and srams on the tree that a net drives, through buffers
proc tree_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match sg13g2_buf* [$master getName]] || [string match sg13g2_inv* [$master getName]]
          || [string match sg13g2_slgcp* [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm [expr {[string match sg13g2_slgcp* [$master getName]] ? "GCLK" : [string match sg13g2_inv* [$master getName]] ? "Y" : "X"}]] getNet]
      } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK GATE_N}} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# divider flops on the root mux, ahead of the core tree
# The tree builder balances them as core sinks, which puts the whole core latency in front of the
# divided clocks, so they are taken back onto the root net once the core tree stands.
foreach name {u_clock_reset.half_q$_DFF_P_ u_clock_reset.quarter_q$_DFF_P_} {
  set clock_pin [[$block findInst $name] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $root_net
}

# root mux straight on the clock pin
# The tree builder buffers the wire from the pin to the root mux twice, which costs about 0.3 ns of the
# insertion delay. The pin's driver carries that wire alone, so the buffers are taken out, and the mux
# gets back the drive strength that its wrapper gives it.
set root_mux [$block findInst u_clock_reset.u_root_mux.u_cell]
set mux_input [$root_mux findITerm A0]
set port_net [[$block findBTerm clk_core] getNet]
set net [$mux_input getNet]
set pin_buffers {}
while {$net ne $port_net} {
  set driver [lindex [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    $iterm getInst
  }] 0]
  lappend pin_buffers $driver
  set net [[$driver findITerm A] getNet]
}
set buffer_nets [lmap buffer $pin_buffers {[$buffer findITerm X] getNet}]
foreach buffer $pin_buffers {
  odb::dbInst_destroy $buffer
}
$mux_input disconnect
$mux_input connect $port_net
foreach net $buffer_nets {
  odb::dbNet_destroy $net
}
$root_mux swapMaster [$db findMaster sg13g2_mux2_2]
puts "clock pin to root mux: [llength $pin_buffers] buffers taken out"

# the constraints again, now against the built tree
# Port budgets count from the mean clock arrival at the registers, which exists only once the tree is
# built, so the constraints are read again here and timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# divided trees again, from their real start
# They were first built behind a divider that sat at the end of the core tree. Built again with the
# divider on the root, they come out near the core latency, which the crossings need.
set divided_nets {}
foreach mux {u_clock_reset.u_half_mux.u_cell u_clock_reset.u_quarter_mux.u_cell} {
  lappend divided_nets [[[$block findInst $mux] findITerm X] getNet]
}
clock_tree_synthesis -clk_nets [lmap net $divided_nets {$net getName}] {*}$::env(CTS_ARGS)
detailed_placement
estimate_parasitics -placement

set divider_flops {u_clock_reset.half_q$_DFF_P_ u_clock_reset.quarter_q$_DFF_P_}
set core_sinks [lmap iterm [tree_sinks $root_net] {
  if {[[$iterm getInst] getName] in $divider_flops} {
    continue
  }
  set iterm
}]
puts "clk_core: [llength $core_sinks] sinks, mean latency [format %.3f [mean [lmap iterm $core_sinks {latency $iterm}]]] ns"
foreach net $divided_nets {
  set sinks [tree_sinks $net]
  puts "[$net getName]: [llength $sinks] sinks, mean latency [format %.3f [mean [lmap iterm $sinks {latency $iterm}]]] ns"
}

# divided trees delayed at their roots to the core latency at the crossings
# Each side of a crossing is taken at the endpoints of the paths that it captures, and a buffer is put
# behind the divided clock's mux while that clock reaches its crossing flops over 0.1 ns early.
proc capture_latency {from to} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no timed paths from $from to $to"
  }
  mean [lmap end $ends {expr {[$end target_clk_delay] * 1e9}}]
}

foreach clock {clk_half clk_quarter} mux {u_clock_reset.u_half_mux.u_cell u_clock_reset.u_quarter_mux.u_cell} {
  for {set delays 0} {$delays < 6} {incr delays} {
    set early [expr {[capture_latency $clock clk_core] - [capture_latency clk_core $clock]}]
    if {$early <= 0.1} {
      break
    }
    set root [[$block findInst $mux] findITerm X]
    lassign [[$block findInst $mux] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$root getNet] getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 4}]] \
      -buffer_name ${clock}_delay -net_name ${clock}_delayed
    detailed_placement
    estimate_parasitics -placement
  }
  puts "$clock: $delays delay buffers, crossing flops [format %.3f $early] ns ahead of the core's"
}

# the core tree's tails brought to its bulk
# The tree builder leaves a few leaf nets well before or after the mean latency of the flops. Each
# leaf buffer whose flops arrive more than the band early gets a small buffer in front of it alone,
# and each one whose flops arrive more than the band late takes its input one level up the tree,
# where that level keeps within the fanout limit. The srams are left to the lead below.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr loads
    }
  }
  return $loads
}

set band $::env(CLOCK_TRIM_BAND)
for {set pass 0} {$pass < 2} {incr pass} {
  set leaves {}
  foreach iterm [tree_sinks $root_net] {
    set inst [$iterm getInst]
    if {[$inst getName] in $divider_flops || [[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] [latency $iterm]
  }
  set flop_mean [mean [concat {*}[dict values $leaves]]]
  set delayed 0
  set advanced 0
  dict for {name values} $leaves {
    set leaf_mean [mean $values]
    set net [$block findNet $name]
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf_buffer [$driver getInst]
    set input [$leaf_buffer findITerm A]
    set parent [$input getNet]
    if {$leaf_mean < $flop_mean - $band} {
      lassign [$leaf_buffer getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets [$parent getName]] \
        -load_pins [get_pins [$leaf_buffer getName]/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_trim_delay -net_name clock_trim_delayed
      incr delayed
    } elseif {$leaf_mean > $flop_mean + $band} {
      set parent_driver [driver_of $parent]
      if {$parent_driver eq "" || ![string match sg13g2_buf* [[[$parent_driver getInst] getMaster] getName]]} {
        continue
      }
      set grandparent [[[$parent_driver getInst] findITerm A] getNet]
      if {[input_loads $grandparent] >= 8 || [input_loads $parent] <= 1} {
        continue
      }
      $input disconnect
      $input connect $grandparent
      incr advanced
    }
  }
  detailed_placement
  estimate_parasitics -placement
  puts "clock trim pass $pass: flop mean [format %.3f $flop_mean] ns, band $band ns,\
    $delayed leaves delayed, $advanced advanced"
}

# late gated branches taken one level up the tree
# The leaf trim above cannot move a branch that a clock gate starts, since every leaf behind the gate is late
# together. In run r18 the latest registers of the core clock were those of gated branches, up to 2.999 ns at
# sign-off's slow corner. The clock pin of each gate whose registers arrive more than the band after the flop
# mean takes its input one level up, where that level keeps within the fanout limit.
proc gate_sink_latencies {gate} {
  set values {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf* $master]} {
        lappend nets [[[$iterm getInst] findITerm X] getNet]
      } elseif {[[$iterm getMTerm] getName] in {CLK A_CLK GATE_N}} {
        lappend values [latency $iterm]
      }
    }
  }
  return $values
}

for {set pass 0} {$pass < 2} {incr pass} {
  set advanced 0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
      continue
    }
    set values [gate_sink_latencies $gate]
    if {[llength $values] == 0 || [mean $values] <= $flop_mean + $band} {
      continue
    }
    set input [$gate findITerm CLK]
    set driver [driver_of [$input getNet]]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {[input_loads $upper] >= 8 || [input_loads [$input getNet]] <= 1} {
      continue
    }
    $input disconnect
    $input connect $upper
    incr advanced
  }
  detailed_placement
  estimate_parasitics -placement
  puts "gated branch pass $pass: $advanced gates taken one level up"
  if {$advanced == 0} {
    break
  }
}

# leaves fed across the middle sram rows
# The tree builder can put a few flops of one logic band under a parent in the other band, so that the
# wire into their leaf buffer runs through a channel between the middle srams. In run r43 six flops of the
# tracking reader stood 0.15 ns behind every other flop of the core clock for that reason, which took its
# skew to 0.634 ns. Such a leaf buffer takes its input from the nearest net of its parent's level in its
# own band, under the same gate or root, where that net keeps within the fanout limit.
proc branch_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      return [expr {$driver eq "" ? "" : [[$driver getInst] getName]}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set sram_ys {}
set sram_x0 {}
set sram_x1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend sram_ys [$box yMin] [$box yMax]
    lappend sram_x0 [$box xMin]
    lappend sram_x1 [$box xMax]
  }
}
set sram_ys [lsort -integer -unique $sram_ys]
set middle_low [lindex $sram_ys 2]
set middle_high [lindex $sram_ys end-2]
set columns_x0 [tcl::mathfunc::min {*}$sram_x0]
set columns_x1 [tcl::mathfunc::max {*}$sram_x1]
set sram_span [list $middle_low $middle_high $columns_x0 $columns_x1]
proc band_of {x y span} {
  lassign $span low high x0 x1
  if {$x < $x0 || $x > $x1} {
    return end
  }
  expr {$y < $low ? "south" : $y > $high ? "north" : "middle"}
}

set leaf_parents {}
foreach name [dict keys $leaves] {
  set driver [driver_of [$block findNet $name]]
  if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  set parent_driver [driver_of $parent]
  if {$parent_driver ne "" && [string match sg13g2_buf* [[[$parent_driver getInst] getMaster] getName]]} {
    dict set leaf_parents [$parent getName] 1
  }
}
set moved 0
dict for {name values} $leaves {
  set driver [driver_of [$block findNet $name]]
  if {$driver eq "" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set leaf_buffer [$driver getInst]
  set input [$leaf_buffer findITerm A]
  set parent [$input getNet]
  if {![dict exists $leaf_parents [$parent getName]]} {
    continue
  }
  lassign [$leaf_buffer getLocation] x y
  lassign [[[driver_of $parent] getInst] getLocation] px py
  set band [band_of $x $y $sram_span]
  set parent_band [band_of $px $py $sram_span]
  if {$band ni {south north} || $parent_band ni {south north} || $band eq $parent_band} {
    continue
  }
  set root [branch_root $parent]
  set best ""
  set best_distance 0
  foreach candidate [dict keys $leaf_parents] {
    set net [$block findNet $candidate]
    lassign [[[driver_of $net] getInst] getLocation] cx cy
    if {[band_of $cx $cy $sram_span] ne $band || [input_loads $net] >= 8 || [branch_root $net] ne $root} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    continue
  }
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  puts "leaf [$leaf_buffer getName] ($band band) moved from [$parent getName] ($parent_band band) to [$best getName],\
    [format %.0f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um away"
  incr moved
}
puts "leaves fed across the middle srams: $moved moved"

# srams clocked ahead of their read registers
# The read data goes straight into registers, and the macro's clock-to-output is most of the cycle,
# so each sram clock pin is moved up the tree, a buffer at a time, until it leads its registers by
# the lead given.
set lead $::env(SRAM_CLOCK_LEAD)
set lead_max $::env(SRAM_CLOCK_LEAD_MAX)
foreach sram [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  $inst getName
}]] {
  set clock_pin [[$block findInst $sram] findITerm A_CLK]
  set registers {}
  foreach iterm [[$block findInst $sram] getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {[$load getIoType] eq "INPUT" && [$flop findITerm CLK] ne "NULL"} {
        lappend registers [$flop findITerm CLK]
      }
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  set register_latency [mean [lmap iterm $registers {latency $iterm}]]
  set first_lead [expr {$register_latency - [latency $clock_pin]}]
  for {set step 0} {$step < 3} {incr step} {
    set ahead [expr {$register_latency - [latency $clock_pin]}]
    if {$ahead >= $lead - 0.05} {
      break
    }
    set driver [lindex [lmap iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      $iterm getInst
    }] 0]
    if {![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      break
    }
    set parent_net [[$driver findITerm A] getNet]
    # the parent keeps within the fanout limit of 8 with the sram pin added
    set parent_loads 0
    foreach iterm [$parent_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr parent_loads
      }
    }
    if {$parent_loads >= 8} {
      break
    }
    $clock_pin disconnect
    $clock_pin connect $parent_net
    estimate_parasitics -placement
  }
  # A move takes a whole buffer out of the path, about 0.15 ns. Where that leaves the sram further
  # ahead than the skew budget allows, a small buffer in front of its clock pin alone takes part back,
  # and more, up to three, where one is not enough (run r31: 0.43 ns ahead after three moves and one buffer).
  set trimmed ""
  for {set trim 0} {$trim < 3 && $register_latency - [latency $clock_pin] > $lead_max} {incr trim} {
    set pin_box [$clock_pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set dbu [$block getDbUnitsPerMicron]
    set y [expr {[$pin_box yMin] - 2 * $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [[$clock_pin getNet] getName]] \
      -load_pins [get_pins $sram/A_CLK] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name sram_clock_trim -net_name sram_clock_trimmed
    detailed_placement
    estimate_parasitics -placement
    set trimmed ", trimmed by [expr {$trim + 1}] buffers"
  }
  puts "$sram: clock [format %.3f $first_lead] ns ahead of [llength $registers] read registers as built,\
    [format %.3f [expr {$register_latency - [latency $clock_pin]}]] ns after $step moves$trimmed"
}

# clock buffers left without a load by the moves above are taken out, down the tree and up again
source [file join [file dirname [info script]] clock_fanout.tcl]
set removed 0
for {set round 0} {$round < 8} {incr round} {
  set dead {}
  foreach net [clock_tree_nets $block] {
    set driver [driver_of $net]
    if {[input_loads $net] == 0 && [llength [$net getBTerms]] == 0 && $driver ne ""
        && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      lappend dead [list [$driver getInst] $net]
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach pair $dead {
    lassign $pair inst net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "clock buffers without a load taken out: $removed"
estimate_parasitics -placement

# the root cells free again for the legalizations of the later stages
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ne "BLOCK"} {
    $inst setPlacementStatus PLACED
  }
}

repair_timing_helper
detailed_placement

# no clock net over the fanout limit once the tree and its repair stand
report_clock_fanout [ord::get_db_block] 8
