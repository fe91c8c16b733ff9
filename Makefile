# Solano-TME build
# Every result is rebuilt from committed files into build/.

SHELL := /bin/bash
TOP := solano_tme
THREADS ?= 4

# SPEED GRADE
# GRADE=1ghz builds the 1 GHz grade: release 1.1's sources, with the grade's
# own RTL patch where it has one, synthesized and laid out in build/1ghz with
# clk_smp at 1,000 ps and the settings of flow/grade_1ghz.tcl. Without GRADE
# the 900 MHz grade is built as released.
GRADE ?=
BUILD := build$(if $(GRADE),/$(GRADE))
CONFIG := signoff/$(TOP)$(if $(GRADE),_$(GRADE)).toml
LIMITS := signoff/$(TOP)$(if $(GRADE),_$(GRADE)).limits.toml
ifeq ($(GRADE),1ghz)
export GRADE
export CLK_SMP_PERIOD := 1000
DESIGN_JSON := grade/design.json
SYNTH_SOURCES = $(PATCH_STAMP) $(DESIGN_JSON)
TB_DIR := $(BUILD)/patch/src/tb
SMP_PERIOD_NS := 1.000
BENCH_RUNS = $(PATCH_BENCH_RUNS)
OFFSET_RTL := $(BUILD)/patch/src/rtl/offset_inject.sv
endif

.PHONY: all sim bench model synth floorplan place equiv early check-floorplan ci signoff clean

all: place

# The release 1.1 patch and its results, which flow/patch.mk builds
PATCH_DIR := $(BUILD)/patch
PATCH_SRC := $(PATCH_DIR)/src
PATCH_STAMP := $(PATCH_SRC)/applied
PATCH_DESIGN := eco/design.json
GRADE_FILES := $(if $(GRADE),$(wildcard grade/*.patch))

include tools/tools.mk
include flow/flow.mk
include flow/patch.mk
include flow/metal.mk
-include tb/bench.mk
include tb/metal.mk
include tb/order.mk
include tools/order.mk
include flow/order.mk
-include model/model.mk
-include formal/formal.mk

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
ci:
	bash .ci/steps.sh

# SIGN-OFF
# make signoff signs off the two current releases from a clean checkout, in
# two build chains side by side: release 1.0.1 to its GDS, the release 1.1
# patch on its database and the release 1.1.1 patch on that; and the 1 GHz
# grade to its GDS, the release 1.3 metal ECO on its database and the
# release 1.3.1 metal ECO on that. Each ECO starts only from the database
# that its release signed off (order/start.sha256, grade/order/start.sha256).
# Each configuration is signed off as soon as its own GDS is written, and the
# project's own checks of what sign-off does not measure or leaves to random
# cycles follow on its final layout, with the flow's own final timing beside
# sign-off's. Every check runs even after another fails, and the target fails
# if any did.
# make signoff-previous signs off the four earlier releases in the same way
# (1.0.1, 1.1, 1.2 and 1.3).
# SIGNOFF_ARGS applies to every configuration, and SIGNOFF_ARGS_RELEASED,
# SIGNOFF_ARGS_ECO, SIGNOFF_ARGS_1GHZ, SIGNOFF_ARGS_METAL, SIGNOFF_ARGS_ORDER
# and SIGNOFF_ARGS_METAL_ORDER replace it for one, so that the release bars
# can apply to some and not to others.
# --record writes a run's figures to runs/signoff.csv.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
PATCH_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)-eco
GRADE_BUILD := build/1ghz
GRADE_SIGNOFF_OUT := $(GRADE_BUILD)/signoff/$(TOP)
SIGNOFF_ARGS ?=
SIGNOFF_ARGS_RELEASED ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_ECO ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_1GHZ ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_METAL ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_ORDER ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_METAL_ORDER ?= $(SIGNOFF_ARGS)

# make signoff runs two sign-off runs side by side, so each takes half of the
# cores, and make signoff-previous four, a quarter each (at least one job).
# SIGNOFF_JOBS is apart from the layout tool's THREADS, which must stay at 4
# for the layouts to repeat exactly.
SIGNOFF_SHARE ?= 2
SIGNOFF_JOBS ?= $(shell jobs=$$(( $$(nproc) / $(SIGNOFF_SHARE) )); echo $$(( jobs > 0 ? jobs : 1 )))

# Every recording run rewrites runs/signoff.csv, so it holds this lock while
# it runs and recording runs go one after another.
SIGNOFF_RECORD_LOCK := build/signoff/record.lock

# One configuration: sign-off of $(1) into $(2) with the arguments $(3), then
# the own checks $(4), logged in $(5).log and $(5)-checks.log
define signoff_run
	mkdir -p build/signoff $(dir $(5))
	status=0; \
	$(if $(findstring --record,$(3)),flock $(SIGNOFF_RECORD_LOCK)) $(SIGNOFF) run $(1) --out $(2) \
	    -j $(SIGNOFF_JOBS) $(3) > $(5).log 2>&1 || status=1; \
	echo "$(1): $$(tail -n 1 $(5).log)"; \
	if $(MAKE) $(4) > $(5)-checks.log 2>&1; then \
	    echo "make $(4): passed" >> $(5)-checks.log; \
	else \
	    echo "make $(4): FAILED" >> $(5)-checks.log; \
	    status=1; \
	fi; \
	exit $$status
endef

SIGNOFF_LOGS := build/signoff/$(TOP)-order.log build/signoff/$(TOP)-order-checks.log \
	$(GRADE_BUILD)/signoff/start-def.log \
	$(GRADE_BUILD)/signoff/$(TOP)_1ghz-order.log $(GRADE_BUILD)/signoff/$(TOP)_1ghz-order-checks.log
PREVIOUS_SIGNOFF_LOGS := build/signoff/$(TOP).log build/signoff/$(TOP)-checks.log \
	build/signoff/$(TOP)-eco.log build/signoff/$(TOP)-eco-checks.log \
	$(GRADE_BUILD)/signoff/start-def.log \
	$(GRADE_BUILD)/signoff/$(TOP)_1ghz.log $(GRADE_BUILD)/signoff/$(TOP)_1ghz-checks.log \
	$(GRADE_BUILD)/signoff/$(TOP)_1ghz-eco.log $(GRADE_BUILD)/signoff/$(TOP)_1ghz-eco-checks.log

.PHONY: grade-gds grade-start-def eco-layout metal-layout own-checks
.PHONY: signoff-previous signoff-released signoff-eco signoff-grade signoff-metal signoff-order signoff-metal-order
.PHONY: order-layout-chain metal-order-layout-chain

# A recipe's output is printed when it ends, so that the stage logs of the two
# chains do not interleave. $(1): the targets, $(2): their logs, $(3): how
# many run at once, $(4): settings for them.
define signoff_chains
	test -z "$(GRADE)" || { echo "make signoff builds every grade and takes no GRADE"; exit 1; }
	mkdir -p build/signoff $(GRADE_BUILD)/signoff
	rm -f $(2)
	status=0; \
	$(MAKE) -k -j $(3) --output-sync=target --no-print-directory $(1) $(4) || status=1; \
	for log in $(2); do \
	    echo "=== $$log"; \
	    cat $$log || status=1; \
	done; \
	echo "=== verdicts"; \
	for log in $(2); do \
	    echo "$$log: $$(tail -n 1 $$log 2>/dev/null || echo 'not written, since its layout did not build')"; \
	done; \
	exit $$status
endef

# Two recipes run at once: the layouts and then the sign-off run of each chain
signoff:
	$(call signoff_chains,signoff-order signoff-metal-order,$(SIGNOFF_LOGS),2)

# At most four recipes run at once: a sign-off run and an ECO layout in each
# chain, then four sign-off runs
signoff-previous:
	$(call signoff_chains,signoff-released signoff-eco signoff-grade signoff-metal,$(PREVIOUS_SIGNOFF_LOGS),4,SIGNOFF_SHARE=4)

grade-gds:
	$(MAKE) GRADE=1ghz gds

# Release 1.3 is a metal ECO of the grade's final DEF as run 28 built it, so
# the rebuilt DEF must match the committed hash before the ECO starts.
grade-start-def: grade-gds
	mkdir -p $(GRADE_BUILD)/signoff
	if sha256sum --check grade/eco/start.sha256 > $(GRADE_BUILD)/signoff/start-def.log 2>&1; then \
	    echo "release 1.2 rebuilt to the DEF that release 1.3 starts from" >> $(GRADE_BUILD)/signoff/start-def.log; \
	else \
	    echo "FAILED: release 1.2 did not rebuild to the DEF that release 1.3 starts from" \
	        >> $(GRADE_BUILD)/signoff/start-def.log; \
	    cat $(GRADE_BUILD)/signoff/start-def.log; \
	    exit 1; \
	fi

# An ECO layout starts once its release's GDS is written. Like the sign-off
# run beside it, it only reads that release's final database.
eco-layout: gds
	$(MAKE) patch-gds

metal-layout: grade-start-def
	$(MAKE) GRADE=1ghz metal-gds

signoff-released: gds
	$(call signoff_run,signoff/solano_tme.toml,$(SIGNOFF_OUT),$(SIGNOFF_ARGS_RELEASED),own-checks,build/signoff/$(TOP))

signoff-eco: eco-layout
	$(call signoff_run,signoff/solano_tme_eco.toml,$(PATCH_SIGNOFF_OUT),$(SIGNOFF_ARGS_ECO),patch-checks,build/signoff/$(TOP)-eco)

signoff-grade: grade-gds
	$(call signoff_run,signoff/solano_tme_1ghz.toml,$(GRADE_SIGNOFF_OUT),$(SIGNOFF_ARGS_1GHZ),GRADE=1ghz own-checks,$(GRADE_BUILD)/signoff/$(TOP)_1ghz)

signoff-metal: metal-layout
	$(call signoff_run,signoff/solano_tme_1ghz_eco.toml,$(METAL_SIGNOFF_OUT),$(SIGNOFF_ARGS_METAL),GRADE=1ghz metal-checks,$(GRADE_BUILD)/signoff/$(TOP)_1ghz-eco)

# Release 1.1.1 on release 1.1's final database, and release 1.3.1 on release
# 1.3's, each checked against the hash of the database that its release
# signed off
order-layout-chain: eco-layout
	sha256sum --check order/start.sha256
	$(MAKE) order-gds

metal-order-layout-chain: metal-layout
	sha256sum --check grade/order/start.sha256
	$(MAKE) GRADE=1ghz order-gds

signoff-order: order-layout-chain
	$(call signoff_run,signoff/solano_tme_order.toml,$(BUILD)/signoff/$(TOP)-order,$(SIGNOFF_ARGS_ORDER),order-checks,build/signoff/$(TOP)-order)

signoff-metal-order: metal-order-layout-chain
	$(call signoff_run,signoff/solano_tme_1ghz_order.toml,$(GRADE_BUILD)/signoff/$(TOP)_1ghz-order,$(SIGNOFF_ARGS_METAL_ORDER),GRADE=1ghz order-checks,$(GRADE_BUILD)/signoff/$(TOP)_1ghz-order)

# The own checks of one final layout: scan shift through every chain, clock
# figures, the floorplan check, the four-state start-up, the offset units'
# proof and the flow's final timing beside sign-off's
own-checks:
	status=0; \
	$(MAKE) scan-shift NETLIST=$(FINAL_DIR)/$(TOP).v || status=1; \
	$(MAKE) clock-report CLOCK_DB=$(call FLOW_DB,final) CLOCK_REPORT_DIR=$(FLOW_DIR)/clock-report-final || status=1; \
	$(MAKE) check-floorplan sim-four-state || status=1; \
	$(MAKE) equiv-offset || status=1; \
	$(MAKE) final-timing FINAL_TIMING_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	exit $$status
