# one run of the main bench in the simulator poppy at the LANES of the make call, on a copy of the sources whose top
# takes that value as its default, since the bench instantiates the design without parameters
BENCH_BUILD ?= $(ROOT)/build/bench
BENCH_TEST ?= code_write
# plusargs after +test, such as +follow_starts=1000 for the measurement of following starts in run agg_start
BENCH_ARGS ?=
# the folder the sources are copied from: a patched tree can stand in for the repository
BENCH_ROOT ?= $(ROOT)
BENCH_TREE = $(BENCH_BUILD)/lanes_$(LANES)
BENCH_LOG = $(BENCH_TREE)/$(BENCH_TEST).log
BENCH_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: bench-lanes
bench-lanes:
	@rm -rf $(BENCH_TREE)
	@mkdir -p $(BENCH_TREE)
	@cp -r $(BENCH_ROOT)/rtl $(BENCH_ROOT)/tb $(BENCH_ROOT)/model $(BENCH_TREE)/
	@sed -i 's/^  parameter int LANES = [0-9]*$$/  parameter int LANES = $(LANES)/' $(BENCH_TREE)/rtl/barbel_pae.sv
	@grep -q '^  parameter int LANES = $(LANES)$$' $(BENCH_TREE)/rtl/barbel_pae.sv \
	  || { echo "bench-lanes: no LANES default in rtl/barbel_pae.sv"; exit 1; }
	@cd $(BENCH_TREE) && timeout 900 poppy sim --threads 1 --build-threads 4 --seed 1 --timescale 1ns/1ps -DFUNCTIONAL \
	  $(BENCH_CELLS) -y rtl +libext+.sv +incdir+tb model/barbel_model_pkg.sv tb/barbel_pae_tb.sv --top barbel_pae_tb \
	  +test=$(BENCH_TEST) $(BENCH_ARGS) > $(BENCH_LOG) 2>&1; status=$$?; \
	  grep -E "LANES|^error|ERROR" $(BENCH_LOG) | head -12; tail -1 $(BENCH_LOG); \
	  test $$status -eq 0 && test "$$(tail -1 $(BENCH_LOG))" = "BENCH PASS" \
	  || { echo "bench-lanes: $(BENCH_TEST) at LANES $(LANES): FAIL (exit $$status), log $(BENCH_LOG)"; exit 1; }
	@echo "bench-lanes: $(BENCH_TEST) at LANES $(LANES): PASS"
