# TESTBENCH
# TB_DIR, DESIGN_JSON, BENCH_DIR and BENCH_RUNS name the patched copy for the
# release 1.1 checks (flow/patch.mk).
TB_DIR ?= tb
BENCH_DIR ?= $(BUILD)/tb
BENCH_RUNS ?= workload prbs_clean smp_reset ring_reset reset_pulse idle_sector overflow \
	hold_clear freed_midsector ring_protocol tally_rmw bursts
BENCH_MODELS := $(wildcard $(TB_DIR)/models/*.sv)
BENCH_SOURCES := $(TB_DIR)/solano_tme_tb.sv $(TB_DIR)/ring_host.svh
BENCH_PROGRAM := $(BENCH_DIR)/verilator/solano_tme_tb
SMP_PERIOD_NS ?= 1.111
VERILATOR ?= verilator

.PHONY: model-test sim-four-state

# MODEL AND VECTORS
model: model-test
	$(PYTHON) model/generate.py --out tests/cases

model-test:
	$(PYTHON) model/test_model.py

# VERILATOR RUNS
# Long test processes compile quickly at -O1, which is also how sign-off builds them.
$(BENCH_PROGRAM): $(DESIGN_JSON) $(RTL_FILES) $(BENCH_MODELS) $(BENCH_SOURCES)
	rm -rf $(BENCH_DIR)/verilator && mkdir -p $(BENCH_DIR)
	$(VERILATOR) --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
		--output-groups $(THREADS) --output-split-cfuncs 1000 --top-module solano_tme_tb -I$(TB_DIR) \
		-Mdir $(BENCH_DIR)/verilator -o solano_tme_tb $(RTL_FILES) $(BENCH_MODELS) $(TB_DIR)/solano_tme_tb.sv \
		> $(BENCH_DIR)/verilate.log 2>&1 || { tail -20 $(BENCH_DIR)/verilate.log; exit 1; }
	$(MAKE) -s -C $(BENCH_DIR)/verilator -f Vsolano_tme_tb.mk -j $(THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
		> $(BENCH_DIR)/compile.log 2>&1 || { tail -20 $(BENCH_DIR)/compile.log; exit 1; }

# Each run passes only when its last line of its own is BENCH PASS.
sim: $(BENCH_PROGRAM)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$run.log; \
		$(BENCH_PROGRAM) +test=$$run +period_ns=$(SMP_PERIOD_NS) > $$log 2>&1; \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ "$$last" = "BENCH PASS" ]; then echo "pass  $$run"; else echo "FAIL  $$run: $$last"; failed=1; fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_DIR)/workload.log || failed=1; \
	exit $$failed

# FOUR-STATE RUNS
# The simulator's own command line stands in tools/tools.mk as SIM_FOUR_STATE,
# called with a top and a file list. A run's plusargs go into its file list.
FOUR_STATE_FILES = +incdir+$(TB_DIR) $(RTL_FILES) $(BENCH_MODELS)

sim-four-state: $(DESIGN_JSON) $(RTL_FILES) $(BENCH_MODELS) $(BENCH_SOURCES) $(TB_DIR)/four_state.sv
	@test -n "$(SIM_FOUR_STATE)" || { echo "tools/tools.mk defines no SIM_FOUR_STATE"; exit 1; }
	mkdir -p $(BENCH_DIR)/four_state
	printf '%s\n' $(FOUR_STATE_FILES) $(TB_DIR)/four_state.sv > $(BENCH_DIR)/four_state/start_up.f
	set -o pipefail; $(call SIM_FOUR_STATE,solano_tme_four_state_tb,$(BENCH_DIR)/four_state/start_up.f) \
		> $(BENCH_DIR)/four_state/start_up.log 2>&1 || { tail -20 $(BENCH_DIR)/four_state/start_up.log; exit 1; }
	grep -v '^- ' $(BENCH_DIR)/four_state/start_up.log | tail -1 | grep -qx 'BENCH PASS'
	@echo "pass  start_up"
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		list=$(BENCH_DIR)/four_state/$$run.f; \
		log=$(BENCH_DIR)/four_state/$$run.log; \
		printf '%s\n' $(FOUR_STATE_FILES) $(TB_DIR)/solano_tme_tb.sv +test=$$run +period_ns=$(SMP_PERIOD_NS) > $$list; \
		$(call SIM_FOUR_STATE,solano_tme_tb,$$list) > $$log 2>&1; \
		status=$$?; \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "pass  $$run"; \
		else echo "FAIL  $$run: $$last"; failed=1; fi; \
	done; \
	exit $$failed
