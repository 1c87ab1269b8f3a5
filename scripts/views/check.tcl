# writes the view check's table: the LEF abstract against the block's floorplan rules, and the Liberty model of one
# corner timed under a small top against the flat timing of the same paths at that corner
source [file join [file dirname [info script]] check_top.tcl]
set views $::env(VIEWS)
set work $::env(CHECK_DIR)
set lef_view [need_file $::env(CHECK_LEF)]
set lib_view [need_file $::env(CHECK_LIB)]
set flat_file [need_file [file join $work flat_slacks.txt]]
set netlist [need_file [file join $work check_top.v]]

# The model gives each port a lumped capacitance where the flat timing drives the port net's resistance,
# so the two can differ by some picoseconds on long port nets.
set tolerance 0.025

foreach lef $::env(LEF_FILES) {
  read_lef [need_file $lef]
}
read_lef $lef_view

# abstract: pins on their edges and layers, supplies on TopMetal1, obstructions on the signal layers
set master [[ord::get_db] findMaster barbel_pae]
if {$master eq "NULL"} {
  fail "no barbel_pae in $lef_view"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set sides {adc_* west dac_* east s_axi_* north evt_* north clk_core south rst_n south scan_* south}
set side_layers {west Metal3 east Metal3 north Metal2 south Metal2}
set signal_pins {}
set supply_pins {}
foreach term [$master getMTerms] {
  set name [$term getName]
  set boxes {}
  foreach pin [$term getMPins] {
    lappend boxes {*}[$pin getGeometry]
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape in the abstract"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    lappend supply_pins $name
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  lappend signal_pins $name
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set found [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $width ? "east" :
                     [$box yMin] == 0 ? "south" : [$box yMax] == $height ? "north" : "inside"}]
    if {$found ne $expected || $layer ne [dict get $side_layers $expected]} {
      fail "pin $name is on the $found edge on $layer, expected the $expected edge on [dict get $side_layers $expected]"
    }
    if {$name eq "clk_core"} {
      set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $width / 2.0) / $dbu}]
      if {$offset > 10} {
        fail "clk_core stands [format %.1f $offset] um from the middle of the south edge"
      }
    }
  }
}
if {[lsort $supply_pins] ne {VDD VSS}} {
  fail "supply pins [lsort $supply_pins], expected VDD and VSS"
}
set obstruction_layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $obstruction_layers} {
    lappend obstruction_layers $layer
  }
}
if {[lsort $obstruction_layers] ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
  fail "obstructions on [lsort $obstruction_layers], expected Metal1 to Metal5"
}
puts "lef: [llength $signal_pins] signal pins on their edges, VDD and VSS on TopMetal1, obstructions on Metal1 to Metal5"

foreach lib $::env(LIB_FILES) {
  read_liberty [need_file $lib]
}
read_liberty $lib_view

# the same pins in the model and the abstract
set model [get_lib_cells -quiet */barbel_pae]
if {[llength $model] != 1} {
  fail "expected one barbel_pae cell in the Liberty views read, found [llength $model]"
}
set model_pins [lmap pin [get_lib_pins -of_objects $model] {get_property $pin name}]
set model_pins [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $model_pins VDD] VSS]
if {[lsort $model_pins] ne [lsort $signal_pins]} {
  fail "the Liberty model and the abstract differ in their pins"
}
puts "lib: the same [llength $model_pins] pins as the abstract"

read_verilog $netlist
link_design check_top
set figures [block_clock_figures [file join $views barbel_pae_func.sdc]]
constrain_check_top $figures
finish_clocks $figures

# cycles of the divided clocks
# The model has one clock pin, so the arcs of the AXI and event ports stand against clk_core. The top gives
# those paths the cycles of the clock that their registers run on, as it must wherever the model is used.
set_multicycle_path -setup -end 2 -from [get_clocks top_half] -to [get_clocks clk]
set_multicycle_path -hold -end 1 -from [get_clocks top_half] -to [get_clocks clk]
set_multicycle_path -setup -start 2 -from [get_clocks clk] -to [get_clocks top_half]
set_multicycle_path -hold -start 1 -from [get_clocks clk] -to [get_clocks top_half]
set_multicycle_path -setup -start 4 -from [get_clocks clk] -to [get_clocks top_quarter]
set_multicycle_path -hold -start 3 -from [get_clocks clk] -to [get_clocks top_quarter]

set model_slacks [time_check_ports $check_ports]

# flat slacks
set file [open $flat_file]
set flat_slacks {}
foreach line [split [string trim [read $file]] \n] {
  if {[llength $line] != 3 || [lindex $line 1] ni {setup hold}} {
    fail "unparsed line in $flat_file: $line"
  }
  dict set flat_slacks {*}$line
}
close $file

# table
set failures {}
set rows 0
set worst 0.0
set report [open [file join $work compare.txt] w]
set heading [format "%-18s %-6s %-6s %10s %10s %11s  %s" port group check "model ns" "flat ns" "diff ps" result]
puts $heading
puts $report $heading
foreach {group clock direction port} $check_ports {
  foreach check {setup hold} {
    set model_slack [dict get $model_slacks $port $check]
    set flat_slack [expr {[dict exists $flat_slacks $port $check] ? [dict get $flat_slacks $port $check] : "missing"}]
    if {$model_slack eq "missing" || $flat_slack eq "missing"} {
      set line [format "%-18s %-6s %-6s %10s %10s %11s  %s" $port $group $check $model_slack $flat_slack - "missing arc"]
      lappend failures "$port $check: no path in the [expr {$model_slack eq "missing" ? "model" : "flat timing"}]"
    } else {
      set difference [expr {$model_slack - $flat_slack}]
      set worst [expr {max($worst, abs($difference))}]
      set result [expr {abs($difference) <= $tolerance ? "ok" : "over"}]
      if {$result ne "ok"} {
        lappend failures "$port $check: model [format %.4f $model_slack] ns, flat [format %.4f $flat_slack] ns"
      }
      set line [format "%-18s %-6s %-6s %10.4f %10.4f %11.1f  %s" $port $group $check $model_slack $flat_slack \
        [expr {$difference * 1000}] $result]
    }
    puts $line
    puts $report $line
    incr rows
  }
}
close $report

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  puts "FAIL view check: [llength $failures] of $rows slacks missing or more than [expr {$tolerance * 1000}] ps from the flat timing"
  exit 1
}
puts "PASS view check: $rows slacks within [expr {$tolerance * 1000}] ps of the flat timing, worst [format %.1f [expr {$worst * 1000}]] ps"
