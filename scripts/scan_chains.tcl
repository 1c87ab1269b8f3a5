foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# the next link of a chain from a net: a scan flop's SCD, a lockup latch or the scan_out port, reached
# directly or through buffers and the inverter pairs of repair, with the count of inversions on the way
proc next_links {net depth inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdfrbp_* $master] && $pin eq "SCD"} {
      lappend found [list flop $inst $inversions]
    } elseif {[string match sg13g2_dllrq_* $master] && $pin eq "D"} {
      lappend found [list latch $inst $inversions]
    } elseif {$depth < 32 && [string match scan_out_gate_* [$inst getName]] && $pin eq "A"} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_links $output [expr {$depth + 1}] $inversions]
      }
    } elseif {$depth < 32 && [regexp {^sg13g2_(buf|dlygate)} $master] && $pin eq "A"} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_links $output [expr {$depth + 1}] $inversions]
      }
    } elseif {$depth < 32 && [string match sg13g2_inv_* $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_links $output [expr {$depth + 1}] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

set failures 0
set total 0
set report [open $::env(CHAINS_FILE) w]

# optional shift order: chain, position from scan_in, inversions up to the flop's SCD, instance name
set order ""
if {[info exists ::env(ORDER_FILE)]} {
  set order [open $::env(ORDER_FILE) w]
}

for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set latches 0
  set inversions 0
  set end ""
  while {$end eq ""} {
    set links [next_links $net 0 0]
    if {[llength $links] != 1} {
      set end "broken after $flops flops, [llength $links] next links"
      break
    }
    lassign [lindex $links 0] kind object link_inversions
    incr inversions $link_inversions
    switch $kind {
      port {
        set end $object
      }
      flop {
        if {$order ne ""} {
          puts $order "$chain $flops $inversions [string map {\\ {}} [$object getName]]"
        }
        incr flops
        set net [[$object findITerm Q] getNet]
      }
      latch {
        incr latches
        set net [[$object findITerm Q] getNet]
      }
    }
    if {$net eq "NULL"} {
      set end "broken after $flops flops, an open output"
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "FAIL  chain $chain: $end"
    incr failures
  }
  puts "chain $chain: $flops flops, $latches lockup latches, $inversions inversions, ends at $end"
  puts $report "+length$chain=$flops"
  puts $report "+invert$chain=[expr {$inversions % 2}]"
  incr total $flops
}
close $report
if {$order ne ""} {
  close $order
}

# spare flops stay off the chains by plan
set all_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr all_flops
    }
  }
}
puts "flops on chains: $total of $all_flops scan flops, $spare_flops spare flops off the chains"
if {$total != $all_flops} {
  puts "FAIL  [expr {$all_flops - $total}] scan flops are on no chain"
  incr failures
}
if {$failures} {
  exit 1
}
