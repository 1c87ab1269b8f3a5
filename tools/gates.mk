# the clock-gate bench: a monitor bound to every clock_gate instance, run by the simulator poppy with the locked
# top-level bench for several of its runs, and the merge that wants every gate seen closed and open
GATE_BUILD ?= $(ROOT)/build/gates
GATE_RUNS ?= workload acquire track aggressor combined dropped urgent
GATE_SIM = cd $(ROOT) && timeout 600 poppy sim --threads 1 --build-threads 1 --seed 1 -f tests/gates/gates.f --top barbel_pae_tb

.PHONY: gate-check
gate-check:
	@mkdir -p $(GATE_BUILD)
	@rm -f $(GATE_BUILD)/*.log
	@status=0; for run in $(GATE_RUNS); do \
	  $(GATE_SIM) +test=$$run > $(GATE_BUILD)/$$run.log 2>&1 || { echo "gates $$run: simulator exit $$?"; status=1; }; \
	done; \
	python3 $(ROOT)/tests/gates/merge_gates.py $(foreach run,$(GATE_RUNS),$(GATE_BUILD)/$(run).log) > $(GATE_BUILD)/merge.txt || status=1; \
	grep -v "^gate " $(GATE_BUILD)/merge.txt; \
	test $$status -eq 0
