# SWEEP ORDER FIX
# Of two full buffers the one filled first must sweep first (Solano-TME
# interface, section Sample port). The sources of release 1.1 and of release
# 1.3 reload the sequencer's oldest_q only when a buffer fills while the other
# is not full, so a buffer swept under hold and filled again while the other
# waits full sweeps ahead of the older one. order/rtl.patch reloads it at
# every fill, and order/tb.patch adds the run sweep_order, which follows that
# case in both directions.
#
# Without GRADE these targets take release 1.1's sources, with GRADE=1ghz
# release 1.3's, and apply both order patches to a copy in build/order or
# build/1ghz/order:
#   order-sources   the fixed sources in ORDER_DIR/src, and the unfixed ones
#                   with the new run in ORDER_DIR/before/src
#   order-sim       every run of the grade's design file for the fixed sources
#                   in the two-state simulator; each must pass
#   order-sim-bad   sweep_order on the unfixed sources in the four-state
#                   simulator; it must fail with the error that the fault
#                   gives, in both directions: in part 1 buffer A sweeps
#                   ahead of B, which filled first, and in part 2 B ahead of A
ifeq ($(GRADE),1ghz)
ORDER_DIR := build/1ghz/order
ORDER_BASE_PATCHES := $(METAL_PATCH_FILES)
ORDER_DESIGN := grade/order/design.json
ORDER_SMP_PERIOD_NS := 1.000
else
ORDER_DIR := build/order
ORDER_BASE_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ORDER_DESIGN := order/design.json
ORDER_SMP_PERIOD_NS := 1.111
endif
ORDER_SRC := $(ORDER_DIR)/src
ORDER_BEFORE_SRC := $(ORDER_DIR)/before/src
ORDER_BENCH_DIR := $(ORDER_DIR)/tb
ORDER_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ORDER_DESIGN)"))["files"]))')
ORDER_SOURCES_IN := $(wildcard $(ORDER_BASE_PATCHES) order/rtl.patch order/tb.patch) \
	$(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv model/*.py)

.PHONY: order-sources order-sim order-sim-bad

order-sources: $(ORDER_SRC)/applied $(ORDER_BEFORE_SRC)/applied

# $(1): the copy, $(2): the patches applied in order
define order_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb model $(1)/
	for file in $(2); do \
	    test -f $$file || { echo "order-sources: $$file is missing"; exit 1; }; \
	    patch -p1 -d $(1) --no-backup-if-mismatch --forward < $$file || exit 1; \
	done
	touch $(1)/applied
endef

$(ORDER_SRC)/applied: $(ORDER_SOURCES_IN)
	$(call order_copy,$(ORDER_SRC),$(ORDER_BASE_PATCHES) order/rtl.patch order/tb.patch)

$(ORDER_BEFORE_SRC)/applied: $(ORDER_SOURCES_IN)
	$(call order_copy,$(ORDER_BEFORE_SRC),$(ORDER_BASE_PATCHES) order/tb.patch)

ORDER_BENCH_VARS = DESIGN_JSON=$(ORDER_DESIGN) TB_DIR=$(ORDER_SRC)/tb BENCH_DIR=$(ORDER_BENCH_DIR)
ORDER_PROGRAM_RUN = $(ORDER_BENCH_DIR)/verilator/solano_tme_tb $$entry +period_ns=$(ORDER_SMP_PERIOD_NS)

order-sim: order-sources
	$(MAKE) $(ORDER_BENCH_DIR)/verilator/solano_tme_tb $(ORDER_BENCH_VARS)
	$(METAL_RUN_LIST) $(ORDER_DESIGN) > $(ORDER_BENCH_DIR)/runs.txt
	grep -q 'sweep_order' $(ORDER_BENCH_DIR)/runs.txt
	@$(call metal_runs,ORDER_PROGRAM_RUN,$(ORDER_BENCH_DIR)/runs.txt,$(ORDER_BENCH_DIR)); \
	exit $$failed

# The unfixed sources in the four-state simulator, which needs no build of
# its own. The run passes this check only if it fails with both errors.
ORDER_BAD_DIR := $(ORDER_DIR)/before/runs
ORDER_BAD_FILES = +incdir+$(ORDER_BEFORE_SRC)/tb $(subst $(ORDER_SRC)/,$(ORDER_BEFORE_SRC)/,$(ORDER_RTL_FILES)) \
	$(wildcard $(ORDER_BEFORE_SRC)/tb/models/*.sv)
ORDER_BAD_RUN = printf '%s\n' $(ORDER_BAD_FILES) $(ORDER_BEFORE_SRC)/tb/solano_tme_tb.sv $$entry \
	+period_ns=$(ORDER_SMP_PERIOD_NS) > $$list && $(call SIM_FOUR_STATE,solano_tme_tb,$$list)
ORDER_BAD_ERRORS := 'part 1 round 1: STATUS 1b after hold is released, expected 1e' \
	'part 2 round 1: STATUS 1e after hold is released, expected 1b'

order-sim-bad: order-sources
	@test -n "$(SIM_FOUR_STATE)" || { echo "tools/tools.mk defines no SIM_FOUR_STATE"; exit 1; }
	rm -rf $(ORDER_BAD_DIR) && mkdir -p $(ORDER_BAD_DIR)
	echo '+test=sweep_order' > $(ORDER_BAD_DIR)/runs.txt
	@$(call metal_runs,ORDER_BAD_RUN,$(ORDER_BAD_DIR)/runs.txt,$(ORDER_BAD_DIR)); \
	grep -h '^ERROR' $(ORDER_BAD_DIR)/test=sweep_order.log; \
	[ $$failed = 1 ] || { echo "not caught: the unfixed sources pass sweep_order"; exit 1; }; \
	for error in $(ORDER_BAD_ERRORS); do \
	    grep -q "^ERROR at .*$$error" $(ORDER_BAD_DIR)/test=sweep_order.log || \
	        { echo "sweep_order failed on the unfixed sources, but without: $$error"; exit 1; }; \
	done; \
	echo "caught: the unfixed sources fail sweep_order in both directions"

# Every run of the fixed sources in the four-state simulator, after the
# start-up run, for the own checks of the layouts that carry the fix
ORDER_FIXED_FILES = +incdir+$(ORDER_SRC)/tb $(ORDER_RTL_FILES) $(wildcard $(ORDER_SRC)/tb/models/*.sv)
ORDER_FOUR_STATE_RUN = printf '%s\n' $(ORDER_FIXED_FILES) $(ORDER_SRC)/tb/solano_tme_tb.sv $$entry \
	+period_ns=$(ORDER_SMP_PERIOD_NS) > $$list && $(call SIM_FOUR_STATE,solano_tme_tb,$$list)

.PHONY: order-four-state

order-four-state: order-sources
	@test -n "$(SIM_FOUR_STATE)" || { echo "tools/tools.mk defines no SIM_FOUR_STATE"; exit 1; }
	$(MAKE) sim-four-state $(ORDER_BENCH_VARS) BENCH_RUNS= SMP_PERIOD_NS=$(ORDER_SMP_PERIOD_NS)
	$(METAL_RUN_LIST) $(ORDER_DESIGN) > $(ORDER_BENCH_DIR)/four_state/runs.txt
	grep -q 'sweep_order' $(ORDER_BENCH_DIR)/four_state/runs.txt
	@$(call metal_runs,ORDER_FOUR_STATE_RUN,$(ORDER_BENCH_DIR)/four_state/runs.txt,$(ORDER_BENCH_DIR)/four_state); \
	exit $$failed
