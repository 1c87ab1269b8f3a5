# supplies of the cells and the srams
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
# The sram array supply is joined to VDD, since the block has one supply.
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: followpins, horizontal Metal5 and vertical TopMetal1, which are the block's pins
# The Metal5 stripes sit half a row off the rails, so the via stacks from the rails to TopMetal1 pass beside them.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.0 -pitch 75.6 -offset 20.79
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 3.2 -pitch 75.6 -offset 37.8
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# sram grid: Metal5 across the Metal4 supply pins, up to TopMetal1
# The pitch puts three VDD stripes over the periphery pins, which cover only a fifth of the macro's height.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.2 -pitch 15.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
