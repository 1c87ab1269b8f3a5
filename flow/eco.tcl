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
define_scene func_slow -mode func -liberty $slow
define_scene func_fast -mode func -liberty $fast
define_scene shift_slow -mode shift -liberty $slow
define_scene shift_fast -mode shift -liberty $fast
set scenes {func_slow func_fast shift_slow shift_fast}

source $::env(PLATFORM_DIR)/setRC.tcl
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing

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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
repair_timing -setup -repair_tns 100
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_ODB)].drc.rpt
repair_antennas
detailed_route -output_drc [file rootname $::env(ECO_ODB)].drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

# the database is written ahead of extraction, which drops the router's patches
check_antennas
write_db $::env(ECO_ODB)
extract_parasitics -ext_model_file $rules -for_timing
report_scenes "after the eco" $scenes
