set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# slow corner first, since the first library sets the units
read_liberty $::env(SYNTH_STDCELL_LIB) $::env(SYNTH_SRAM_LIB)
read_lef $::env(TECH_LEF) $::env(SC_LEF) $::env(SYNTH_SRAM_LEF)

# scan flops, latches and the barred platform cells are left to later steps
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers stay as written, each holding its own value, for the checks that pair them with the rtl
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top barbel_pae -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# instantiated clock gates and clock muxes stay, also where an enable is constant
set clock_cells [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_mux2_2"]
puts "clock cells kept: [llength $clock_cells]"
set_dont_touch $clock_cells

# tie cells of the release number stay in pairs, each bit's net on one of them, for metal-only changes
set revision_cells [get_cells -hierarchical -filter "ref_name == sg13g2_tiehi || ref_name == sg13g2_tielo"]
puts "revision cells kept: [llength $revision_cells]"
set_dont_touch $revision_cells

synthesize -stages $out/stages

write_netlist $out/barbel_pae.v
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
