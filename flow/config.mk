export PLATFORM = ihp-sg13g2
export DESIGN_NAME = barbel_pae
export DESIGN_NICKNAME = barbel_pae

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/results/1_synth.v
export SDC_FILE = $(PROJECT_DIR)/constraints/barbel_pae_func.sdc
export FUNC_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# corners, with the sram views of both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds

# floorplan
export DIE_AREA = 0 0 3100 1943
export CORE_AREA = 10.08 11.34 3089.76 1931.58
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/revision_keep.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export SRAM_HALO = 40
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export MACRO_CHANNEL = 100
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# spare cells: one module at each point of a 12 by 10 grid that clears the macros and their halos
# (specification, Spare cells)
export POST_TAPCELL_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_COLUMNS = 12
export SPARE_ROWS = 10
export SPARE_CELLS = sg13g2_inv_2 sg13g2_inv_2 sg13g2_buf_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_1
export SPARE_TIE_FANOUT = 8
export SPARE_MODULES = 80
export SPARE_REACH = 320

# pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/gate_bands.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/revision_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export SCAN_CHAINS = 16
export REMOVE_ABC_BUFFERS = 1

# clock tree and repair
# CTS_ARGS replaces the flow's own tree options, so the fanout limit of 8 is repeated here.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
# Repeaters every 800 um on the trunk put two extra levels into every branch once the gates of release 2.0
# stood in the tree: from the same placement the tree came out at 3.08 to 3.37 ns with 800 um and 2.64 to
# 2.89 ns with 1600 um (run r20, the tree builder's own estimate).
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 1600 -root_buf sg13g2_buf_16 -max_skew 0.25
export SRAM_CLOCK_LEAD = 0.25
export SRAM_CLOCK_LEAD_MAX = 0.32
export CLOCK_TRIM_BAND = 0.08
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# finishing
# decap cells in every gap of four sites or more, plain filler in the narrower ones
# (specification, Decoupling capacitance)
export FILL_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
