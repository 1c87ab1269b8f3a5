# barbel_pae from rtl to a placed layout
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(ROOT)/build/flow
LANES ?= 48
NUM_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
FUNC_SDC := $(ROOT)/constraints/barbel_pae_func.sdc
SHIFT_SDC := $(ROOT)/constraints/barbel_pae_shift.sdc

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
REPORTS := $(BUILD)/reports
FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS = //p' $(ROOT)/flow/config.mk)
ROUTED_DEF := $(RESULTS)/5_route.def
FINAL_DEF := $(RESULTS)/6_final.def
ECO_DEF := $(RESULTS)/eco_final.def

include $(ROOT)/tools/flow.mk
include $(ROOT)/tools/checks.mk
include $(ROOT)/tools/unit.mk
include $(ROOT)/tools/gates.mk
include $(ROOT)/tools/metal.mk
include $(ROOT)/tools/bench.mk
VIEWS_CLOCK_REPORT := $(BUILD)/views/barbel_pae_clock_latency.rpt
include $(ROOT)/flow/views.mk
include $(ROOT)/flow/releases.mk

.PHONY: all synth floorplan place place-timing picture check-floorplan floorplan-report cts grt route finish gds eco \
  clock-check clock-report ci route-check signoff unit doc-pictures doc-eco-map views clean FORCE \
  release-1.0 release-1.1 release-2.0 release-2.1 release-1.1-signoff-inputs pin-check base-layer-check base-layer-cases metal-trial revision-bits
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
  $(ROOT)/flow/fastroute.tcl $(ROOT)/flow/scan_replace.tcl $(ROOT)/flow/macros.tcl $(ROOT)/flow/pdn.tcl \
  $(ROOT)/flow/spares.tcl $(ROOT)/flow/revision_keep.tcl
PLACE_INPUTS := $(BUILD)/stamps/floorplan.hash $(ROOT)/flow/pins.tcl $(ROOT)/flow/pin_places.tcl $(ROOT)/flow/scan_stitch.tcl \
  $(ROOT)/flow/gate_bands.tcl $(ROOT)/flow/revision_place.tcl $(ROOT)/flow/place_repair.tcl
CTS_INPUTS := $(BUILD)/stamps/place.hash $(ROOT)/flow/clock_tree.tcl $(ROOT)/flow/cts.tcl $(ROOT)/flow/clock_fanout.tcl
GRT_INPUTS := $(BUILD)/stamps/cts.hash $(ROOT)/flow/route_setup.tcl
ROUTE_INPUTS := $(BUILD)/stamps/grt.hash
FINISH_INPUTS := $(BUILD)/stamps/route.hash
ECO_INPUTS := $(BUILD)/stamps/finish.hash $(ROOT)/flow/eco.tcl $(ROOT)/flow/clock_fanout.tcl $(ROOT)/scripts/scale_spef.py $(SHIFT_SDC)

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

# clock trees, with timing repaired against them
$(BUILD)/stamps/cts.hash: $(BUILD)/stamps/place.done FORCE
	$(call write_stamp,$(CTS_INPUTS),cts)

$(BUILD)/stamps/cts.done: $(BUILD)/stamps/cts.hash
	$(ORFS_MAKE) do-cts
	touch $@

cts: $(BUILD)/stamps/cts.done

# global route, with repair on its wires and antenna diodes
$(BUILD)/stamps/grt.hash: $(BUILD)/stamps/cts.done FORCE
	$(call write_stamp,$(GRT_INPUTS),grt)

$(BUILD)/stamps/grt.done: $(BUILD)/stamps/grt.hash
	$(ORFS_MAKE) do-grt
	touch $@

grt: $(BUILD)/stamps/grt.done

# detailed route and fill cells
$(BUILD)/stamps/route.hash: $(BUILD)/stamps/grt.done FORCE
	$(call write_stamp,$(ROUTE_INPUTS),route)

$(BUILD)/stamps/route.done: $(BUILD)/stamps/route.hash
	$(ORFS_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB_FILE=$(ORFS_RESULTS)/5_route.odb DEF_FILE=$(ROUTED_DEF) $(PNR_SCRIPT) $(ROOT)/flow/write_def.tcl
	touch $@

route: $(BUILD)/stamps/route.done

# metal fill, final reports, and the gds merged with the cell and sram layouts
$(BUILD)/stamps/finish.hash: $(BUILD)/stamps/route.done FORCE
	$(call write_stamp,$(FINISH_INPUTS),finish)

$(BUILD)/stamps/finish.done: $(BUILD)/stamps/finish.hash
	$(ORFS_MAKE) do-finish do-gds
	ODB_FILE=$(ORFS_RESULTS)/6_final.odb DEF_FILE=$(FINAL_DEF) $(PNR_SCRIPT) $(ROOT)/flow/write_def.tcl
	cp $(ORFS_RESULTS)/6_final.gds $(RESULTS)/6_final.gds
	touch $@

finish gds: $(BUILD)/stamps/finish.done

# last repairs on the routed database, written as a flow variant of their own
$(BUILD)/stamps/eco.hash: $(BUILD)/stamps/finish.done FORCE
	$(call write_stamp,$(ECO_INPUTS),eco)

$(BUILD)/stamps/eco.done: $(BUILD)/stamps/eco.hash
	$(run_eco)
	ODB_FILE=$(ECO_VARIANT_RESULTS)/6_final.odb DEF_FILE=$(ECO_DEF) $(PNR_SCRIPT) $(ROOT)/flow/write_def.tcl
	cp $(ECO_VARIANT_RESULTS)/6_final.gds $(RESULTS)/eco_final.gds
	touch $@

eco: $(BUILD)/stamps/eco.done

# insertion delay and skew of the functional clocks on the routed layout, one corner a session
# Both corners run before the result is judged, so a failure at one still leaves the other's reports.
FAST_STDCELL_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_SRAM_LIB := $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
CLOCK_DEF ?= $(ROUTED_DEF)
CLOCK_REPORT = LEF_FILES="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" DEF_FILE=$(CLOCK_DEF) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
  SCALE_SPEF=$(ROOT)/scripts/scale_spef.py \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules REPORT_DIR=$(REPORTS) openroad -no_init -exit $(ROOT)/scripts/clock_report.tcl

clock-check: $(BUILD)/stamps/route.done $(ROOT)/scripts/clock_report.tcl
	$(MAKE) -f $(ROOT)/Makefile clock-report

# the same on a given DEF, with no stage ahead of it
clock-report:
	mkdir -p $(REPORTS)
	CORNER=slow RC_FACTOR=1.12 LIB_FILES="$(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIB)" $(CLOCK_REPORT); slow=$$?; \
	CORNER=fast RC_FACTOR=0.88 LIB_FILES="$(FAST_STDCELL_LIB) $(FAST_SRAM_LIB)" $(CLOCK_REPORT); fast=$$?; \
	test $$slow -eq 0 && test $$fast -eq 0

# the clock-latency report of the hand-off: the functional clocks and scan_clk at both corners, on the
# final layout, one corner and mode a session, with the extraction of the clock check so that the two agree
# The first session extracts; the others read its nominal spef, which the script scales to each corner.
VIEWS_CLOCK_LOG = $(BUILD)/views_log/clock
$(VIEWS_CLOCK_REPORT): $(ECO_DEF) $(ROOT)/scripts/clock_report.tcl $(ROOT)/scripts/scale_spef.py
	rm -rf $(VIEWS_CLOCK_LOG)
	mkdir -p $(VIEWS_CLOCK_LOG) $(dir $@)
	status=0; for run in func:slow shift:slow func:fast shift:fast; do mode=$${run%%:*}; corner=$${run##*:}; \
	  if [ $$corner = slow ]; then libs="$(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIB)"; factor=1.12; \
	  else libs="$(FAST_STDCELL_LIB) $(FAST_SRAM_LIB)"; factor=0.88; fi; \
	  spef=; [ $$run = func:slow ] || spef=SPEF_FILE=$(VIEWS_CLOCK_LOG)/clock_slow.spef; \
	  env $$spef MODE=$$mode CORNER=$$corner RC_FACTOR=$$factor LIB_FILES="$$libs" \
	  $(subst DEF_FILE=$(CLOCK_DEF),DEF_FILE=$(ECO_DEF),$(subst REPORT_DIR=$(REPORTS),REPORT_DIR=$(VIEWS_CLOCK_LOG),$(CLOCK_REPORT))) \
	    > $(VIEWS_CLOCK_LOG)/$${mode}_$${corner}.log 2>&1 || status=1; done; \
	  cat $(VIEWS_CLOCK_LOG)/clock_latency_slow.rpt $(VIEWS_CLOCK_LOG)/clock_latency_shift_slow.rpt \
	    $(VIEWS_CLOCK_LOG)/clock_latency_fast.rpt $(VIEWS_CLOCK_LOG)/clock_latency_shift_fast.rpt > $@.new \
	  && test $$status -eq 0 && mv $@.new $@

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

# the pictures of the documents, drawn from the placed and the final layout and reduced to 640 pixels
DRAW = QT_QPA_PLATFORM=offscreen LEF_FILES="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" openroad -no_init -exit $(ROOT)/flow/picture.tcl
doc-pictures: $(BUILD)/stamps/eco.done $(ROOT)/flow/picture.tcl
	DEF_FILE=$(PLACED_DEF) PICTURE=$(BUILD)/placed_full.png $(DRAW)
	DEF_FILE=$(ECO_DEF) PICTURE=$(BUILD)/routed_full.png $(DRAW)
	convert $(BUILD)/placed_full.png -resize 640x -colors 64 $(ROOT)/doc/images/barbel_pae_placed.png
	convert $(BUILD)/routed_full.png -resize 640x -colors 64 $(ROOT)/doc/images/barbel_pae_routed.png

# where the functional ECO of release 1.1 changed the 1.0 layout: its added and removed cells over the 1.0 cell density
doc-eco-map: release-1.1 $(ROOT)/scripts/eco_map.py
	python3 $(ROOT)/scripts/eco_map.py --before $(call release_def,1.0,1.1) --after $(call release_def,1.1,1.1) \
	  --lef $(SC_LEF) $(SRAM_LEF) --out $(ROOT)/doc/images/barbel_pae_eco1_map.png

# floorplan and scan targets, held against the placed layout and the flow's settings
check-floorplan: $(BUILD)/stamps/place.done
	$(MAKE) -f $(ROOT)/Makefile floorplan-report

# the same on a given DEF, with no stage ahead of it
floorplan-report:
	LEF_FILES="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" DEF_FILE=$(PLACED_DEF) FLOW_CONFIG=$(ROOT)/flow/config.mk \
	  REVISION_RTL=$(ROOT)/rtl/register_file.sv openroad -no_init -exit $(ROOT)/scripts/check_floorplan.tcl

# landing checks: the sources, benches, coverage and mutants, the unit benches, the placed layout against its
# targets and the early sign-off of both modes on it, the flow to the ECO with the router DRC and antenna violations
# of its routed stage and of the ECO and the final slack held to tb/pending, and the netlist of the ECO's final
# layout proved equal to the RTL
CI_CONFIG := signoff/barbel_pae.toml
CI_OUT := $(BUILD)/ci
ci:
	cd $(ROOT) && signoff run $(CI_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function
	$(MAKE) -f $(ROOT)/Makefile unit
	$(MAKE) -f $(ROOT)/Makefile check-floorplan
	cd $(ROOT) && signoff run $(CI_CONFIG) --early $(PLACED_DEF) --out $(CI_OUT)/early
	$(MAKE) -f $(ROOT)/Makefile route-check
	$(MAKE) -f $(ROOT)/Makefile equiv-layout CHECK_DEF=$(ECO_DEF)

# router DRC and antenna violations of the routed layout and of the ECO's routing, and slack of the final layout
# after the ECO, against the pending list
# ROUTE_BASE names the flow folder of the routed layout when the last stage ran in another
ROUTE_BASE ?= $(ORFS_WORK)
ROUTE_DEPS ?= $(BUILD)/stamps/eco.done
route-check: $(ROUTE_DEPS) $(ROOT)/scripts/route_check.py
	python3 $(ROOT)/scripts/route_check.py --reports $(ROUTE_BASE)/reports/ihp-sg13g2/barbel_pae/base \
	  --logs $(ROUTE_BASE)/logs/ihp-sg13g2/barbel_pae/base --final-logs $(ORFS_WORK)/logs/ihp-sg13g2/barbel_pae/eco \
	  --eco-drc $(ECO_VARIANT_RESULTS)/6_1_fill.drc.rpt --eco-antennas $(ECO_VARIANT_RESULTS)/6_1_fill.antenna.rpt \
	  --pending $(ROOT)/tb/pending

# the whole sign-off from a clean build: every stage to the gds and the eco, the sign-off command, and the
# project's own checks of what the command does not measure
# The command runs in the background while the own checks run one after another beside it; the verdict
# needs both. SIGNOFF_FLAGS takes --record after a change that moves the main figures.
# RELEASE=1.1 and RELEASE=1.0 sign off the released layouts, each rebuilt in its own tree (flow/releases.mk).
RELEASE ?= main
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=
OWN_CHECKS := floorplan-report clock-report unit netlist-checks views route-check gate-check pin-check
ifeq ($(RELEASE),main)
SIGNOFF_CONFIG := signoff/barbel_pae.toml
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_LAYOUT := eco
OWN_BUILD := $(BUILD)
OWN_ARGS := CLOCK_DEF=$(ECO_DEF) CHECK_DEF=$(ECO_DEF)
OWN_RUN = $(MAKE) -f $(ROOT)/Makefile $$check $(OWN_ARGS)
else ifeq ($(RELEASE),1.1)
SIGNOFF_CONFIG := signoff/barbel_pae_eco1.toml
SIGNOFF_OUT := $(call release_tree,1.1)/signoff_main
SIGNOFF_LAYOUT := release-1.1-signoff-inputs
OWN_BUILD := $(call release_tree,1.1)/build/eco1
OWN_RUN = $(call release_make,1.1) -f Makefile -f $(ROOT)/flow/release_checks.mk release-own-check CHECK=$$check
else ifeq ($(RELEASE),1.0)
else
$(error RELEASE is main, 1.1 or 1.0)
endif

views: views-here

ifeq ($(RELEASE),1.0)
# release 1.0 is signed off inside its own tree, by the make of that commit
signoff: release-1.0
	$(call release_make,1.0) signoff RELEASE=1.0 SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"
else
signoff: $(SIGNOFF_LAYOUT)
	rm -f $(SIGNOFF_OUT).exit $(SIGNOFF_OUT).log
	mkdir -p $(dir $(SIGNOFF_OUT))
	cd $(ROOT) && { signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  > $(SIGNOFF_OUT).log 2>&1; echo $$? > $(SIGNOFF_OUT).exit; } &
	status=0; for check in $(OWN_CHECKS); do \
	  ( $(OWN_RUN) ) > $(OWN_BUILD)/own_$$check.log 2>&1 \
	    && echo "own check $$check: PASS" || { echo "own check $$check: FAIL"; tail -5 $(OWN_BUILD)/own_$$check.log; status=1; }; \
	done; \
	while [ ! -s $(SIGNOFF_OUT).exit ]; do sleep 30; done; \
	grep -E "^(PASS|FAIL|ERROR|SIGNOFF)" $(SIGNOFF_OUT).log; \
	test $$(cat $(SIGNOFF_OUT).exit) -eq 0 && test $$status -eq 0 && tail -1 $(SIGNOFF_OUT).log | grep -q "^SIGNOFF PASS" \
	  && echo "make signoff ($(RELEASE)): SIGNOFF PASS and every own check passes" \
	  || { echo "make signoff ($(RELEASE)): FAIL"; exit 1; }
endif

# every signal pin of the final layout at its place in release 1.0, as flow/pin_places.tcl holds them
PIN_DEF ?= $(ECO_DEF)
pin-check:
	python3 $(ROOT)/scripts/pin_places.py --def $(PIN_DEF) --source "the layout under check" --output $(BUILD)/pin_check.tcl
	tail -n +2 $(ROOT)/flow/pin_places.tcl > $(BUILD)/pin_check.want
	tail -n +2 $(BUILD)/pin_check.tcl > $(BUILD)/pin_check.have
	diff $(BUILD)/pin_check.want $(BUILD)/pin_check.have > $(BUILD)/pin_check.diff \
	  && echo "pin check: every signal pin at its release 1.0 place" \
	  || { head -8 $(BUILD)/pin_check.diff; echo "pin check: FAIL, $$(grep -c '^>' $(BUILD)/pin_check.diff) pins moved"; exit 1; }

# base layers and cell layouts of a metal-only change (CHANGED_GDS) against this release's final layout
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
BASE_GDS ?= $(RESULTS)/eco_final.gds
base-layer-check:
	test -n "$(CHANGED_GDS)"
	$(KLAYOUT_PYTHON) $(ROOT)/scripts/base_layer_compare.py $(BASE_GDS) $(CHANGED_GDS) barbel_pae

# the same comparison on changes planted in copies of the final layout
base-layer-cases: $(BUILD)/stamps/eco.done
	$(KLAYOUT_PYTHON) $(ROOT)/tests/layout/base_layer_cases.py $(RESULTS)/eco_final.gds $(BUILD)/base_layer_cases

# a trial metal-only change: the revision bits of the final layout set to METAL_REVISION by metal and vias alone,
# with its base layers held to the final layout's
METAL_REVISION ?= 0x00020101
METAL_DEF := $(RESULTS)/metal_final.def
METAL_GDS := $(RESULTS)/metal_final.gds
metal-trial: $(BUILD)/stamps/eco.done $(ROOT)/flow/metal_change.tcl
	$(run_metal_change)
	ODB_FILE=$(METAL_VARIANT_RESULTS)/6_final.odb DEF_FILE=$(METAL_DEF) $(PNR_SCRIPT) $(ROOT)/flow/write_def.tcl
	cp $(METAL_VARIANT_RESULTS)/6_final.gds $(METAL_GDS)
	$(MAKE) -f $(ROOT)/Makefile base-layer-check CHANGED_GDS=$(METAL_GDS)
	$(MAKE) -f $(ROOT)/Makefile revision-bits REVISION_DEF=$(METAL_DEF) REVISION_VALUE=$(METAL_REVISION)

# the value that the revision tie pairs of a final layout give
REVISION_DEF ?= $(ECO_DEF)
REVISION_VALUE ?= 0x$(subst _,,$(shell sed -nE "s/.*REVISION = 32'h([0-9A-Fa-f_]+);.*/\1/p" $(ROOT)/rtl/register_file.sv))
revision-bits:
	LEF_FILES="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" DEF_FILE=$(REVISION_DEF) REVISION_VALUE=$(REVISION_VALUE) \
	  openroad -no_init -exit $(ROOT)/scripts/revision_bits.tcl

unit: unit-benches

clean:
	rm -rf $(BUILD)
