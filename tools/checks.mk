SIMULATOR_EXE ?= $(shell command -v poppy)
EQUIVALENCE_EXE ?= $(shell command -v eqcheck)

# netlists under test: the synthesis netlist, and the netlist written from a layout with its scan chains
CHECKS ?= $(ROOT)/build/checks
CHECK_THREADS ?= 4
CHECK_SEED ?= 1
CHECK_SYNTH_NETLIST ?= $(NETLIST)
CHECK_STAGES ?= $(SYNTH_DIR)/stages
CHECK_DEF ?= $(PLACED_DEF)
CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)
LAYOUT_NETLIST = $(CHECKS)/layout/barbel_pae.v
CHAINS_FILE = $(CHECKS)/scan/chains.f

NETLIST_SIM = cd $(ROOT) && timeout 1200 $(SIMULATOR_EXE) sim --threads $(CHECK_THREADS) \
  --build-threads $(CHECK_THREADS) --seed $(CHECK_SEED) -f tests/netlist/cells.f

# bench, netlist, log, more options: a run passes only with a zero exit and its PASS line
define netlist_run
	@mkdir -p $(dir $(3))
	@rm -f $(3)
	@$(NETLIST_SIM) tests/netlist/$(1).sv $(2) $(4) --top $(1) > $(3).run 2>&1 \
	  || { tail -30 $(3).run; echo "$(1) on $(2): FAIL"; exit 1; }
	@grep -q "^PASS $(1)" $(3).run || { tail -30 $(3).run; echo "$(1) on $(2): no PASS line"; exit 1; }
	@tail -2 $(3).run
	@mv $(3).run $(3)
endef

# layout netlist and its chains, read from the DEF
# The netlist is written again whenever CHECK_DEF names another layout or its content changes, because a netlist
# of an earlier CHECK_DEF can be newer than the DEF now named and would otherwise be kept.
$(CHECKS)/layout/def.hash: FORCE
	$(call write_stamp,$(CHECK_DEF),layout netlist)

$(LAYOUT_NETLIST): $(CHECK_DEF) $(CHECKS)/layout/def.hash $(ROOT)/scripts/def_to_verilog.tcl
	mkdir -p $(dir $@)
	LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(CHECK_DEF) NETLIST=$@.new \
	  openroad -no_init -exit -threads $(CHECK_THREADS) $(ROOT)/scripts/def_to_verilog.tcl > $(dir $@)write.log 2>&1 \
	  || { tail -20 $(dir $@)write.log; exit 1; }
	mv $@.new $@

$(CHAINS_FILE): $(CHECK_DEF) $(ROOT)/scripts/scan_chains.tcl
	mkdir -p $(dir $@)
	LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(CHECK_DEF) CHAINS_FILE=$@.new \
	  openroad -no_init -exit -threads $(CHECK_THREADS) $(ROOT)/scripts/scan_chains.tcl > $(dir $@)chains.log 2>&1 \
	  || { grep -E "FAIL|Error" $(dir $@)chains.log; echo "scan chains: FAIL"; exit 1; }
	grep -E "^(chain|flops)" $(dir $@)chains.log
	mv $@.new $@

# four-state reset from X
$(CHECKS)/reset/synth.log: $(CHECK_SYNTH_NETLIST) $(ROOT)/tests/netlist/reset_x_tb.sv $(ROOT)/tests/netlist/cells.f
	$(call netlist_run,reset_x_tb,$(CHECK_SYNTH_NETLIST),$@)

$(CHECKS)/reset/layout.log: $(LAYOUT_NETLIST) $(ROOT)/tests/netlist/reset_x_tb.sv $(ROOT)/tests/netlist/cells.f
	$(call netlist_run,reset_x_tb,$(LAYOUT_NETLIST),$@)

# scan shift through every chain
$(CHECKS)/scan/shift.log: $(LAYOUT_NETLIST) $(CHAINS_FILE) $(ROOT)/tests/netlist/scan_shift_tb.sv $(ROOT)/tests/netlist/cells.f
	$(call netlist_run,scan_shift_tb,$(LAYOUT_NETLIST),$@,-f $(CHAINS_FILE))

# scan capture on the functional clocks, with the delays of the routed layout
# The layout netlist is compared with a copy of itself whose flops the bench writes directly. A run without delays
# cannot stand in, because there the divided clocks rise after the core flops have changed.
CAPTURE_DIR = $(CHECKS)/capture
CAPTURE_ORDER ?= $(CAPTURE_DIR)/order.txt
CAPTURE_PULSES ?= 1,2,4
CAPTURE_CORNER ?= slow
CAPTURE_LIBS_slow = $(SLOW_STDCELL_LIB) $(SLOW_SRAM_LIB)
CAPTURE_LIBS_fast = $(FAST_STDCELL_LIB) $(FAST_SRAM_LIB)
CAPTURE_SDF = $(CAPTURE_DIR)/$(CAPTURE_CORNER).sdf
CAPTURE_LOG = $(CAPTURE_DIR)/capture_$(CAPTURE_CORNER).log

$(CAPTURE_DIR)/order.txt: $(CHECK_DEF) $(CHAINS_FILE) $(ROOT)/scripts/scan_chains.tcl
	mkdir -p $(dir $@)
	LEF_FILES="$(CHECK_LEFS)" DEF_FILE=$(CHECK_DEF) CHAINS_FILE=$(dir $@)chains.f ORDER_FILE=$@.new \
	  openroad -no_init -exit -threads $(CHECK_THREADS) $(ROOT)/scripts/scan_chains.tcl > $(dir $@)order.log 2>&1 \
	  || { grep -E "FAIL|Error" $(dir $@)order.log; echo "scan order: FAIL"; exit 1; }
	cmp $(dir $@)chains.f $(CHAINS_FILE) || { echo "scan order: its chains differ from $(CHAINS_FILE)"; exit 1; }
	mv $@.new $@

$(CAPTURE_DIR)/reference.v: $(LAYOUT_NETLIST)
	mkdir -p $(dir $@)
	sed -e 's/^module barbel_pae /module barbel_pae_reference /' -e 's/^ sg13g2_sdfrbp_[12] / capture_flop /' $< > $@.new
	test "$$(grep -c '^ capture_flop ' $@.new)" -eq "$$(grep -c '^ sg13g2_sdfrbp_' $<)" \
	  && grep -q '^module barbel_pae_reference ' $@.new || { echo "capture reference: FAIL"; exit 1; }
	mv $@.new $@

$(CAPTURE_SDF): $(CHECK_DEF) $(ROOT)/scripts/capture_sdf.tcl
	mkdir -p $(dir $@)
	test -n "$(CAPTURE_LIBS_$(CAPTURE_CORNER))" || { echo "capture delays: no libraries for corner $(CAPTURE_CORNER)"; exit 1; }
	LEF_FILES="$(CHECK_LEFS)" LIB_FILES="$(CAPTURE_LIBS_$(CAPTURE_CORNER))" DEF_FILE=$(CHECK_DEF) \
	  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules SPEF_FILE=$(CAPTURE_DIR)/$(CAPTURE_CORNER).spef SDF_FILE=$@.new \
	  openroad -no_init -exit -threads $(CHECK_THREADS) $(ROOT)/scripts/capture_sdf.tcl > $(basename $@)_sdf.log 2>&1 \
	  || { tail -20 $(basename $@)_sdf.log; echo "capture delays: FAIL"; exit 1; }
	mv $@.new $@

# A run passes with a zero exit, its PASS line, every cell of the netlist annotated and no timing check violated.
$(CAPTURE_LOG): $(LAYOUT_NETLIST) $(CAPTURE_DIR)/reference.v $(CHAINS_FILE) $(CAPTURE_ORDER) $(CAPTURE_SDF) \
  $(ROOT)/tests/netlist/scan_capture_tb.sv $(ROOT)/tests/netlist/cells.f
	rm -f $@ $(CAPTURE_DIR)/timing_checks.txt
	grep -v -- '^-nospecify' $(ROOT)/tests/netlist/cells.f > $(CAPTURE_DIR)/cells_timed.f
	cd $(ROOT) && timeout 900 $(SIMULATOR_EXE) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  --seed $(CHECK_SEED) -f $(CAPTURE_DIR)/cells_timed.f -sdf max:scan_capture_tb.dut=$(CAPTURE_SDF) \
	  -tchk_xgen -tchk_report $(CAPTURE_DIR)/timing_checks.txt tests/netlist/scan_capture_tb.sv $(LAYOUT_NETLIST) \
	  $(CAPTURE_DIR)/reference.v -f $(CHAINS_FILE) +order=$(CAPTURE_ORDER) +pulses=$(CAPTURE_PULSES) \
	  --top scan_capture_tb > $@.run 2>&1 || { tail -30 $@.run; echo "scan_capture_tb: FAIL"; exit 1; }
	@grep -q "^PASS scan_capture_tb" $@.run || { tail -30 $@.run; echo "scan_capture_tb: no PASS line"; exit 1; }
	@grep -Eq "cells ([0-9]+)/\1 matched \(0 not found" $@.run && grep -q "parse errors 0;" $@.run \
	  || { grep "^\[sdf\]" $@.run; echo "scan_capture_tb: delays not annotated"; exit 1; }
	@test "$$(wc -l < $(CAPTURE_DIR)/timing_checks.txt)" -eq 1 \
	  || { head -20 $(CAPTURE_DIR)/timing_checks.txt; echo "scan_capture_tb: timing checks violated"; exit 1; }
	@grep -E "^\[tchk\]|^PASS" $@.run
	@mv $@.run $@

# equivalence with the rtl
# The reference is the rtl as one flat module with the SRAMs as boxes. eqcheck refuses a path through
# a link and inputs in its own folder, so it runs in the real folder with its inputs in in/.
define write_reference
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(SLOW_STDCELL_LIB) $(1)/in/stdcell.lib
	cp $(SLOW_SRAM_LIB) $(1)/in/sram.lib
	cp -r $(CHECK_STAGES) $(1)/in/st
	$(SYNTHESIS_EXE) ref --top barbel_pae -G LANES=$(LANES) --lib $(SLOW_STDCELL_LIB) --lib $(SLOW_SRAM_LIB) \
	  --threads $(CHECK_THREADS) $(2) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
endef

define run_equivalence
	cp $(ROOT)/tools/eqcheck/$(2) $(1)/job.yaml
	cd $$(readlink -f $(1)) && timeout 2400 $(EQUIVALENCE_EXE) --config job.yaml > run.log 2>&1 \
	  || { tail -20 $(1)/run.log; echo "equivalence $(notdir $(1)): FAIL"; exit 1; }
	grep -o "Verdict: .*" $(1)/run.log | tee $(1)/verdict.txt
endef

$(CHECKS)/equiv_synth/verdict.txt: $(CHECK_SYNTH_NETLIST) $(RTL_FILES) $(ROOT)/tools/eqcheck/synth.yaml
	$(call write_reference,$(CHECKS)/equiv_synth,)
	cp $(CHECK_SYNTH_NETLIST) $(CHECKS)/equiv_synth/in/net.v
	$(call run_equivalence,$(CHECKS)/equiv_synth,synth.yaml)

# the scan outputs leave the reference and a copy of the layout netlist, whose scan inputs are held
$(CHECKS)/equiv_layout/verdict.txt: $(LAYOUT_NETLIST) $(RTL_FILES) $(ROOT)/tools/eqcheck/layout.yaml
	$(call write_reference,$(CHECKS)/equiv_layout,--remove-port scan_out)
	perl -0pe 's{^(module\s+barbel_pae\s*\()(.*?)\);}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . ");"}sme; \
	  s{^\s*output\s+\[15:0\]\s+scan_out;}{ wire [15:0] scan_out;}m' $(LAYOUT_NETLIST) > $(CHECKS)/equiv_layout/in/net.v
	$(call run_equivalence,$(CHECKS)/equiv_layout,layout.yaml)

.PHONY: netlist-reset netlist-scan netlist-capture capture-corner equiv-synth equiv-layout netlist-checks
netlist-reset: $(CHECKS)/reset/synth.log $(CHECKS)/reset/layout.log
netlist-scan: $(CHECKS)/scan/shift.log
# both corners, one delay file each
netlist-capture:
	$(MAKE) -f $(ROOT)/Makefile capture-corner CAPTURE_CORNER=slow
	$(MAKE) -f $(ROOT)/Makefile capture-corner CAPTURE_CORNER=fast
capture-corner: $(CAPTURE_LOG)
equiv-synth: $(CHECKS)/equiv_synth/verdict.txt
equiv-layout: $(CHECKS)/equiv_layout/verdict.txt
netlist-checks: netlist-scan netlist-capture equiv-synth equiv-layout netlist-reset
