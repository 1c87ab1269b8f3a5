# barbel_pae from rtl to a placed layout
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build/flow
LANES ?= 48
NUM_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
FUNC_SDC := $(ROOT)/constraints/barbel_pae_func.sdc

# kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_STDCELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_SRAM_LIB := $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(SRAM_DIR)/lef/$(SRAM).lef

SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/results
NETLIST := $(RESULTS)/1_synth.v
ORFS_WORK := $(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/barbel_pae/base
PLACED_DEF := $(RESULTS)/3_place.def
PICTURE := $(BUILD)/barbel_pae_place.png
PLACE_TIMING := $(BUILD)/place_timing.txt

include $(ROOT)/tools/flow.mk

.PHONY: all synth floorplan place place-timing picture check-floorplan ci clean FORCE
all: check-floorplan picture

# A stage is redone when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when these differ.
relative = $(patsubst $(ROOT)/%,%,$(1))
define write_stamp
	@mkdir -p $(dir $@)
	@{ echo "$(2)"; cd $(ROOT) && sha256sum $(call relative,$(1)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) $(ROOT)/tools/synth.tcl $(ROOT)/tools/flow.mk
FLOORPLAN_INPUTS := $(NETLIST) $(FUNC_SDC) $(ROOT)/flow/config.mk $(ROOT)/flow/tracks.tcl \
  $(ROOT)/flow/fastroute.tcl $(ROOT)/flow/scan_replace.tcl $(ROOT)/flow/macros.tcl $(ROOT)/flow/pdn.tcl
PLACE_INPUTS := $(BUILD)/stamps/floorplan.hash $(ROOT)/flow/pins.tcl $(ROOT)/flow/scan_stitch.tcl \
  $(ROOT)/flow/place_repair.tcl

# synthesis
$(BUILD)/stamps/synth.hash: FORCE
	$(call write_stamp,$(SYNTH_INPUTS),LANES=$(LANES))

$(NETLIST): $(BUILD)/stamps/synth.hash
	$(run_synthesis)
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/barbel_pae.v $@

synth: $(NETLIST)

# floorplan: macros, scan flops and the power grid
$(BUILD)/stamps/floorplan.hash: $(NETLIST) FORCE
	$(call write_stamp,$(FLOORPLAN_INPUTS),floorplan)

$(BUILD)/stamps/floorplan.done: $(BUILD)/stamps/floorplan.hash
	mkdir -p $(ORFS_RESULTS)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) do-1_synth do-floorplan
	touch $@

floorplan: $(BUILD)/stamps/floorplan.done

# placement: pins, global placement, scan stitching, repair and detailed placement
$(BUILD)/stamps/place.hash: $(BUILD)/stamps/floorplan.done FORCE
	$(call write_stamp,$(PLACE_INPUTS),place)

$(BUILD)/stamps/place.done: $(BUILD)/stamps/place.hash
	$(ORFS_MAKE) do-place
	ODB_FILE=$(ORFS_RESULTS)/3_place.odb DEF_FILE=$(PLACED_DEF) $(PNR_SCRIPT) $(ROOT)/flow/write_def.tcl
	touch $@

place: $(BUILD)/stamps/place.done

# setup paths of the placed layout at the slow corner
$(PLACE_TIMING): $(BUILD)/stamps/place.done $(ROOT)/flow/report_timing.tcl $(FUNC_SDC)
	ODB_FILE=$(ORFS_RESULTS)/3_place.odb FUNC_SDC=$(FUNC_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIB)" $(PNR_SCRIPT) $(ROOT)/flow/report_timing.tcl > $@

place-timing: $(PLACE_TIMING)
	grep -E "^(worst slack|tns)|VIOLATED|MET" $< | head -30

# picture of the placed layout
$(PICTURE): $(BUILD)/stamps/place.done $(ROOT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" DEF_FILE=$(PLACED_DEF) \
	  PICTURE=$@ openroad -no_init -exit $(ROOT)/flow/picture.tcl

picture: $(PICTURE)

# floorplan and scan targets, held against the placed layout and the flow's settings
check-floorplan: $(BUILD)/stamps/place.done
	LEF_FILES="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" DEF_FILE=$(PLACED_DEF) FLOW_CONFIG=$(ROOT)/flow/config.mk \
	  openroad -no_init -exit $(ROOT)/scripts/check_floorplan.tcl

# landing checks: the bench and the design's sources, the placed layout against its targets, and the
# constraints and placement of both modes
SIGNOFF_CONFIG := signoff/barbel_pae.toml
ci: check-floorplan
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	cd $(ROOT) && signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

clean:
	rm -rf $(BUILD)
