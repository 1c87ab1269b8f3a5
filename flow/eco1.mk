# Functional ECO 1 on the release 1.0 layout: the combined acquisition and tracking start
# The release sources stay as they are and build the 1.0 database. The ECO applies the patches in eco/ to a
# copy of the sources, synthesizes the copy with the same script, and edits a copy of the 1.0 final database
# in a build folder of its own, laid out like the 1.0 folder so that the own checks run on it unchanged.
ECO1 := $(ROOT)/build/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard $(ROOT)/eco/*.patch))
ECO1_RTL = $(patsubst $(ROOT)/rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
ECO1_NETLIST := $(ECO1)/results/1_synth.v
ECO1_CONES := $(ECO1)/results/cones.txt
ECO1_EDITS := $(ECO1)/results/eco1_edits.txt
ECO1_FROZEN := $(ROOT)/signoff/barbel_pae_eco1_frozen.toml
ECO1_ORFS := $(ECO1)/orfs
ECO1_VARIANT_RESULTS := $(ECO1_ORFS)/results/ihp-sg13g2/barbel_pae/eco
ECO1_DEF := $(ECO1)/results/eco_final.def
ECO1_GDS := $(ECO1)/results/eco_final.gds
ECO1_THREADS ?= 4
# runs that the patches add: the main bench's check of the combined command, and the unit bench of the tracking load
ECO1_PLUSARGS := +test=combined
ECO1_UNIT_RUNS := track_load:track_load_tb:
ECO1_INPUTS := $(BUILD)/stamps/eco.done $(ROOT)/flow/eco_function.tcl \
  $(ROOT)/scripts/eco_cones.py $(ROOT)/scripts/eco_frozen.py $(ROOT)/scripts/scale_spef.py $(FUNC_SDC) $(SHIFT_SDC)

# the rules below belong to the release build; the own checks call make again with BUILD set to the ECO folder
ifneq ($(BUILD),$(ECO1))
.PHONY: eco1-src eco1-synth eco1
# patched copy of the sources, with a design file that names the copy
$(ECO1)/stamps/src.hash: FORCE
	$(call write_stamp,$(RTL_FILES) $(wildcard $(ROOT)/tb/* $(ROOT)/tests/unit/*) $(ROOT)/model/barbel_model_pkg.sv $(ROOT)/design.json \
	  $(ROOT)/scripts/eco_design.py $(ECO1_PATCHES),src $(ECO1_PLUSARGS))

$(ECO1)/stamps/src.done: $(ECO1)/stamps/src.hash
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ROOT)/tests $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -d $(ECO1_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 $(ROOT)/scripts/eco_design.py --design $(ROOT)/design.json --prefix $(call relative,$(ECO1_SRC)) \
	  $(foreach arg,$(ECO1_PLUSARGS),--plusarg $(arg)) --output $(ECO1_SRC)/design.json
	touch $@

eco1-src: $(ECO1)/stamps/src.done

# synthesis of the patched copy with the release script and settings; its stamps keep it from rerunning
$(ECO1_NETLIST): $(ECO1)/stamps/src.done FORCE
	$(MAKE) -f $(ROOT)/Makefile synth BUILD=$(ECO1) RTL_FILES="$(ECO1_RTL)"

eco1-synth: $(ECO1_NETLIST)

# the router's session on a copy of the routed database
ORFS_MAKE_ECO1 = $(subst WORK_HOME=$(ORFS_WORK),WORK_HOME=$(ECO1_ORFS),$(ORFS_MAKE_ECO))
# a pinned thread count, so that the session repeats exactly
ECO1_PNR = $(subst -threads $(NUM_CORES),-threads $(ECO1_THREADS),$(PNR_SCRIPT))
define run_eco_function
	ODB_FILE=$(1) CONES=$(2) ECO_ODB=$(3) ECO_REPORT=$(4) ECO_PREFIX=eco1_ FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIB)" \
	  FAST_LIB_FILES="$(FAST_STDCELL_LIB) $(FAST_SRAM_LIB)" SETUP_MARGIN=0.1 HOLD_MARGIN=0.05 FILL_CELLS="$(FILL_CELLS)" \
	  SCALE_SPEF=$(ROOT)/scripts/scale_spef.py \
	  $(ECO1_PNR) $(ROOT)/flow/eco_function.tcl > $(basename $(3)).log 2>&1 \
	  || { tail -20 $(basename $(3)).log; exit 1; }
endef

# the edits, the session on the routed database, then the flow's report and gds stages on its result
$(ECO1)/stamps/eco1.hash: $(ECO1_NETLIST) $(BUILD)/stamps/eco.done FORCE
	$(call write_stamp,$(ECO1_INPUTS) $(ECO1_NETLIST) $(ECO_VARIANT_RESULTS)/6_final.v $(ECO_DEF),eco1 threads=$(ECO1_THREADS))

$(ECO1)/stamps/eco1.done: $(ECO1)/stamps/eco1.hash
	python3 $(ROOT)/scripts/eco_cones.py --old $(ECO_VARIANT_RESULTS)/6_final.v --new $(ECO1_NETLIST) \
	  --layout-only 'scan_lockup_*' --layout-only 'scan_out*' \
	  --lef $(SC_LEF) --lef $(SRAM_LEF) --lib $(SLOW_STDCELL_LIB) --prefix eco1_ --output $(ECO1_CONES)
	rm -rf $(ECO1_ORFS)
	mkdir -p $(ECO1_VARIANT_RESULTS)
	$(call run_eco_function,$(ECO_VARIANT_RESULTS)/6_final.odb,$(ECO1_CONES),$(ECO1_VARIANT_RESULTS)/6_1_fill.odb,$(ECO1_EDITS))
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO1_VARIANT_RESULTS)/6_1_fill.sdc
	$(ORFS_MAKE_ECO1) do-6_report do-gds
	ODB_FILE=$(ECO1_VARIANT_RESULTS)/6_final.odb DEF_FILE=$(ECO1_DEF) $(PNR_SCRIPT) $(ROOT)/flow/write_def.tcl
	cp $(ECO1_VARIANT_RESULTS)/6_final.gds $(ECO1_GDS)
	python3 $(ROOT)/scripts/eco_frozen.py --edits $(ECO1_EDITS) --start $(call relative,$(ECO_DEF)) --output $(ECO1)/results/frozen.toml
	cmp $(ECO1)/results/frozen.toml $(ECO1_FROZEN) || { echo "eco1: the layout comparison's exceptions differ from \
	  $(call relative,$(ECO1_FROZEN)); copy $(ECO1)/results/frozen.toml there once the edits are understood"; exit 1; }
	touch $@

eco1: $(ECO1)/stamps/eco1.done
endif
