set slow $::env(SLOW_LIB_FILES)
set fast $::env(FAST_LIB_FILES)
foreach lib [concat $slow $fast] {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# both modes at both corners
# Hold in shift mode is repaired here, since the flow's repair sees only the functional clocks,
# and in shift the divided branches take scan_clk without their divider.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set scenes {func_slow func_fast shift_slow shift_fast}

# parasitics as sign-off takes them: the rules' one nominal model, with its capacitance times 1.12 at the
# slow corner and 0.88 at the fast one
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

proc report_scenes {title scenes} {
  puts "$title"
  foreach scene $scenes {
    puts "scene $scene"
    report_checks -path_delay max -scenes $scene -format end -group_path_count 1
    report_checks -path_delay min -scenes $scene -format end -group_path_count 1
  }
  report_worst_slack -max
  report_worst_slack -min
}

report_scenes "before the eco" $scenes

# repair on the routed wires
# Fill cells come out first so that new and resized cells find room, and go back in once the
# changed nets are routed.
remove_fillers
global_route -start_incremental
# Sign-off's extraction of a repaired net can exceed this session's view of it (run r34: a load of 383 fF
# against the 300 fF limit, slews of 2.67 ns against 2.507 ns), so the repair keeps 15% in hand.
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# sram read data buffers
# The macro's clock-to-output takes most of the cycle, and sign-off's setup slack at a read register came out
# 0.10 ns below this session's (run r44: -0.002 ns at stored_word[17], behind a sg13g2_buf_2 on the read data net
# that drove 108 fF, with 0.36 ns of slew at the register). Every buffer or inverter of drive 1 or 2 between a
# read data pin and the first other cell, whose slack here is under 0.15 ns, takes drive 4. A wider repair margin
# for the whole design moved far more cells and left 13 endpoints failing in sign-off (run r45), and the rule on
# the first buffer alone left +0.003 ns behind an inverter pair and a sg13g2_buf_1 (run r47).
set read_buffers 0
set read_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend read_nets [$iterm getNet]
    }
  }
}
while {[llength $read_nets] > 0} {
  set net [lindex $read_nets 0]
  set read_nets [lrange $read_nets 1 end]
  foreach load [$net getITerms] {
    set cell [$load getInst]
    if {[$load getIoType] ne "INPUT" || ![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$cell getMaster] getName] -> kind drive]} {
      continue
    }
    if {$drive <= 2 && [get_property [get_pins [$cell getName]/[expr {$kind eq "buf" ? "X" : "Y"}]] slack_max] < 0.15} {
      $cell swapMaster [[ord::get_db] findMaster sg13g2_${kind}_4]
      incr read_buffers
    }
    foreach pin [$cell getITerms] {
      if {[$pin getIoType] eq "OUTPUT" && [$pin getNet] ne "NULL"} {
        lappend read_nets [$pin getNet]
      }
    }
  }
}
puts "sram read data buffers and inverters made drive 4: $read_buffers"

# capacitance and slew again, since the setup repair's new buffers are sized for delay
# (run r17: fourteen rebuffer cells drove up to 374 fF against the 300 fF limit at the slow corner)
repair_design -slew_margin 15 -cap_margin 15
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_ODB)].drc.rpt
repair_antennas
detailed_route -output_drc [file rootname $::env(ECO_ODB)].drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

# the database is written ahead of extraction, which drops the router's patches
check_antennas -report_file [file rootname $::env(ECO_ODB)].antenna.rpt
write_db $::env(ECO_ODB)
corner_parasitics $rules $spef_base
report_scenes "after the eco" $scenes

# no clock net over the fanout limit after the eco
source [file join [file dirname [info script]] clock_fanout.tcl]
report_clock_fanout [ord::get_db_block] 8
