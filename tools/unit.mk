# unit benches below the top, each run by the simulator poppy from the repository root
UNIT_BUILD ?= $(ROOT)/build/unit
UNIT_SEED ?= 1
UNIT_THREADS ?= 1
UNIT_PLUSARGS ?=
# the folder the .f files count from: a patched copy of the sources can stand in for the repository
UNIT_ROOT ?= $(ROOT)
UNIT_SIM = cd $(UNIT_ROOT) && timeout 120 poppy sim --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) --seed $(UNIT_SEED)

# run name, bench, options
UNIT_RUNS := \
  lane_store_96:lane_store_tb:-GLANES=96 \
  lane_store_160:lane_store_tb:-GLANES=160 \
  lane_offset_48:lane_offset_tb:-GLANES=48 \
  lane_offset_128:lane_offset_tb:-GLANES=128 \
  store_saturation_48:store_saturation_tb:-GLANES=48 \
  loop_count_64:loop_count_tb:+tint=64 \
  loop_count_8:loop_count_tb:+tint=8 \
  track_load:track_load_tb:

unit_name = $(word 1,$(subst :, ,$(1)))
unit_bench = $(word 2,$(subst :, ,$(1)))
unit_options = $(word 3,$(subst :, ,$(1)))
UNIT_LOGS := $(foreach run,$(UNIT_RUNS),$(UNIT_BUILD)/$(call unit_name,$(run)).log)

# a run passes only with a zero exit and its PASS line
define unit_rule
$(UNIT_BUILD)/$(call unit_name,$(1)).log:
	@mkdir -p $(UNIT_BUILD)
	@rm -f $$@
	@$(UNIT_SIM) -f tests/unit/$(call unit_bench,$(1)).f --top $(call unit_bench,$(1)) $(call unit_options,$(1)) $(UNIT_PLUSARGS) \
	  > $$@.run 2>&1 || { tail -20 $$@.run; echo "unit $(call unit_name,$(1)): FAIL"; exit 1; }
	@grep -q "^PASS $(call unit_bench,$(1))" $$@.run || { tail -20 $$@.run; echo "unit $(call unit_name,$(1)): no PASS line"; exit 1; }
	@grep -E "^(PASS|integration|window)" $$@.run
	@mv $$@.run $$@
endef

$(foreach run,$(UNIT_RUNS),$(eval $(call unit_rule,$(run))))

.PHONY: unit-benches $(UNIT_LOGS)
unit-benches: $(UNIT_LOGS)
