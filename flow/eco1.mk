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
ECO1_INPUTS := $(BUILD)/stamps/eco.done $(ROOT)/flow/eco_function.tcl $(ROOT)/flow/eco_hold.tcl \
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
ECO1_SESSION_ENV = ECO_PREFIX=eco1_ FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIB_FILES="$(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIB)" \
  FAST_LIB_FILES="$(FAST_STDCELL_LIB) $(FAST_SRAM_LIB)" FILL_CELLS="$(FILL_CELLS)" SCALE_SPEF=$(ROOT)/scripts/scale_spef.py
define run_eco_function
	ODB_FILE=$(1) CONES=$(2) ECO_ODB=$(3) ECO_REPORT=$(4) HOLD_WATCH=$(ECO1_HOLD_WATCH) HOLD_START=$(ECO1_HOLD_START) \
	  SETUP_MARGIN=0.1 HOLD_MARGIN=0.05 $(ECO1_SESSION_ENV) \
	  $(ECO1_PNR) $(ROOT)/flow/eco_function.tcl > $(basename $(3)).log 2>&1 \
	  || { tail -20 $(basename $(3)).log; exit 1; }
endef
# the watched hold ends on the routed result, in a session of its own: repair (input, output) or check (input)
define run_eco_hold
	ODB_FILE=$(2) ECO_ODB=$(3) ECO_REPORT=$(ECO1_EDITS) HOLD_START=$(ECO1_HOLD_START) HOLD_MODE=$(1) \
	  HOLD_CELL=$(ECO1_HOLD_CELL) $(ECO1_SESSION_ENV) \
	  $(ECO1_PNR) $(ROOT)/flow/eco_hold.tcl > $(basename $(3)).log 2>&1 \
	  || { tail -20 $(basename $(3)).log; exit 1; }
	grep "^eco hold: [0-9]" $(basename $(3)).log
endef

# Hold ends of the 1.0 layout within ECO1_HOLD_REACH of its worst hold slack at sign-off. The ECO keeps each one's
# hold slack, since an ECO gives no margin away; sign-off's slack check of the 1.0 layout names them.
ECO1_HOLD_REACH := 0.010
ECO1_HOLD_CELL := sg13g2_buf_1
ECO1_START_SLACK := $(ECO1)/start_slack
ECO1_HOLD_WATCH := $(ECO1)/results/hold_watch.txt
ECO1_HOLD_START := $(ECO1)/results/hold_start.txt
$(ECO1)/stamps/hold_watch.hash: $(BUILD)/stamps/eco.done FORCE
	$(call write_stamp,$(ECO_DEF) $(ROOT)/signoff/barbel_pae.toml $(ROOT)/scripts/hold_watch.py,hold_watch reach=$(ECO1_HOLD_REACH))

$(ECO1_HOLD_WATCH): $(ECO1)/stamps/hold_watch.hash
	mkdir -p $(dir $@)
	cd $(ROOT) && signoff run signoff/barbel_pae.toml --only slack --out $(ECO1_START_SLACK) -j 4 \
	  > $(ECO1)/start_slack.log 2>&1 && grep -q "^PASS  slack" $(ECO1)/start_slack.log \
	  || { tail -5 $(ECO1)/start_slack.log; echo "slack of the 1.0 layout: FAIL"; exit 1; }
	python3 $(ROOT)/scripts/hold_watch.py --tables $(ECO1_START_SLACK)/timing --reach $(ECO1_HOLD_REACH) --output $@

# the edits, the session on the routed database, then the flow's report and gds stages on its result
$(ECO1)/stamps/eco1.hash: $(ECO1_NETLIST) $(BUILD)/stamps/eco.done $(ECO1_HOLD_WATCH) FORCE
	$(call write_stamp,$(ECO1_INPUTS) $(ECO1_NETLIST) $(ECO_VARIANT_RESULTS)/6_final.v $(ECO_DEF) $(ECO1_HOLD_WATCH),eco1 threads=$(ECO1_THREADS) hold=$(ECO1_HOLD_CELL))

$(ECO1)/stamps/eco1.done: $(ECO1)/stamps/eco1.hash
	python3 $(ROOT)/scripts/eco_cones.py --old $(ECO_VARIANT_RESULTS)/6_final.v --new $(ECO1_NETLIST) \
	  --layout-only 'scan_lockup_*' --layout-only 'scan_out*' \
	  --lef $(SC_LEF) --lef $(SRAM_LEF) --lib $(SLOW_STDCELL_LIB) --prefix eco1_ --output $(ECO1_CONES)
	rm -rf $(ECO1_ORFS)
	mkdir -p $(ECO1_VARIANT_RESULTS)
	$(call run_eco_function,$(ECO_VARIANT_RESULTS)/6_final.odb,$(ECO1_CONES),$(ECO1_VARIANT_RESULTS)/6_0_function.odb,$(ECO1_EDITS))
	$(call run_eco_hold,repair,$(ECO1_VARIANT_RESULTS)/6_0_function.odb,$(ECO1_VARIANT_RESULTS)/6_1_fill.odb)
	$(call run_eco_hold,check,$(ECO1_VARIANT_RESULTS)/6_1_fill.odb,$(ECO1_VARIANT_RESULTS)/6_1_check.odb)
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
