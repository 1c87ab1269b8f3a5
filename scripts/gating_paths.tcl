# worst setup and hold paths into the enables of the clock gates, for one mode and corner a session
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
puts "gating ends: [llength $enables] enable pins, mode $::env(MODE), corner $::env(CORNER)"
foreach delay {max min} {
  report_checks -to $enables -path_delay $delay -group_path_count 1 -format full_clock_expanded -digits 3
}
