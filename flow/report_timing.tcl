# setup at the slow corner on a saved stage, with the sign-off constraints of the func mode
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns -max

# worst endpoints of each group, then the worst paths in full
foreach group {clk_core clk_half clk_quarter asynchronous} {
  report_checks -path_delay max -path_group $group -format end -group_path_count 5
}
foreach group {clk_core clk_half clk_quarter asynchronous} {
  report_checks -path_delay max -path_group $group -group_path_count 5 -endpoint_path_count 1 -fields {fanout} -digits 3
}
