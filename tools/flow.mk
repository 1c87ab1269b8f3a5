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

# place and route: the stock flow, run by the router on the synthesized netlist
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(NETLIST) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# a script in the router's own session, for what the flow's stages leave out
PNR_SCRIPT = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)
