# largest fanout on the clock trees, which the kit's limit of 8 binds as on any net
# Every net that the clock pins, the bypass muxes or the divided clocks reach through buffers,
# inverters and clock gates counts. A net over the limit stops the stage.
proc clock_tree_nets {block} {
  set nets {}
  foreach name {clk_core scan_clk} {
    set net [[$block findBTerm $name] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  foreach inst [$block getInsts] {
    if {[string match u_clock_reset.*mux* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
  set seen {}
  set tree {}
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set output X
      } elseif {[string match sg13g2_inv* $master]} {
        set output Y
      } elseif {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output GCLK
      }
      if {$output ne ""} {
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $tree
}

proc report_clock_fanout {block limit} {
  set largest 0
  set largest_net ""
  set over {}
  foreach net [clock_tree_nets $block] {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads > $largest} {
      set largest $loads
      set largest_net [$net getName]
    }
    if {$loads > $limit} {
      lappend over "[$net getName] ($loads)"
    }
  }
  puts "clock fanout: largest $largest on $largest_net, limit $limit"
  if {[llength $over] > 0} {
    error "clock nets over the fanout limit of $limit: [join $over {, }]"
  }
}
