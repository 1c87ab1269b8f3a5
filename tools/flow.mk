SYNTHESIS_EXE ?= $(shell command -v gatesyn)
PNR_EXE ?= $(shell command -v laypnr)

# synthesis: tools/synth.tcl reads its inputs from these variables
define run_synthesis
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) NUM_CORES=$(NUM_CORES) LANES=$(LANES) \
	SYNTH_STDCELL_LIB=$(SLOW_STDCELL_LIB) SYNTH_SRAM_LIB=$(SLOW_SRAM_LIB) \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SYNTH_SRAM_LEF=$(SRAM_LEF) \
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	$(SYNTHESIS_EXE) $(ROOT)/tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
endef

# cells and area by unit: the flat run and a run that keeps the units apart, at the same LANES
SIZES_DIR = $(BUILD)/sizes
SIZES_TIMEOUT ?= 900
define run_unit_sizes
	mkdir -p $(SIZES_DIR)/$(1)
	SYNTH_DIR=$(SIZES_DIR)/$(1) NUM_CORES=$(NUM_CORES) LANES=$(LANES) \
	SYNTH_STDCELL_LIB=$(SLOW_STDCELL_LIB) SYNTH_SRAM_LIB=$(SLOW_SRAM_LIB) \
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SYNTH_SRAM_LEF=$(SRAM_LEF) \
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	timeout $(SIZES_TIMEOUT) $(SYNTHESIS_EXE) $(ROOT)/tools/unit_sizes.tcl $(1) > $(SIZES_DIR)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(SIZES_DIR)/$(1)/synth.log; echo "unit sizes, $(1) run: FAIL"; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SIZES_DIR)/$(1)/synth.log
endef

.PHONY: unit-sizes
unit-sizes:
	rm -f $(SIZES_DIR)/flat/units.tsv $(SIZES_DIR)/units/units.tsv
	$(call run_unit_sizes,flat)
	$(call run_unit_sizes,units)
	cd $(ROOT) && python3 scripts/size_table.py --flat $(SIZES_DIR)/flat/units.tsv \
	  --units $(SIZES_DIR)/units/units.tsv --output doc/unit_sizes.rst

# the rule above is not meant as the default goal of the Makefile
.DEFAULT_GOAL :=

# place and route: the stock flow, run by the router on the synthesized netlist
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(NETLIST) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# a script in the router's own session, for what the flow's stages leave out
PNR_SCRIPT = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

# last repairs on the routed database, in the router's own session, written as the fill stage of a
# flow variant of their own so that the flow's report and gds stages run on it
ECO_VARIANT_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/barbel_pae/eco
define run_eco
	mkdir -p $(ECO_VARIANT_RESULTS)
	ODB_FILE=$(ORFS_RESULTS)/6_final.odb ECO_ODB=$(ECO_VARIANT_RESULTS)/6_1_fill.odb FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIB)" \
	  FAST_LIB_FILES="$(FAST_STDCELL_LIB) $(FAST_SRAM_LIB)" HOLD_MARGIN=0.05 SETUP_MARGIN=0.05 FILL_CELLS="$(FILL_CELLS)" \
	  SCALE_SPEF=$(ROOT)/scripts/scale_spef.py \
	  $(PNR_SCRIPT) $(ROOT)/flow/eco.tcl > $(ECO_VARIANT_RESULTS)/eco.log 2>&1 || { tail -20 $(ECO_VARIANT_RESULTS)/eco.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_VARIANT_RESULTS)/6_1_fill.sdc
	$(ORFS_MAKE_ECO) do-6_report do-gds
endef
ORFS_MAKE_ECO = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(ORFS_MAKE))
