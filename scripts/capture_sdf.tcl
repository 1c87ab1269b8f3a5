foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# wires extracted from the routed layout and read back into the timer
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# No constraints are read, so the input ports switch with a sharp edge, as the bench drives them.
write_sdf -divider . -digits 4 $::env(SDF_FILE)
