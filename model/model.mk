# REFERENCE MODEL AND CASES
MODEL_JOBS ?= 8

model:
	python3 model/gen_cases.py --jobs $(MODEL_JOBS)

# QUICK BENCH
# The same Verilator build that sign-off makes, for iteration outside it. Each run writes its log to
# build/verif/NAME.log and the target fails when any run does not end in BENCH PASS. Verilator's own
# closing report lines start with a dash and are skipped.
BENCH_DIR = build/verif/bench
BENCH_RUNS ?= workload idle regs reset_core reset_port dr1_end dr5_same dr7_start wrap lock_edge
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS = $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    $(BENCH_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v tb/cells/sg13g2_slgcp_1.sv

$(BENCH_DIR)/Vtre_tb: $(BENCH_RTL) tb/tre_tb_layout.svh tb/tre_tb.sv
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -j 8 --top-module tre_tb -DFUNCTIONAL \
	    --timescale 1ns/1ps -Irtl -Itb --Mdir $(BENCH_DIR) $(BENCH_MODELS) $(BENCH_RTL) \
	    tb/tre_tb.sv > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; false)

bench: $(BENCH_DIR)/Vtre_tb
	@status=0; for run in $(BENCH_RUNS); do \
	    start=$$(date +%s.%N); \
	    timeout 300 $(BENCH_DIR)/Vtre_tb +test=$$run +period_ns=8.333 > build/verif/$$run.log 2>&1; \
	    last=$$(grep -v '^- ' build/verif/$$run.log | tail -n 1); \
	    printf '%-12s %-12s %6.1f s\n' $$run "$$last" $$(echo "$$(date +%s.%N) - $$start" | bc); \
	    [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

.PHONY: model bench
