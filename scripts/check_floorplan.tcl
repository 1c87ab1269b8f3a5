# settings of the flow
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "flow/config.mk sets no $name"
  }
  return [dict get $settings $name]
}

set failures 0
proc judge {ok rule text} {
  global failures
  if {$ok} {
    puts "pass  $rule: $text"
  } else {
    puts "FAIL  $rule: $text"
    incr failures
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

set halo [setting SRAM_HALO]
set target_utilization 62.0
set utilization_margin 3.0
set chain_count [setting SCAN_CHAINS]

# routing layers
judge [expr {[setting MAX_ROUTING_LAYER] eq "Metal5"}] layers "signals route up to [setting MAX_ROUTING_LAYER]"
set signal_pin_layers {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      } else {
        lappend signal_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set signal_pin_layers [lsort -unique $signal_pin_layers]
set supply_pin_layers [lsort -unique $supply_pin_layers]
judge [expr {[lsearch -regexp $signal_pin_layers {^(TopMetal|Metal1$)}] < 0}] layers "signal pins on [join $signal_pin_layers]"
set grid_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      dict incr grid_layers [[$box getTechLayer] getName]
    }
  }
}
judge [expr {![dict exists $grid_layers TopMetal2]}] grid "no grid shape on TopMetal2 (layers [dict keys $grid_layers])"
judge [expr {[dict exists $grid_layers Metal5] && [dict exists $grid_layers TopMetal1]}] grid "Metal5 and TopMetal1 straps"
judge [expr {$supply_pin_layers eq "TopMetal1"}] grid "supply pins on [join $supply_pin_layers]"

# outline
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
judge [expr {$aspect >= 1.5 && $aspect <= 1.7}] outline "[format %.1f $width] by [format %.1f $height] um, [format %.2f $aspect] to 1, long edges north and south"

# macros: rows south to north, west to east, with their orientation
set store u_partial_sum_store.bank
set code u_code_memory.memory
set planned [list \
  MX [list $code\[1\] $store\[2\].half\[1\] $store\[3\].half\[1\]] \
  R0 [list $code\[0\] $store\[2\].half\[0\] $store\[3\].half\[0\]] \
  MX [list $store\[0\].half\[0\] $store\[1\].half\[0\] $code\[3\]] \
  R0 [list $store\[0\].half\[1\] $store\[1\].half\[1\] $code\[2\]]]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}}]
judge [expr {[llength $macros] == 12}] macros "[llength $macros] srams"
set macro_by_name {}
foreach inst $macros {
  dict set macro_by_name [string map {\\ {}} [$inst getName]] $inst
}
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set site_w [[[lindex [$block getRows] 0] getSite] getWidth]
set previous_y -1
foreach {orientation names} $planned {
  set previous_x -1
  set row_y ""
  foreach name $names {
    if {![dict exists $macro_by_name $name.u_sram.u_macro]} {
      judge 0 macros "$name.u_sram.u_macro is missing"
      continue
    }
    set inst [dict get $macro_by_name $name.u_sram.u_macro]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set where "$name at ([format %.2f [um $x]], [format %.2f [um $y]]) [$inst getOrient]"
    set faults {}
    if {[$inst getOrient] ne $orientation} {
      lappend faults "not $orientation"
    }
    if {!($x > $previous_x && $y > $previous_y && ($row_y eq "" || $y == $row_y))} {
      lappend faults "out of its row or column"
    }
    if {($x - [$core xMin]) % $site_w != 0 || ($y - [$core yMin]) % $row_h != 0} {
      lappend faults "off the placement grid"
    }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      lappend faults "not fixed"
    }
    judge [expr {[llength $faults] == 0}] macros "$where[expr {[llength $faults] ? ": [join $faults {, }]" : ""}]"
    set previous_x $x
    set row_y $y
  }
  set previous_y $row_y
}

# halos: no standard cell within the halo of a sram
set keepouts [lmap inst $macros {
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
set intruders 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] lies in a sram halo"
      }
      break
    }
  }
}
judge [expr {$intruders == 0}] halos "$intruders standard cells within $halo um of a sram"

# utilization: cell area over the core less the srams and their halos
set edges_x [list [$core xMin] [$core xMax]]
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  lappend edges_x [expr {max([$core xMin], min([$core xMax], $x0))}] [expr {max([$core xMin], min([$core xMax], $x1))}]
}
set edges_x [lsort -integer -unique $edges_x]
set blocked 0.0
foreach left [lrange $edges_x 0 end-1] right [lrange $edges_x 1 end] {
  set spans {}
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$x0 < $right && $x1 > $left} {
      lappend spans [list [expr {max([$core yMin], $y0)}] [expr {min([$core yMax], $y1)}]]
    }
  }
  set covered 0
  set reach [$core yMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span y0 y1
    set y0 [expr {max($y0, $reach)}]
    if {$y1 > $y0} {
      incr covered [expr {$y1 - $y0}]
      set reach $y1
    }
  }
  set blocked [expr {$blocked + double($right - $left) * $covered}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set free_area [expr {$core_area - $blocked}]
set utilization [expr {100.0 * $cell_area / $free_area}]
judge [expr {abs($utilization - $target_utilization) <= $utilization_margin}] utilization \
  "[format %.1f $utilization]% ([format %.0f [expr {$cell_area / $dbu / $dbu}]] um2 of cells in [format %.0f [expr {$free_area / $dbu / $dbu}]] um2 outside srams and halos), target $target_utilization% within $utilization_margin"

# pins by side; the north and south groups stay clear of the srams
set west_macro [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set east_macro [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set margin [expr {round($halo * $dbu)}]
proc pin_side {bterm} {
  global die
  set box [lindex [$bterm getBPins] 0]
  if {$box eq ""} {
    return unplaced
  }
  set box [$box getBBox]
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  if {[$box yMax] >= [$die yMax]} {return north}
  if {[$box yMin] <= [$die yMin]} {return south}
  return inside
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set clear_west [expr {$x < $west_macro - $margin}]
  set clear_east [expr {$x > $east_macro + $margin}]
  switch -glob $name {
    adc_* {set ok [expr {$side eq "west"}]}
    dac_* {set ok [expr {$side eq "east"}]}
    s_axi_* -
    evt_* {set ok [expr {$side eq "north" && ($clear_west || $clear_east)}]}
    clk_core {set ok [expr {$side eq "south" && abs($x - ([$die xMin] + [$die xMax]) / 2) < 0.05 * [$die dx]}]}
    rst_n -
    scan_* {set ok [expr {$side eq "south" && ($clear_west || $clear_east)}]}
    default {set ok 1}
  }
  if {!$ok} {
    lappend wrong "$name ($side)"
  }
}
judge [expr {[llength $wrong] == 0}] pins "[llength $wrong] pins off their side[expr {[llength $wrong] ? ": [lrange $wrong 0 7]" : ""}]"

# scan: every flop a scan flop, enables on scan_en, chains traced port to port
set plain [llength [lmap inst [$block getInsts] {expr {[string match sg13g2_dfrbp* [[$inst getMaster] getName]] ? $inst : [continue]}}]]
judge [expr {$plain == 0}] scan "$plain flops without scan"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}
proc through_buffers {net {inverted 0}} {
  # the loads of a net, looking through buffers and inverters, each with its polarity
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set scan_gate [expr {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || $scan_gate} {
      set out [[lindex [lmap pin [$inst getITerms] {expr {[$pin getIoType] eq "OUTPUT" ? $pin : [continue]}}] 0] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[through_buffers $out [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
      }
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list $bterm $inverted]
  }
  return $loads
}
proc source_port {net} {
  # the port that drives a net through buffers and an even number of inverters
  # Long enable nets run through repeater chains of 30 cells and more, so the search goes deep.
  set inverted 0
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [expr {$inverted ? "" : [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set ::branch_of_net {}
proc clock_branch {net} {
  set start $net
  if {[dict exists $::branch_of_net $start]} {
    return [dict get $::branch_of_net $start]
  }
  set branch ""
  for {set depth 0} {$depth < 64 && $branch eq ""} {incr depth} {
    set driver [driver_of $net]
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

set off_enable 0
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbp_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
      incr off_enable
    }
  }
}
judge [expr {$off_enable == 0}] scan "$off_enable of $scan_flops scan flops with the enable off scan_en"

set on_chains 0
set lengths {}
set broken {}
set missing_lockups 0
set bad_ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out_name "scan_out\[$chain\]"
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set branch ""
  set latched 0
  set done 0
  while {!$done} {
    if {$net eq "NULL"} {
      lappend broken $chain
      break
    }
    set next ""
    foreach entry [through_buffers $net] {
      lassign $entry load inverted
      if {$inverted} {
        continue
      }
      if {[string match *BTerm* $load]} {
        if {[$load getName] eq $out_name} {
          set next port
        }
      } else {
        set pin [[$load getMTerm] getName]
        set master [[[$load getInst] getMaster] getName]
        if {([string match sg13g2_sdfrbp_* $master] && $pin eq "SCD") || ([string match sg13g2_dllrq_* $master] && $pin eq "D")} {
          set next $load
        }
      }
    }
    if {$next eq ""} {
      lappend broken $chain
      break
    }
    if {$next eq "port"} {
      set done 1
      break
    }
    set inst [$next getInst]
    if {[string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
      set latched 1
    } else {
      set flop_branch [clock_branch [[$inst findITerm CLK] getNet]]
      if {$branch ne "" && $flop_branch ne $branch && !$latched} {
        incr missing_lockups
      }
      set branch $flop_branch
      set latched 0
      set last $inst
      incr length
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
  incr on_chains $length
  if {$last ne "" && [string match *first_stage* [$last getName]]} {
    lappend bad_ends $chain
  }
}
judge [expr {[llength $broken] == 0}] chains "$chain_count chains traced from scan_in to scan_out[expr {[llength $broken] ? ", broken: $broken" : ""}]"
judge [expr {$on_chains == $scan_flops}] chains "$on_chains of $scan_flops scan flops on the chains"
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
judge [expr {$spread <= 1}] chains "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
judge [expr {$missing_lockups == 0}] chains "$missing_lockups clock branch changes without a lockup latch"
judge [expr {[llength $bad_ends] == 0}] chains "[llength $bad_ends] chains end on a synchronizer's first stage"

# spare modules: planned cells, fixed, inputs on the module's own ties, outputs open, off the chains,
# and a module within reach of every register
set planned_cells [lsort [setting SPARE_CELLS]]
set tie_fanout [setting SPARE_TIE_FANOUT]
set reach [setting SPARE_REACH]
set minimum_modules [setting SPARE_MODULES]
set modules {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] -> prefix]} {
    dict lappend modules $prefix $inst
  }
}
set module_faults {}
set centres {}
set spare_cells 0
dict for {prefix insts} $modules {
  set cells {}
  set faults {}
  set low_x {}
  set low_y {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    lappend low_x [$box xMin] [$box xMax]
    lappend low_y [$box yMin] [$box yMax]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      lappend faults "[$inst getName] not fixed"
    }
    if {$master in {sg13g2_tielo sg13g2_tiehi}} {
      set loads [expr {[llength [[[$inst findITerm [expr {$master eq "sg13g2_tielo" ? "L_LO" : "L_HI"}]] getNet] getITerms]] - 1}]
      if {$loads > $tie_fanout} {
        lappend faults "[$inst getName] ties $loads pins"
      }
      continue
    }
    lappend cells $master
    incr spare_cells
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
        if {$driver eq "" || ![string match ${prefix}_tie* [[$driver getInst] getName]]} {
          lappend faults "[$inst getName]/$pin not on a tie of its module"
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend faults "[$inst getName]/$pin drives a load"
      }
    }
  }
  if {[lsort $cells] ne $planned_cells} {
    lappend faults "cells [lsort $cells]"
  }
  if {[llength $faults]} {
    lappend module_faults "$prefix: [join [lrange $faults 0 2] {, }]"
  }
  lappend centres [list [expr {([tcl::mathfunc::min {*}$low_x] + [tcl::mathfunc::max {*}$low_x]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$low_y] + [tcl::mathfunc::max {*}$low_y]) / 2}]]
}
set module_count [dict size $modules]
judge [expr {$module_count >= $minimum_modules}] spares "$module_count modules of [llength $planned_cells] cells, $spare_cells spare cells, at least $minimum_modules modules planned"
judge [expr {[llength $module_faults] == 0}] spares "[llength $module_faults] modules off the plan[expr {[llength $module_faults] ? ": [lrange $module_faults 0 3]" : ""}]"

set farthest 0
set farthest_name ""
set bins {}
set bin [expr {round(100 * $dbu)}]
foreach centre $centres {
  lassign $centre x y
  dict lappend bins [expr {$x / $bin}],[expr {$y / $bin}] $centre
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_sdfrbp_* $master] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set cell_x [expr {$x / $bin}]
  set cell_y [expr {$y / $bin}]
  for {set radius 0} {$nearest eq "" || $radius * $bin < $nearest + $bin} {incr radius} {
    for {set i [expr {$cell_x - $radius}]} {$i <= $cell_x + $radius} {incr i} {
      for {set j [expr {$cell_y - $radius}]} {$j <= $cell_y + $radius} {incr j} {
        if {max(abs($i - $cell_x), abs($j - $cell_y)) != $radius || ![dict exists $bins $i,$j]} {
          continue
        }
        foreach centre [dict get $bins $i,$j] {
          lassign $centre centre_x centre_y
          set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
          if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
    if {$radius > 40} {
      break
    }
  }
  if {$nearest eq ""} {
    set nearest [expr {1e12}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}
judge [expr {$farthest <= $reach * $dbu}] spares "every register within [format %.0f [um $farthest]] um of a spare module ($farthest_name farthest), at most $reach um planned"

# revision register: 32 fixed tie pairs in one block, each bit's loads on the cell of its value in the rtl
set source [open $::env(REVISION_RTL)]
regexp {REVISION = 32'h([0-9A-Fa-f_]+);} [read $source] -> revision
close $source
set revision [scan [string map {_ {}} $revision] %x]
set pair_faults {}
set revision_boxes {}
set revision_loads {}
for {set bit 0} {$bit < 32} {incr bit} {
  set loaded {}
  foreach half {high low} {
    set inst [$block findInst "u_register_file.u_revision.tie_pair\\\[$bit\\\].u_$half"]
    if {$inst eq "NULL"} {
      set inst [$block findInst "u_register_file.u_revision.tie_pair\[$bit\].u_$half"]
    }
    if {$inst eq "NULL"} {
      lappend pair_faults "bit $bit: u_$half missing"
      continue
    }
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
      lappend pair_faults "bit $bit: u_$half not fixed"
    }
    set box [$inst getBBox]
    lappend revision_boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
        if {$loads > 0} {
          lappend loaded $half
          lappend revision_loads {*}[lmap load [[$iterm getNet] getITerms] {expr {[$load getInst] eq $inst ? [continue] : [$load getInst]}}]
        }
      }
    }
  }
  set want [expr {($revision >> $bit) & 1 ? "high" : "low"}]
  if {$loaded ne $want} {
    lappend pair_faults "bit $bit: loads on {$loaded}, value wants $want"
  }
}
judge [expr {[llength $pair_faults] == 0}] revision "32 tie pairs for 0x[format %08X $revision], fixed, each bit read from the cell of its value[expr {[llength $pair_faults] ? ": [lrange $pair_faults 0 3]" : ""}]"
if {[llength $revision_boxes]} {
  set xs [lmap {x0 y0 x1 y1} $revision_boxes {list $x0 $x1}]
  set ys [lmap {x0 y0 x1 y1} $revision_boxes {list $y0 $y1}]
  set xs [concat {*}$xs]
  set ys [concat {*}$ys]
  set block_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set block_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set farthest_load 0
  foreach load $revision_loads {
    lassign [$load getLocation] x y
    set farthest_load [expr {max($farthest_load, hypot($x - $block_x, $y - $block_y))}]
  }
  judge [expr {$farthest_load <= 200 * $dbu}] revision "block of [expr {[llength $revision_boxes] / 4}] cells, its farthest load [format %.0f [um $farthest_load]] um away, at most 200 um"
}

if {$failures} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules pass"
