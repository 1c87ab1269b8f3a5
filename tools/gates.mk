# the clock-gate bench: a monitor bound to every clock_gate instance and one on the block's outputs, run by the
# simulator poppy with release 1.1's top-level bench for several of its runs, on the sources and on the sources before
# gating, and the merge that wants every gate seen closed and open and the outputs of both equal in every checkpoint
# The sources before gating are release 1.1's sources (commit 4a91873, taken from the history) with the functional
# mends of the present sources ported onto them by tests/gates/reference_mends.patch.
# Both sides run the bench and model of that commit, since the present bench also reads the revision register,
# which the sources before gating do not hold.
GATE_BUILD ?= $(ROOT)/build/gates
GATE_RUNS ?= workload acquire track aggressor combined dropped urgent
GATE_REFERENCE_COMMIT := 4a91873f9fdf5f460b9fdaad5b2c93e432f1d848
GATE_REFERENCE_PATCH ?= $(ROOT)/tests/gates/reference_mends.patch
GATE_REFERENCE := $(GATE_BUILD)/reference_tree
GATE_CURRENT := $(GATE_BUILD)/current_tree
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
	@status=0; for run in $(GATE_RUNS); do \
	  (cd $(GATE_CURRENT) && $(GATE_SIM) +test=$$run) > $(GATE_BUILD)/$$run.log 2>&1 || { echo "gates $$run: simulator exit $$?"; status=1; }; \
	  (cd $(GATE_REFERENCE) && $(GATE_SIM) +test=$$run) > $(GATE_BUILD)/reference/$$run.log 2>&1 \
	    || { echo "gates $$run on the reference: simulator exit $$?"; status=1; }; \
	done; \
	python3 $(ROOT)/tests/gates/merge_gates.py $(foreach run,$(GATE_RUNS),$(GATE_BUILD)/$(run).log) \
	  --reference $(foreach run,$(GATE_RUNS),$(GATE_BUILD)/reference/$(run).log) > $(GATE_BUILD)/merge.txt || status=1; \
	grep -v "^gate " $(GATE_BUILD)/merge.txt; \
	test $$status -eq 0
