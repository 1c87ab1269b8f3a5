foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB_FILE)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

puts "before the eco"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# repair on the routed wires
# Fill cells come out first so that new and resized cells find room, and go back in once the
# changed nets are routed.
remove_fillers
global_route -start_incremental
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
detailed_route -output_drc [file rootname $::env(ECO_ODB)].drc.rpt
repair_antennas
detailed_route -output_drc [file rootname $::env(ECO_ODB)].drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
puts "after the eco"
report_worst_slack -max
report_worst_slack -min
report_tns -max
check_antennas
write_db $::env(ECO_ODB)
