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
-include tb/bench.mk
-include model/model.mk
-include formal/formal.mk

clean:
	rm -rf $(BUILD)/*

# CONTINUOUS INTEGRATION
ci:
	bash .ci/steps.sh

# SIGN-OFF
# From a clean checkout, release 1.0.1 through its ECO to the GDS, the
# release 1.1 patch on that database to its own GDS, and the 1 GHz grade
# from synthesis to its GDS. The three configurations are signed off side by
# side (one after the other when any run records, since each writes
# runs/signoff.csv), then the project's own checks of what sign-off does not
# measure or leaves to random cycles run on each, with the flow's own final
# timing beside sign-off's. Every check runs even after another fails, and
# the target fails if any did.
# SIGNOFF_ARGS applies to every configuration, and SIGNOFF_ARGS_RELEASED,
# SIGNOFF_ARGS_ECO and SIGNOFF_ARGS_1GHZ replace it for one, so that the
# release bars can apply to some and not to others. --record writes a run's
# figures to runs/signoff.csv.
# SIGNOFF_JOBS sets each sign-off run's parallel jobs apart from the layout
# tool's THREADS, which must stay at 4 for the layouts to repeat exactly.
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
PATCH_SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)-eco
GRADE_BUILD := build/1ghz
GRADE_SIGNOFF_OUT := $(GRADE_BUILD)/signoff/$(TOP)
SIGNOFF_ARGS ?=
SIGNOFF_ARGS_RELEASED ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_ECO ?= $(SIGNOFF_ARGS)
SIGNOFF_ARGS_1GHZ ?= $(SIGNOFF_ARGS)
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_RECORDS := $(findstring --record,$(SIGNOFF_ARGS_RELEASED) $(SIGNOFF_ARGS_ECO) $(SIGNOFF_ARGS_1GHZ))
SIGNOFF_RELEASED = $(SIGNOFF) run signoff/solano_tme.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) \
	$(SIGNOFF_ARGS_RELEASED) > $(BUILD)/signoff/$(TOP).log 2>&1
SIGNOFF_PATCHED = $(SIGNOFF) run signoff/solano_tme_eco.toml --out $(PATCH_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) \
	$(SIGNOFF_ARGS_ECO) > $(BUILD)/signoff/$(TOP)-eco.log 2>&1
SIGNOFF_GRADE = $(SIGNOFF) run signoff/solano_tme_1ghz.toml --out $(GRADE_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) \
	$(SIGNOFF_ARGS_1GHZ) > $(GRADE_BUILD)/signoff/$(TOP)_1ghz.log 2>&1

.PHONY: grade-gds own-checks

grade-gds:
	$(MAKE) GRADE=1ghz gds

signoff: gds patch-gds grade-gds
	mkdir -p $(BUILD)/signoff $(GRADE_BUILD)/signoff
	status=0; \
	if [ -n "$(SIGNOFF_RECORDS)" ]; then \
	    $(SIGNOFF_RELEASED) || status=1; \
	    $(SIGNOFF_PATCHED) || status=1; \
	    $(SIGNOFF_GRADE) || status=1; \
	else \
	    $(SIGNOFF_RELEASED) & released=$$!; \
	    $(SIGNOFF_PATCHED) & patched=$$!; \
	    $(SIGNOFF_GRADE) & grade=$$!; \
	    wait $$released || status=1; \
	    wait $$patched || status=1; \
	    wait $$grade || status=1; \
	fi; \
	cat $(BUILD)/signoff/$(TOP).log $(BUILD)/signoff/$(TOP)-eco.log $(GRADE_BUILD)/signoff/$(TOP)_1ghz.log; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) patch-checks || status=1; \
	$(MAKE) GRADE=1ghz own-checks || status=1; \
	exit $$status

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
