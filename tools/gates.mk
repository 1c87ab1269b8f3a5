# the clock-gate bench: a monitor bound to every clock_gate instance and one on the block's outputs, run by the
# simulator poppy on the sources and on the sources before gating, and the merge that wants every gate seen closed and
# open and the outputs of both equal in every checkpoint
# The sources before gating are release 1.1's sources (commit 4a91873, taken from the history) with the functional
# mends of the present sources ported onto them by tests/gates/reference_mends.patch.
# Release 1.1's bench and model (GATE_RUNS) run on both sides as they are. They meet the aggressor mend only, so the
# present bench runs beside them (GATE_MAIN_RUNS, tb/ and model/ of the working tree on both sides): agg_start,
# track_restart and code_write meet the mends, and the two saturate runs are left out since each takes about 50 s.
# That bench reads the revision register, which release 1.1 lacks, so the reference tree of these runs also takes the
# present rtl/register_file.sv and rtl/revision_code.sv. Against the patched 1.1 file, register_file.sv differs only by
# the read-only register at 0x84 and its revision_code instance of tie cells.
GATE_BUILD ?= $(ROOT)/build/gates
GATE_RUNS ?= workload acquire track aggressor combined dropped urgent
GATE_REFERENCE_COMMIT := 4a91873f9fdf5f460b9fdaad5b2c93e432f1d848
GATE_REFERENCE_PATCH ?= $(ROOT)/tests/gates/reference_mends.patch
GATE_REFERENCE := $(GATE_BUILD)/reference_tree
GATE_CURRENT := $(GATE_BUILD)/current_tree
GATE_MAIN_RUNS ?= agg_start track_restart code_write workload acquire track aggressor combined dropped urgent
GATE_MAIN_REFERENCE := $(GATE_BUILD)/main_reference_tree
GATE_MAIN_CURRENT := $(GATE_BUILD)/main_current_tree
GATE_LOGS := $(GATE_RUNS) $(addprefix main_,$(GATE_MAIN_RUNS))
GATE_SIM = timeout 900 poppy sim --threads 1 --build-threads 1 --seed 1 -f tests/gates/gates.f --top barbel_pae_tb

.PHONY: gate-check
gate-check:
	@rm -rf $(GATE_BUILD)
	@mkdir -p $(GATE_BUILD)/reference $(GATE_REFERENCE)
	@git -C $(ROOT) archive --format=tar $(GATE_REFERENCE_COMMIT) rtl tb model | tar -x -C $(GATE_REFERENCE)
# the port of the present mends, applied without fuzz, so that a patch that does not apply fails the check
	@patch -p1 -s -d $(GATE_REFERENCE) --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- \
	  < $(GATE_REFERENCE_PATCH) || { echo "gates: $(GATE_REFERENCE_PATCH) does not apply to commit $(GATE_REFERENCE_COMMIT)"; exit 1; }
	@cp -r $(ROOT)/tests $(GATE_REFERENCE)/
	@mkdir -p $(GATE_CURRENT)
	@cp -r $(ROOT)/rtl $(ROOT)/tests $(GATE_REFERENCE)/tb $(GATE_REFERENCE)/model $(GATE_CURRENT)/
# the present bench, with the revision register added to the reference
	@mkdir -p $(GATE_MAIN_REFERENCE) $(GATE_MAIN_CURRENT)
	@cp -r $(GATE_REFERENCE)/rtl $(ROOT)/tb $(ROOT)/model $(ROOT)/tests $(GATE_MAIN_REFERENCE)/
	@cp $(ROOT)/rtl/register_file.sv $(ROOT)/rtl/revision_code.sv $(GATE_MAIN_REFERENCE)/rtl/
	@cp -r $(ROOT)/rtl $(ROOT)/tb $(ROOT)/model $(ROOT)/tests $(GATE_MAIN_CURRENT)/

	@status=0; for log in $(GATE_LOGS); do \
	  case $$log in \
	    main_*) run=$${log#main_}; current=$(GATE_MAIN_CURRENT); reference=$(GATE_MAIN_REFERENCE) ;; \
	    *) run=$$log; current=$(GATE_CURRENT); reference=$(GATE_REFERENCE) ;; \
	  esac; \
	  (cd $$current && $(GATE_SIM) +test=$$run) > $(GATE_BUILD)/$$log.log 2>&1 || { echo "gates $$log: simulator exit $$?"; status=1; }; \
	  (cd $$reference && $(GATE_SIM) +test=$$run) > $(GATE_BUILD)/reference/$$log.log 2>&1 \
	    || { echo "gates $$log on the reference: simulator exit $$?"; status=1; }; \
	done; \
	python3 $(ROOT)/tests/gates/merge_gates.py $(foreach log,$(GATE_LOGS),$(GATE_BUILD)/$(log).log) \
	  --reference $(foreach log,$(GATE_LOGS),$(GATE_BUILD)/reference/$(log).log) > $(GATE_BUILD)/merge.txt || status=1; \
	grep -v "^gate " $(GATE_BUILD)/merge.txt; \
	test $$status -eq 0
