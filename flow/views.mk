# hand-off views of the final layout, in one folder
VIEWS_ODB ?= $(ECO_VARIANT_RESULTS)/6_final.odb
VIEWS_GDS ?= $(RESULTS)/eco_final.gds
VIEWS := $(BUILD)/views
VIEWS_LOG := $(BUILD)/views_log
VIEWS_CHECK_DIR := $(VIEWS_LOG)/check
VIEWS_SCRIPTS := $(ROOT)/scripts/views
VIEWS_THREADS ?= 4
VIEWS_TIMEOUT ?= 600

# The clock-latency report is built by its own rule into $(VIEWS); name its file here to have views build it.
VIEWS_CLOCK_REPORT ?=

# Liberty of each corner
TYP_STDCELL_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYP_SRAM_LIB ?= $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
VIEWS_LIBS_slow = $(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIB)
VIEWS_LIBS_typ = $(TYP_STDCELL_LIB) $(TYP_SRAM_LIB)
VIEWS_LIBS_fast = $(FAST_STDCELL_LIB) $(FAST_SRAM_LIB)
VIEWS_SDC_func = $(FUNC_SDC)
VIEWS_SDC_shift = $(SHIFT_SDC)
VIEWS_CORNERS := slow typ fast
VIEWS_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

VIEW_FILES := $(VIEWS)/barbel_pae.gds $(VIEWS)/barbel_pae.lef $(VIEWS)/barbel_pae.v $(VIEWS)/barbel_pae_pg.v \
  $(VIEWS)/barbel_pae_func.sdc $(VIEWS)/barbel_pae_shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/barbel_pae_$(corner).lib $(VIEWS)/barbel_pae_$(corner).spef)

# the views that the check reads, replaceable by others for a trial
# The fast model is checked on its own, since a model written with several corners loaded takes the slow delays
# and would hide hold misses at the top.
VIEWS_CHECK_LIB ?= $(VIEWS)/barbel_pae_slow.lib
VIEWS_CHECK_LIB_slow = $(VIEWS_CHECK_LIB)
VIEWS_CHECK_LIB_fast ?= $(VIEWS)/barbel_pae_fast.lib
VIEWS_CHECK_LEF ?= $(VIEWS)/barbel_pae.lef
VIEWS_TOP_LIB_slow = $(SLOW_STDCELL_LIB)
VIEWS_TOP_LIB_fast = $(FAST_STDCELL_LIB)

.PHONY: views-here views-check
# the views of the layout in $(BUILD); the Makefile's views target chooses the folder by release
views-here: views-check $(VIEWS_CLOCK_REPORT)
	@ls -l $(VIEW_FILES) $(VIEWS_CLOCK_REPORT)

# Only the view sessions take the views' thread count, since private keeps it from the flow stages they need.
$(VIEW_FILES) views-check: private NUM_CORES = $(VIEWS_THREADS)

# script, environment, log: a session passes only with a zero exit
define views_session
	@mkdir -p $(VIEWS) $(VIEWS_LOG)
	$(2) VIEWS=$(VIEWS) VIEWS_LOG=$(VIEWS_LOG) timeout $(VIEWS_TIMEOUT) $(PNR_SCRIPT) $(VIEWS_SCRIPTS)/$(1).tcl \
	  > $(VIEWS_LOG)/$(3).log 2>&1 || { tail -20 $(VIEWS_LOG)/$(3).log; echo "views $(3): FAIL"; exit 1; }
endef

# the flow's final database and gds, made by the eco stage
# VIEWS_DEPS is empty where the layout comes from elsewhere (the functional ECO)
VIEWS_DEPS ?= $(BUILD)/stamps/eco.done
$(ECO_VARIANT_RESULTS)/6_final.odb $(RESULTS)/eco_final.gds: $(VIEWS_DEPS)

$(VIEWS)/barbel_pae.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/barbel_pae.lef $(VIEWS)/barbel_pae.v $(VIEWS)/barbel_pae_pg.v &: $(VIEWS_ODB) $(VIEWS_SCRIPTS)/abstract.tcl
	$(call views_session,abstract,ODB_FILE=$(VIEWS_ODB),abstract)

# the constraints with the scan enable held, as in sign-off
$(VIEWS)/barbel_pae_%.sdc: $(VIEWS_ODB) $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS_SCRIPTS)/constraints.tcl
	$(call views_session,constraints,ODB_FILE=$(VIEWS_ODB) MODE=$* MODE_SDC=$(VIEWS_SDC_$*) SCAN_EN_FREE=0 \
	  LIB_FILES="$(VIEWS_LIBS_slow)" RCX_RULES=$(VIEWS_RCX_RULES),constraints_$*)

$(VIEWS)/barbel_pae_%.lib $(VIEWS)/barbel_pae_%.spef: $(VIEWS_ODB) $(VIEWS)/barbel_pae_func.sdc $(VIEWS_SCRIPTS)/timing.tcl
	$(call views_session,timing,ODB_FILE=$(VIEWS_ODB) CORNER=$* LIB_FILES="$(VIEWS_LIBS_$*)" \
	  FUNC_VIEW_SDC=$(VIEWS)/barbel_pae_func.sdc RCX_RULES=$(VIEWS_RCX_RULES),timing_$*)

# flat timing of a few port paths under a small top, then the same paths through the LEF and the model, at each corner
define views_check_corner
	mkdir -p $(VIEWS_CHECK_DIR)/$(1)
	$(call views_session,check_flat,CHECK_DIR=$(VIEWS_CHECK_DIR)/$(1) CHECK_CORNER=$(1) \
	  LEF_FILES="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" LIB_FILES="$(VIEWS_LIBS_$(1))",check_flat_$(1))
	@grep -E "^sdc " $(VIEWS_LOG)/check_flat_$(1).log
	CHECK_DIR=$(VIEWS_CHECK_DIR)/$(1) VIEWS=$(VIEWS) LEF_FILES="$(TECH_LEF) $(SC_LEF)" LIB_FILES="$(VIEWS_TOP_LIB_$(1))" \
	  CHECK_LEF=$(VIEWS_CHECK_LEF) CHECK_LIB=$(VIEWS_CHECK_LIB_$(1)) timeout $(VIEWS_TIMEOUT) $(PNR_SCRIPT) $(VIEWS_SCRIPTS)/check.tcl \
	  > $(VIEWS_LOG)/check_$(1).log 2>&1; status=$$?; \
	  echo "view check, $(1) corner:"; \
	  grep -E "^(lef|lib):|^(FAIL|PASS|port) | (ok|over|missing arc)$$" $(VIEWS_LOG)/check_$(1).log; \
	  test $$status -eq 0 && grep -q "^PASS view check" $(VIEWS_LOG)/check_$(1).log
endef

views-check: $(VIEW_FILES) $(VIEWS_SCRIPTS)/check_top.tcl $(VIEWS_SCRIPTS)/check_flat.tcl $(VIEWS_SCRIPTS)/check.tcl
	rm -rf $(VIEWS_CHECK_DIR)
	$(call views_check_corner,slow)
	$(call views_check_corner,fast)
