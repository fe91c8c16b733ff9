# RELEASE 1.3 TESTBENCH
# The testbench and four-state start-up as patched for release 1.3, on the RTL
# in build/1ghz/eco/src. Each run is one plusargs entry of grade/eco/design.json
# with clk_smp at 1.000 ns added last, as sign-off runs them.
METAL_BENCH_DIR = $(METAL_DIR)/tb
METAL_SMP_PERIOD_NS := 1.000
METAL_BENCH_VARS = DESIGN_JSON=$(METAL_DESIGN) TB_DIR=$(METAL_SRC)/tb BENCH_DIR=$(METAL_BENCH_DIR)
METAL_RUN_LIST = $(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))'
METAL_RTL_DIR = $(METAL_SRC)/rtl
METAL_FILES = +incdir+$(METAL_SRC)/tb $(subst $(METAL_SRC)/rtl/,$(METAL_RTL_DIR)/,$(METAL_RTL_FILES)) \
	$(wildcard $(METAL_SRC)/tb/models/*.sv)

.PHONY: metal-sim metal-four-state metal-sim-bad

# The command of one run, with the entry's plusargs in $$entry and its file list
# in $$list
METAL_PROGRAM_RUN = $(METAL_BENCH_DIR)/verilator/solano_tme_tb $$entry +period_ns=$(METAL_SMP_PERIOD_NS)
METAL_FOUR_STATE_RUN = printf '%s\n' $(METAL_FILES) $(METAL_SRC)/tb/solano_tme_tb.sv $$entry \
	+period_ns=$(METAL_SMP_PERIOD_NS) > $$list && $(call SIM_FOUR_STATE,solano_tme_tb,$$list)

# Runs every entry of the list in $(2) with the command $(1), logs into $(3) and
# prints each run's verdict and time. A run passes when it exits 0 and its last
# line of its own is BENCH PASS. Entries are read on descriptor 3, since a
# simulator may read its standard input.
define metal_runs
	failed=0; runs=0; mkdir -p $(3); \
	while IFS= read -r entry <&3; do \
		name=$$(echo "$$entry" | sed -e 's/^+//' -e 's/ +/,/g'); \
		log=$(3)/$$name.log; \
		list=$(3)/$$name.f; \
		start=$$(date +%s%N); \
		{ $($(1)); } > $$log 2>&1; \
		status=$$?; \
		tenths=$$(( ($$(date +%s%N) - start) / 100000000 )); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
		echo "$$verdict  $$name  $$((tenths / 10)).$$((tenths % 10)) s  $$last"; \
		runs=$$((runs + 1)); \
	done 3< $(2); \
	if [ $$runs -eq 0 ]; then echo "no runs in $(2)"; failed=1; fi
endef

metal-sim: metal-sources
	$(MAKE) $(METAL_BENCH_DIR)/verilator/solano_tme_tb $(METAL_BENCH_VARS)
	$(METAL_RUN_LIST) $(METAL_DESIGN) > $(METAL_BENCH_DIR)/runs.txt
	@$(call metal_runs,METAL_PROGRAM_RUN,$(METAL_BENCH_DIR)/runs.txt,$(METAL_BENCH_DIR)); \
	grep -h '^FIGURE' $(METAL_BENCH_DIR)/test=workload.log || failed=1; \
	exit $$failed

# FOUR-STATE RUNS
# The start-up run of sim-four-state, then every entry in the four-state
# simulator with its own plusargs, which BENCH_RUNS cannot carry.
metal-four-state: metal-sources
	@test -n "$(SIM_FOUR_STATE)" || { echo "tools/tools.mk defines no SIM_FOUR_STATE"; exit 1; }
	$(MAKE) sim-four-state $(METAL_BENCH_VARS) BENCH_RUNS=
	$(METAL_RUN_LIST) $(METAL_DESIGN) > $(METAL_BENCH_DIR)/four_state/runs.txt
	@$(call metal_runs,METAL_FOUR_STATE_RUN,$(METAL_BENCH_DIR)/four_state/runs.txt,$(METAL_BENCH_DIR)/four_state); \
	exit $$failed

# BAD INPUTS
# Each fault is one sed edit, without spaces, of one file of a copy of the
# release 1.3 RTL, and together they change every term that release 1.3 added:
#   no_set       the flag is never set
#   set_idle     the flag is set in every cycle with no clear running
#   set_at_start the flag is set when a clear starts, not when it ends
#   clear_wins   a W1C in the cycle in which a clear ends clears the flag
#   no_w1c       the sequencer ignores a W1C of bit 4
#   no_pulse     the register file sends no W1C pulse for bit 4
#   no_read      FLAGS reads bit 4 as 0
#   id_v2        ID version 2
# The runs that hold a release 1.3 test (clear_done, clear_done_reset,
# phase_sweep) go through the four-state simulator, which needs no build for
# each copy, and at least one of them must fail on every fault. The four-state
# start-up is run on each copy too, and its verdict is printed. The phase sweep
# must also fail on the sound RTL with a ring period of 10.008 ns, which meets
# only 125 phases of clk_smp.
METAL_BAD_DIR = $(METAL_DIR)/bad
METAL_FAULTS := no_set set_idle set_at_start clear_wins no_w1c no_pulse no_read id_v2
METAL_FAULT_no_set := sequencer.sv s/=[[:space:]]clear_running_q[[:space:]]&[[:space:]]~clear_running;/=clear_running_q\&~clear_running_q;/
METAL_FAULT_set_idle := sequencer.sv s/clear_running_q[[:space:]]&[[:space:]]~clear_running;/~clear_running;/
METAL_FAULT_set_at_start := sequencer.sv s/clear_running_q[[:space:]]&[[:space:]]~clear_running;/~clear_running_q\&clear_running;/
METAL_FAULT_clear_wins := sequencer.sv s/{clear_ended,/{clear_ended\&~flag_clear_taken[4],/
METAL_FAULT_no_w1c := sequencer.sv s/{5{ring_enable}}/{4{ring_enable}}/
METAL_FAULT_no_pulse := reg_file.sv s/access_wdata\[4:0\]/access_wdata[3:0]/
METAL_FAULT_no_read := reg_file.sv s/{27.d0,[[:space:]]flags}/{flags[3:0]}/
METAL_FAULT_id_v2 := solano_pkg.sv s/h5354_0300/h5354_0200/

define metal_bad_copy
	rm -rf $(METAL_BAD_DIR)/$(1) && mkdir -p $(METAL_BAD_DIR)/$(1)
	cp -r $(METAL_SRC)/rtl $(METAL_BAD_DIR)/$(1)/
	sed -i -e '$(word 2,$(METAL_FAULT_$(1)))' $(METAL_BAD_DIR)/$(1)/rtl/$(word 1,$(METAL_FAULT_$(1)))
	test "$$(diff -r $(METAL_SRC)/rtl $(METAL_BAD_DIR)/$(1)/rtl | grep -c '^>')" = 1

endef

metal-sim-bad: METAL_RTL_DIR = $(METAL_BAD_DIR)/$$fault/rtl
metal-sim-bad: metal-sources
	@test -n "$(SIM_FOUR_STATE)" || { echo "tools/tools.mk defines no SIM_FOUR_STATE"; exit 1; }
	$(foreach fault,$(METAL_FAULTS),$(call metal_bad_copy,$(fault)))
	$(METAL_RUN_LIST) $(METAL_DESIGN) | grep -E 'clear_done|phase_sweep' > $(METAL_BAD_DIR)/runs.txt
	echo '+test=phase_sweep +ring_period_ns=10.008' > $(METAL_BAD_DIR)/phase.txt
	@caught=1; \
	for fault in $(METAL_FAULTS); do \
		echo "fault $$fault"; \
		$(call metal_runs,METAL_FOUR_STATE_RUN,$(METAL_BAD_DIR)/runs.txt,$(METAL_BAD_DIR)/$$fault); \
		grep -h -m 2 '^ERROR' $(METAL_BAD_DIR)/$$fault/test=*.log; \
		[ $$failed = 1 ] || { echo "not caught: $$fault"; caught=0; }; \
		list=$(METAL_BAD_DIR)/$$fault/start_up.f; \
		printf '%s\n' $(METAL_FILES) $(METAL_SRC)/tb/four_state.sv > $$list; \
		$(call SIM_FOUR_STATE,solano_tme_four_state_tb,$$list) > $(METAL_BAD_DIR)/$$fault/start_up.log 2>&1; \
		echo "start_up: $$(grep -v '^- ' $(METAL_BAD_DIR)/$$fault/start_up.log | grep -m 1 'ERROR\|BENCH PASS')"; \
	done; \
	echo "sound RTL, ring period 10.008 ns"; \
	fault=sound; \
	rm -rf $(METAL_BAD_DIR)/sound && mkdir -p $(METAL_BAD_DIR)/sound && cp -r $(METAL_SRC)/rtl $(METAL_BAD_DIR)/sound/; \
	$(call metal_runs,METAL_FOUR_STATE_RUN,$(METAL_BAD_DIR)/phase.txt,$(METAL_BAD_DIR)/sound); \
	grep -h '^ERROR' $(METAL_BAD_DIR)/sound/*.log; \
	[ $$failed = 1 ] || { echo "not caught: phase sweep at 10.008 ns"; caught=0; }; \
	test $$caught = 1
